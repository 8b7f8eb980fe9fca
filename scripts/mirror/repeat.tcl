# Mirror a placed block again, in a session that has only read it
#
# Sets every movable cell that a mirroring turned (MY, R180) back to its
# row's orientation (R0, MX), runs optimize_mirroring, and lists every
# instance with its orientation, sorted by name. Runs of this script on one
# database are compared with each other to see whether the mirroring repeats
# (Foglia-CCP runs, mirror-01).
#
#   MIRROR_DB=build/flow/cts.odb MIRROR_LIST=a.txt openroad -no_init -exit scripts/mirror/repeat.tcl
read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set reset 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set orient [$inst getOrient]
  if {$orient ni {MY R180}} continue
  lassign [$inst getLocation] x y
  $inst setOrient [dict get {MY R0 R180 MX} $orient]
  $inst setLocation $x $y
  incr reset
}
puts "repeat: $reset cells set back to their row's orientation"
if {$reset == 0} {
  error "repeat: no mirrored cell in $::env(MIRROR_DB)"
}
optimize_mirroring
set lines {}
foreach inst [$block getInsts] {
  lappend lines [list [$inst getName] [$inst getOrient]]
}
set channel [open $::env(MIRROR_LIST) w]
puts $channel [join [lsort $lines] \n]
close $channel
