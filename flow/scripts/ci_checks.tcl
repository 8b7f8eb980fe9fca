# CI checks on the placed block

source [file join [file dirname [info script]] load.tcl]
set mode $::env(CHECK_MODE)
read_kit $corner_setup $vt_flavors
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build gplace_legal.odb]}]
puts "ci_checks: $mode mode on $database"
read_db $database
set block [ord::get_db_block]
set failures 0
set passes 0

proc verdict {check ok detail} {
  if {$ok} {
    incr ::passes
    puts "ci_checks: PASS $::mode $check: $detail"
  } else {
    incr ::failures
    puts "ci_checks: FAIL $::mode $check: $detail"
  }
}

# The shift constraints draw STA-1521 once a clock gate (endpoints.tcl).
proc warnings_in {text} {
  set lines [lsearch -all -inline -regexp [split $text \n] {(?i)warning|not found|error}]
  return [lsearch -all -inline -not $lines {*STA-1521*/SE.}]
}

# Read the constraints, with any warning counted as a failure
set sdc_log ""
set sdc_ok [expr {![catch {tee -variable sdc_log -quiet [list read_mode_sdc $mode]} message]}]
set sdc_faults [warnings_in $sdc_log]
if {!$sdc_ok} { lappend sdc_faults "read_sdc stopped: $message" }
verdict sdc [expr {![llength $sdc_faults]}] \
  [expr {[llength $sdc_faults] ? [join [lrange $sdc_faults 0 9] "; "] : "read with no warning"}]
if {!$sdc_ok} {
  puts "ci_checks: $passes passed, $failures failed"
  exit 1
}
set_flow_rc
estimate_parasitics -placement

# Find unconstrained endpoints and other timing setup faults
source [file join $scripts endpoints.tcl]
set setup_lines [setup_faults]
verdict constrained [expr {![llength $setup_lines]}] \
  [expr {[llength $setup_lines] ? [join [lrange $setup_lines 0 9] "; "] : "check_setup is clean"}]
set open_ends [open_endpoints]
verdict unconstrained [expr {![llength $open_ends]}] \
  [expr {[llength $open_ends] ? "[llength $open_ends] endpoints: [join [lrange $open_ends 0 9] {, }]" : "every data endpoint is constrained"}]

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} { lappend macro_faults "$name is off the manufacturing grid" }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == 12 && ![llength $macro_faults]}] \
  "[llength $macros] macros[expr {[llength $macro_faults] ? ": [join [lrange $macro_faults 0 9] {; }]" : ", each fixed, inside the core, on grid and apart"}]"

set placement_log ""
set placement_ok [expr {![catch {tee -variable placement_log -quiet {check_placement -verbose}} message]}]
set placement_lines [lrange [lsearch -all -inline -not [split [string trim $placement_log] \n] {}] 0 4]
verdict placement $placement_ok [expr {$placement_ok ? "check_placement is clean" : "$message: [join $placement_lines {; }]"}]

# Check every supply pin and both grids
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $open_supplies]}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open: [join [lrange $open_supplies 0 9] {, }]" : "every supply pin is on VDD or VSS"}]
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} message]}]
  verdict grid_$net $grid_ok [expr {$grid_ok ? "check_power_grid is clean" : $message}]
}

puts "ci_checks: $passes passed, $failures failed"
if {$failures} { exit 1 }
