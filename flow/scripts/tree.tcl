# Clock trees

source [file join [file dirname [info script]] load.tcl]
read_kit_corners $tree_corners $vt_flavors
read_db [file join $build place.odb]
read_mode_sdc func
set_flow_rc
set_flow_dont_use $place_vt
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on the tree's layer
# The platform's clock estimate of 51 ohm/um is for the lowest layers.
set_wire_rc -clock -layer $tree_layer

# Take the macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}
puts "tree: [dict size $macro_clocks] macro clock pins taken off the tree"

# Build the trees
set buffers [lmap drive $clock_buffer_drives { format BUFx%d_ASAP7_75t_%s $drive $vt_tag([lindex $place_vt 0]) }]
set buffers [lmap cell $buffers { expr {[lsearch $clock_buffers $cell] >= 0 ? $cell : [continue]} }]
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $buffers -sink_clustering_enable
puts "tree: trees built with $buffers"

# Follow a clock net up to its port through buffers
# An empty result means the net lies behind a clock gate.
proc port_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Hang each macro on the register tree
# Each macro gets a buffer of its own, fed from the net above the nearest
# ungated leaf buffer, so that it is clocked about when its registers are.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set above [[$inst findITerm A] getNet]
  if {[port_above $above] ne "clk"} continue
  lappend leaves [list $inst $above]
}
puts "tree: [llength $leaves] ungated leaf buffers on clk"
set macro_buffer [$db findMaster $macro_clock_buffer]
if {$macro_buffer eq "NULL"} { error "tree: no $macro_clock_buffer" }
dict for {name old_net} $macro_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$leaf] }
  }
  lassign $best distance leaf above
  set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$name]
  set net [odb::dbNet_create $block macro_clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$macro_buffer getWidth] - 2 * [$block getDbUnitsPerMicron]}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * [$block getDbUnitsPerMicron]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
  puts [format "tree: %s hangs on %s, %.1f um from %s" $name [$above getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}] [[lindex $leaf 0] getName]]
}
global_connect
detailed_placement

# Walk the trees from their ports
# Buffer inputs and clock gate clock pins are the trunk, register and macro
# clock pins the sinks.
proc tree_loads {} {
  set loads {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$::block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [string match ICG* $master]
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {$gate || [string match BUF* $master]} {
        lappend loads [list trunk $iterm]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend loads [list sink $iterm]
      }
    }
  }
  return $loads
}

# Find the tree pins over their slew target
proc slow_clock_pins {} {
  set slow {}
  foreach load [tree_loads] {
    lassign $load role iterm
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set target [expr {$role eq "trunk" ? $::tree_trunk_slew : $::tree_sink_slew}]
    if {$slew > $target} { lappend slow [list $slew $role $pin $iterm] }
  }
  return [lsort -real -decreasing -index 0 $slow]
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Part a net's loads at the widest gap between them
# The part away from the driver comes first.
proc part_loads {net} {
  set from [lrange [net_ends $net] 0 1]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [lindex [center_of [$iterm getBBox]] $axis] $iterm] }
  }
  if {[llength $loads] < 2} { return {} }
  set loads [lsort -integer -index 0 $loads]
  set cut 1
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
    if {$gap > [lindex $loads $cut 0] - [lindex $loads [expr {$cut - 1}] 0]} { set cut $index }
  }
  set middle [expr {([lindex $loads $cut 0] + [lindex $loads [expr {$cut - 1}] 0]) / 2}]
  set low [lmap load [lrange $loads 0 [expr {$cut - 1}]] { lindex $load 1 }]
  set high [lmap load [lrange $loads $cut end] { lindex $load 1 }]
  if {[lindex $from $axis] < $middle} {
    return [list $high $low]
  }
  return [list $low $high]
}

# Move loads to a new buffer
# The buffer goes to the middle of the loads, or a share of the way there
# from the point given.
proc hang_loads {name master input loads {from {}} {share 1.0}} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [center_of [$iterm getBBox]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {[llength $from]} {
    lassign $from from_x from_y
    set x [expr {int($from_x + $share * ($x - $from_x))}]
    set y [expr {int($from_y + $share * ($y - $from_y))}]
  }

  while {[$::block findInst $name] ne "NULL"} { append name _1 }
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $name
}

