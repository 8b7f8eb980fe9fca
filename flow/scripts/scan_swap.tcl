# Scan flip-flop swap

source [file join [file dirname [info script]] load.tcl]
read_kit $corner_setup $vt_flavors
read_verilog [file join $build synth.v]
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_net eq "NULL"} { error "scan_swap: no net on $scan_enable_port" }

# Swap every flip-flop for its scan twin
# SDFH has only QN, like the DFFHQN that it replaces, so no inversion is
# needed. SI takes the flop's own QN until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  if {$twin eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$tag" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_net
  set qn_net [dict get $nets QN]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $qn_net
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
}
puts "scan_swap: swapped $swapped flip-flops"
if {[llength $kept]} {
  error "scan_swap: [llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}

write_db [file join $build scan.odb]
write_verilog [file join $build scan.v]
stage_done scan_swap
