# Parasitics of the routed block at one corner

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_BUILD)
read_kit $corner $vt_flavors
read_db $::env(VIEWS_DB)

# Check that the block is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} {
  error "views_spef: $::env(VIEWS_DB) has no routed signal net"
}
puts "views_spef: $routed routed signal nets at $corner"

# Extract with the kit's via resistance
# A database written by global route before that stage restored it carries
# the layer fit's per-cut values.
set_flow_rc

# Extract with the corner's rules
# The kit has one rule set, and no scale is applied at any corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef [file join $out foglia_ccp_$corner.spef]
puts "views_spef: wrote [file join $out foglia_ccp_$corner.spef], [file size [file join $out foglia_ccp_$corner.spef]] bytes"
stage_done views_spef