# Split a net at the widest gap between its loads
# The loads beyond the gap move to a copy of the driver, fed from the same
# net, so that they keep their depth in the tree.
proc split_net {net} {
  set driver [[$net getFirstOutput] getInst]
  lassign [part_loads $net] far near
  set name [hang_loads [$driver getName]_split [$driver getMaster] [[$driver findITerm A] getNet] $far]
  puts [format "tree: %s split, %d of %d loads moved to %s" [$net getName] [llength $far] \
    [expr {[llength $far] + [llength $near]}] $name]
}

# Add a level of buffers below a net, one for each part of its loads
# Used where the driver cannot be copied, a port or a clock gate or a buffer
# fed by a port. Every sink below the net then gains a buffer's delay.
proc add_level {net master} {
  set from [lrange [net_ends $net] 0 1]
  foreach part [part_loads $net] {
    set name [hang_loads tree_level_[$net getId] $master $net $part $from 0.5]
    puts [format "tree: %s gets %s for %d loads" [$net getName] $name [llength $part]]
  }
}

# Find where a net is driven and the middle of its loads
proc net_ends {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set from [center_of [$driver getBBox]]
  } else {
    set from [center_of [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]]
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center_of [$iterm getBBox]] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  return [list {*}$from [expr {$x / $count}] [expr {$y / $count}]]
}

# Put a buffer in front of every load of a net
proc add_repeater {net master x y} {
  set index 0
  while {[$::block findInst tree_repeater_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $::block $master tree_repeater_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $::block tree_repeater_${index}_y]
  $buffer_net setSigType CLOCK
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $buffer_net
    incr loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  puts [format "tree: %s cut by tree_repeater_%d, %d loads" [$net getName] $index $loads]
}

# Cut the wire from each clock port to its root
# The roots sit amid their sinks, 84 and 106 um from the ports on route-08's
# placement, and the port's driver left 84 ps at the core root on route-08's
# extraction.
set largest [$db findMaster [lindex $buffers end]]
foreach port {clk axi_clk} {
  set net [[$block findBTerm $port] getNet]
  lassign [net_ends $net] from_x from_y to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double([$block getDbUnitsPerMicron])}]
  set cuts [expr {int(ceil($length / $tree_root_segment)) - 1}]
  for {set cut $cuts} {$cut >= 1} {incr cut -1} {
    set share [expr {$cut / double($cuts + 1)}]
    add_repeater [[$block findBTerm $port] getNet] $largest \
      [expr {int($from_x + $share * ($to_x - $from_x))}] [expr {int($from_y + $share * ($to_y - $from_y))}]
  }
  puts [format "tree: %s root %.1f um from its port, %d repeaters" $port $length $cuts]
}

# Repair every tree net that leaves a pin over its slew target
# The tree builder ends a leaf at 15 sinks whatever their spread, and the
# AXI leaves reached registers 147 um apart. A split adds wire to the net
# above, which a later round repairs in turn, so a buffer is first given the
# largest size. The trunk target lies under the sinks' because the estimate
# read trunk pins up to 1.57 times low against route-08's extraction.
set_propagated_clock [all_clocks]
set largest_gate [$db findMaster [lindex $clock_gates end]]
for {set round 0} {$round < $tree_split_rounds} {incr round} {
  # Time the whole block before reading slews
  # The slew property alone left the slews of earlier rounds on nets that a
  # split had changed, so the same pins were repaired again and again.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set slow [slow_clock_pins]
  set nets {}
  set worst {}
  foreach entry $slow {
    set net [[lindex $entry 3] getNet]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    dict set worst [$net getName] [format "%.1f ps at %s" [lindex $entry 0] [get_full_name [lindex $entry 2]]]
  }
  if {![dict size $nets]} break
  set repaired 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
    set role port
    if {$master ne "" && [lsearch $buffers [$master getName]] >= 0} {
      set role buffer
    } elseif {$master ne "" && [lsearch $clock_gates [$master getName]] >= 0} {
      set role gate
    } elseif {$master ne ""} {
      set role other
    }

    set fed_by_buffer 0
    if {$role in {buffer gate}} {
      set input [[$driver getInst] findITerm [expr {$role eq "gate" ? "CLK" : "A"}]]
      set above_driver [[$input getNet] getFirstOutput]
      set above_master [expr {$above_driver eq "NULL" ? "" : [[[$above_driver getInst] getMaster] getName]}]
      set fed_by_buffer [expr {[lsearch [concat $buffers $clock_gates] $above_master] >= 0}]
    }
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    incr repaired
    puts "tree: $name has [dict get $worst $name]"
    if {$role eq "buffer" && $master ne $largest} {
      puts "tree: $name upsized from [$master getName] to [$largest getName]"
      [$driver getInst] swapMaster $largest
    } elseif {$role eq "gate" && $master ne $largest_gate} {
      puts "tree: $name upsized from [$master getName] to [$largest_gate getName]"
      [$driver getInst] swapMaster $largest_gate
    } elseif {$loads < 2} {
      # Cut a long wire to a single load at its middle
      lassign [net_ends $net] from_x from_y to_x to_y
      set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double([$block getDbUnitsPerMicron])}]
      if {$role in {buffer gate port} && $length > $tree_cut_length} {
        puts [format "tree: %s cut at its middle, %.1f um from its driver to its load" $name $length]
        add_repeater $net $largest [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
      } else {
        puts [format "tree: %s left as it is, driven by a %s with one load %.1f um away" $name $role $length]
        incr repaired -1
      }
    } elseif {$role eq "buffer" && $fed_by_buffer} {
      split_net $net
    } elseif {$role in {buffer gate port}} {
      add_level $net $largest
    } else {
      puts "tree: $name left as it is, driven by a $role"
      incr repaired -1
    }
  }
  global_connect
  detailed_placement
  puts "tree: round $round, [llength $slow] clock pins over target on [dict size $nets] nets, $repaired nets repaired"
  if {!$repaired} break
}

