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
