# Fill and final views

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build eco.odb]

# Fill the empty sites
# Decap cells are left out, since after routing they can break spacing to
# the wires above them. The placer fills beside each cell with fillers of
# its own Vt, so every flavor's fillers are offered.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "final: filled with $fillers"

# Write the database, DEF and netlist
file mkdir [file join $build final]
write_db [file join $build final $top.odb]
write_def [file join $build final $top.def]
write_verilog [file join $build final $top.v]
stage_done final
