# Power grid

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build tapcell.odb]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -pitch $strap_pitch(M9) \
  -offset $strap_offset(M9) -spacing [expr {$strap_pitch(M9) / 2.0 - $strap_width(M9)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_rails -max_columns $rail_via_columns

# Build the M8 straps
# They form a grid of their own, because in one grid with the rails pdngen
# takes the rows between M8 straps for channels that the rails cannot reach
# (PDN-0179), although the rails join M9 directly.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width $strap_width(M8) -pitch $strap_pitch(M8) \
  -offset $strap_offset(M8) -spacing [expr {$strap_pitch(M8) / 2.0 - $strap_width(M8)}]
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $cut_pitch_straps

# Join the macros' M4 pins to the M8 straps above them through M5 straps
# across each macro
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_rails -max_rows $macro_stack_rows

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [file join $build pdn.odb]
stage_done pdn
