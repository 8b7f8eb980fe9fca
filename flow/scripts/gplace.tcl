# Global placement and pins

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build pdn.odb]
read_mode_sdc func
set_flow_rc
set_flow_dont_use $place_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_max_fanout $place_max_fanout [current_design]

# Place without pins, then pins against the placed cells
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
write_db [file join $build gplace.odb]
puts "gplace: pins placed against the first placement"

# Legalize a copy for the CI checks
# CI stops here, since the timing-driven placement that follows takes most
# of the stage's time. The placement stage starts again from gplace.odb.
global_connect
detailed_placement
check_placement
write_db [file join $build gplace_legal.odb]
puts "gplace: legal copy written"

stage_done gplace
