# Clock arrivals and hold by endpoint

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts load.tcl]
set database $::env(HOLD_DB)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set corners $::env(HOLD_CORNERS)
set out $::env(HOLD_OUT)
file mkdir $out

source [file join $scripts repair.tcl]
proc say {text} { puts "clock-arrival: $text" }

# Read the block at the corners asked for
read_kit_corners $corners $vt_flavors
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
set tree_corners $corners
read_mode_sdc func
set_flow_rc
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

# Annotate the extraction or estimate from the global route
if {$spef ne ""} {
  foreach corner $corners { read_spef -corner $corner $spef }
  say "parasitics of $database from $spef at $corners"
} elseif {[info exists ::env(HOLD_ESTIMATE)] && $::env(HOLD_ESTIMATE) eq "placement"} {
  set_wire_rc -clock -layer $tree_layer
  estimate_parasitics -placement
  say "parasitics of $database from placement, clock wires on $tree_layer, at $corners"
} else {
  source $::env(FLOW_LAYER_RC)
  estimate_parasitics -global_routing -spef_file [file join $out estimate.spef]
  if {[info exists ::env(HOLD_CLOCK_RC)] && $::env(HOLD_CLOCK_RC) ne ""} {
    source $::env(HOLD_CLOCK_RC)
    say "clock nets estimated by $::env(HOLD_CLOCK_RC)"
  }
  say "parasitics of $database from its global route, layer RC $::env(FLOW_LAYER_RC), at $corners"
}
if {$corner_setup in $corners} {
  report_stage_slack hold "timed"
} else {
  foreach corner $corners { say [format "hold %.1f ps at %s" [corner_slack $corner min] $corner] }
}
foreach clock {core_clk axi_clk} {
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen $clock,*] { say "reference pin of $clock: [lindex [split $key ,] 1]" }
  }
}

if {[info exists ::env(HOLD_HOOK)] && $::env(HOLD_HOOK) ne ""} { source $::env(HOLD_HOOK) }

# Mark the clock nets behind a clock gate
proc gated_net {net} {
  if {[info exists ::gated_nets([$net getName])]} { return $::gated_nets([$net getName]) }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set result 1
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set result [gated_net [$input getNet]] }
    }
  }
  set ::gated_nets([$net getName]) $result
  return $result
}

# Write the clock arrival at every register, gate and macro clock pin
set pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
sta::worst_slack_cmd min
set table [open [file join $out arrivals.tsv] w]
puts $table [join {pin kind net gated clock corner early late} \t]
set written 0
foreach pin [lsort -unique $pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([string match ICG* [$master getName]] ? "gate" : "register")}]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set gated [gated_net $net]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge ne "rise"} continue
      dict set times [list $clock $corner] $side $time
    }
  }
  dict for {key sides} $times {
    lassign $key clock corner
    set early [expr {[dict exists $sides min] ? 1e12 * [dict get $sides min] : "nan"}]
    set late [expr {[dict exists $sides max] ? 1e12 * [dict get $sides max] : "nan"}]
    puts $table [join [list $name $kind [$net getName] $gated $clock $corner [format %.2f $early] [format %.2f $late]] \t]
  }
  incr written
}
close $table
say "$written clock pins written to [file join $out arrivals.tsv]"

# Write the hold slack of every endpoint near the margin
foreach corner $corners {
  set path [file join $out hold_$corner.txt]
  report_checks -path_delay min -scenes $corner -format end -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 200 -digits 2 > $path
  say "hold endpoints at $corner written to $path"
}

# Write the routed length of each clock net by layer
set path_item [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
set table [open [file join $out clock_nets.tsv] w]
puts $table [join {net driver loads gated M2 M3 M4 M5 M6 M7 vias} \t]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { set length($layer) 0 }
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path_item]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} { incr vias; continue }
        set layer [[$shape getTechLayer] getName]
        set length($layer) [expr {$length($layer) + max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts $table [join [list [$net getName] $driver_name $loads [gated_net $net] \
    {*}[lmap layer {M2 M3 M4 M5 M6 M7} { expr {$length($layer) / 1000.0} }] $vias] \t]
}
close $table
say "clock nets written to [file join $out clock_nets.tsv]"
stage_done clock-arrival
