# M6 obstructions over the set B macros

# Keep signal wire off M6 over u_bank_b0 to u_bank_b3
# M6 over these macros extracts at about half the capacitance of M6 over the
# rows, which one layer value cannot describe, so the estimate after global
# route ran up to 10% slow on paths that crossed them. The obstructions are
# written with the database, so detailed routing keeps them too.
#
# Each obstruction stops short of the macro's pin edge. In route-09 it covered
# the edge, and the 38 markers that detailed routing left after 9 passes all
# lay within 1.5 um of the pin edges of set B: the pins could then be reached
# on M4 and M5 alone. The clearance is 2.16 um, 45 M5 tracks at the
# platform's pitch of 0.048 um, over which M6 may carry the pins' wires away
# from the edge. The pin edge is the side that holds the macro's clock pin.
set macro_obstruct_clearance 2.16
set obstruct_layer [[ord::get_db_tech] findLayer M6]
set obstruct_block [ord::get_db_block]
set obstruct_clearance [expr {round($macro_obstruct_clearance * [$obstruct_block getDbUnitsPerMicron])}]
foreach bank {b0 b1 b2 b3} {
  set macro [$obstruct_block findInst u_calendar.u_bank_$bank.u_macro]
  if {$macro eq "NULL" || $macro eq ""} {
    error "macro_obstruct: no macro u_calendar.u_bank_$bank.u_macro"
  }
  set box [$macro getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

  # Leave the pin edge free
  set clock_pin [$macro findITerm clk]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    error "macro_obstruct: [$macro getName] has no pin clk"
  }
  set pin [$clock_pin getBBox]
  if {[$pin xMin] + [$pin xMax] < $x1 + $x2} {
    set edge west
    incr x1 $obstruct_clearance
  } else {
    set edge east
    incr x2 -$obstruct_clearance
  }
  set bounds [list $x1 $y1 $x2 $y2]

  # Skip a macro that already has its obstruction
  set present 0
  foreach obstruction [$obstruct_block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $obstruct_layer
        && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $bounds} {
      set present 1
    }
  }
  if {$present} {
    puts "macro_obstruct: M6 over [$macro getName] already obstructed"
    continue
  }
  odb::dbObstruction_create $obstruct_block $obstruct_layer {*}$bounds
  puts "macro_obstruct: M6 obstructed over [$macro getName] ($bounds), $macro_obstruct_clearance um clear of its $edge pin edge"
}
