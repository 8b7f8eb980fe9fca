# Repair after the clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join $scripts repair.tcl]
source [file join $scripts mirror.tcl]
read_kit_corners $tree_corners $vt_flavors
read_db [file join $build stitch.odb]

# Read the constraints against the built tree
# The port budgets take their reference pins from the tree here.
set ::clock_tree_built 1
read_mode_sdc func
set_flow_rc
set_wire_rc -clock -layer $tree_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_max_fanout $place_max_fanout [current_design]
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
estimate_parasitics -placement
report_stage_slack cts "after the tree"

# Repair the chain nets
set_flow_dont_use $place_vt
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
report_stage_slack cts "after design repair"

# Repair setup, then hold
set setup_target [expr {$margin(cts) + $margin(groute)}]
set_flow_dont_use $place_repair_vt
repair_timing -setup -setup_margin $setup_target -skip_pin_swap
report_stage_slack cts "after setup repair"

# Put the tree back on LVT
# Setup repair swaps clock buffers and gates to SLVT like any other cell. In
# route-06 it swapped the branch above the entry gates, which clocked the
# gates earlier and cost their enables 17 ps.
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$vt_tag(SLVT) $master]} continue
  set clock [string match ICG* $master]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {!$clock} continue
  $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _$vt_tag(LVT)]]
  incr restored
}
puts "cts: $restored clock cells put back on LVT"
estimate_parasitics -placement
report_stage_slack cts "after the tree's Vt restored"

# Repair hold without giving up the setup target
set_flow_dont_use $place_vt
repair_hold_by_class cts $setup_target
report_stage_slack cts "after hold repair"
check_slvt_share cts

# Legalize
global_connect
detailed_placement
mirror_cells cts
check_placement -verbose
estimate_parasitics -placement
report_stage_slack cts "legal"

write_db [file join $build cts.odb]
stage_done cts
