# List every instance of a database with its master, location, orientation
# and placement status, sorted by name, so that two stage databases can be
# compared cell by cell (Foglia-CCP runs, mirror-01).
#
#   MIRROR_DB=build/flow/cts.odb MIRROR_LIST=a.txt openroad -no_init -exit scripts/mirror/orientations.tcl
read_db $::env(MIRROR_DB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
if {![llength $lines]} {
  error "orientations: no instance in $::env(MIRROR_DB)"
}
set channel [open $::env(MIRROR_LIST) w]
puts $channel [join [lsort $lines] \n]
close $channel
