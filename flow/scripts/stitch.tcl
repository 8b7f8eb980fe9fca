# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build tree.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a register
# The trace climbs the tree through buffers and clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flip-flops by clock
set flops(clk) {}
set flops(axi_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [$inst findITerm CLK]]
  if {![info exists flops($port)]} { error "stitch: [$inst getName] is clocked from '$port'" }
  lappend flops($port) $inst
}
puts "stitch: [llength $flops(clk)] flip-flops on clk, [llength $flops(axi_clk)] on axi_clk"

# Order each domain by leaf clock net
# Neighbours in a chain share a leaf buffer wherever they can, so that the
# shift path from QN to SI sees no skew and needs no hold buffer. The leaves
# follow serpentine columns, and so do the registers of each leaf.
set core [$block getCoreArea]
set column_width [expr {int(([$core xMax] - [$core xMin]) / 24)}]
proc serpentine {items origin width} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {($x - $origin) / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key [lindex $item 2]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
proc leaf_order {insts origin width} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set order {}
  foreach leaf [serpentine $centres $origin $width] {
    set items [lmap inst [dict get $leaves $leaf] { list {*}[$inst getLocation] $inst }]
    lappend order {*}[serpentine $items $origin [expr {$width / 4}]]
  }
  return $order
}
set order [concat [leaf_order $flops(axi_clk) [$core xMin] $column_width] \
  [leaf_order $flops(clk) [$core xMin] $column_width]]
puts "stitch: [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]] leaf clock nets"

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep synchronizer first stages off the chain ends
# A chain that ends on one would bring an unsynchronized value to scan_out.
set fixed {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set index $last
  while {[string match *_sync.stage1* [[lindex $members $index] getName]]} { incr index -1 }
  if {$index != $last} {
    set swap [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $swap
  }
  lappend fixed $members
}
set chains $fixed

# Find the net behind a scan port
# buffer_ports put a buffer on each port it could see a load or driver on.
proc port_side_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Stitch the chains
set lockups 0
set description {}
set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt_tag([lindex $place_vt 0])]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  # Take scan_in, past its port buffer if there is one
  set net [port_side_net ${scan_in_prefix}\[$chain\]]
  foreach term [$net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]] && [$term isInputSignal]} {
      set net [[[$term getInst] findITerm Y] getNet]
    }
  }
  set previous ""
  set cells {}
  set inversions 0
  foreach inst $members {
    # Insert a lock-up latch where the chain changes clock
    # The latch is open while the launching clock is low, so the next
    # register takes the value half a cycle late whatever the skew.
    if {$previous ne "" && [clock_port_of [$previous findITerm CLK]] ne [clock_port_of [$inst findITerm CLK]]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      lappend cells [$latch getName]
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    lappend cells [$inst getName]
    incr inversions
    set previous $inst
  }

  # Drive scan_out in place of its tie cell
  set out_net [port_side_net scan_out\[$chain\]]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set tie_net $out_net
    if {$driver ne ""} { $driver disconnect }
    set bterm [$block findBTerm scan_out\[$chain\]]
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie_net ne "NULL"} {
    set tie [driver_of $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  lappend description [dict create scan_in ${scan_in_prefix}\[$chain\] scan_out scan_out\[$chain\] \
    cells $cells length [llength $members] inversions $inversions]
  puts "stitch: chain $chain has [llength $members] flip-flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
}
puts "stitch: $lockups lock-up latches"

# Check the chain lengths
set lengths [lmap item $description { dict get $item length }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "stitch: chain lengths $lengths differ by more than one"
}

# Remove the dangling SI nets
# Before stitching each SI took its own QN, so no net is left without a
# driver, but a tie net can be.
set dangling 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
puts "stitch: removed $dangling empty nets"

# Legalize the latches and connect their supplies
global_connect
detailed_placement
check_placement -verbose

# Write the chain list
package require json::write
json::write indented true
set chain_items {}
foreach item $description {
  lappend chain_items [json::write object \
    scan_in [json::write string [dict get $item scan_in]] \
    scan_out [json::write string [dict get $item scan_out]] \
    cells [json::write array {*}[lmap name [dict get $item cells] { json::write string $name }]] \
    length [dict get $item length] \
    inversions [dict get $item inversions]]
}
set channel [open [file join $build scan_chains.json] w]
puts $channel [json::write object chains [json::write array {*}$chain_items]]
close $channel

write_db [file join $build stitch.odb]
write_verilog [file join $build stitch.v]
stage_done stitch
