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

# Find the clock pins of registers and clock gates over the slew target
proc slow_clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  }
  set slow {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $::tree_sink_slew} { lappend slow [list $slew $pin] }
  }
  return [lsort -real -decreasing -index 0 $slow]
}

# Split a leaf net at the widest gap between its loads
# The loads beyond the gap move to a copy of the leaf buffer, fed from the
# same net, so that they keep their depth in the tree.
proc split_leaf {net} {
  set driver [[$net getFirstOutput] getInst]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] $axis] $iterm] }
  }
  if {[llength $loads] < 2} return
  set loads [lsort -integer -index 0 $loads]
  set cut 1
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
    if {$gap > [lindex $loads $cut 0] - [lindex $loads [expr {$cut - 1}] 0]} { set cut $index }
  }
  set middle [expr {([lindex $loads $cut 0] + [lindex $loads [expr {$cut - 1}] 0]) / 2}]
  if {[lindex [$driver getLocation] $axis] < $middle} {
    set far [lrange $loads $cut end]
  } else {
    set far [lrange $loads 0 [expr {$cut - 1}]]
  }

  set name [$driver getName]_split
  while {[$::block findInst $name] ne "NULL"} { append name _1 }
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $::block ${name}_y]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach load $far {
    set iterm [lindex $load 1]
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts [format "tree: %s split, %d of %d loads moved to %s" [$net getName] [llength $far] [llength $loads] $name]
}

# Upsize or split the leaves that leave a clock pin over the slew target
# The tree builder ends a leaf at 15 sinks whatever their spread, and the
# AXI leaves reached registers 147 um apart. A split adds wire to the net
# above, so a leaf buffer is first given the largest size.
set_propagated_clock [all_clocks]
set largest [$db findMaster [lindex $buffers end]]
for {set round 0} {$round < $tree_split_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves {}
  foreach entry [slow_clock_pins] {
    set net [[sta::sta_to_db_pin [lindex $entry 1]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch $buffers [[[$driver getInst] getMaster] getName]] < 0} continue
    dict set leaves [$net getName] $net
  }
  if {![dict size $leaves]} break
  dict for {name net} $leaves {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getMaster] ne $largest} {
      puts "tree: $name upsized from [[$driver getMaster] getName] to [$largest getName]"
      $driver swapMaster $largest
    } else {
      split_leaf $net
    }
  }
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

# Report the clock pins against the slew target
# The target is on the placement estimate, and sign-off judges the routed
# block, so a pin left over it is reported and the flow goes on.
set slow [slow_clock_pins]
if {[llength $slow]} {
  lassign [lindex $slow 0] slew pin
  puts [format "tree: %d clock pins over %s ps, worst %.1f ps at %s" [llength $slow] $tree_sink_slew $slew [get_full_name $pin]]
} else {
  puts "tree: every register and clock gate clock pin within $tree_sink_slew ps"
}

# Legalize and save
global_connect
detailed_placement
check_placement -verbose
write_db [file join $build tree.odb]
stage_done tree
