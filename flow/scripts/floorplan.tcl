# Floorplan

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build scan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $macro_masters} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d macros of %.1f um2, cells of %.1f um2" [llength $macros] $macro_area $cell_area]
if {[llength $macros] != 12} { error "floorplan: expected 12 macros, found [llength $macros]" }

# Check the fixed core
# Rows come in groups of eight plus four, so that the north row, flush with
# the top edge and mirrored, keeps its M4 pins on track like the south row.
# The width keeps one phase against the M9 strap pitch. Sets B and C are
# packed from the east edge, and the 4.3 um of rows in each channel between
# two of their macros meet a strap of each supply only at some phases: with
# a core 0.432 um narrower than route-03's, the rows between C0 and C1 met
# no VSS strap and the power grid check stopped (PSM-0069).
set row_height 0.27
set site_width 0.054
set width_pitch 10.8
set width_phase 1.728
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 8 != 4} {
  error "floorplan: a core height of $core_height um is not 8k + 4 rows"
}
set phase [expr {fmod($core_width - $width_phase, $width_pitch)}]
if {$phase > 1e-6 && $width_pitch - $phase > 1e-6} {
  error "floorplan: a core width of $core_width um is off the strap phase"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, %d rows, utilization %.2f%%, aspect %.3f" \
  $core_width $core_height $rows [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $tracks_script

# Sort the macros into their sets
set sets {A {} B {} C {}}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank_([abc])(\d+)} $name -> set_name index]} {
    error "floorplan: $name names no bank of set A, B or C"
  }
  dict lappend sets [string toupper $set_name] [list $index $inst]
}
foreach set_name {A B C} {
  if {[llength [dict get $sets $set_name]] != 4} {
    error "floorplan: set $set_name has [llength [dict get $sets $set_name]] banks, not 4"
  }
  dict set sets $set_name [lmap entry [lsort -integer -index 0 [dict get $sets $set_name]] {lindex $entry 1}]
}

# Place the macro rows
# Banks 0 and 1 of each set go south, 2 and 3 north, west to east A, B, C.
# Set A faces its pins west and is packed from the west edge, sets B and C
# face east and are packed from the east edge, each macro with a channel of
# its own on its pin edge, so that the gap between A and B holds no macro
# pins. The north row is mirrored about the x axis to bring clock, address
# and enables to the band.
proc snap {value step direction} {
  set steps [expr {$value / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$step * $steps}]
}
set placed {}
foreach {row banks} {south {0 1} north {2 3}} {
  set west_x $core_lx
  set east_x $core_ux
  set west [lmap index $banks {lindex [dict get $sets A] $index}]
  set east [lreverse [concat [lmap index $banks {lindex [dict get $sets B] $index}] [lmap index $banks {lindex [dict get $sets C] $index}]]]
  foreach inst [concat $west $east] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$inst in $west} {
      set orient [expr {$row eq "south" ? "R0" : "MX"}]
      set macro_x [snap [expr {$west_x + $macro_channel}] $site_width up]
      set west_x [expr {$macro_x + $width}]
    } else {
      set orient [expr {$row eq "south" ? "MY" : "R180"}]
      set macro_x [snap [expr {$east_x - $macro_channel - $width}] $site_width down]
      set east_x $macro_x
    }
    set macro_y [expr {$row eq "south" ? $core_ly : $core_uy - $height}]
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orient -exact
    regexp {bank_([abc]\d+)} [$inst getName] -> bank
    lappend placed [list [string toupper $bank] $row $orient [$inst getName]]
  }
  set ${row}_gap [list $west_x $east_x]
  set gap [expr {$east_x - $west_x}]
  puts [format "floorplan: %s row leaves a gap of %.2f um from x %.2f to %.2f" $row $gap $west_x $east_x]
  if {$gap < 20.0} { error "floorplan: the $row gap for the pins and the register logic is only $gap um" }
}
foreach entry $placed {
  puts "floorplan: [join $entry { }]"
}

# Fix the macros and check their pins against the M4 tracks
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$center ni $m4_grid} {
    error "floorplan: [$inst getName] has its clock pin off the M4 tracks"
  }
}

# Keep cells off the macro edges
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Constrain the pins to their edges
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -unique $names]
}
set band_ly [expr {$core_ly + 42.0 + $macro_halo}]
set band_uy [expr {$core_uy - 42.0 - $macro_halo}]
set west [ports_like {cmp_*}]
set east [ports_like {desc_*}]
set north [ports_like {s_axi_*}]
set south [ports_like {clk rst_n axi_clk axi_rst_n scan_en test_mode scan_in* scan_out*}]
set margin_x [expr {2 * $macro_halo}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $band_ly $band_uy]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $band_ly $band_uy]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" \
  [expr {[lindex $north_gap 0] + $margin_x}] [expr {[lindex $north_gap 1] - $margin_x}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" \
  [expr {[lindex $south_gap 0] + $margin_x}] [expr {[lindex $south_gap 1] - $margin_x}]]
set pin_count [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
if {$pin_count != [llength [$block getBTerms]]} {
  error "floorplan: $pin_count of [llength [$block getBTerms]] ports have an edge"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Record the plan for the checks
set channel [open [file join $build floorplan.txt] w]
puts $channel [list cell_area $cell_area macro_area $macro_area core_width $core_width core_height $core_height \
  utilization $utilization north_gap $north_gap south_gap $south_gap band [list $band_ly $band_uy]]
close $channel

write_db [file join $build floorplan.odb]
stage_done floorplan
