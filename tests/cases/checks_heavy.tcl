# Heavy copy of the final block

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every other standard cell to its SLVT twin
set swapped 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {$cells % 2} continue
  set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL]]
  if {$twin eq "NULL" || $twin eq $master} continue
  if {[$inst swapMaster $twin]} { incr swapped }
}
puts "case: $swapped of $cells standard cells swapped to SLVT"

# Add 25,000 placed buffers, stacked along the core's south edge
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set step [$buffer getWidth]
set columns [expr {[$core dx] / $step}]
for {set index 0} {$index < 25000} {incr index} {
  set inst [odb::dbInst_create $block $buffer case_extra_$index]
  $inst setLocation [expr {[$core xMin] + ($index % $columns) * $step}] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "case: 25000 [$buffer getName] added"

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"
