# Port timing of the block and of its model

set side $::env(VIEWS_COMPARE_SIDE)
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_CHECK_DIR)
set out $::env(VIEWS_COMPARE_OUT)
set top foglia_ccp
set ::clock_tree_built 1

if {$side eq "block"} {
  source [file join [file dirname [info script]] load.tcl]
  set_thread_count $::env(VIEWS_THREADS)
  read_kit $corner $vt_flavors
  read_db $::env(VIEWS_DB)

  # Time the routed block as the model was written
  read_sdc $::env(VIEWS_MODEL_SDC)
  read_spef [file join $dir foglia_ccp_$corner.spef]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  puts "views_compare: block $::env(VIEWS_DB) at $corner, [dict size $ports] signal ports"
} else {
  sta::set_thread_count $::env(VIEWS_THREADS)
  set lib $::env(VIEWS_COMPARE_LIB)
  read_liberty $lib
  set cell [get_lib_cells -quiet */$top]
  if {[llength $cell] != 1} {
    error "views_compare: no single cell $top in $lib"
  }

  # Wire every pin of the model to a port of its own name
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [sta::get_property $port direction]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [[$members next] name]
        dict set ports $bit $direction
        regexp {\[(\d+)\]$} $bit -> index
        lappend bits $index
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    } else {
      dict set ports $name $direction
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set wrapper [file rootname $out].v
  set channel [open $wrapper w]
  puts $channel "module ${top}_frame ([join [lmap item $connections {regsub {^\s*\.(\w+)\(.*} $item {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top model (\n[join $connections ,\n]\n  );\nendmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_frame
  puts "views_compare: model $lib in $wrapper, [dict size $ports] signal ports"

  # Read the block's constraints around the model
  # write_timing_model writes every arc without set_timing_derate (route-05's
  # FF model had the same arcs when written with the SDC's derates, with none
  # and with 0.80/1.20). The cell derates therefore stay in and give the
  # model's output arcs the variation of the block's own paths. They never
  # reach the setup and hold arcs, so those lack the variation of the block's
  # input paths. Clock uncertainty is not in the arcs and stays in as well.
  # OpenSTA adds none of the model's clock tree paths at its clock pins, so
  # no latency is counted twice. The memories' wider derate finds no cell here.
  read_sdc $::env(VIEWS_MODEL_SDC)
}

# Name the clock ports
set clock_ports {}
set clock_lines {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    lappend clock_lines "clock [get_name $clock] [get_full_name $source]"
  }
}

# Write the worst path of each port, check, edge and clock
# The worst path is taken by raw slack. Each row also keeps the numbers
# that place the port's budget, the start arrival for an input and the
# target clock delay for an output, because the budgets refer to a register
# inside the block that the model frame lacks.
proc ui {time} { format %.4f [sta::time_sta_ui $time] }

set channel [open $out.new w]
puts $channel "frame $side $corner"
puts $channel [join $clock_lines \n]
set rows 0
dict for {name direction} $ports {
  set kind [expr {$name in $clock_ports ? "clock" : "data"}]
  puts $channel "port $name $direction $kind"
  if {$kind eq "clock"} continue
  set port [get_ports $name]
  set way [expr {$direction eq "input" ? "from" : "to"}]
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_$way $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          set clock [get_property $end startpoint_clock]
        }
        set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
        set slack [ui [$end slack]]
        if {[dict exists $worst $clock] && [lindex [dict get $worst $clock] 0] <= $slack} continue
        set start [[$end path] start_path]
        set far [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        dict set worst $clock [list $slack [ui [$start arrival]] [ui [$end target_clk_delay]] \
          [ui [$end data_required_time]] [ui [$end margin]] [$end is_path_delay] [get_full_name $far]]
      }
      if {![dict size $worst]} {
        puts $channel "none $name $check $edge"
      }
      dict for {clock values} $worst {
        puts $channel "row $name $check $edge $clock [join $values]"
        incr rows
      }
    }
  }
}
puts $channel "end $rows"
close $channel
file rename -force $out.new $out
puts "views_compare: $side at $corner, $rows rows in $out"
