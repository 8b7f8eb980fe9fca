# Clock delay on the early branch of the intake tail registers
#
# Sourced by the repair stage after hold repair, on the extracted block.
# On route-10 the four leaves under clkbuf_0_u_intake.tail_clk_split, a copy
# of a buffer that the tree stage split off the root net of u_intake's tail
# gate, clocked 30 of the 329 core_clk port registers up to 63.7 ps before
# their mean arrival at SS in sign-off, against the 60.2 ps (5% of the
# period) that it allows. A BUFx2 in front of that buffer delayed the four
# leaves by 17.9 ps at SS and 9.4 ps at FF on route-10's extraction, with
# its two nets not extracted, and the gate's other leaves by -2.6 ps at SS.
# The cell is placed with every other cell locked, and only the nets of its
# pins are routed again, with every other wire held.
set eco_skew_branch clkbuf_0_u_intake.tail_clk_split
set eco_skew_master BUFx2_ASAP7_75t_L
set eco_skew_name eco_skew_delay

set block [ord::get_db_block]
set branch [$block findInst $eco_skew_branch]
if {$branch eq "NULL"} {
  error "eco: no clock buffer $eco_skew_branch to delay"
}
set master [[ord::get_db] findMaster $eco_skew_master]
if {$master eq "NULL"} {
  error "eco: no master $eco_skew_master"
}
if {[$block findInst $eco_skew_name] ne "NULL"} {
  error "eco: $eco_skew_name is already in the block"
}

# Insert the buffer in front of the branch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set input [$branch findITerm A]
set upstream [$input getNet]
set delay [odb::dbInst_create $block $master $eco_skew_name]
lassign [$branch getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block ${eco_skew_name}_y]
$delayed setSigType CLOCK
[$delay findITerm A] connect $upstream
$input disconnect
$input connect $delayed
[$delay findITerm Y] connect $delayed
puts "eco: $eco_skew_name ($eco_skew_master) put in front of $eco_skew_branch on [$upstream getName]"

# Place the new cell only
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
lassign [$delay getLocation] placed_x placed_y
puts [format "eco: %s placed at %.3f %.3f um" $eco_skew_name [expr {$placed_x / double([$block getDbUnitsPerMicron])}] \
  [expr {$placed_y / double([$block getDbUnitsPerMicron])}]]

# Route the two nets again, with every other wire held
global_route -end_incremental
lassign [eco_route [list $upstream $delayed] skew] violations report
if {$violations > 0} {
  error "eco: routing the clock delay left $violations violations, see $report"
}

# Extract the block again and check it
extract_copy eco_extract_skew.log
report_stage_slack eco "after the clock delay"
if {[corner_slack $corner_setup max] < 0} {
  error "eco: setup at $corner_setup is [corner_slack $corner_setup max] ps after the clock delay"
}
foreach corner $tree_corners {
  set hold [corner_slack $corner min]
  if {$hold < 0} {
    error "eco: hold at $corner is $hold ps after the clock delay"
  }
}
file delete $eco_spef
