# Selected paths on the extracted parasitics

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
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

# Report the worst path of each pair
set channel [open $pairs_file]
set pairs [split [string trim [read $channel]] \n]
close $channel
set records [open [file join $out extracted.txt] w]
set done 0
foreach line [lrange $pairs 1 end] {
  lassign [split $line \t] index from to
  set from_pins [get_pins -quiet $from]
  if {[llength $from_pins] == 0} { set from_pins [get_ports -quiet $from] }
  set to_pins [get_pins -quiet $to]
  if {[llength $to_pins] == 0} { set to_pins [get_ports -quiet $to] }
  puts $records "pair $index"
  if {[llength $from_pins] != 1 || [llength $to_pins] != 1} {
    puts $records "missing"
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay max -from $from_pins -to $to_pins -format json -digits 4
  puts $records [sta::redirect_string_end]
  incr done
  if {$done % 100 == 0} { puts "extracted: $done pairs reported" }
}
close $records
puts "extracted: $done of [expr {[llength $pairs] - 1}] pairs reported to [file join $out extracted.txt]"
stage_done extracted
