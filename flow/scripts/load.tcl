# OpenROAD session setup

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

proc read_kit {corner flavors} {
  read_lef $::tech_lef
  foreach lef [concat [cell_lefs_of $flavors] $::macro_lefs] {
    read_lef $lef
  }
  source $::suppress_script
  read_libs $corner $flavors
}

proc read_libs {corner flavors} {
  # Cells first, so that their ps and fF become the session's units
  set files [lib_files_of $corner $flavors]
  foreach file [concat [lsearch -all -inline -not $files *fakeram*] [lsearch -all -inline $files *fakeram*]] {
    read_liberty $file
  }
}

# Read several corners into one session
# Setup repair reads the slow corner and hold repair the fast one.
proc read_kit_corners {corners flavors} {
  read_lef $::tech_lef
  foreach lef [concat [cell_lefs_of $flavors] $::macro_lefs] {
    read_lef $lef
  }
  source $::suppress_script
  define_corners {*}$corners
  foreach corner $corners {
    set files [lib_files_of $corner $flavors]
    foreach file [concat [lsearch -all -inline -not $files *fakeram*] [lsearch -all -inline $files *fakeram*]] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_flow_dont_use {flavors} {
  foreach vt $::vt_flavors {
    set cells [get_lib_cells */*_ASAP7_75t_$::vt_tag($vt)]
    if {$vt in $flavors} {
      unset_dont_use $cells
    } else {
      set_dont_use $cells
    }
  }
  set_dont_use $::dont_use
}

proc set_flow_rc {} {
  source $::rc_script

  # Add M8 and M9 as read from the kit's OpenRCX rules
  foreach layer {M8 M9} {
    if {![info exists ::layer_resistance($layer)]} {
      error "set_flow_rc: the platform lists no $layer resistance, regenerate [file join $::build platform platform.tcl]"
    }
    set_layer_rc -layer $layer -resistance $::layer_resistance($layer)
  }
}

proc read_mode_sdc {mode} {
  read_sdc [file join $::env(FLOW_CONSTRAINTS) foglia_ccp_$mode.sdc]

  # Clock the gates early until the tree exists
  # A latency on a gate's clock pin reaches its gated registers too, so they
  # are set back to zero.
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
      }
    }
    set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]
    set_clock_latency 0 $registers
    set_clock_latency -$::gate_clock_lead $gates
  }
}

proc stage_done {stage} {
  puts "$stage: done in [expr {([clock milliseconds] - $::stage_start) / 1000.0}] s"
}
set stage_start [clock milliseconds]
