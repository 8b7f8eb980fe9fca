# Hold repair on the routed block
#
# Sourced by the repair stage after the threshold-voltage swaps, on the
# extracted block. Routing moves clock arrivals, and route-08 came out of
# detailed routing 18.5 ps short of hold at SS on scan_in[6] into the head of
# a chain, whose clock arrived 35.9 ps after the ports' reference. Hold
# buffers go in front of every endpoint below the margin, only the new cells
# are placed, and only their nets are routed again, with every other wire
# held.

# Keep this much hold at every corner on the extracted block
# Route-05 kept 11.3 ps at FF after aiming at 20 ps before routing, and on
# route-08's routed block 8 endpoints lie below 10 ps at FF.
set eco_hold_margin 10

# Find the endpoints below the margin
set hold_ends 0
foreach corner $tree_corners {
  set count [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin]]
  puts "eco: $count endpoints below $eco_hold_margin ps of hold at $corner"
  incr hold_ends $count
}

if {$hold_ends > 0} {
  # Insert hold buffers
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set_flow_dont_use $place_vt
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_target
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "eco: [llength $added] hold buffers inserted"

  # Place the new cells only
  # Every other cell is locked, so that no routed pin moves.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  # Route the nets of the new cells again
  # Only these nets are routed, in a scratch session where every other net
  # is held as it is.
  set changed {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $changed} continue
      lappend changed $net
    }
  }
  puts "eco: [llength $changed] nets of the hold buffers routed again"
  global_route -end_incremental
  lassign [eco_route $changed hold] violations report
  if {$violations > 0} {
    error "eco: routing the hold buffers left $violations violations, see $report"
  }

  # Extract the block again
  extract_copy eco_extract_hold.log
  report_stage_slack eco "after hold repair"
}

# Check setup and hold on the extracted block
if {[corner_slack $corner_setup max] < 0} {
  error "eco: setup at $corner_setup is [corner_slack $corner_setup max] ps"
}
foreach corner $tree_corners {
  set hold [corner_slack $corner min]
  if {$hold < 0} {
    error "eco: hold at $corner is $hold ps"
  }
}
file delete $eco_spef
