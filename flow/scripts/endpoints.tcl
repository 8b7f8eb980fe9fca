# Timing setup faults of the constraints loaded in a session
#
# setup_faults returns the lines of check_setup -verbose, less two warnings.
# The shift constraints draw STA-1521 once a clock gate by holding its SE pin
# at 0 against the propagated 1 of scan_en. With propagated clocks the timer
# also looks for a path from clk to the axi_clk port, where axi_clk is
# generated from clk by the chip's divider outside the block, and warns once
# that it finds none (STA-1062).
proc setup_faults {} {
  tee -variable log -quiet {check_setup -verbose}
  set lines [lsearch -all -inline -not [split [string trim $log] \n] {*STA-1521*/SE.}]
  set lines [lsearch -all -inline -not $lines \
    {*STA-1062* generated clock axi_clk source pin axi_clk missing paths from master clock core_clk.}]
  return [lsearch -all -inline -not $lines {}]
}

# open_endpoints returns the ports and the register and macro data pins in the
# unconstrained path group. check_setup misses an output port without a
# delay, and a register that no clock edge reaches shows here as its data
# pins. Register clock pins in the group are paths through the clock gates,
# which are timed as gating checks. Macro outputs that drive nothing, and
# gate inputs where a case value stops a path, end a path without being an
# endpoint.
proc open_endpoints {} {
  tee -variable log -quiet {report_checks -unconstrained -path_group unconstrained -group_path_count 1000000 -format end}
  set open_ends {}
  foreach text [split $log \n] {
    if {![regexp {^(\S+) .*\sINF\s} $text -> name]} continue
    if {[string first / $name] < 0} {
      lappend open_ends $name
      continue
    }
    set pin [sta::find_pin $name]
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_register_clock]} {
      lappend open_ends $name
    }
  }
  return $open_ends
}
