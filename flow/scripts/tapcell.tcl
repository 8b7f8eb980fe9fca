# Tap cells

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db [file join $build floorplan.odb]

# Place taps and end caps
# The rows are already cut round the macros, so no halo is given here.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db [file join $build tapcell.odb]
stage_done tapcell
