# ECO routing of changed nets

# Read the wiring sections of a DEF
# The result holds the special nets' text under the key "" and each regular
# net's text under its name.
proc eco_def_nets {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\nSPECIALNETS " $text]
  set last [string first "\nEND SPECIALNETS" $text]
  if {$first < 0 || $last < 0} {
    error "eco_route: $path has no SPECIALNETS section"
  }
  set nets [dict create "" [string range $text $first $last]]
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} {
    error "eco_route: $path has no NETS section"
  }
  set name ""
  set lines {}
  foreach line [lrange [split [string range $text $first $last] "\n"] 2 end-1] {
    if {[regexp {^    - (\S+)} $line -> next]} {
      if {$name ne ""} {
        dict set nets $name [join $lines "\n"]
      }
      set name $next
      set lines {}
    }
    lappend lines $line
  }
  if {$name ne ""} {
    dict set nets $name [join $lines "\n"]
  }
  return $nets
}

# Split a net's DEF text into its wiring paths
# Each path is its layer, its rule ("" for the net's own, TAPER, or the name
# of a taper rule) and its steps: {P x y ?ext?}, {V via} or {R x1 y1 x2 y2}.
proc eco_def_paths {text} {
  set start [regexp -indices -inline {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $text]
  if {$start eq ""} {
    return {}
  }
  set tokens [regexp -all -inline {\S+} [string range $text [lindex $start 0 0] end]]
  set paths {}
  set path {}
  set x 0
  set y 0
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      + {
        set keyword [lindex $tokens [incr index]]
        if {$keyword ni {ROUTED FIXED COVER NOSHIELD}} break
        if {$path ne ""} { lappend paths $path }
        set path [list [lindex $tokens [incr index]] "" {}]
      }
      NEW {
        if {$path ne ""} { lappend paths $path }
        set path [list [lindex $tokens [incr index]] "" {}]
      }
      TAPER {
        lset path 1 TAPER
      }
      TAPERRULE {
        lset path 1 [lindex $tokens [incr index]]
      }
      ( {
        set values {}
        while {[set value [lindex $tokens [incr index]]] ne ")"} {
          lappend values $value
        }
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        set step [list P $x $y]
        if {[llength $values] == 3} { lappend step [lindex $values 2] }
        lset path 2 end+1 $step
      }
      RECT {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        incr index 6
        lset path 2 end+1 [list R {*}$values]
      }
      ; {
        break
      }
      MASK - VIRTUAL - STYLE - SHAPE {
        error "eco_route: unsupported DEF wiring keyword $token"
      }
      default {
        lset path 2 end+1 [list V $token]
      }
    }
  }
  if {$path ne ""} { lappend paths $path }
  return $paths
}

