# Read-back checks of the hand-off views

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(VIEWS_THREADS)
set dir $::env(VIEWS_CHECK_DIR)
lassign [split $::env(VIEWS_CHECK) :] part argument
set failures 0

proc verdict {item ok detail} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} { incr ::failures }
  puts "views_check: $word $::part $item: $detail"
}

# Run a read and return its problems, a crash or a message among them
proc read_problems {script} {
  set log ""
  set problems {}
  if {[catch {tee -variable log -quiet [list uplevel #0 $script]} message]} {
    lappend problems "stopped: $message"
  }
  foreach line [split $log \n] {
    # The shift constraints draw STA-1521 once a clock gate (endpoints.tcl).
    if {[string match {*STA-1521*/SE.} $line]} continue
    if {[regexp {WARNING|ERROR|Error} $line]} { lappend problems $line }
  }
  return $problems
}

proc summary {problems} {
  if {![llength $problems]} { return "read with no warning" }
  return "[llength $problems] problems: [join [lrange $problems 0 4] {; }]"
}

proc must_exist {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    verdict [file tail $path] 0 "missing or empty"
    return 0
  }
  return 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Masters whose missing Liberty is expected
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]}]
}

# Link a netlist against the masters read so far
# Without Liberty every master lacks its cell, and with it only the
# physical-only ones may.
proc link_netlist {name with_liberty} {
  set path [file join $::dir $name]
  if {![must_exist $path]} { return 0 }
  set problems {}
  foreach line [read_problems "read_verilog [list $path]\nlink_design $::top"] {
    if {[regexp {LEF master (\S+) has no liberty cell} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {!$with_liberty || ($master ne "NULL" && [physical_only $master])} continue
    }
    lappend problems $line
  }
  set block [ord::get_db_block]
  set linked [expr {$block ne "NULL" && ![string match "stopped:*" [lindex $problems 0]]}]
  verdict $name [expr {$linked && ![llength $problems]}] \
    "[expr {$linked ? [llength [$block getInsts]] : 0}] instances, [summary $problems]"
  return $linked
}

switch $part {
  lef {
    read_kit $corner_setup $vt_flavors

    # Check that the GDS is whole
    set gds [file join $dir foglia_ccp.gds]
    if {[must_exist $gds]} {
      set channel [open $gds rb]
      set head [read $channel 4]
      seek $channel [expr {max(0, [file size $gds] - 4096)}]
      set tail [string trimright [read $channel] \x00]
      close $channel
      set whole [expr {$head eq "\x00\x06\x00\x02" && [string range $tail end-2 end] eq "\x00\x04\x04"}]
      verdict foglia_ccp.gds $whole "[file size $gds] bytes, [expr {$whole ? "HEADER to ENDLIB" : "no HEADER or ENDLIB record"}]"
    }

    # Link the timing netlist and collect its ports
    set ports {}
    if {[link_netlist foglia_ccp.v 1]} {
      foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
      }
    }

    # Read the abstract after the link, so that its master never stands in
    # for the netlist's top module
    set lef [file join $dir foglia_ccp.lef]
    if {[must_exist $lef]} {
      set problems [read_problems [list read_lef $lef]]
      set master [[ord::get_db] findMaster $top]
      set is_block [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}]
      verdict foglia_ccp.lef [expr {$is_block && ![llength $problems]}] \
        "[expr {$is_block ? "CLASS BLOCK [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um" : "no block $top"}], [summary $problems]"
      if {$is_block && [dict size $ports]} {

        # Compare the pins with the netlist's ports
        set wrong {}
        set pins {}
        set supplies {}
        foreach mterm [$master getMTerms] {
          set name [$mterm getName]
          set shapes 0
          foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
          if {!$shapes} { lappend wrong "$name has no shape" }
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [$mterm getSigType]
            continue
          }
          dict set pins $name [$mterm getIoType]
          if {![dict exists $ports $name]} {
            lappend wrong "$name is no port of the netlist"
          } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
            lappend wrong "$name is [$mterm getIoType], the netlist has [dict get $ports $name]"
          }
        }
        dict for {name direction} $ports {
          if {![dict exists $pins $name]} { lappend wrong "port $name has no pin" }
        }
        verdict pins [expr {![llength $wrong]}] \
          "[dict size $pins] signal pins for [dict size $ports] ports[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ", every direction as in the netlist"}]"
        set supply_ok [expr {[dict exists $supplies VDD] && [dict get $supplies VDD] eq "POWER"
          && [dict exists $supplies VSS] && [dict get $supplies VSS] eq "GROUND"}]
        verdict supplies $supply_ok "[expr {[dict size $supplies] ? $supplies : "none"}]"
      }
    }
  }

  phys {
    # Link the netlist for LVS against LEF alone
    # The memories' Liberty has no supply pins, which this netlist connects.
    read_lef $tech_lef
    foreach lef [concat [cell_lefs_of $vt_flavors] $macro_lefs] {
      read_lef $lef
    }
    if {[link_netlist foglia_ccp_phys.v 0]} {
      set block [ord::get_db_block]
      set physical 0
      foreach inst [$block getInsts] {
        if {[physical_only [$inst getMaster]]} { incr physical }
      }
      set supplies {}
      foreach name {VDD VSS} {
        if {[$block findBTerm $name] ne "NULL"} { lappend supplies $name }
      }
      verdict contents [expr {$physical > 0 && [llength $supplies] == 2}] \
        "$physical physical-only instances, supply ports [expr {[llength $supplies] ? $supplies : "none"}]"
    }
  }

  liberty {
    set corner $argument
    set name foglia_ccp_$corner
    read_lef $tech_lef

    # Read the model and its abstract
    set lib [file join $dir $name.lib]
    set lef [file join $dir foglia_ccp.lef]
    if {[must_exist $lib] && [must_exist $lef]} {
      set problems [read_problems [list read_liberty $lib]]
      set library [sta::find_liberty $name]
      set cells [expr {$library ne "NULL" ? [get_lib_cells -quiet $name/$top] : {}}]
      verdict $name.lib [expr {[llength $cells] == 1 && ![llength $problems]}] \
        "[expr {[llength $cells] ? "library $name, cell $top" : "no cell $name/$top"}], [summary $problems]"

      # Compare the model's pins with the abstract's
      read_lef $lef
      set master [[ord::get_db] findMaster $top]
      if {[llength $cells] && $master ne "NULL"} {
        set wrong {}
        set model {}
        foreach pin [get_lib_pins $name/$top/*] {
          dict set model [get_property $pin name] [get_property $pin direction]
        }
        set count 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          incr count
          set pin [$mterm getName]
          set direction [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
          if {![dict exists $model $pin]} {
            lappend wrong "$pin missing"
          } elseif {[dict get $model $pin] ne $direction} {
            lappend wrong "$pin is [dict get $model $pin], the LEF has $direction"
          }
          dict unset model $pin
        }
        # The model lists each bus beside its bits
        set buses {}
        foreach mterm [$master getMTerms] {
          if {[regexp {^(.*)\[\d+\]$} [$mterm getName] -> bus]} { dict set buses $bus 1 }
        }
        dict for {pin direction} $model {
          if {![dict exists $buses $pin]} { lappend wrong "$pin is not in the LEF" }
        }
        verdict pins [expr {![llength $wrong]}] \
          "$count signal pins of the LEF[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : " with their directions"}]"

        # Count the arcs by kind
        set text [read_text $lib]
        set kinds {}
        foreach kind {setup_rising hold_rising rising_edge max_clock_tree_path} {
          dict set kinds $kind [llength [regexp -all -inline "timing_type : $kind;" $text]]
        }
        verdict arcs [expr {[dict get $kinds setup_rising] && [dict get $kinds rising_edge]
          && [dict get $kinds max_clock_tree_path] == 2}] $kinds
      }

      # Read it with Yosys too
      set problems {}
      if {[catch {exec yosys -q -p "read_liberty -lib $lib" 2>@1} yosys_log]} {
        lappend problems "stopped: [lindex [split $yosys_log \n] end]"
      }
      lappend problems {*}[lsearch -all -inline -regexp [split $yosys_log \n] {(?i)warning|error}]
      verdict yosys [expr {![llength $problems]}] "read_liberty -lib, [summary $problems]"
    }

    # Check that the SPEF is whole
    set spef [file join $dir $name.spef]
    if {[must_exist $spef]} {
      set channel [open $spef]
      set design ""
      set nets 0
      set ends 0
      while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} { incr nets }
        if {$line eq "*END"} { incr ends }
        if {$design eq ""} { regexp {^\*DESIGN\s+"([^"]+)"} $line -> design }
      }
      close $channel
      verdict $name.spef [expr {$design eq $top && $nets > 0 && $nets == $ends}] \
        "design '$design', $nets nets, $ends closed"
    }
  }

  sdc {
    set mode $argument

    # Read the resolved constraints on the routed block
    read_kit $corner_setup $vt_flavors
    read_db $::env(VIEWS_DB)
    set sdc [file join $dir foglia_ccp_$mode.sdc]
    if {[must_exist $sdc]} {
      set problems [read_problems [list read_sdc $sdc]]
      verdict foglia_ccp_$mode.sdc [expr {![llength $problems]}] "on $::env(VIEWS_DB), [summary $problems]"
      set clocks {}
      foreach clock {core_clk axi_clk} {
        set object [get_clocks -quiet $clock]
        if {[llength $object] && [get_property $object is_propagated]} { lappend clocks $clock }
      }
      verdict clocks [expr {[llength $clocks] == 2}] "propagated: [expr {[llength $clocks] ? $clocks : "none"}]"

      # Every register has a clock and every endpoint a constraint
      source [file join $scripts endpoints.tcl]
      set setup_lines [setup_faults]
      verdict "$mode setup" [expr {![llength $setup_lines]}] \
        [expr {[llength $setup_lines] ? [join [lrange $setup_lines 0 4] "; "] : "check_setup is clean"}]
      set open_ends [open_endpoints]
      verdict "$mode endpoints" [expr {![llength $open_ends]}] [expr {[llength $open_ends] ? \
        "[llength $open_ends] unconstrained: [join [lrange $open_ends 0 4] {, }]" : "every port and register data pin is timed"}]
    }
  }

  default {
    verdict setup 0 "no check named $part"
  }
}

puts "views_check: $part[expr {$argument ne "" ? " $argument" : ""}] [expr {$failures ? "failed $failures" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
