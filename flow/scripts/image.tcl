# Placement picture, boxes

source [file join [file dirname [info script]] load.tcl]
read_db [file join $build place.odb]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {class box {label ""}} {
  return [format "%s %.3f %.3f %.3f %.3f %s" $class [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}] $label]
}

# Write every placed object with its class
set channel [open [file join $build place_boxes.txt] w]
puts $channel [box_line die [$block getDieArea]]
puts $channel [box_line core [$block getCoreArea]]
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    regexp {bank_[abc]\d+} [$inst getName] label
    puts $channel [box_line macro [$inst getBBox] [string toupper [string range $label 5 end]]]
    continue
  }
  switch -glob -- $name {
    SDF* - DFF* { set class flop }
    ICG* { set class gate }
    BUF* - INV* { set class buffer }
    TAPCELL* continue
    default { set class logic }
  }
  puts $channel [box_line $class [$inst getBBox]]
  incr count
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [box_line pin $box]
    }
  }
}
close $channel
puts "image: wrote $count cells to [file join $build place_boxes.txt]"
