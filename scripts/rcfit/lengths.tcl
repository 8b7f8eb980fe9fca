# Wire and vias of the global-route estimate

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
source [file join [file dirname [info script]] masters.tcl]
set_thread_count $::env(RCFIT_THREADS)
set grouted $::env(RCFIT_GROUTED)
set out [file join $::env(RCFIT_BUILD) lengths]
set count $::env(RCFIT_PATHS)
if {![file exists $grouted]} { error "lengths: $grouted is missing" }
read_kit $corner_setup $vt_flavors
read_db $grouted
set ::clock_tree_built 1
read_mode_sdc func
set swapped [align_masters [file join $::env(RCFIT_BUILD) masters.tsv]]
puts "lengths: $swapped instances given the routed block's master"
file mkdir $out

# Take the worst paths on the platform's values
# These paths pick the nets that the fit weights, so they must not depend on
# an earlier fit, whichever RC the flow loads.
source $rc_script
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $layer_resistance($layer)
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json -digits 4 > [file join $out worst.json]
puts "lengths: worst $count paths on the platform's values written to [file join $out worst.json]"

# Estimate once per level with a unit value on that level only
# With 1 fF/um on one metal and 1 kohm on the cut above it, and nearly nothing
# elsewhere, a net's total capacitance is its estimated length on the metal
# and the sum of its resistors is its count of vias on the cut.
set tiny 1e-12
foreach level {1 2 3 4 5 6 7} {
  foreach other {1 2 3 4 5 6 7 8 9} {
    set capacitance [expr {$other == $level ? 1.0 : $tiny}]
    set_layer_rc -layer M$other -resistance $tiny -capacitance $capacitance
  }
  foreach other {1 2 3 4 5 6 7 8} {
    set_layer_rc -via V$other -resistance [expr {$other == $level ? 1.0 : $tiny}]
  }
  estimate_parasitics -global_routing -spef_file [file join $out M$level.spef]
  puts "lengths: M$level and V$level of the estimate written to [file join $out M$level.spef]"
}
stage_done lengths
