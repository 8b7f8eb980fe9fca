# Clock trees at one corner and mode

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts load.tcl]
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set offset_limit 20.0
set failures {}

proc say {text} {
  puts "check-clocks: $::corner $::mode: $text"
}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL check-clocks $::corner $::mode: $reason"
}

# Read the layout and the mode
if {![file exists $database]} {
  fail "no database $database"
  exit 1
}
read_kit $corner $vt_flavors
say "reading $database"
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc $mode
set_flow_rc

# Annotate parasitics from the first folder that holds the corner's SPEF
set spef ""
foreach folder $::env(CHECK_PARASITICS) {
  if {[file exists [file join $folder foglia_ccp_$corner.spef]]} {
    set spef [file join $folder foglia_ccp_$corner.spef]
    break
  }
}
if {$spef ne ""} {
  if {[file mtime $spef] < [file mtime $database]} {
    fail "$spef is older than $database"
    exit 1
  }
  read_spef $spef
  say "parasitics extracted, read from $spef"
} else {
  # Estimate clock wires on the tree's layer, as the tree stage does, so
  # that the check and the flow differ in nothing but the database.
  if {[info exists tree_layer]} {
    set_wire_rc -clock -layer $tree_layer
  }
  estimate_parasitics -placement
  say "parasitics estimated from placement, clock wires on [expr {[info exists tree_layer] ? $tree_layer : {the platform's layers}}],\
    because no foglia_ccp_$corner.spef is in $::env(CHECK_PARASITICS)"
}

sta::worst_slack_cmd max

# Clock-path transition limits as loaded
set written [file join $::env(CHECK_SCRATCH) clocks_${corner}_$mode.sdc]
write_sdc $written
set channel [open $written]
set clock_limits {}
foreach text [split [read $channel] \n] {
  if {![string match "set_max_transition*-clock_path*" $text]} continue
  if {![regexp {\s(-?[0-9.eE+]+)\s+\[get_clocks \{([^\}]+)\}\]} $text -> value names]} {
    fail "unparsed limit in the loaded constraints: $text"
    continue
  }
  foreach name $names {
    set previous [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : $value}]
    dict set clock_limits $name [expr {min($previous, $value)}]
  }
}
close $channel
say "clock-path max transition in the loaded constraints: [expr {[dict size $clock_limits] ? $clock_limits : "none"}]"

# Sort every master of the tree once
proc role_of {master} {
  set name [$master getName]
  if {[dict exists $::roles $name]} { return [dict get $::roles $name] }
  set role leaf
  if {[$master isBlock]} {
    set role macro
  } elseif {$name in $::clock_gates || [string match ICG* $name]} {
    set role gate
  } else {
    set cell [lindex [get_lib_cells */$name] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} { set role buffer }
  }
  dict set ::roles $name $role
  return $role
}
set roles {}

# Walk a tree from its port through buffers, inverters and clock gates
proc walk {port} {
  set tree [dict create pins {} registers {} macros {} other {} nets 0]
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return $tree }
  dict lappend tree pins $port
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    dict incr tree nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set role [role_of [$inst getMaster]]
      if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} { set role leaf }
      if {$role in {buffer gate}} {
        dict lappend tree pins $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict lappend tree pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend queue [$output getNet]
          }
        }
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        dict lappend tree other $name
      } elseif {$role eq "macro"} {
        dict lappend tree pins $name
        dict lappend tree macros $name
      } else {
        dict lappend tree pins $name
        dict lappend tree registers $name
      }
    }
  }
  return $tree
}

