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

# Cut the M8 straps around the rail stacks of the other net
# The M8 straps run along the rows, so a rail under a strap of the other net
# reaches M9 only through that strap, and pdngen runs its stacks straight
# through it, which shorts VDD to VSS on M8. Each strap is rebuilt with a
# hole around every such stack's M8 patch, and the rest of the strap still
# meets its own M9 straps between the holes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_limit [expr {round(0.5 * $dbu)}]
set clearance [expr {round(0.08 * $dbu)}]
set cut 0
foreach {name other} {VDD VSS VSS VDD} {
  set straps {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] > $patch_limit && [$box getDY] > $patch_limit} {
        lappend straps $box
      }
    }
  }
  set holes [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      if {[$box getDX] > $patch_limit || [$box getDY] > $patch_limit} continue
      foreach strap $straps {
        if {[$box xMax] >= [$strap xMin] && [$box xMin] <= [$strap xMax] && [$box yMax] >= [$strap yMin] && [$box yMin] <= [$strap yMax]} {
          dict lappend holes $strap [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
          break
        }
      }
    }
  }
  dict for {strap boxes} $holes {
    set swire [$strap getSWire]
    set layer [$strap getTechLayer]
    set type [$strap getWireShapeType]
    set x1 [$strap xMin]; set y1 [$strap yMin]; set x2 [$strap xMax]; set y2 [$strap yMax]
    # Group the holes by column, since the stacks under one strap share x
    set columns [dict create]
    foreach hole $boxes {
      dict lappend columns [lrange $hole 0 0] $hole
    }
    set pieces {}
    set left $x1
    foreach hx [lsort -integer [dict keys $columns]] {
      set column [lsort -integer -index 1 [dict get $columns $hx]]
      set right [tcl::mathfunc::max {*}[lmap hole $column {lindex $hole 2}]]
      lappend pieces [list $left $y1 $hx $y2]
      set bottom $y1
      foreach hole $column {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hy1 > $bottom} {
          lappend pieces [list $hx $bottom $right $hy1]
        }
        set bottom $hy2
      }
      if {$bottom < $y2} {
        lappend pieces [list $hx $bottom $right $y2]
      }
      set left $right
    }
    lappend pieces [list $left $y1 $x2 $y2]
    odb::dbSBox_destroy $strap
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {$px2 - $px1 >= [$layer getWidth] && $py2 - $py1 >= [$layer getWidth]} {
        odb::dbSBox_create $swire $layer $px1 $py1 $px2 $py2 $type
      }
    }
    incr cut [llength $boxes]
  }
}
puts "grid_repair: cut $cut holes in the M8 straps around rail stacks of the other net"
