# Child session of mirror_cells (mirror.tcl): mirror the block and list
# every instance with its orientation
read_db $::env(MIRROR_IN)
optimize_mirroring
set channel [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [list [$inst getName] [$inst getOrient]]
}
close $channel
