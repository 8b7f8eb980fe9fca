# Hold buffers by path class

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts load.tcl]
set database $::env(HOLD_DB)
set out $::env(HOLD_OUT)
read_db $database
set block [ord::get_db_block]
puts "hold-buffers: reading $database"

# Find the endpoints that a hold buffer feeds
# Buffers in series are followed to the first pin that is not a hold buffer.
proc hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}
proc endpoints_of {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[hold_buffer $load]} {
      lappend found {*}[endpoints_of $load]
    } else {
      lappend found [list pin "[$load getName]/[[$iterm getMTerm] getName]" [[$load getMaster] getName] [[$load getMaster] isBlock]]
    }
  }
  return $found
}

# Find the driver in front of a hold buffer
proc clock_net_of {name} {
  set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
  if {$inst eq "NULL"} { return "" }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
  return [[$pin getNet] getName]
}

proc source_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    if {![hold_buffer $inst]} { return [list pin "[$inst getName]/[[$driver getMTerm] getName]" [[$inst getMaster] getName]] }
  }
  return [list none ""]
}

# Classify each buffer by its first endpoint
set table [open $out w]
puts $table [join {buffer master source endpoint class source_clock endpoint_clock} \t]
set count 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  lassign [source_of $inst] source_kind source_name source_master
  set ends [endpoints_of $inst]
  set end [lindex $ends 0]
  lassign $end end_kind end_name end_master end_block
  if {$end_kind eq "port"} {
    set class port_out
  } elseif {$end_block} {
    set class macro
  } elseif {[string match */SI $end_name]} {
    set class [expr {$source_kind eq "port" ? "chain_head" : "shift"}]
  } elseif {$source_kind eq "port"} {
    set class port_in
  } else {
    set class functional
  }
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] $source_name $end_name $class \
    [clock_net_of $source_name] [clock_net_of $end_name]] \t]
  incr count
}
close $table
puts "hold-buffers: $count hold buffers written to $out"
