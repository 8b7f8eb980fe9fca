# Routing repair

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build route.odb]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Mend the supply vias that the deck rejects
source [file join $scripts grid_repair.tcl]

# Read the markers of a router report and the signal nets they name
# Supply nets keep their wires, so a marker between a signal and a strap is
# mended by moving the signal.
proc marked_nets {report} {
  if {![file exists $report]} {
    error "eco: router report $report is missing"
  }
  set block [ord::get_db_block]
  set markers 0
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          close $file
          error "eco: net $name of $report is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return [list $markers $nets]
}

# Reroute the marked nets until no marker is left
# The marked nets keep their global-route guides, and every other net keeps
# its wires but loses its guides, so that the router's first pass routes the
# marked nets alone and later passes rip up only around their markers. With
# all guides kept, the router routes the whole block again. A net that has
# lost its guides keeps its wires in a later round too, and the router's
# repair passes mend it in place.
set report [file join $build reports route_drc.rpt]
lassign [marked_nets $report] markers nets
puts "eco: $markers markers after detailed routing, on [llength $nets] signal nets"
for {set round 1} {$markers > 0 && $round <= $eco_rounds} {incr round} {
  if {[llength $nets] == 0} {
    puts "eco: the markers name no signal net"
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [llength [$net getGuides]] > 0} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {$net ni $nets} {
      $net clearGuides
    }
  }
  set report [file join $build reports eco_drc_$round.rpt]
  detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
  if {![file exists $report]} {
    close [open $report w]
  }
  lassign [marked_nets $report] markers nets
  puts "eco: round $round rerouted nets, $markers markers left, on [llength $nets] signal nets"
}
check_antennas -report_file [file join $build reports antenna.rpt]

write_db [file join $build eco.odb]
stage_done eco