# Find a via by name, in the technology or in the block
proc eco_find_via {block name} {
  set via [[[$block getDataBase] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    error "eco_route: via $name is not in [$block getName]"
  }
  return $via
}

# Width of a net's wires on a layer, from the net's rule or the layer
proc eco_wire_width {block layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Turn one held net into special wiring
# A segment of regular wiring reaches half its width past either point unless
# the point gives its own extension, as DEF defines it. The boxes are of shape
# type STRIPE, which the router reads as drawn: it reads a box of type NONE
# as a wire that runs half its width further at both ends, which hides the
# held wire's corners from its corner-spacing rule (finding L17).
proc eco_hold_net {block net text} {
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  set paths [eco_def_paths $text]
  if {![llength $paths]} {
    return 0
  }
  set own_rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  foreach path $paths {
    lassign $path layer_name rule_name steps
    set layer [$tech findLayer $layer_name]
    if {$rule_name eq ""} {
      set rule $own_rule
    } elseif {$rule_name eq "TAPER"} {
      set rule NULL
    } else {
      set rule [$block findNonDefaultRule $rule_name]
    }
    set half [expr {[eco_wire_width $block $layer $rule] / 2}]
    set last {}
    foreach step $steps {
      switch [lindex $step 0] {
        P {
          lassign $step - x y ext
          if {$ext eq ""} { set ext $half }
          if {$last ne ""} {
            lassign $last x0 y0 ext0
            if {$y0 == $y && $x0 != $x} {
              if {$x0 < $x} {
                set box [list [expr {$x0 - $ext0}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
              } else {
                set box [list [expr {$x - $ext}] [expr {$y - $half}] [expr {$x0 + $ext0}] [expr {$y + $half}]]
              }
            } elseif {$x0 == $x && $y0 < $y} {
              set box [list [expr {$x - $half}] [expr {$y0 - $ext0}] [expr {$x + $half}] [expr {$y + $ext}]]
            } elseif {$x0 == $x} {
              set box [list [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$y0 + $ext0}]]
            } else {
              error "eco_route: diagonal wire on [$net getName]"
            }
            odb::dbSBox_create $swire $layer {*}$box STRIPE
            incr shapes
          }
          set last [list $x $y $ext]
        }
        V {
          set via [eco_find_via $block [lindex $step 1]]
          lassign $last x y
          odb::dbSBox_create $swire $via $x $y NONE
          incr shapes
          if {[[$via getBottomLayer] getName] eq [$layer getName]} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
          set half [expr {[eco_wire_width $block $layer $rule] / 2}]
          set last [list $x $y $half]
        }
        R {
          lassign $step - x1 y1 x2 y2
          lassign $last x y
          odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
          incr shapes
        }
      }
    }
  }
  return $shapes
}

# Write a net's wiring from its DEF text
# The paths are encoded as the DEF reader encodes them, so that the block
# writes the same text again.
proc eco_wire_net {block net text} {
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set paths [eco_def_paths $text]
  if {![llength $paths]} {
    return
  }
  set own_rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer_name rule_name steps
    set layer [$tech findLayer $layer_name]
    if {$rule_name eq ""} {
      set rule $own_rule
    } elseif {$rule_name eq "TAPER"} {
      set rule NULL
    } else {
      set rule [$block findNonDefaultRule $rule_name]
    }
    set layer_rule NULL
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $layer]
    }
    if {$layer_rule ne "NULL"} {
      $encoder newPath $layer ROUTED $layer_rule
    } else {
      $encoder newPath $layer ROUTED
    }
    foreach step $steps {
      switch [lindex $step 0] {
        P { $encoder addPoint {*}[lrange $step 1 end] }
        R { $encoder addRect {*}[lrange $step 1 end] }
        V {
          set via [eco_find_via $block [lindex $step 1]]
          if {[string match *dbTechVia* $via]} {
            $encoder addTechVia $via
          } else {
            $encoder addVia $via
          }
        }
      }
    }
  }
  $encoder end
}

# Compare the wiring of two DEFs of one block
# Every net that is not in the given list must keep its text exactly, every
# segment, via and patch, and so must the special nets.
proc eco_compare_wiring {before after changed} {
  set old [eco_def_nets $before]
  set new [eco_def_nets $after]
  set differ {}
  foreach name [dict keys $old] {
    if {$name in $changed} continue
    if {![dict exists $new $name]} {
      lappend differ "$name is gone"
    } elseif {[dict get $old $name] ne [dict get $new $name]} {
      lappend differ [expr {$name eq "" ? "the special nets differ" : "$name differs"}]
    }
  }
  foreach name [dict keys $new] {
    if {![dict exists $old $name] && $name ni $changed} {
      lappend differ "$name is new"
    }
  }
  if {[llength $differ]} {
    error "eco_route: [llength $differ] held nets changed wiring: [join [lrange $differ 0 9] {, }]"
  }
  puts "eco_route: [expr {[dict size $old] - 1}] nets compared, every held net kept its wiring"
}

# Tiles of a check around a net's wiring
# Returns the keys "ix iy" of the tiles of the given size that the net's
# wiring touches, from its DEF text. Patches and vias count at their point.
proc eco_check_tiles {text size} {
  set tiles {}
  foreach path [eco_def_paths $text] {
    set last {}
    foreach step [lindex $path 2] {
      set kind [lindex $step 0]
      if {$kind eq "P"} {
        lassign $step kind x y
        if {$last eq ""} {
          set last [list $x $y]
        }
        lassign $last x0 y0
        for {set ix [expr {min($x0, $x) / $size}]} {$ix <= max($x0, $x) / $size} {incr ix} {
          for {set iy [expr {min($y0, $y) / $size}]} {$iy <= max($y0, $y) / $size} {incr iy} {
            dict set tiles "$ix $iy" 1
          }
        }
        set last [list $x $y]
      }
    }
  }
  return [dict keys $tiles]
}

