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

# Name an exception by its command and the objects that its queries find on
# the block, so that a query in the committed file and the names that
# write_sdc gives for it meet
proc object_name {object} {
  if {[catch {get_full_name $object} name]} { set name [get_name $object] }
  return $name
}

proc exception_key {command} {
  set names {}
  set start 0
  while {[regexp -start $start -indices {\[get_(?:ports|pins|cells|clocks|nets|lib_cells)\s} $command match]} {
    set from [lindex $match 0]
    set to $from
    while {[incr to] < [string length $command]} {
      if {[string index $command $to] eq "\]" && [info complete [string range $command $from $to]]} break
    }
    foreach object [uplevel #0 [string range $command [expr {$from + 1}] [expr {$to - 1}]]] {
      lappend names [object_name $object]
    }
    set start [expr {$to + 1}]
  }
  return [list [first_word $command] {*}[lsort -unique $names]]
}

# Collect the reasons in the committed file
# An exception's reason is the nearest comment block above it within its
# paragraph, as the constraints are written.
set reasoned {}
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
      lappend reasoned $trimmed $block
    }
  }
}
puts "views_sdc: [expr {[llength $reasoned] / 2}] exceptions with reasons in $source_sdc"

# Read the committed constraints on the routed block
# The SPEF comes first, so that each port budget takes its reference pin
# from the extracted clock arrival, as sign-off does.
read_kit $corner_setup $vt_flavors
read_db $::env(VIEWS_DB)
read_spef [file join $out foglia_ccp_$corner_setup.spef]
set ::clock_tree_built 1
read_mode_sdc $mode
set reasons {}
foreach {command block} $reasoned {
  set key [exception_key $command]
  if {![dict exists $reasons $key]} { dict set reasons $key $block }
}

# Find the reason of a written exception: the committed exception of the same
# command that names all of its objects
proc reason_of {key} {
  if {[llength $key] < 2} { return {} }
  foreach {known block} $::reasons {
    if {[lindex $known 0] ne [lindex $key 0]} continue
    set missing 0
    foreach name [lrange $key 1 end] {
      if {$name ni [lrange $known 1 end]} { incr missing }
    }
    if {!$missing} { return $block }
  }
  return {}
}

# Write them resolved
# Port budgets leave here as numbers against a reference pin, so the file
# reads without the arrival procedures that the committed one sources.
set written [file join $out foglia_ccp_$mode.sdc.written]
write_sdc -no_timestamp $written

# Put each exception's reason above it, once above a run of exceptions
# with the same reason
set lines {}
set missing 0
set count 0
set last {}
foreach command [commands_of [string trimright [read_file $written]]] {
  set name [first_word $command]
  if {$name in $exceptions} {
    incr count
    set key [exception_key $command]
    set block [reason_of $key]
    if {![llength $block]} {
      puts "views_sdc: no reason for '$key' in $source_sdc"
      incr missing
    } elseif {$block ne $last} {
      lappend lines {*}$block
    }
    set last $block
  } else {
    set last {}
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
