# Estimated delay of the fit's pairs under trial layer RC

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
source [file join [file dirname [info script]] masters.tcl]
source [file join [file dirname [info script]] pairs.tcl]
set_thread_count $::env(RCFIT_THREADS)
set grouted $::env(RCFIT_GROUTED)
set folder $::env(RCFIT_TRIALS)
if {![file exists $grouted]} { error "sweep: $grouted is missing" }
set trials [lsort [glob -nocomplain -directory $folder *.tcl]]
if {[llength $trials] == 0} { error "sweep: no trial layer RC in $folder" }
read_kit $corner_setup $vt_flavors
read_db $grouted
set ::clock_tree_built 1
read_mode_sdc func
set swapped [align_masters [file join $::env(RCFIT_BUILD) masters.tsv]]
puts "sweep: $swapped instances given the routed block's master"
set pairs [read_pairs $::env(RCFIT_PAIRS)]

# Time every pair under each trial
foreach trial $trials {
  source $trial
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $layer_resistance($layer)
  }
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > /dev/null
  lassign [time_pairs $pairs [file rootname $trial].txt] direct through lost
  puts "sweep: [file tail $trial] $direct pairs on their endpoint's worst path, $through through the pins, $lost without a path"
}
stage_done sweep
