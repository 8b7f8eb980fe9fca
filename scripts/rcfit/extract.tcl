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

# Sum the routed length by layer and the vias by cut
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
set table [open [file join $out nets.tsv] w]
puts $table [join [concat net type $metals $cuts {resistance_ohm capacitance_ff coupling_ff}] \t]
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
    }
  }
  set row [list [$net getName] [string tolower $type]]
  foreach name $metals { lappend row [format %.4f [expr {$amount($name) / double($dbu)}]] }
  foreach name $cuts { lappend row $amount($name) }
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
