# Slack and Vt reports shared by the stages after the tree

proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Print setup at the slow corner and hold at every corner
proc report_stage_slack {stage label} {
  set line [format "%s: %s, setup wns %.1f ps, tns %.1f ps at %s" $stage $label \
    [corner_slack $::corner_setup max] [corner_tns $::corner_setup max] $::corner_setup]
  foreach corner $::tree_corners {
    append line [format ", hold %.1f ps at %s" [corner_slack $corner min] $corner]
  }
  puts $line
}

# Hold SLVT to its share of the instances
proc check_slvt_share {stage} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_ASAP7_75t_$::vt_tag(SLVT) [$master getName]]} { incr slvt }
  }
  puts [format "%s: %d of %d cells are SLVT, %.1f%%" $stage $slvt $logic [expr {100.0 * $slvt / $logic}]]
  if {$slvt > $::slvt_limit * $logic} { error "$stage: SLVT above [expr {100 * $::slvt_limit}]% of the cells" }
}

# Setup target of a repair after the tree
# A stage that ends above its own target leaves the next one more to lose, so
# the next stage repairs up to that slack less the margin between them too.
proc setup_target {stage floor} {
  set previous [dict get {groute cts route groute} $stage]
  set path [file join $::build reports ${previous}_timing.txt]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\nsetup wns (-?[0-9.]+) ps, tns \S+ ps at \S+ in func after } "\n$text" -> wns]} {
    error "$stage: no setup wns line in $path"
  }
  set target [expr {max($floor, $wns - $::margin($previous))}]
  puts [format "%s: setup target %.1f ps, %s ended at %.1f ps with a margin of %s ps" \
    $stage $target $previous $wns $::margin($previous)]
  return $target
}

# Find the scan inputs that a flip-flop on their own leaf clock net drives
# The trace passes hold buffers that an earlier repair put in front of them.
proc same_leaf_scan_pins {} {
  set pins {}
  foreach pin [get_pins -quiet */SI] {
    set iterm [sta::sta_to_db_pin $pin]
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set source_clock [[$driver getInst] findITerm CLK]
    if {$source_clock ne "NULL" && [$source_clock getNet] eq [$clock getNet]} { lappend pins $pin }
  }
  return $pins
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

# Repair hold by path class
# A shift path between flip-flops of one leaf shares its whole clock path, so
# the estimate's clock error cancels on it and it takes the smallest margin.
# Every other path is then repaired to the register margin, and the paths
# from the scan inputs to the scan margin. The passes mask the classes
# already done with hold false paths, which are taken out again at the end.
proc repair_hold_by_class {stage setup_margin} {
  set start [hold_buffer_count]
  set leaf_pins [same_leaf_scan_pins]
  repair_timing -hold -hold_margin $::hold_margin_leaf -setup_margin $setup_margin
  set leaf_count [expr {[hold_buffer_count] - $start}]

  set_false_path -hold -to $leaf_pins
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $setup_margin
  set register_count [expr {[hold_buffer_count] - $start - $leaf_count}]

  # Leave only the paths from the scan inputs
  # The other inputs are masked through their ports, not from them: taking
  # out a mask from a port also takes out the constraints' own hold false
  # path from the reset ports, which then read about -290 ps.
  set sources [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sources {*}[get_pins [$inst getName]/clk] }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match $::scan_in_prefix\\\[* [get_full_name $port]]} { lappend inputs $port }
  }
  set_false_path -hold -from $sources
  set_false_path -hold -through $inputs
  repair_timing -hold -hold_margin $::hold_margin_scan_in -setup_margin $setup_margin
  set scan_count [expr {[hold_buffer_count] - $start - $leaf_count - $register_count}]
  unset_path_exceptions -hold -through $inputs
  unset_path_exceptions -hold -from $sources
  unset_path_exceptions -hold -to $leaf_pins

  puts [format "%s: %d same-leaf scan inputs, hold buffers %d at %s ps, %d at %s ps, %d from the scan inputs at %s ps" \
    $stage [llength $leaf_pins] $leaf_count $::hold_margin_leaf $register_count $::hold_margin $scan_count $::hold_margin_scan_in]
}
