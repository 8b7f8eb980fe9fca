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
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $buffers -sink_clustering_enable -balance_levels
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

# Measure the trees at every corner
set_propagated_clock [all_clocks]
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
  puts [format "tree: %s offset core_clk minus axi_clk %.1f ps" $corner $offset]
}

# Legalize and save
global_connect
detailed_placement
check_placement -verbose
write_db [file join $build tree.odb]
stage_done tree
