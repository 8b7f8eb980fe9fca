# SLVT share of the final block

source [file join [file dirname [file normalize [info script]]] layout.tcl]
if {![info exists slvt_limit] || ![string is double -strict $slvt_limit]} {
  fail_now "the flow settings give no slvt_limit"
}
set block [open_block $::env(CHECK_FINAL)]

# Count placed standard cells, leaving out macros, taps and fill
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind_of $master] ne "cell"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_$vt_tag(SLVT) [$master getName]]} { incr slvt }
}
if {!$cells} { fail_now "no placed standard cell in [$block getName]" }
set share [expr {double($slvt) / $cells}]
say [format "%d SLVT of %d placed standard cells (no macro, tap or fill), %.2f%%, limit %.0f%%" \
  $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$unplaced} { say "$unplaced standard cells are not placed and not counted" }
puts [format "figure slvt_cells %d" $slvt]
puts [format "figure slvt_pct %.2f" [expr {100 * $share}]]

if {$share > $slvt_limit} {
  fail_now [format "%.2f%% of the placed standard cells are SLVT, above the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
puts "PASS $check"
