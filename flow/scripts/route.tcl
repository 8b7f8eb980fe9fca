# Detailed routing

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build groute.odb]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route and check
detailed_route -output_drc [file join $build reports route_drc.rpt] -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file [file join $build reports antenna.rpt]

write_db [file join $build route.odb]
stage_done route
