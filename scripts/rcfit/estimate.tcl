# Worst setup paths on global-route parasitics

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
source [file join [file dirname [info script]] masters.tcl]
set_thread_count $::env(RCFIT_THREADS)
set grouted $::env(RCFIT_GROUTED)
set layer_rc $::env(RCFIT_RC)
set out $::env(RCFIT_OUT)
set count $::env(RCFIT_PATHS)
foreach file [list $grouted $layer_rc] {
  if {![file exists $file]} { error "estimate: $file is missing" }
}
read_kit $corner_setup $vt_flavors
read_db $grouted
set ::clock_tree_built 1
read_mode_sdc func
set swapped [align_masters [file join $::env(RCFIT_BUILD) masters.tsv]]
puts "estimate: $swapped instances given the routed block's master"

# Load the fitted layer RC in place of the platform's
source $layer_rc
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $layer_resistance($layer)
}
puts "estimate: layer RC from $layer_rc"

# Estimate from the global route kept in the database
estimate_parasitics -global_routing
puts "estimate: parasitics from the global route of $grouted"

# Write every group's worst paths, one per endpoint
# Time the block once first, so that no warning of the first update lands in
# the report.
report_worst_slack -max -digits 1
file mkdir $out
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json -digits 4 > [file join $out estimated.json]
puts "estimate: worst $count paths of each group written to [file join $out estimated.json]"
stage_done estimate
