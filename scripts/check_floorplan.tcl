# Floorplan and scan targets

source $::env(FLOW_SETTINGS)
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  source $::env(FLOW_OVERRIDE)
}
set passes 0
set failures 0
set unchecked 0

proc verdict {check ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $check: $detail"
  } else {
    incr ::failures
    puts "FAIL $check: $detail"
  }
}

proc not_checked {check reason} {
  incr ::unchecked
  puts "NOT CHECKED $check: $reason"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline, utilization and aspect at the floorplan
puts "check_floorplan: reading $::env(CHECK_FLOORPLAN)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set floorplan_width [um [expr {[$core xMax] - [$core xMin]}]]
set floorplan_height [um [expr {[$core yMax] - [$core yMin]}]]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($floorplan_width * $floorplan_height)}]
puts [format "check_floorplan: utilization %.2f%% of the core at the floorplan, %.0f%% at the RTL freeze" \
  [expr {100 * $utilization}] [expr {100 * 0.54}]]
set outline [expr {abs($floorplan_width - $::core_width) < 1e-3 && abs($floorplan_height - $::core_height) < 1e-3}]
set die [$block getDieArea]
set die_area [expr {[um [expr {[$die xMax] - [$die xMin]}]] * [um [expr {[$die yMax] - [$die yMin]}]]}]
verdict outline [expr {$outline && $die_area <= 32200.0}] \
  [format "core %.3f x %.3f um against the fixed %.3f x %.3f um, die %.1f um2 against at most 32,200 um2" \
    $floorplan_width $floorplan_height $::core_width $::core_height $die_area]
set aspect [expr {$floorplan_width / $floorplan_height}]
verdict aspect [expr {abs($aspect / $core_aspect - 1.0) <= 0.01}] \
  [format "core %.3f x %.3f um, %.3f:1 west to east, target %.2f:1 within 1%%" $floorplan_width $floorplan_height $aspect $core_aspect]
odb::dbDatabase_destroy $floorplan_db

# Read the placed block
puts "check_floorplan: reading $::env(CHECK_PLACED)"
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [box_of $core]

# Sort the macros by set, bank and row
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {bank_([abc])(\d+)} [$inst getName] -> set_name index]} {
    verdict macro_names 0 "[$inst getName] names no bank"
    continue
  }
  lappend macros [list [string toupper $set_name] $index $inst]
}
verdict macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros, 4 in each of sets A, B and C expected"

