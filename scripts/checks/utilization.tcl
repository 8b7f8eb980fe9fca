# Core utilization at the start and the end

source [file join [file dirname [file normalize [info script]]] layout.tcl]

# The floorplan sizes the core for 54% of cells, taps and macros.
set start_target 0.54
set start_tolerance 0.01
if {![info exists utilization_end_limit] || ![string is double -strict $utilization_end_limit]} {
  fail_now "the flow settings give no utilization_end_limit"
}

proc utilization_of {block} {
  set areas [areas_of $block]
  set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
  set core [core_area $block]
  say [format "  cells %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2 (left out), core %.1f um2" \
    [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] [dict get $areas fill] $core]
  return [expr {$used / $core}]
}

set faults {}
set start [utilization_of [open_block $::env(CHECK_START)]]
say [format "start utilization %.2f%%, target %.0f%% within %.0f point" \
  [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
puts [format "figure utilization_start_pct %.2f" [expr {100 * $start}]]
if {abs($start - $start_target) > $start_tolerance + 1e-9} {
  lappend faults [format "start utilization %.2f%% is not within %.0f point of %.0f%%" \
    [expr {100 * $start}] [expr {100 * $start_tolerance}] [expr {100 * $start_target}]]
}

set end [utilization_of [open_block $::env(CHECK_FINAL)]]
say [format "end utilization %.2f%%, limit %.1f%%" [expr {100 * $end}] [expr {100 * $utilization_end_limit}]]
puts [format "figure utilization_end_pct %.2f" [expr {100 * $end}]]
if {$end > $utilization_end_limit} {
  lappend faults [format "end utilization %.2f%% is above the limit of %.1f%%" [expr {100 * $end}] [expr {100 * $utilization_end_limit}]]
}

if {[llength $faults]} { fail_now [join $faults "; "] }
puts "PASS $check"
