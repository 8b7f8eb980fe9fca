# Mirror the placed cells in an OpenROAD session of their own
#
# optimize_mirroring breaks ties between two cells that would gain the same
# wirelength, such as a buffer and the cell stacked on it in the next row on
# their one net, in an order that changed from run to run inside a stage
# that had run the multithreaded repairs first. Of three runs of the cts
# stage on one stitched block, one mirrored the other buffer of two such
# pairs, and global route and every stage after it differed (Foglia-CCP
# design review, L16). In sessions that had only read the database, the
# mirroring repeated in each of six runs on two inputs (Foglia-CCP runs,
# mirror-01). So the stage writes its block, a child session reads it and
# mirrors, and the stage takes the orientation of each cell from the child's
# list, keeping each cell's place.

proc mirror_cells {stage} {
  set block [ord::get_db_block]
  set before [file join $::build ${stage}_unmirrored.odb]
  set list [file join $::build ${stage}_mirror.txt]
  set log [file join $::build logs ${stage}_mirror.log]
  file delete $list
  write_db $before
  set ::env(MIRROR_IN) $before
  set ::env(MIRROR_OUT) $list
  if {[catch {exec [info nameofexecutable] -no_init -exit [file join $::scripts mirror_run.tcl] >& $log} message]} {
    error "$stage: the mirroring session failed ($message), see $log"
  }
  set channel [open $list]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set count [llength [$block getInsts]]
  if {[llength $lines] != $count} {
    error "$stage: the mirroring session listed [llength $lines] of $count instances"
  }
  set mirrored 0
  foreach line $lines {
    lassign $line name orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$stage: the mirroring session listed an unknown instance $name" }
    if {[$inst getOrient] eq $orient} continue
    lassign [$inst getLocation] x y
    $inst setOrient $orient
    $inst setLocation $x $y
    incr mirrored
  }
  file delete $before
  puts "$stage: $mirrored cells mirrored in a session of their own"
}