# Check orientation, row and order
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($macro_channel * $dbu)}]
foreach entry $macros {
  lassign $entry set_name index inst
  set row [expr {$index < 2 ? "south" : "north"}]
  set pins_west [expr {$set_name eq "A"}]
  set expected [expr {$row eq "south" ? ($pins_west ? "R0" : "MY") : ($pins_west ? "MX" : "R180")}]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  verdict "orientation of $set_name$index" [expr {$orient eq $expected}] "[$inst getName] is $orient, planned $expected"
  set flush [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
  verdict "row of $set_name$index" $flush "flush with the $row core edge"
  dict lappend rows $row [list [$box xMin] $set_name]
}
foreach row {south north} {
  if {![dict exists $rows $row]} continue
  set order [join [lmap entry [lsort -integer -index 0 [dict get $rows $row]] {lindex $entry 1}] ""]
  verdict "order of the $row row" [expr {$order eq "AABBCC"}] "west to east $order, planned AABBCC"
}

# Check keep-outs and pin channels
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lappend cells [list [box_of [$inst getBBox]] [$inst getName] [[$inst getMaster] getType]]
}
set taps [lmap cell $cells {expr {[lindex $cell 2] eq "CORE_WELLTAP" ? [lindex $cell 0] : [continue]}}]
set rows_boxes [lmap row [$block getRows] {box_of [$row getBBox]}]
foreach entry $macros {
  lassign $entry set_name index inst
  set box [box_of [$inst getBBox]]
  lassign $box lx ly ux uy
  set keep_out [list [expr {$lx - $halo + 1}] [expr {$ly - $halo + 1}] [expr {$ux + $halo - 1}] [expr {$uy + $halo - 1}]]
  set intruders [lmap cell $cells {expr {[overlaps [lindex $cell 0] $keep_out] ? [lindex $cell 1] : [continue]}}]
  verdict "keep-out of $set_name$index" [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_halo um, first [lindex $intruders 0]" : "no cell within $macro_halo um"}]

  # The channel lies on the pin edge and spans the macro's height to the band
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set strip [expr {$pins_west ? [list [expr {$lx - $channel}] $ly $lx $uy] : [list $ux $ly [expr {$ux + $channel}] $uy]}]
  set blocked [lmap other $macros {expr {[overlaps [box_of [[lindex $other 2] getBBox]] $strip] ? [[lindex $other 2] getName] : [continue]}}]
  set inside [expr {[lindex $strip 0] >= [$core xMin] && [lindex $strip 2] <= [$core xMax]}]
  verdict "channel of $set_name$index" [expr {![llength $blocked] && $inside}] \
    [format "%.2f um on the %s pin edge%s" $macro_channel [expr {$pins_west ? "west" : "east"}] \
      [expr {[llength $blocked] ? ", blocked by [lindex $blocked 0]" : ($inside ? ", free to the band" : ", outside the core")}]]

  # Rows in the channel must hold taps, or the channel must be blocked
  set channel_rows [lmap row $rows_boxes {expr {[overlaps $row $strip] ? $row : [continue]}}]
  set bare 0
  foreach row $channel_rows {
    set piece [list [expr {max([lindex $row 0], [lindex $strip 0])}] [lindex $row 1] [expr {min([lindex $row 2], [lindex $strip 2])}] [lindex $row 3]]
    set found 0
    foreach tap $taps {
      if {[overlaps $tap $piece]} {
        set found 1
        break
      }
    }
    if {!$found} { incr bare }
  }
  set blockages [lmap blockage [$block getBlockages] {expr {[overlaps [box_of [$blockage getBBox]] $strip] ? 1 : [continue]}}]
  set ok [expr {([llength $channel_rows] && !$bare) || (![llength $channel_rows] && [llength $blockages])}]
  verdict "channel rows of $set_name$index" $ok \
    [expr {[llength $channel_rows] ? "[llength $channel_rows] rows, $bare without a tap" : "no rows, [llength $blockages] blockages"}]
}

# Check each pin's edge and layer by its name
set band_ly [$core yMin]
set band_uy [$core yMax]
set row_spans {north {} south {}}
foreach entry $macros {
  set box [[lindex $entry 2] getBBox]
  if {[lindex $entry 1] < 2} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
    dict lappend row_spans south [list [$box xMin] [$box xMax]]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
    dict lappend row_spans north [list [$box xMin] [$box xMax]]
  }
}
proc edge_of {name} {
  if {[string match cmp_* $name]} { return west }
  if {[string match desc_* $name]} { return east }
  if {[string match s_axi_* $name]} { return north }
  return south
}
set misplaced {}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set wanted [edge_of $name]
  set wanted_layer [expr {$wanted in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$edge ne $wanted} { lappend misplaced "$name is on the $edge edge, planned $wanted" }
  if {$layer ne $wanted_layer} { lappend misplaced "$name is on $layer, planned $wanted_layer" }

  # West and east pins face the band, north and south pins a gap in the macro row
  if {$edge eq $wanted && $edge in {west east}} {
    set inside_band [expr {[$box yMin] >= $band_ly && [$box yMax] <= $band_uy}]
    if {!$inside_band} { lappend misplaced "$name lies beside a macro row, not the band" }
  }
  if {$edge eq $wanted && $edge in {north south}} {
    foreach span [dict get $row_spans $edge] {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        lappend misplaced "$name lies above or below a macro, not in the gap"
        break
      }
    }
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {; }]" : "$signal_pins signal pins on their edges and layers"}]

# Check the routing layers
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
verdict signal_layers [expr {[layer_number $min_routing_layer] >= 1 && [layer_number $max_routing_layer] <= 7}] \
  "signals route on $min_routing_layer to $max_routing_layer, within M1 to M7"
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr wired_nets }
}
if {$wired_nets} {
  not_checked signal_wires "$wired_nets nets are routed, which only the routing checks judge"
} else {
  puts "PASS signal_wires: no signal net is routed yet, so none lies above $max_routing_layer"
  incr passes
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {[llength $supply_layers] && [llength [lsearch -all -inline -not -regexp $supply_layers {^M[89]$}]] == 0}] \
  "supply pins on [expr {[llength $supply_layers] ? [join $supply_layers {, }] : "no layer"}], planned M8 and M9"