# Latency of the rising edge at a pin, midway between early and late
# The midpoint takes the OCV derate out, so two trees compare as built.
proc latency_of {name} {
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      lappend times [expr {[$path arrival] - $edge_time}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# Measure each tree
set means {}
foreach clock {core_clk axi_clk} {
  set source [get_property [lindex [get_property [get_clocks $clock] sources] 0] full_name]
  set tree [walk $source]
  say [format "%s from port %s: %d nets, %d tree pins, %d registers, %d macros, %d other loads" $clock $source \
    [dict get $tree nets] [llength [dict get $tree pins]] [llength [dict get $tree registers]] \
    [llength [dict get $tree macros]] [llength [dict get $tree other]]]
  if {[llength [dict get $tree other]]} {
    say "$clock other loads, first [lrange [dict get $tree other] 0 4]"
  }
  if {![llength [dict get $tree registers]]} {
    fail "$clock reaches no register from port $source"
    continue
  }

  # Insertion delay and skew
  foreach group {registers macros} {
    set values {}
    set missing {}
    foreach name [dict get $tree $group] {
      set latency [latency_of $name]
      if {$latency eq ""} { lappend missing $name } else { lappend values $latency }
    }
    if {[llength $missing]} {
      fail "$clock has no arrival at [llength $missing] $group clock pins, first [lindex $missing 0]"
    }
    if {![llength $values]} continue
    lassign [spread $values] low mean high
    say [format "%s insertion at %d %s: min %.1f ps, mean %.1f ps, max %.1f ps" $clock [llength $values] $group $low $mean $high]
    puts [format "figure %s %s %s %s_%s_min_ps %.1f" $corner $mode $clock $group insertion $low]
    puts [format "figure %s %s %s %s_%s_mean_ps %.1f" $corner $mode $clock $group insertion $mean]
    puts [format "figure %s %s %s %s_%s_max_ps %.1f" $corner $mode $clock $group insertion $high]
    if {$group eq "registers"} {
      dict set means $clock $mean
      say [format "%s skew at registers %.1f ps" $clock [expr {$high - $low}]]
      puts [format "figure %s %s %s skew_ps %.1f" $corner $mode $clock [expr {$high - $low}]]
    }
  }

  # Slew over the tree
  set worst_slew -1.0
  set worst_pin ""
  set over {}
  set limit [expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : ""}]
  foreach name [dict get $tree pins] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} { set pin [sta::find_port $name] }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$clock has no slew at $name"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} { lappend over $name }
  }
  say [format "%s worst slew %.1f ps at %s over %d tree pins" $clock $worst_slew $worst_pin [llength [dict get $tree pins]]]
  puts [format "figure %s %s %s worst_slew_ps %.1f" $corner $mode $clock $worst_slew]
  if {$limit eq ""} {
    fail "$clock has no clock-path max transition in the constraints, so its slew cannot be judged"
  } elseif {[llength $over]} {
    fail [format "%s slew over the clock-path max transition of %s ps at %d pins, worst %.1f ps at %s" \
      $clock $limit [llength $over] $worst_slew $worst_pin]
  } else {
    say "$clock slew within the clock-path max transition of $limit ps"
  }

  # Macro clock buffers
  if {$clock eq "core_clk"} {
    set shared {}
    foreach name [dict get $tree macros] {
      set iterm [$block findITerm $name]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
      set own [expr {$master ne "" && [role_of $master] eq "buffer" && $loads == 1}]
      if {$own} {
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        set own [get_property $cell is_buffer]
      }
      if {!$own} { lappend shared "$name on net [$net getName] with $loads loads" }
    }
    set count [llength [dict get $tree macros]]
    say "macro clock pins with a buffer of their own: [expr {$count - [llength $shared]}] of $count"
    if {$count != 12} { fail "core_clk reaches $count macro clock pins, 12 expected" }
    if {[llength $shared]} {
      fail "[llength $shared] macro clock pins lack a buffer of their own, first [lindex $shared 0]"
    }
  }
}

# Offset of the two trees
if {[dict size $means] == 2} {
  set offset [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  say [format "mean insertion offset axi_clk minus core_clk %.1f ps, limit %.0f ps either way" $offset $offset_limit]
  puts [format "figure %s %s offset_ps %.1f" $corner $mode $offset]
  if {abs($offset) > $offset_limit} {
    fail [format "mean insertion delays of axi_clk and core_clk differ by %.1f ps, more than %.0f ps" [expr {abs($offset)}] $offset_limit]
  }
}

say "done, faults: [llength $failures]"
if {[llength $failures]} {
  exit 1
}