# Check tiles of two DEFs with the router's rules, in sessions of their own
# The scratch router sees held nets as special wiring. On route-09 it left 7
# corner-spacing markers on M2 and M3 between rerouted and held nets that it
# had not reported and that sign-off's deck found, because the held boxes
# were then of type NONE (eco_hold_net). check_drc on the block, where every
# net is regular wiring, finds such markers. On the whole block it
# took 9.7 GB for a 35 x 45 um box, and 1.8 GB for a 10 x 10 um one, so each
# DEF is checked tile by tile in two sessions. The result maps each DEF to
# its markers, each marker's text (type, nets and box) to its nets.
set eco_check_tile 10.0
set eco_check_sessions 2
proc eco_check_defs {defs tiles label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($::eco_check_tile * $dbu)}]
  set overlap [expr {round(0.5 * $dbu)}]
  set folder [file join $::build eco_route]
  set channels {}
  set reports {}
  foreach def $defs {
    for {set part 0} {$part < $::eco_check_sessions} {incr part} {
      set tile_file [file join $folder ${label}_tiles_$part.txt]
      set channel [open $tile_file w]
      set index 0
      foreach tile [lsort $tiles] {
        if {$index % $::eco_check_sessions == $part} {
          lassign $tile ix iy
          puts $channel [list [expr {$ix * $size - $overlap}] [expr {$iy * $size - $overlap}] \
            [expr {($ix + 1) * $size + $overlap}] [expr {($iy + 1) * $size + $overlap}]]
        }
        incr index
      }
      close $channel
      set name [file rootname [file tail $def]]_check_$part
      set report [file join $folder $name.rpt]
      set log [file join $::build logs eco_check_$name.log]
      file delete $report
      set command [list env ECO_CHECK_DEF=$def ECO_CHECK_TILES=$tile_file ECO_CHECK_OUT=$report \
        openroad -no_init -exit [file join $::scripts eco_route.tcl]]
      lappend channels [open "|[list sh -c "exec $command > $log 2>&1"]" r]
      lappend reports $def $report $log
    }
  }
  foreach channel $channels {
    read $channel
    if {[catch {close $channel} message]} {
      error "eco: a check session of $label failed: $message"
    }
  }
  set result [dict create]
  foreach {def report log} $reports {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {\neco_check: (\d+) tiles checked} $text -> count]} {
      error "eco: the check session of $report wrote no tile count, see $log"
    }
    if {![dict exists $result $def]} {
      dict set result $def [dict create]
    }
    set markers [dict get $result $def]
    set record {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {$line eq ""} continue
      if {[string match "violation type:*" $line]} {
        if {[llength $record]} { dict set markers [join $record " | "] $nets }
        set record [list $line]
        set nets {}
      } elseif {[string match "srcs:*" $line]} {
        lappend record $line
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          lappend nets $name
        }
      } elseif {[string match "bbox = *" $line]} {
        lappend record $line
      } else {
        close $channel
        error "eco: unparsed line in $report: $line"
      }
    }
    close $channel
    if {[llength $record]} { dict set markers [join $record " | "] $nets }
    dict set result $def $markers
  }
  return $result
}

