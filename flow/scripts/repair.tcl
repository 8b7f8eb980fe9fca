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
