# Stage report of timing, cells and utilization

proc report_line {text} {
  puts $::report $text
  puts "report: $text"
}

# Count cells by class
proc class_of {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macros }
  foreach {pattern class} {SDF* flops DFF* flops ICG* clock_gates DLL* latches DHL* latches BUF* buffers HB* buffers
    INV* inverters CKINV* inverters TIE* ties TAPCELL* taps FILLER* fill DECAP* fill} {
    if {[string match $pattern $name]} { return $class }
  }
  return combinational
}

# Write the report of a stage
# Setup is read at the given corner. A session with several corners names
# them for hold.
proc write_stage_report {stage corner {hold_corners {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir [file join $::build reports]
  set ::report [open [file join $::build reports ${stage}_timing.txt] w]

  set counts {}
  set areas {}
  set slvt 0
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [class_of $master]
    dict incr counts $class
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$class ni {macros taps fill}} {
      incr logic
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
  report_line "instances [llength [$block getInsts]]"
  foreach class {flops clock_gates latches combinational inverters buffers ties taps fill macros} {
    if {![dict exists $counts $class]} continue
    report_line [format "class %-13s %7d cells %10.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
  }
  report_line [format "slvt %d of %d logic cells, %.1f%%" $slvt $logic [expr {100.0 * $slvt / max($logic, 1)}]]

  # Outline and utilization
  if {$stage ne "synth"} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]
    set used 0.0
    dict for {class area} $areas {
      if {$class ne "fill"} { set used [expr {$used + $area}] }
    }
    report_line [format "die %.3f x %.3f um, core %.3f x %.3f um" \
      [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}] \
      [expr {([$core xMax] - [$core xMin]) / double($dbu)}] [expr {([$core yMax] - [$core yMin]) / double($dbu)}]]
    report_line [format "utilization %.2f%% of the core, cells, taps and macros" [expr {100.0 * $used / $core_area}]]
  }

  # Setup timing
  if {[llength $hold_corners]} {
    set wns [sta::worst_slack_scene [sta::find_scene $corner] max]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  } else {
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
  }
  report_line [format "setup wns %.1f ps, tns %.1f ps at %s in func after %s" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $corner $stage]
  set previous [dict get {synth {} floorplan synth place floorplan cts place groute cts route groute final route} $stage]
  set previous_report [file join $::build reports ${previous}_timing.txt]
  if {$previous ne "" && [file exists $previous_report]} {
    set channel [open $previous_report]
    regexp {setup wns (-?[0-9.]+) ps} [read $channel] -> previous_wns
    close $channel
    set loss [expr {$previous_wns - [sta::time_sta_ui $wns]}]
    if {[info exists ::margin($previous)]} {
      report_line [format "setup loss from %s %.1f ps against a margin of %d ps" $previous $loss $::margin($previous)]
    } else {
      report_line [format "setup gain from %s %.1f ps by the repair stage" $previous [expr {-$loss}]]
    }
  }
  if {[llength $hold_corners]} {
    foreach hold_corner $hold_corners {
      set hold [sta::worst_slack_scene [sta::find_scene $hold_corner] min]
      report_line [format "hold wns %.1f ps at %s in func" [sta::time_sta_ui $hold] $hold_corner]
    }
  } else {
    set hold [sta::worst_slack_cmd min]
    report_line [format "hold wns %.1f ps at %s in func, before any hold repair" [sta::time_sta_ui $hold] $corner]
  }
  set worst [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $worst 0 4] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    report_line [format "path %8.1f ps  %s -> %s" [sta::time_sta_ui [$path_end slack]] $start $end]
  }
  puts $::report ""
  close $::report

  # Keep the full paths beside the summary
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > [file join $::build reports ${stage}_paths.txt]
}
