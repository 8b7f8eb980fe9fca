# Detailed routing

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build groute.odb]
set_thread_count $route_threads

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route and check
# Each pass writes its markers as well. In route-08 passes 5 to 7 spent
# 49 min on the same 12 to 13 spacing and short markers on M2 to M6, which
# only the stubborn-tiles pass cleared, and their place was not recorded.
set report [file join $build reports route_drc.rpt]
detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Leave an empty report for a clean route
# The repair stage reads the report, and a missing one stops it.
if {![file exists $report]} {
  if {$violations > 0} {
    error "route: no report of the $violations violations"
  }
  close [open $report w]
}

write_db [file join $build route.odb]
stage_done route
