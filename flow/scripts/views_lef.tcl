# Abstract LEF of the routed block

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(VIEWS_THREADS)
read_kit $corner_setup $vt_flavors
read_db $::env(VIEWS_DB)
set out $::env(VIEWS_BUILD)

# Write the abstract
# Every layer from M1 to M9 carries the block's own wires or straps, so each
# is blocked over the whole outline. A per-shape abstract would let the top
# route through gaps that it describes only to within its bloat.
write_abstract_lef -bloat_occupied_layers [file join $out foglia_ccp.lef.new]
file rename -force [file join $out foglia_ccp.lef.new] [file join $out foglia_ccp.lef]
puts "views_lef: wrote [file join $out foglia_ccp.lef], [file size [file join $out foglia_ccp.lef]] bytes"
stage_done views_lef
