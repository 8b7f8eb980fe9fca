# Selected paths on the extracted parasitics

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
source [file join [file dirname [info script]] pairs.tcl]
set_thread_count $::env(RCFIT_THREADS)
set routed $::env(RCFIT_ROUTED)
set spef $::env(RCFIT_SPEF)
set out $::env(RCFIT_OUT)
set pairs_file [file join $out pairs.tsv]
foreach file [list $routed $spef $pairs_file] {
  if {![file exists $file]} { error "extracted: $file is missing" }
}
read_kit $corner_setup $vt_flavors
read_db $routed
set ::clock_tree_built 1
read_mode_sdc func
read_spef $spef
puts "extracted: parasitics from $spef"
report_worst_slack -max -digits 1

# Time every pair on the estimate's own pins
set pairs [read_pairs $pairs_file]
lassign [time_pairs $pairs [file join $out extracted.txt]] direct through lost
puts "extracted: [llength $pairs] pairs, $direct on the worst path of their endpoint, $through timed through the estimate's pins, $lost without a path"
stage_done extracted
