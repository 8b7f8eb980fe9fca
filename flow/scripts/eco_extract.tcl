# Extraction of the routed block for the repair stage
#
# Run by the repair stage in a session of its own: OpenRCX rewrites the
# wires of the database it extracts (route-04's repair stage, which
# extracted in its own session, wrote 26,422 stacked V1-V2 vias without
# their M2 segments into the block), so the repair stage hands over a copy
# of the block and reads back only the SPEF.

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_db $::env(ECO_EXTRACT_DB)

# Extract with the kit's via resistance
# A database written by global route before that stage restored it carries
# the layer fit's per-cut values.
set_flow_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
