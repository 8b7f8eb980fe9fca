# Timing model of the routed block at one corner

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_BUILD)
read_kit $corner $vt_flavors
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Time the block with its own parasitics
# The SPEF comes after the constraints, because a load set after it is
# timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef [file join $out foglia_ccp_$corner.spef]
foreach clock {core_clk axi_clk} {
  puts "views_liberty: $clock propagated [get_property [get_clocks $clock] is_propagated] at $corner"
}

# Write the model
# The delivered model is corrected from this one against the block's own
# port timing.
file mkdir [file join $out raw]
set lib [file join $out raw foglia_ccp_$corner.lib]
write_timing_model -library_name foglia_ccp_$corner -cell_name $top $lib.written
set channel [open $lib.written]
set text [read $channel]
close $channel
file delete $lib.written

# Turn the supply pins into pg_pins
# write_timing_model gives VDD and VSS as signal inputs, which a top would
# read as unconnected data pins.
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "views_liberty: no nom_voltage in the written model"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  append maps "  voltage_map ($name, $level);\n"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set group "pg_pin(\"$name\") \{\n      voltage_name : \"$name\";\n      pg_type : $pg_type;\n    \}"
  set pattern [string map [list NAME $name] {pin\("NAME"\) \{[^\}]*\}}]
  if {[regsub $pattern $text $group text] != 1} {
    error "views_liberty: no pin $name in the written model"
  }
  puts "views_liberty: $name is a $pg_type pg_pin at $level V"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text

# Close the area attribute, which write_timing_model leaves without a semicolon
regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $text "\\1;\n" text

set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "views_liberty: wrote $lib, [file size $lib] bytes"
stage_done views_liberty
