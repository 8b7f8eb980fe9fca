# Extraction of the routed block

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
set_thread_count $::env(RCFIT_THREADS)
set routed $::env(RCFIT_ROUTED)
set rules $::env(RCFIT_RULES)
set out $::env(RCFIT_BUILD)
foreach file [list $routed $rules] {
  if {![file exists $file]} { error "extract: $file is missing" }
}
read_kit $corner_setup $vt_flavors
read_db $routed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the platform's via resistance back before extracting
# OpenRCX takes each via's resistance from the cut layers of the database, and
# the rules hold none. Global route writes the fitted layer RC, whose vias
# stand for the estimate's sparse vias, into every later database. Route-08's
# routed block carried it (V3 61.4 ohm against 17.2) and extracted 2.4 to 5.5
# times the via resistance on V2 to V6.
set_flow_rc
set tech [ord::get_db_tech]
set cut_values {}
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend cut_values "$cut [format %.2f [[$tech findLayer $cut] getResistance]]"
}
puts "extract: via resistance from $rc_script, ohm: [join $cut_values {, }]"

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [file join $out foglia_ccp.spef]
puts "extract: wrote [file join $out foglia_ccp.spef]"

# Name a via by the metal below its cut
proc via_name {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set bottom [[$via getBottomLayer] getName]
  if {![regexp {^M([0-9]+)$} $bottom -> level]} { error "extract: via on $bottom" }
  return V$level
}

# Find the set B macros for the M6 measure
set banks {}
foreach name $::env(RCFIT_BANKS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "extract: no macro $name in $routed" }
  lappend banks [$inst getBBox]
}

# Length of an M6 segment's centre line over the banks
proc over_banks {shape banks} {
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  set length 0
  foreach box $banks {
    if {$x1 - $x0 >= $y1 - $y0} {
      set centre [expr {($y0 + $y1) / 2}]
      if {$centre <= [$box yMin] || $centre >= [$box yMax]} continue
      set half [expr {($y1 - $y0) / 2}]
      set low [expr {max($x0 + $half, [$box xMin])}]
      set high [expr {min($x1 - $half, [$box xMax])}]
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      if {$centre <= [$box xMin] || $centre >= [$box xMax]} continue
      set half [expr {($x1 - $x0) / 2}]
      set low [expr {max($y0 + $half, [$box yMin])}]
      set high [expr {min($y1 - $half, [$box yMax])}]
    }
    if {$high > $low} { set length [expr {$length + $high - $low}] }
  }
  return $length
}

# Sum the routed length by layer and the vias by cut
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
set table [open [file join $out nets.tsv] w]
puts $table [join [concat net type $metals $cuts {M6_over_banks resistance_ohm capacitance_ff coupling_ff}] \t]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
set written 0
set skipped 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr skipped
    continue
  }
  foreach name [concat $metals $cuts] { set amount($name) 0 }
  set over 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr amount([via_name $shape])
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set dx [$shape getDX]
      set dy [$shape getDY]
      # Segments carry a half-width extension at each end, so the centre
      # line is the long side less the short one.
      set amount($layer) [expr {$amount($layer) + abs($dx - $dy)}]
      if {$layer eq "M6" && $banks ne {}} {
        set over [expr {$over + [over_banks $shape $banks]}]
      }
    }
  }
  set row [list [$net getName] [string tolower $type]]
  foreach name $metals { lappend row [format %.4f [expr {$amount($name) / double($dbu)}]] }
  foreach name $cuts { lappend row $amount($name) }
  lappend row [format %.4f [expr {$over / double($dbu)}]]
  # The total cap is to ground only, the SPEF adds the coupling to it
  set coupling [$net getTotalCouplingCap]
  lappend row [format %.4f [$net getTotalResistance]]
  lappend row [format %.6f [expr {[$net getTotalCapacitance] + $coupling}]]
  lappend row [format %.6f $coupling]
  puts $table [join $row \t]
  incr written
}
close $table
puts "extract: $written routed nets written to [file join $out nets.tsv], $skipped without a wire"
puts "extract: M6 measured over [llength $banks] macros ($::env(RCFIT_BANKS))"
if {$written == 0} { error "extract: no routed signal net in $routed" }

# Record the routed masters for the estimate
set table [open [file join $out masters.tsv] w]
puts $table "instance\tmaster"
foreach inst [$block getInsts] {
  puts $table "[$inst getName]\t[[$inst getMaster] getName]"
}
close $table
puts "extract: [llength [$block getInsts]] instances written to [file join $out masters.tsv]"
stage_done extract
