# Placed instances against the planned size

source [file join [file dirname [file normalize [info script]]] layout.tcl]

# Planned size and its tolerance
# The size in the design specification, Sizing parameter and sizes, counts
# taps and macros.
set planned 82000
set tolerance 0.15

# Read the ceiling from the limits file
set limits_path $::env(CHECK_LIMITS)
if {![file exists $limits_path]} { fail_now "no limits file $limits_path" }
set channel [open $limits_path]
set ceiling ""
foreach text [split [read $channel] \n] {
  if {[string match {\[*} [string trim $text]]} break
  if {[regexp {^\s*cells\s*=\s*(\S+)} $text -> value]} {
    if {![string is integer -strict $value]} {
      close $channel
      fail_now "unparsed line in $limits_path: $text"
    }
    set ceiling $value
  }
}
close $channel
if {$ceiling eq ""} { fail_now "$limits_path sets no cells ceiling" }
say "ceiling cells = $ceiling from $limits_path"

# Count placed instances other than fill
set block [open_block $::env(CHECK_FINAL)]
set counts {macro 0 tap 0 fill 0 cell 0}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  dict incr counts [kind_of [$inst getMaster]]
}
set placed [expr {[dict get $counts cell] + [dict get $counts tap] + [dict get $counts macro]}]
say [format "%d placed instances: %d standard cells, %d taps, %d macros; %d fill cells and %d unplaced instances not counted" \
  $placed [dict get $counts cell] [dict get $counts tap] [dict get $counts macro] [dict get $counts fill] $unplaced]
set low [expr {round($planned * (1 - $tolerance))}]
set high [expr {round($planned * (1 + $tolerance))}]
set deviation [expr {100.0 * ($placed - $planned) / $planned}]
say [format "planned %d within %.0f%%, so %d to %d; measured %+.1f%%" $planned [expr {100 * $tolerance}] $low $high $deviation]
puts "figure placed_instances $placed"

set faults {}
if {$placed < $low || $placed > $high} {
  lappend faults [format "%d placed instances, %+.1f%% from the planned %d" $placed $deviation $planned]
}
if {$placed >= $ceiling} {
  lappend faults "$placed placed instances, not below the ceiling of $ceiling"
}
if {[llength $faults]} { fail_now [join $faults "; "] }
puts "PASS $check"
