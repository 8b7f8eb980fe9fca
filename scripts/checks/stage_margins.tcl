# Setup margins lost between stages

set check check-stage-margins

proc fail_now {reason} {
  puts "FAIL $::check: $reason"
  exit 1
}

# Read the margins from the flow settings
foreach variable {FLOW_SETTINGS FLOW_BUILD CHECK_REPORTS} {
  if {![info exists ::env($variable)]} { fail_now "$variable is not set" }
}
if {[catch {source [file join [file dirname [file normalize [info script]]] .. .. flow scripts common.tcl]} message]} {
  fail_now "the flow settings do not read: $message"
}
set stages {synth floorplan place cts groute route}

# Read the setup WNS of each stage
# Every line that starts like a setup figure must parse in full, so that a
# changed report format stops the check instead of passing it.
set pattern {^setup wns (-?[0-9]+(?:\.[0-9]+)?) ps, tns (-?[0-9]+(?:\.[0-9]+)?) ps at (\S+) in (\S+) after (\S+)$}
proc wns_of {stage} {
  set path [file join $::env(CHECK_REPORTS) ${stage}_timing.txt]
  if {![file exists $path]} {
    lappend ::faults "no report $path"
    puts "$::check: $stage has no report $path"
    return ""
  }
  set channel [open $path]
  set lines [lsearch -all -inline [split [read $channel] \n] {setup wns*}]
  close $channel
  if {[llength $lines] != 1} { fail_now "$path has [llength $lines] setup wns lines, 1 expected" }
  set text [lindex $lines 0]
  if {![regexp $::pattern $text -> wns tns corner mode after]} { fail_now "unparsed line in $path: $text" }
  if {$after ne $stage || $corner ne $::corner_setup || $mode ne "func"} {
    fail_now "$path reports $corner in $mode after $after, not $::corner_setup in func after $stage"
  }
  puts "$::check: $stage setup wns $wns ps from $path"
  return $wns
}

set faults {}
set wns {}
foreach stage [list {*}$stages final] {
  dict set wns $stage [wns_of $stage]
}

# Compare each loss with the margin of the stage before it
puts "$::check: stage       next        wns ps   next wns ps   loss ps   margin ps"
foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
  if {![info exists margin($stage)] || ![string is double -strict $margin($stage)]} {
    fail_now "the flow settings give no margin($stage)"
  }
  if {[dict get $wns $stage] eq "" || [dict get $wns $next] eq ""} {
    puts [format "%s: %-11s %-11s %8s %13s %9s %11s" $check $stage $next \
      [expr {[dict get $wns $stage] eq "" ? "-" : [dict get $wns $stage]}] \
      [expr {[dict get $wns $next] eq "" ? "-" : [dict get $wns $next]}] - $margin($stage)]
    continue
  }
  set loss [expr {[dict get $wns $stage] - [dict get $wns $next]}]
  set verdict [expr {$loss <= $margin($stage) ? "" : "   over"}]
  puts [format "%s: %-11s %-11s %8.1f %13.1f %9.1f %11s%s" $check $stage $next \
    [dict get $wns $stage] [dict get $wns $next] $loss $margin($stage) $verdict]
  puts [format "figure loss_%s_ps %.1f" $stage $loss]
  if {$loss > $margin($stage)} {
    lappend faults [format "%s lost %.1f ps to %s, more than its margin of %s ps" $stage $loss $next $margin($stage)]
  }
}

# Show what the repair stage's swaps gained
# The route figure is the repair stage's first extraction, before any swap,
# and the final block is timed on the views' parasitics.
if {[dict get $wns route] ne "" && [dict get $wns final] ne ""} {
  set gain [expr {[dict get $wns final] - [dict get $wns route]}]
  puts [format "%s: the repair stage took setup from %.1f ps to %.1f ps, a gain of %.1f ps" $check \
    [dict get $wns route] [dict get $wns final] $gain]
  puts [format "figure gain_repair_ps %.1f" $gain]
}

if {[llength $faults]} { fail_now [join $faults "; "] }
puts "PASS $check"
