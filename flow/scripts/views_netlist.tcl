# Netlists of the routed block

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(VIEWS_THREADS)
read_kit $corner_setup $vt_flavors
read_db $::env(VIEWS_DB)
set out $::env(VIEWS_BUILD)

# Find the physical-only masters
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    dict incr physical [$master getName]
  }
}
dict for {name count} $physical {
  puts "views_netlist: $count $name left out of foglia_ccp.v"
}

# Write the timing netlist and the one for LVS
# Taps, fill and decaps carry no signal, so the timing netlist leaves them
# out. LVS compares every device against the layout, so its netlist keeps
# them and connects each cell's VDD and VSS.
write_verilog -remove_cells [dict keys $physical] [file join $out foglia_ccp.v]
write_verilog -include_pwr_gnd [file join $out foglia_ccp_phys.v]
foreach name {foglia_ccp.v foglia_ccp_phys.v} {
  puts "views_netlist: wrote [file join $out $name], [file size [file join $out $name]] bytes"
}
stage_done views_netlist
