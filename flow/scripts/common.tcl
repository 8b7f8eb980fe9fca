# Flow settings and platform lists

source $::env(FLOW_SETTINGS)
if {[info exists ::env(FLOW_LAYOUT_SETTINGS)]} {
  source $::env(FLOW_LAYOUT_SETTINGS)
} else {
  source [file join [file dirname $::env(FLOW_SETTINGS)] settings_layout.tcl]
}
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  source $::env(FLOW_OVERRIDE)
}
source [file join $::env(FLOW_BUILD) platform platform.tcl]
set build $::env(FLOW_BUILD)
set scripts [file dirname [file normalize [info script]]]

proc lib_files_of {corner flavors} {
  set files {}
  foreach file $::lib_files($corner) {
    if {[string match *fakeram* $file]} {
      lappend files $file
      continue
    }
    foreach vt $flavors {
      if {[string match *_${vt}_* [file tail $file]]} { lappend files $file }
    }
  }
  return $files
}

proc cell_lefs_of {flavors} {
  set files {}
  foreach vt $flavors {
    foreach file $::cell_lefs {
      if {[string match *_28_$::vt_tag($vt)_1x_* [file tail $file]]} { lappend files $file }
    }
  }
  return $files
}
