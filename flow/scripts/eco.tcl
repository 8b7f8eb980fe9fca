# Routing repair

source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
read_kit_corners $tree_corners $vt_flavors
read_db [file join $build route.odb]
source [file join $scripts repair.tcl]
source [file join $scripts eco_route.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Mend the supply vias that the deck rejects
source [file join $scripts grid_repair.tcl]

# Read the markers of a router report
# Each marker is a list of its layer, its box in database units, its nets and
# whether it names an obstruction.
proc read_markers {report} {
  if {![file exists $report]} {
    error "eco: router report $report is missing"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      set nets {}
      set obstruction 0
    } elseif {[regexp {^\s*srcs:} $line]} {
      set obstruction [regexp {obstruction:} $line]
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          close $file
          error "eco: net $name of $report is not in the database"
        }
        lappend nets $net
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        match x1 y1 x2 y2 layer]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      lappend markers [list $layer $box $nets $obstruction]
    } elseif {[string trim $line] ne ""} {
      close $file
      error "eco: unparsed line in $report: $line"
    }
  }
  close $file
  return $markers
}

# Find the shapes of one net's rail stacks near a box
# Rail stacks are a via on each cut from V2 to V8, with small patches on the
# layers between, while rails and straps run far longer than any patch.
proc stack_shapes {net box reach} {
  lassign $box x1 y1 x2 y2
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {$x < $x1 - $reach || $x > $x2 + $reach || $y < $y1 - $reach || $y > $y2 + $reach} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} continue
      } else {
        if {[$shape xMax] < $x1 - $reach || [$shape xMin] > $x2 + $reach} continue
        if {[$shape yMax] < $y1 - $reach || [$shape yMin] > $y2 + $reach} continue
        if {[[$shape getTechLayer] getName] in {M1 M2 M9}} continue
        if {[$shape getDX] > $::stack_patch_limit || [$shape getDY] > $::stack_patch_limit} continue
      }
      lappend shapes $shape
    }
  }
  return $shapes
}

set block [ord::get_db_block]
set stack_patch_limit [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set markers [read_markers [file join $build reports route_drc.rpt]]

# Remove the M6 obstructions over the set B macros
# Global route puts them there (macro_obstruct.tcl) to keep signal wire off M6
# over these macros, and detailed routing keeps to them. They draw no shape,
# so a marker between a wire and one of them is void once it is gone. On
# route-10 both markers that detailed routing left were of that kind, M6
# wires at an obstruction's edge by the pin side.
set removed 0
set removed_boxes {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] ne "M6"} continue
  foreach bank {b0 b1 b2 b3} {
    set box [[$block findInst u_calendar.u_bank_$bank.u_macro] getBBox]
    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
        && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
      lappend removed_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
set kept {}
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
foreach marker $markers {
  lassign $marker layer box nets obstruction
  lassign $box x1 y1 x2 y2
  set void 0
  foreach removed_box $removed_boxes {
    lassign $removed_box ox1 oy1 ox2 oy2
    if {$obstruction && [llength $nets] <= 1 && $layer eq "M6"
        && $x2 >= $ox1 - $reach && $x1 <= $ox2 + $reach && $y2 >= $oy1 - $reach && $y1 <= $oy2 + $reach} {
      set void 1
    }
  }
  if {!$void} {
    lappend kept $marker
  }
}
puts "eco: $removed M6 obstructions removed, [expr {[llength $markers] - [llength $kept]}] of [llength $markers] markers named only one of them and a net"
set markers $kept

# Drop each rail stack that a marker names
# A marker between a signal and a patch of a rail stack is cleared by
# removing that whole stack. The rail still reaches its straps through the
# stacks at the other straps, 10.8 um away on either side.
set left {}
set dropped 0
foreach marker $markers {
  lassign $marker layer box nets
  set shapes {}
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set near [stack_shapes $net $box 60]
    set patches {}
    foreach shape $near {
      if {![$shape isVia]} {
        lappend patches $shape
      }
    }
    if {[llength $patches] == 0} continue
    set patch [lindex $patches 0]
    set x [expr {([$patch xMin] + [$patch xMax]) / 2}]
    set y [expr {([$patch yMin] + [$patch yMax]) / 2}]
    lappend shapes {*}[stack_shapes $net [list $x $y $x $y] 40]
  }
  if {[llength $shapes] == 0} {
    lappend left $marker
    continue
  }
  foreach shape [lsort -unique $shapes] {
    odb::dbSBox_destroy $shape
  }
  puts "eco: dropped a rail stack of [llength [lsort -unique $shapes]] shapes at $x $y for a marker on $layer"
  incr dropped
}
puts "eco: [llength $markers] markers after detailed routing, $dropped cleared by dropping a rail stack"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reroute the nets of the markers that are left
# Only the marked nets are routed, with every other net held as it is. A
# round that leaves violations is not kept, and the next one routes the nets
# of its markers as well.
set nets {}
foreach marker $left {
  foreach net [lindex $marker 2] {
    if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
puts "eco: [llength $left] markers left for rerouting, on [llength $nets] signal nets"
if {[llength $left] > 0 && [llength $nets] == 0} {
  error "eco: the [llength $left] markers name no signal net"
}
for {set round 1} {[llength $nets] > 0} {incr round} {
  if {$round > $eco_rounds} {
    error "eco: [llength $left] markers left after $eco_rounds rounds of rerouting"
  }
  lassign [eco_route $nets markers_$round] violations report names
  if {$violations == 0} {
    puts "eco: round $round rerouted [llength $names] nets, no marker left"
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set left [read_markers $report]
  foreach marker $left {
    foreach net [lindex $marker 2] {
      if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  puts "eco: round $round left [llength $left] markers, [llength $nets] signal nets for the next round"
}

# Repair the last setup misses on the extracted block
source [file join $scripts eco_timing.tcl]
source [file join $scripts eco_hold.tcl]
source [file join $scripts eco_skew.tcl]

# Check antennas on the final wiring
check_antennas -report_file [file join $build reports antenna.rpt]

write_db [file join $build eco.odb]
stage_done eco