# Route changed nets in a scratch session and splice their wiring back
# The scratch session reads the block from a DEF, because a session from the
# database crashed this way, and turns every other net into special wiring,
# so that the router can neither move nor rip up a held wire. A scratch route
# that leaves violations is not spliced. A spliced route is checked by
# check_drc on the tiles of the changed nets' new wiring, against the same
# tiles of the block before the first attempt. A marker that was not there
# before adds its nets to the changed ones, and they are routed again, up to
# eco_check_attempts times. It returns the number of violations or new
# markers left, their report and the nets that were routed.
set eco_check_attempts 3
proc eco_route {nets label {attempt 1} {baseline ""}} {
  set block [ord::get_db_block]
  set start [clock milliseconds]
  set names [lsort -unique [lmap net $nets {$net getName}]]
  set folder [file join $::build eco_route]
  file mkdir $folder
  set before [file join $folder ${label}_before.def]
  set input [file join $folder ${label}_input.def]
  set output [file join $folder ${label}_routed.def]
  set after [file join $folder ${label}_after.def]
  set list_file [file join $folder ${label}_nets.txt]
  set report [file join $::build reports eco_${label}_drc.rpt]
  set log [file join $::build logs eco_route_${label}.log]
  write_def $before
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Route, and add the net of a pin that lost its access point
  # The router can stop on a pin of a net that was not changed (DRT-1231),
  # and that net is routed again as well.
  for {set attempt 1} {1} {incr attempt} {
    write_def $input
    set channel [open $list_file w]
    puts $channel [join $names "\n"]
    close $channel
    file delete $output $report
    set command [list env ECO_ROUTE_DEF=$input ECO_ROUTE_NETS=$list_file ECO_ROUTE_OUT=$output \
      ECO_ROUTE_REPORT=$report openroad -no_init -exit [file join $::scripts eco_route.tcl]]
    if {![catch {exec {*}$command > $log 2>@1} message]} break
    set channel [open $log]
    set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin]
    close $channel
    if {!$found || $attempt > 3} {
      error "eco: the scratch route of $label failed, see $log: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin of DRT-1231 is not in the database"
    }
    set net [$iterm getNet]
    lappend names [$net getName]
    set names [lsort -unique $names]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: the scratch route of $label stopped at pin $pin without access, its net [$net getName] is routed too"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {\neco_route: (\d+) violations after routing} $text -> violations]} {
    error "eco: the scratch route of $label wrote no violation count, see $log"
  }
  regexp {\neco_route: routed in ([0-9.]+) s} $text -> route_time
  if {$violations > 0} {
    puts "eco: the scratch route of $label left $violations violations on [llength $names] nets, see $report"
    return [list $violations $report $names]
  }

  # Splice the routed nets into the block
  set routed [eco_def_nets $output]
  foreach name $names {
    if {![dict exists $routed $name]} {
      error "eco: net $name is missing from $output"
    }
    eco_wire_net $block [$block findNet $name] [dict get $routed $name]
  }
  write_def $after
  eco_compare_wiring $before $after $names
  set spliced [eco_def_nets $after]
  foreach name $names {
    set new_paths [eco_def_paths [dict get $spliced $name]]
    if {$new_paths ne [eco_def_paths [dict get $routed $name]]} {
      error "eco: the wiring of $name differs from the scratch route after splicing"
    }
    if {![llength $new_paths]} {
      error "eco: net $name has no wiring after the scratch route"
    }
  }
  file delete $input
  puts [format "eco: %d nets of %s routed with no violation in %.1f s, %s s of it in the router" \
    [llength $names] $label [expr {([clock milliseconds] - $start) / 1000.0}] $route_time]

  # Check the new wiring against the block before the first attempt
  if {$baseline eq ""} {
    set baseline $before
  }
  set size [expr {round($::eco_check_tile * [$block getDbUnitsPerMicron])}]
  set tiles {}
  foreach name $names {
    lappend tiles {*}[eco_check_tiles [dict get $spliced $name] $size]
  }
  set tiles [lsort -unique $tiles]
  set check_start [clock milliseconds]
  set checked [eco_check_defs [list $baseline $after] $tiles $label]
  set before_markers [dict get $checked $baseline]
  set after_markers [dict get $checked $after]
  set added {}
  set added_nets {}
  dict for {text marker_nets} $after_markers {
    if {[dict exists $before_markers $text]} continue
    lappend added $text
    foreach name $marker_nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the check after $label is not in the database"
      }
      if {[$net getSigType] ni {POWER GROUND} && $name ni $names && $name ni $added_nets} {
        lappend added_nets $name
      }
    }
  }
  puts [format "eco: check_drc on %d tiles of %s: %d markers before, %d after, %d of them new, in %.1f s" \
    [llength $tiles] $label [dict size $before_markers] [dict size $after_markers] [llength $added] \
    [expr {([clock milliseconds] - $check_start) / 1000.0}]]
  if {![llength $added]} {
    return [list 0 $report $names]
  }
  set new_report [file join $::build reports eco_${label}_check.rpt]
  set channel [open $new_report w]
  foreach text $added {
    puts "eco: new marker after $label: $text"
    puts $channel [join [lmap part [split $text "|"] {string trim $part}] "\n"]
  }
  close $channel
  if {$attempt >= $::eco_check_attempts} {
    puts "eco: [llength $added] new markers left after $attempt attempts at $label, see $new_report"
    return [list [llength $added] $new_report $names]
  }
  puts "eco: $label routed again with [llength $added_nets] more nets of the new markers"
  set again [lmap name [concat $names $added_nets] {$block findNet $name}]
  return [eco_route $again ${label}_again$attempt [expr {$attempt + 1}] $baseline]
}

