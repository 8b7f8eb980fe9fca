# Threshold-voltage swaps on the routed block
#
# Sourced by the repair stage after its reroutes, in a session that read the
# kit at SS and FF. The block is extracted with the kit's OpenRCX rules, as
# the views are, and setup is repaired at SS by swapping cells to a faster
# threshold voltage only. A swap keeps the cell's footprint and pins, so the
# routed wires, the fill and the power grid stay as they are. Route-04 came
# out of detailed routing 4.6 ps short at SS after +51.5 ps at global route.

set eco_rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
if {![file exists $eco_rules]} {
  error "eco: the extraction rules $eco_rules are missing"
}
set eco_spef [file join $build eco_extracted.spef]

# Extract a copy of the block in a session of its own, and read the same
# parasitics at both corners; the kit has one rule set and no scale is
# applied at any corner.
set eco_copy [file join $build eco_extract.odb]
set ::env(ECO_EXTRACT_DB) $eco_copy
set ::env(ECO_EXTRACT_RULES) $eco_rules
set ::env(ECO_EXTRACT_SPEF) $eco_spef
proc extract_copy {log} {
  write_db $::eco_copy
  set log [file join $::build logs $log]
  if {[catch {exec openroad -no_init -exit [file join $::scripts eco_extract.tcl] > $log 2>@1} message]} {
    error "eco: the extraction session failed, see $log: $message"
  }
  file delete $::eco_copy
  foreach corner $::tree_corners {
    read_spef -corner $corner $::eco_spef
  }
}
extract_copy eco_extract.log
set ::clock_tree_built 1
read_mode_sdc func
report_stage_slack eco "on the extracted block"

# Report the routed block before any swap
# The swaps below repair to global route's slack less its margin, so the
# stage margin check judges detailed routing on this first extraction.
source [file join $scripts stage_report.tcl]
write_stage_report route $corner_setup $tree_corners

# Keep every cell's master before the swaps
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Swap the LVT logic cells of the worst path to SLVT, one path at a time,
# until every path has the setup target. The resizer's own threshold-voltage move
# (repair_timing -sequence vt_swap) crashed on this block with extracted
# parasitics, so the swaps are made here. Clock-tree cells, flip-flops,
# latches and clock gates keep their masters.
set eco_target [setup_target route $eco_setup_margin]
set lvt _ASAP7_75t_$vt_tag(LVT)
set slvt _ASAP7_75t_$vt_tag(SLVT)
set db [ord::get_db]
for {set round 1} {$round <= 100} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -slack_max $eco_target]
  if {![llength $ends]} break
  set end [lindex $ends 0]
  set path [$end path]
  set start [[$path start_path] pin]
  set cells {}
  foreach pin [$path pins] {
    if {$pin eq $start} break
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    set name [[$inst getMaster] getName]
    if {![string match *$lvt $name] || [string match {SDF*} $name] || [string match {DFF*} $name]
        || [string match {ICG*} $name] || [string match {DLL*} $name] || [string match {DHL*} $name]} continue
    if {[$db findMaster [string map [list $lvt $slvt] $name]] eq "NULL"} continue
    if {$inst ni $cells} { lappend cells $inst }
  }
  set slack [sta::time_sta_ui [$end slack]]
  set end_name [get_full_name [$end pin]]
  if {![llength $cells]} {
    puts [format "eco: %.1f ps at %s, no LVT logic cell left on the path" $slack $end_name]
    break
  }
  foreach inst $cells {
    $inst swapMaster [$db findMaster [string map [list $lvt $slvt] [[$inst getMaster] getName]]]
  }
  puts [format "eco: %.1f ps at %s, %d cells of its path swapped to SLVT" $slack $end_name [llength $cells]]
}
check_slvt_share eco

# Every change must be a swap of like cells: the same size and the same pin
# shapes, so that no wire has to move.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: the timing repair added $name"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name changed from [$old getName] to [$new getName], of another size"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      error "eco: $name changed to [$new getName], which has no pin [$mterm getName]"
    }
    set boxes [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set other_boxes [lmap box [[lindex [$other getMPins] 0] getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[lsort $boxes] ne [lsort $other_boxes]} {
      error "eco: $name changed to [$new getName], whose pin [$mterm getName] has other shapes"
    }
  }
  puts "eco: swapped $name from [$old getName] to [$new getName]"
  incr swapped
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco: the timing repair removed cells"
}
puts "eco: $swapped cells swapped to another threshold voltage"
report_stage_slack eco "after the swaps"