# Measure the trees at every corner
proc tree_offsets {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins core_means
  lassign [::clock_arrival::measure axi_clk] name pins axi_means
  set offsets {}
  foreach corner $::tree_corners {
    dict set offsets $corner [expr {1e12 * ([dict get $core_means $corner] - [dict get $axi_means $corner])}]
    puts [format "tree: %s insertion core_clk %.1f ps, axi_clk %.1f ps" $corner \
      [expr {1e12 * [dict get $core_means $corner]}] [expr {1e12 * [dict get $axi_means $corner]}]]
  }
  return $offsets
}

# Delay the earlier root until the trees match
# OpenROAD builds each clock's tree alone, and the AXI tree has a thirtieth
# of the sinks, so it comes out shallower.
set match_buffer [$db findMaster $tree_match_buffer]
set offsets [tree_offsets]
for {set added 0} {$added < 24} {incr added} {
  set offset [dict get $offsets $corner_setup]
  set port [expr {$offset > 0 ? "axi_clk" : "clk"}]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set buffer [odb::dbInst_create $block $match_buffer tree_match_${port}_$added]
  set net [odb::dbNet_create $block tree_match_${port}_${added}_y]
  $net setSigType CLOCK
  foreach term [$root getITerms] {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  set trial [tree_offsets]
  if {abs([dict get $trial $corner_setup]) >= abs($offset)} {
    # Take the last buffer out again
    foreach term [$net getITerms] {
      if {[$term getInst] eq $buffer} continue
      $term disconnect
      $term connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set offsets [tree_offsets]
    break
  }
  set offsets $trial
  puts [format "tree: buffer %d on %s, offset %.1f ps at %s" $added $port [dict get $offsets $corner_setup] $corner_setup]
}
dict for {corner offset} $offsets {
  set verdict [expr {abs($offset) <= $tree_match_limit ? "within" : "over"}]
  puts [format "tree: %s offset core_clk minus axi_clk %.1f ps, %s %s ps" $corner $offset $verdict $tree_match_limit]
}

# Report the tree pins against their slew targets
# The targets are on the placement estimate, and sign-off judges the routed
# block, so a pin left over them is reported and the flow goes on.
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst {}
foreach load [tree_loads] {
  lassign $load role iterm
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $role] || $slew > [lindex [dict get $worst $role] 0]} {
    dict set worst $role [list $slew [get_full_name $pin]]
  }
}
dict for {role entry} $worst {
  puts [format "tree: worst %s slew %.1f ps at %s" $role {*}$entry]
}
set slow [slow_clock_pins]
if {[llength $slow]} {
  lassign [lindex $slow 0] slew role pin
  puts [format "tree: %d clock pins over target (trunk %s ps, sinks %s ps), worst %.1f ps at %s" \
    [llength $slow] $tree_trunk_slew $tree_sink_slew $slew [get_full_name $pin]]
} else {
  puts "tree: every trunk pin within $tree_trunk_slew ps and every sink within $tree_sink_slew ps"
}

# Legalize and save
global_connect
detailed_placement
check_placement -verbose
write_db [file join $build tree.odb]
stage_done tree