# Check session
if {[info exists ::env(ECO_CHECK_DEF)] && ![info exists ::eco_route_loaded]} {
  source [file join [file dirname [info script]] load.tcl]
  set_thread_count 2
  read_lef $tech_lef
  foreach lef [concat [cell_lefs_of $vt_flavors] $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(ECO_CHECK_DEF)
  set start [clock milliseconds]
  set channel [open $::env(ECO_CHECK_TILES)]
  set boxes [split [string trim [read $channel]] "\n"]
  close $channel
  set out [open $::env(ECO_CHECK_OUT) w]
  set count 0
  foreach box $boxes {
    if {$box eq ""} continue
    set tile_report $::env(ECO_CHECK_OUT).tile
    file delete $tile_report
    drt::check_drc -box $box -output_file $tile_report
    if {![file exists $tile_report]} {
      error "eco_check: check_drc wrote no report for the tile $box"
    }
    set channel [open $tile_report]
    puts -nonewline $out [read $channel]
    close $channel
    incr count
  }
  close $out
  file delete $::env(ECO_CHECK_OUT).tile
  puts [format "eco_check: %d tiles checked in %.1f s" $count [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Scratch session
if {[info exists ::env(ECO_ROUTE_DEF)] && ![info exists ::eco_route_loaded]} {
  source [file join [file dirname [info script]] load.tcl]
  if {[info exists ::env(ECO_THREADS)]} {
    set_thread_count $::env(ECO_THREADS)
  } else {
    set_thread_count $route_threads
  }
  read_lef $tech_lef
  foreach lef [concat [cell_lefs_of $vt_flavors] $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(ECO_ROUTE_DEF)
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set channel [open $::env(ECO_ROUTE_NETS)]
  set changed [split [string trim [read $channel]] "\n"]
  close $channel

  # Make every other net special wiring
  set texts [eco_def_nets $::env(ECO_ROUTE_DEF)]
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $changed || [$net isSpecial]} continue
    if {![dict exists $texts $name]} {
      error "eco_route: net $name is not in the NETS section of the DEF"
    }
    incr shapes [eco_hold_net $block $net [dict get $texts $name]]
    incr held
  }
  unset texts
  puts "eco_route: $held nets held as $shapes special shapes, [llength $changed] nets to route"

  # Keep only the cells near the changed nets
  # Pin access over every cell takes several minutes on this block. A cell
  # far from every changed net cannot meet its wires, so it is removed, and
  # each routed net must stay inside its own window.
  set dbu [$block getDbUnitsPerMicron]
  set window_margin [expr {round(10 * $dbu)}]
  set windows {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name is not in the DEF"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend xs [$box xMin] [$box xMax]
          lappend ys [$box yMin] [$box yMax]
        }
      }
    }
    dict set windows $name [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    dict for {name window} $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco_route: [llength [$block getInsts]] cells kept near the changed nets, $removed removed"
  puts [format "eco_route: scratch block ready in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Route the changed nets
  set start [clock milliseconds]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route -verbose
  detailed_route -output_drc $::env(ECO_ROUTE_REPORT) -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts [format "eco_route: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  puts "eco_route: $violations violations after routing"
  write_def $::env(ECO_ROUTE_OUT)

  # Check that every routed net kept to its window
  set reach [expr {round(1 * $dbu)}]
  set routed [eco_def_nets $::env(ECO_ROUTE_OUT)]
  foreach name $changed {
    lassign [dict get $windows $name] x1 y1 x2 y2
    set paths [eco_def_paths [dict get $routed $name]]
    if {![llength $paths]} {
      error "eco_route: net $name has no wiring after routing"
    }
    foreach path $paths {
      foreach step [lindex $path 2] {
        lassign $step kind x y
        if {$kind ne "P"} continue
        if {$x < $x1 + $reach || $x > $x2 - $reach || $y < $y1 + $reach || $y > $y2 - $reach} {
          error "eco_route: net $name leaves its window of [expr {$window_margin / $dbu}] um around its cells at $x $y"
        }
      }
    }
  }
  puts "eco_route: every routed net lies inside its window"
}
set eco_route_loaded 1
