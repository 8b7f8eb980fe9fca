# Hand-off constraints of one mode

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_BUILD)
set source_sdc [file join $::env(FLOW_CONSTRAINTS) foglia_ccp_$mode.sdc]
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense set_data_check}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Join continued lines, keeping each command's own text
proc commands_of {text} {
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command] && [string index $line end] ne "\\"} {
      lappend commands [string range $command 0 end-1]
      set command ""
    }
  }
  return $commands
}

proc first_word {command} {
  regexp {^\s*(\S+)} $command -> word
  return $word
}

# Name an exception by its command and the objects that it names
proc exception_key {command} {
  set names {}
  foreach {all list} [regexp -all -inline {get_(?:ports|pins|cells|clocks|nets|lib_cells)\s+(\{[^{}]*\}|[^\s\]]+)} $command] {
    lappend names {*}[string trim $list "{}"]
  }
  return [list [first_word $command] {*}[lsort -unique $names]]
}

# Collect the reasons in the committed file
# An exception's reason is the nearest comment block above it within its
# paragraph, as the constraints are written.
set reasons {}
set block {}
set paragraph {}
foreach command [commands_of [read_file $source_sdc]] {
  set trimmed [string trim $command]
  if {$trimmed eq ""} {
    set block {}
    set paragraph {}
  } elseif {[string index $trimmed 0] eq "#"} {
    if {$paragraph ne "comment"} { set block {} }
    lappend block $trimmed
    set paragraph comment
  } else {
    set paragraph command
    if {[first_word $trimmed] in $exceptions && [llength $block]} {
      set key [exception_key $trimmed]
      if {![dict exists $reasons $key]} { dict set reasons $key $block }
    }
  }
}
puts "views_sdc: [dict size $reasons] exceptions with reasons in $source_sdc"

# Read the committed constraints on the routed block
# The SPEF comes first, so that each port budget takes its reference pin
# from the extracted clock arrival, as sign-off does.
read_kit $corner_setup $vt_flavors
read_db $::env(VIEWS_DB)
read_spef [file join $out foglia_ccp_$corner_setup.spef]
set ::clock_tree_built 1
read_mode_sdc $mode

# Write them resolved
# Port budgets leave here as numbers against a reference pin, so the file
# reads without the arrival procedures that the committed one sources.
set written [file join $out foglia_ccp_$mode.sdc.written]
write_sdc -no_timestamp $written

# Put each exception's reason above it
set lines {}
set missing 0
set count 0
foreach command [commands_of [string trimright [read_file $written]]] {
  set name [first_word $command]
  if {$name in $exceptions} {
    incr count
    set key [exception_key $command]
    if {[dict exists $reasons $key]} {
      lappend lines {*}[dict get $reasons $key]
    } else {
      puts "views_sdc: no reason for '$key' in $source_sdc"
      incr missing
    }
  }
  lappend lines $command
}
file delete $written
if {$missing} {
  error "views_sdc: $missing of $count exceptions have no reason"
}
# State the units that write_sdc used
# write_sdc gives no units, and a session in ns would read every value
# a thousand times too large.
tee -variable units -quiet {report_units}
if {![regexp {time 1(\w+)} $units -> time_unit] || ![regexp {capacitance 1(\w+)} $units -> cap_unit]} {
  error "views_sdc: no time or capacitance unit in report_units"
}
set channel [open [file join $out foglia_ccp_$mode.sdc] w]
puts $channel "# Foglia-CCP $mode mode, resolved on the routed block with clocks propagated"
puts $channel "set_units -time $time_unit -capacitance $cap_unit"
puts $channel [join $lines \n]
close $channel
puts "views_sdc: wrote [file join $out foglia_ccp_$mode.sdc] with $count exceptions and their reasons"
stage_done views_sdc
