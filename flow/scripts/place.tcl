# Placement

source [file join [file dirname [info script]] load.tcl]
source [file join $scripts mirror.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build gplace.odb]
read_mode_sdc func
set_flow_rc
set_flow_dont_use $place_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_max_fanout $place_max_fanout [current_design]

# Leave the test pins free
# The functional constraints hold scan_en and test_mode constant, and
# repair_design skips constant nets, so the scan enable with a load on every
# flip-flop would stay one unbuffered net.
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

# Place for timing, from the first placement and its pins
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$vt_tag([lindex $place_vt 0])
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_tie_fanout -separation 2 $tie_low/L
repair_tie_fanout -separation 2 $tie_high/H

# Repair setup to the margins of the later stages
set setup_target [expr {$margin(place) + $margin(cts) + $margin(groute)}]
set_flow_dont_use $place_repair_vt
repair_timing -setup -setup_margin $setup_target
puts "place: setup repaired towards $setup_target ps of slack"

# Hold SLVT to its share of the instances
set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_ASAP7_75t_$vt_tag(SLVT) [$master getName]]} { incr slvt }
}
puts [format "place: %d of %d cells are SLVT, %.1f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]
if {$slvt > $slvt_limit * $logic} { error "place: SLVT above [expr {100 * $slvt_limit}]% of the cells" }

# Connect the supplies of the new buffers
global_connect

# Legalize
detailed_placement
mirror_cells place
check_placement -verbose
puts "place: legal"

write_db [file join $build place.odb]
stage_done place
