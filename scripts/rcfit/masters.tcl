# Routed cells on the global-routed block

# Give every instance the master it has in the routed block
# The repair stage after detailed routing swaps threshold voltages on the
# worst paths. Without the same swaps here, the comparison would charge the
# faster cells to the wire model.
proc align_masters {file} {
  if {![file exists $file]} { error "masters: $file is missing" }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $file]
  gets $channel
  set swapped 0
  set absent 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name routed_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr absent
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $routed_name} continue
    set master [$db findMaster $routed_name]
    if {$master eq "NULL"} { error "masters: no master $routed_name for $name" }
    $inst swapMaster $master
    puts "masters: $name from $master_name to $routed_name"
    incr swapped
  }
  close $channel
  puts "masters: $swapped instances given the routed block's master, $absent routed instances not in the global-routed block"
  return $swapped
}
