# Supply via repair

# Narrow the macro grid's stacks on M7
# The eight-cut arrays between M6 and M8 over the macros' M4 pins leave M7
# pads 0.85 um wide, above the deck's 0.64 um limit for a shape across M7.
set block [ord::get_db_block]
set macro_stack_cuts 4
set narrowed 0
set narrow_vias [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      set cut [[$via getViaParams] getCutLayer]
      if {[$cut getName] ni {V6 V7}} continue
      set params [$via getViaParams]
      if {[$params getNumCutRows] != 1 || [$params getNumCutCols] <= $macro_stack_cuts} continue
      set name [$via getName]
      if {![dict exists $narrow_vias $name]} {
        set narrow [odb::dbVia_create $block ${name}_narrow]
        $params setNumCutCols $macro_stack_cuts
        $narrow setViaParams $params
        dict set narrow_vias $name $narrow
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $narrow_vias $name] $x $y $type
      incr narrowed
    }
  }
}
puts "grid_repair: narrowed $narrowed macro grid vias to $macro_stack_cuts cuts"

# Drop the rail stacks' V8 cuts inside the strap crossings
# Where a rail runs under an M8 strap of its own net, pdngen lays the rail
# stack's V8 cuts into the M8 to M9 array of the strap grid, and the merged
# cuts break the deck's V8 width and spacing. The rail still reaches the
# strap through its M8 pad.
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set arrays {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      set params [$via getViaParams]
      if {[[$params getCutLayer] getName] ne "V8"} continue
      if {[$params getNumCutRows] > 1} {
        lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend stacks $box
      }
    }
  }
  foreach box $stacks {
    foreach area $arrays {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        odb::dbSBox_destroy $box
        incr dropped
        break
      }
    }
  }
}
puts "grid_repair: dropped $dropped rail stack V8 vias inside strap crossings"
