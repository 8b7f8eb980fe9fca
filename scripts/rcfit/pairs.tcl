# Timing of the check's pairs on their own pins

proc read_pairs {file} {
  if {![file exists $file]} { error "pairs: $file is missing" }
  set channel [open $file]
  gets $channel
  set pairs {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] index from to slack delay pins
    lappend pairs [list $index $from $to [split $pins " "]]
  }
  close $channel
  if {[llength $pairs] == 0} { error "pairs: $file holds no pair" }
  return $pairs
}

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
  return $pins
}

# Write one JSON report per pair, of the path from its launch pin through
# every pin of the estimate's path to its endpoint
# The worst path to each endpoint is found in one search, and where it already
# passes the same pins it is the pair's path. Only the other pairs are timed
# with -through, which costs a filtered search each.
proc time_pairs {pairs records_file} {
  set endpoints {}
  set wanted [dict create]
  foreach pair $pairs {
    lassign $pair index from to pins
    set to_pin [pin_or_port $to]
    if {[llength $to_pin] != 1} continue
    lappend endpoints $to_pin
    dict set wanted $to [list $from $pins]
  }

  # Take the worst path of every endpoint
  report_checks -path_delay max -to [lindex $endpoints 0] -format json -digits 4 > /dev/null
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -to $endpoints -group_path_count [llength $endpoints] \
                      -endpoint_path_count 1] {
    set names {}
    foreach pin [[$path_end path] pins] { lappend names [get_full_name $pin] }
    set to [lindex $names 0]
    if {![dict exists $wanted $to]} continue
    lassign [dict get $wanted $to] from pins
    set names [lreverse $names]
    set tail [lrange $names end-[expr {[llength $pins] - 1}] end]
    set before [lindex $names end-[llength $pins]]
    if {$tail ne $pins || ($before ne $from && [lindex $pins 0] ne $from)} continue
    sta::redirect_string_begin
    sta::report_path_ends [list $path_end]
    dict set worst $to [sta::redirect_string_end]
  }

  # Time the others through the estimate's pins
  set records [open $records_file w]
  set direct 0
  set through_count 0
  set lost 0
  foreach pair $pairs {
    lassign $pair index from to pins
    puts $records "pair $index"
    if {[dict exists $worst $to]} {
      puts $records [dict get $worst $to]
      incr direct
      continue
    }
    set from_pin [pin_or_port $from]
    set to_pin [pin_or_port $to]
    if {[llength $from_pin] != 1 || [llength $to_pin] != 1} {
      puts $records "missing"
      incr lost
      continue
    }
    set through {}
    foreach name [lrange $pins 0 end-1] {
      if {$name eq $from} continue
      set pin [pin_or_port $name]
      if {[llength $pin] != 1} {
        set through {}
        break
      }
      lappend through -through $pin
    }
    if {$through eq {}} {
      puts $records "missing"
      incr lost
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from $from_pin {*}$through -to $to_pin -format json -digits 4
    set text [sta::redirect_string_end]
    if {[string first {"startpoint"} $text] < 0} {
      puts $records "no path"
      incr lost
      continue
    }
    puts $records $text
    incr through_count
  }
  close $records
  return [list $direct $through_count $lost]
}
