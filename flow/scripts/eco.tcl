# Routing repair

source [file join [file dirname [info script]] load.tcl]
read_kit_corners $tree_corners $vt_flavors
read_db [file join $build route.odb]
source [file join $scripts repair.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Mend the supply vias that the deck rejects
source [file join $scripts grid_repair.tcl]

# Read the markers of a router report
# Each marker is a list of its layer, its box in database units and its nets.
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
    } elseif {[regexp {^\s*srcs:} $line]} {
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
      lappend markers [list $layer $box $nets]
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

# Drop each rail stack that a marker names
# A marker between a signal and a patch of a rail stack is cleared by
# removing that whole stack. The rail still reaches its straps through the
# stacks at the other straps, 10.8 um away on either side.
set block [ord::get_db_block]
set stack_patch_limit [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set markers [read_markers [file join $build reports route_drc.rpt]]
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
# Every net keeps its global-route guides, and only the marked nets lose
# their wires. The router's first pass still takes about as long as a pass of
# the full route, and the later passes work around the markers. In route-06,
# where every other net had lost its guides, the first pass left 760
# violations from 18 markers and the third stopped with DRT-1231.
set nets {}
foreach marker $left {
  foreach net [lindex $marker 2] {
    if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
puts "eco: [llength $left] markers left for rerouting, on [llength $nets] signal nets"
for {set round 1} {[llength $left] > 0 && $round <= $eco_rounds} {incr round} {
  if {[llength $nets] == 0} {
    puts "eco: the markers name no signal net"
    break
  }
  set report [file join $build reports eco_drc_$round.rpt]
  set route_log [file join $build logs eco_route_$round.log]
  for {set attempt 1} {1} {incr attempt} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL" && [llength [$net getGuides]] > 0} {
        odb::dbWire_destroy $wire
      }
    }
    set command [list detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1]
    if {![catch {tee -file $route_log $command} message]} {
      break
    }

    # Reroute the net of a pin that lost its access point
    # The router can stop on a pin of a net that no marker names (DRT-1231),
    # and that net is rerouted as well.
    set channel [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin]
    close $channel
    if {!$found || $attempt > 3} {
      error "eco: detailed routing of round $round stopped: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin of DRT-1231 is not in the database"
    }
    lappend nets [$iterm getNet]
    puts "eco: round $round stopped at pin $pin without access, its net [[$iterm getNet] getName] is rerouted too"
  }
  if {![file exists $report]} {
    close [open $report w]
  }
  set left [read_markers $report]
  set nets {}
  foreach marker $left {
    foreach net [lindex $marker 2] {
      if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  puts "eco: round $round rerouted nets, [llength $left] markers left, on [llength $nets] signal nets"
}
check_antennas -report_file [file join $build reports antenna.rpt]

# Repair the last setup misses on the extracted block
source [file join $scripts eco_timing.tcl]
source [file join $scripts eco_hold.tcl]

write_db [file join $build eco.odb]
stage_done eco