# Check the scan flip-flops and chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flip-flops, [llength $plain] plain ones[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"

# Trace each chain from its scan input to its scan output
# Buffers and lock-up latches pass the chain on. A change of clock port
# between neighbours needs a lock-up latch, and no chain may end on a
# synchronizer's first stage.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_prefix\[$chain\]"]
  if {$bterm eq "NULL"} {
    verdict "scan port $chain" 0 "$scan_in_prefix\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen {}
  set previous ""
  set latched 0
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set ended [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $seen [$inst getName]]} continue
      if {$pin eq "SI" && [string match SDFH* $master]} {
        dict set seen [$inst getName] 1
        incr length
        if {$previous ne "" && [clock_port_of $previous] ne [clock_port_of $inst] && !$latched} {
          lappend chain_faults "chain $chain changes clock at [$inst getName] without a lock-up latch"
        }
        set previous $inst
        set last $inst
        set latched 0
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        dict set seen [$inst getName] 1
        set latched 1
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        dict set seen [$inst getName] 1
        set next [[$inst findITerm Y] getNet]
        break
      }
    }
    set net $next
  }
  if {$length && $ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended', not at scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *_sync.stage1* [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all -inline -not $lengths 0]]
set stitch_required [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED) eq "1"}]
if {$stitched} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict scan_chains [expr {$stitched == $scan_chains && $longest - $shortest <= 1 && [tcl::mathop::+ {*}$lengths] == [llength $scan_flops]}] \
    "$stitched of $scan_chains chains stitched, lengths $shortest to $longest, [tcl::mathop::+ {*}$lengths] of [llength $scan_flops] flip-flops"
  verdict scan_chain_order [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "every chain ends at its scan output, with a lock-up latch at each change of clock"}]
} elseif {$stitch_required} {
  verdict scan_chains 0 "no $scan_in_prefix port reaches a scan flip-flop, but this database must hold the stitched chains"
} else {
  # Judge the chains by their plan
  # The stitch puts the axi_clk flip-flops first and cuts the order into
  # chains of equal length, so a chain that holds both clocks needs a
  # lock-up latch from the kit.
  set domains {axi_clk {} clk {}}
  set unclocked {}
  foreach inst $scan_flops {
    set port [clock_port_of $inst]
    if {[dict exists $domains $port]} {
      dict lappend domains $port $inst
    } else {
      lappend unclocked "[$inst getName] from '$port'"
    }
  }
  set total [llength $scan_flops]
  set planned {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend planned [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  }
  set axi_flops [llength [dict get $domains axi_clk]]
  verdict scan_plan [expr {$scan_chains > 0 && $total >= $scan_chains && ![llength $unclocked]}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] flip-flops reach no clock port, first [lindex $unclocked 0]" : \
      "$total flip-flops, $axi_flops on axi_clk and [llength [dict get $domains clk]] on clk, planned as $scan_chains chains of [tcl::mathfunc::min {*}$planned] to [tcl::mathfunc::max {*}$planned]"}]

  # Count the chains that change clock
  set crossings 0
  set start 0
  foreach length $planned {
    if {$start < $axi_flops && $start + $length > $axi_flops && $axi_flops < $total} { incr crossings }
    incr start $length
  }
  source [file join $::env(FLOW_BUILD) platform platform.tcl]
  set latch_name DLLx1_ASAP7_75t_$vt_tag([lindex $place_vt 0])
  set latch_usable [expr {[[ord::get_db] findMaster $latch_name] ne "NULL" && $latch_name ni $dont_use}]
  verdict scan_lockup [expr {!$crossings || $latch_usable}] \
    "$crossings of the planned chains change clock, each through a $latch_name lock-up latch, which is [expr {$latch_usable ? "usable" : "missing or on the dont-use list"}]"
  not_checked scan_chains "the chains are not stitched yet, so their trace, scan outputs and synchronizer ends are judged on the stitched database"
}

puts "check_floorplan: $passes passed, $failures failed, $unchecked not checked"
if {$failures} { exit 1 }
