# Global routing

source [file join [file dirname [info script]] load.tcl]
source [file join $scripts repair.tcl]
source [file join $scripts stage_report.tcl]
read_kit_corners $tree_corners $vt_flavors
read_db [file join $build cts.odb]
set ::clock_tree_built 1
read_mode_sdc func
set_flow_rc

# Estimate wires with the layer RC fitted on this block
# Placement and the tree keep the platform's values, since the fit is made on
# global-route wire and describes the block that they build.
source $::env(FLOW_LAYER_RC)
puts "groute: layer RC from $::env(FLOW_LAYER_RC)"
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

# Route signals and clocks on M2 to M7
# M1 carries only the cells' own pins, and M8 and M9 the supply straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source [file join $scripts macro_obstruct.tcl]
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file [file join $build groute.guide] -congestion_iterations $groute_iterations -verbose \
  -congestion_report_file [file join $build reports groute_congestion.rpt]
estimate_parasitics -global_routing
report_stage_slack groute "after global route"

# Repair what the routed wires cost
# Changed nets are routed again incrementally. The buffers and moves of one
# round reroute their nets, which in route-05 took 18.6 ps of setup at SS and
# 12 ps of hold at FF after a single round, so a second round repairs on the
# rerouted wires, and a third follows only where the second ended below the
# setup target. Hold repair keeps the setup target, as at the tree stage.
set groute_target [setup_target groute $margin(groute)]
foreach round {1 2 3} {
  if {$round == 3 && [corner_slack $corner_setup max] >= $groute_target} break
  global_route -start_incremental
  set_flow_dont_use $place_repair_vt
  repair_design -slew_margin $groute_slew_margin -cap_margin $place_cap_margin
  repair_timing -setup -setup_margin $groute_target -skip_pin_swap
  set_flow_dont_use $place_vt
  repair_hold_by_class groute $groute_target
  detailed_placement
  global_connect
  global_route -end_incremental -guide_file [file join $build groute.guide] \
    -congestion_report_file [file join $build reports groute_congestion_repair$round.rpt]
  estimate_parasitics -global_routing
  report_stage_slack groute "after repair round $round"
}
check_slvt_share groute
check_placement -verbose

# Report at the setup corner and save
write_stage_report groute $corner_setup $tree_corners

# Put the platform's RC back before saving
# set_layer_rc writes into the technology, and OpenRCX reads each via's
# resistance from there. Route-08's block carried the fit's per-cut values,
# up to 5.5 times the kit's, into its extraction.
set_flow_rc
write_db [file join $build groute.odb]
stage_done groute
