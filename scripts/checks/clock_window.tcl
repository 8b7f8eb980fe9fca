# Clock pin skew window at one corner

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts load.tcl]
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)

# Read the routed block in the functional mode
foreach path [list $database $spef] {
  if {![file exists $path]} {
    puts "FAIL clock-window $corner: no $path"
    exit 1
  }
}
read_kit $corner $vt_flavors
read_db $database
set ::clock_tree_built 1
read_mode_sdc func
read_spef $spef

# Find the worst slack between the two clocks
# A path with no slack (none between the clocks) stops the script, since
# the window would then rest on nothing.
proc worst_slack {from to check} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL clock-window $::corner: no $check path from $from to $to"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  puts "clock-window: $::corner $check $from to $to worst slack [format %.1f $slack] ps"
  return $slack
}

set setup_to_axi [worst_slack core_clk axi_clk max]
set hold_to_axi [worst_slack core_clk axi_clk min]
set setup_to_core [worst_slack axi_clk core_clk max]
set hold_to_core [worst_slack axi_clk core_clk min]

# Turn the slacks into a window for the skew at the pins
# With axi_clk arriving d later than clk at the block's pins, paths into
# axi_clk gain d of setup and lose d of hold, and paths into core_clk the
# reverse.
set earliest [expr {max(-$setup_to_axi, -$hold_to_core)}]
set latest [expr {min($hold_to_axi, $setup_to_core)}]
puts [format "clock-window: %s axi_clk may arrive from %+.1f ps to %+.1f ps after clk" $corner $earliest $latest]
if {$earliest > 0 || $latest < 0} {
  puts "FAIL clock-window $corner: the window leaves out aligned clocks"
  exit 1
}
puts "clock-window: $corner done"
