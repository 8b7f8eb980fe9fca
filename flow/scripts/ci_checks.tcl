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

proc warnings_in {text} {
  return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|not found|error}]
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

# Open the clock gates for the timer in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed. Holding the gates' own SE pins at 0
# here lets ENA decide instead, so the clock reaches those registers while
# the flip-flops keep SE at 1. The timer then warns once a gate (STA-1521).
set gate_pins {}
if {$mode eq "shift"} {
  foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gate_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
  }
  set_case_analysis 0 $gate_pins
  puts "ci_checks: shift clock gates opened for the timer on [llength $gate_pins] ICG SE pins"
}

# Find unconstrained endpoints and other timing setup faults
tee -variable setup_log -quiet {check_setup -verbose}
set setup_lines [lsearch -all -inline -not [split [string trim $setup_log] \n] {*STA-1521*/SE.}]
set setup_lines [lsearch -all -inline -not $setup_lines {}]
verdict constrained [expr {![llength $setup_lines]}] \
  [expr {[llength $setup_lines] ? [join [lrange $setup_lines 0 9] "; "] : "check_setup is clean"}]

# check_setup misses an output port without a delay, so list the
# unconstrained path group too. Register clock pins in it are paths through
# the clock gates, which are timed as gating checks. Macro outputs that drive
# nothing, and gate inputs where a case value stops a path, end a path
# without being an endpoint.
tee -variable open_log -quiet {report_checks -unconstrained -path_group unconstrained -group_path_count 1000000 -format end}
set open_ends {}
foreach text [split $open_log \n] {
  if {![regexp {^(\S+) .*\sINF\s} $text -> name]} continue
  if {[string first / $name] < 0} {
    lappend open_ends $name
    continue
  }
  set pin [sta::find_pin $name]
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {![$master isSequential] && ![$master isBlock]} continue
  if {[get_property $pin direction] ne "output" && ![get_property $pin is_register_clock]} {
    lappend open_ends $name
  }
}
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
