# M6 obstructions over the set B macros

# Keep signal wire off M6 over u_bank_b0 to u_bank_b3
# M6 over these macros extracts at about half the capacitance of M6 over the
# rows, which one layer value cannot describe, so the estimate after global
# route ran up to 10% slow on paths that crossed them. The obstructions are
# written with the database, so detailed routing keeps them too.
set obstruct_layer [[ord::get_db_tech] findLayer M6]
set obstruct_block [ord::get_db_block]
foreach bank {b0 b1 b2 b3} {
  set macro [$obstruct_block findInst u_calendar.u_bank_$bank.u_macro]
  if {$macro eq "NULL" || $macro eq ""} {
    error "macro_obstruct: no macro u_calendar.u_bank_$bank.u_macro"
  }
  set box [$macro getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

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
  puts "macro_obstruct: M6 obstructed over [$macro getName] ($bounds)"
}
