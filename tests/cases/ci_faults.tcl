# Faulty copy of the placed block

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Stack the second set A macro onto the first
set macros {}
foreach inst [$block getInsts] {
  if {[string match *bank_a0* [$inst getName]] || [string match *bank_a1* [$inst getName]]} {
    dict set macros [expr {[string match *bank_a0* [$inst getName]] ? "a0" : "a1"}] $inst
  }
}
set box [[dict get $macros a0] getBBox]
set moved [dict get $macros a1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + 2000}] [$box yMin]
$moved setPlacementStatus FIRM
puts "case: [$moved getName] moved onto [[dict get $macros a0] getName]"

# Cut one flip-flop off VDD and put another on top of it
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  if {[llength $flops] == 2} break
}
lassign $flops first second
[$first findITerm VDD] disconnect
puts "case: [$first getName]/VDD disconnected"
$second setLocation {*}[$first getLocation]
puts "case: [$second getName] moved onto [$first getName]"

write_db $::env(CASE_OUT)
