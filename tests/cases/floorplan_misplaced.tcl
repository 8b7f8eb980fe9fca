# Misplaced copy of a placed block

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Turn the first macro of set A upside down in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *bank_a0* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R180"
    break
  }
}

# Move cmp_valid to the middle of the north edge
set bterm [$block findBTerm cmp_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M5]
set width [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "case: cmp_valid moved to the north edge"

# Bypass the lock-up latch of the chain that changes clock
set latch ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { set latch $inst }
}
if {$latch ne ""} {
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $latch} continue
    $iterm disconnect
    $iterm connect $input
  }
  puts "case: [$latch getName] bypassed"
} else {
  # Before stitching, leave one flip-flop plain and cut another off its clock
  set db [ord::get_db]
  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] misplaced_plain_flop]
  puts "case: [$plain getName] added without scan"
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      puts "case: [$inst getName] cut off its clock"
      break
    }
  }
}

write_db $::env(CASE_OUT)
