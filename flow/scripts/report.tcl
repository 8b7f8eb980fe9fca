# Timing and area of a stage

source [file join [file dirname [info script]] load.tcl]
set stage $::env(FLOW_REPORT_STAGE)
set hold_corners {}
if {$stage in {synth floorplan place}} {
  read_kit $corner_setup $vt_flavors
} else {
  set hold_corners $tree_corners
  read_kit_corners $tree_corners $vt_flavors
  set ::clock_tree_built 1
}
if {$stage eq "synth"} {
  read_verilog [file join $build synth.v]
  link_design $top
} elseif {$stage eq "final"} {
  read_db [file join $build final $top.odb]
} else {
  read_db [file join $build $stage.odb]
}
read_mode_sdc func
if {$stage eq "final"} {
  # The final block is timed on the parasitics that the views extract
  foreach corner $hold_corners {
    read_spef -corner $corner [file join $::env(VIEWS_BUILD) ${top}_$corner.spef]
  }
} else {
  set_flow_rc
}
if {$stage ni {synth floorplan place final}} {
  set_wire_rc -clock -layer $tree_layer
}
if {$stage in {place cts}} {
  estimate_parasitics -placement
}
source [file join $scripts stage_report.tcl]
write_stage_report $stage $corner_setup $hold_corners
stage_done report
