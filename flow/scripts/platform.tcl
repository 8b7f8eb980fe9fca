# Platform lists from the installed kit

source $::env(FLOW_SETTINGS)
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  source $::env(FLOW_OVERRIDE)
}
set out_dir [file join $::env(FLOW_BUILD) platform]
set kit [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $kit lib NLDM]
file mkdir $out_dir

proc read_text {path} {
  if {[file extension $path] eq ".gz"} {
    return [exec zcat $path]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc must_exist {path} {
  if {![file exists $path]} {
    error "platform: $path is missing from the kit"
  }
  return $path
}

# Collect Liberty files by flavor and corner
set groups {AO INVBUF OA SEQ SIMPLE}
foreach corner $corners {
  set lib_files($corner) {}
  foreach vt $vt_flavors {
    foreach group $groups {
      set date [expr {$group eq "SEQ" ? "220123" : ($group eq "INVBUF" ? "220122" : "211120")}]
      set name "asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib"
      if {$group ne "SEQ"} { append name .gz }
      lappend lib_files($corner) [must_exist [file join $lib_dir $name]]
    }
  }
  foreach master $macro_masters {
    lappend lib_files($corner) [must_exist [file join $lib_dir $master.lib]]
  }
}

# Collect LEF files
set tech_lef [must_exist [file join $kit lef asap7_tech_1x_201209.lef]]
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs [must_exist [file join $kit lef asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef]]
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [must_exist [file join $kit lef $master.lef]]
}

# Read the M8 and M9 resistances from the kit's OpenRCX rules
# setRC.tcl gives these layers none, and drop analysis stops without them
# (PSM-0021). Section "Metal N RESOVER 0" of rcx_patterns.rules lists the
# resistance per um of a wire of the layer's width, in setRC.tcl's units of
# kohm per um, one row for each spacing, and every row carries the same figure.
set rcx_rules [must_exist [file join $kit rcx_patterns.rules]]
set rules_text [read_text $rcx_rules]
foreach {layer level} {M8 8 M9 9} {
  set section "Metal $level RESOVER 0"
  if {![regexp "\n$section\nDIST count (\\d+) width (\\S+)\n(\[-0-9.eE \n\]*)\nEND DIST" $rules_text -> count width rows]} {
    error "platform: no section $section in $rcx_rules"
  }
  set rows [split $rows \n]
  set values [lsort -unique -real [lmap row $rows { lindex $row end }]]
  if {[llength $rows] != $count || [llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    error "platform: section $section of $rcx_rules holds [llength $rows] rows of $count and figures $values"
  }
  set layer_resistance($layer) [lindex $values 0]
  puts "platform: $layer resistance $layer_resistance($layer) kohm/um at width $width um, section $section of $rcx_rules"
}

# Read LEF macros and their classes
array set lef_class {}
foreach lef $cell_lefs {
  set text [read_text $lef]
  foreach {all name class} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+([A-Z ]+?)\s*;} $text] {
    set lef_class($name) $class
  }
}
puts "platform: [array size lef_class] cell masters in LEF"

# Read Liberty cells and their pin functions at the setup corner
array set functions {}
array set inputs {}
set lib_cells {}
foreach lib $lib_files($corner_setup) {
  if {[string match *fakeram* $lib]} continue
  set text [read_text $lib]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set name_range [lindex $starts [expr {2 * $index + 1}]]
    set name [string range $text {*}$name_range]
    set from [lindex $starts [expr {2 * $index}] 1]
    set to [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
    set body [string range $text $from $to]
    lappend lib_cells $name
    set functions($name) [regexp -all -inline {\n\s*function\s*:\s*"([^"]*)"} $body]
    set inputs($name) [llength [regexp -all -inline {direction\s*:\s*input} $body]]
  }
}
puts "platform: [llength $lib_cells] cells in Liberty at $corner_setup"

# Build the dont-use list
set dont_use {}
foreach cell [lsort -unique $lib_cells] {
  set reason ""
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $cell]} { set reason "pattern $pattern" }
  }
  if {$reason eq "" && ![info exists lef_class($cell)]} { set reason "no LEF" }
  if {$reason ne ""} {
    lappend dont_use $cell
    lappend dont_use_reasons "$cell\t$reason"
  }
}
foreach keep {SDFH* ICG* DLLx*} {
  foreach cell $dont_use {
    if {[string match $keep $cell]} { error "platform: $cell must stay usable" }
  }
}
puts "platform: [llength $dont_use] cells on the dont-use list"

# Pick clock buffers and gates from the first flavor
set first_tag $vt_tag([lindex $vt_flavors 0])
set clock_buffers {}
set clock_gates {}
foreach cell [lsort -unique $lib_cells] {
  if {$cell in $dont_use || ![string match *_ASAP7_75t_$first_tag $cell]} continue
  if {$inputs($cell) == 1 && [lsort -unique [lmap {all function} $functions($cell) {set function}]] eq "A"
      && [regexp {^BUFx(\d+)_} $cell -> drive] && $drive in $clock_buffer_drives} {
    lappend clock_buffers $cell
  }
  if {[regexp {^ICGx\d+_} $cell]} {
    lappend clock_gates $cell
  }
}
if {![llength $clock_buffers] || ![llength $clock_gates]} {
  error "platform: no clock buffers or gates found"
}

# Pick physical-only cells by LEF class
set tap_cell ""
set fill_cells {}
foreach name [lsort [array names lef_class]] {
  if {![string match *_ASAP7_75t_$first_tag $name]} continue
  if {$lef_class($name) eq "CORE WELLTAP" && [string match TAPCELL_ASAP7* $name]} { set tap_cell $name }
  if {$lef_class($name) eq "CORE SPACER"} { lappend fill_cells $name }
}
if {$tap_cell eq ""} { error "platform: no tap cell in LEF" }

# Write the lists
set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $dont_use_reasons \n]
close $channel
set channel [open [file join $out_dir clock_cells.txt] w]
puts $channel [join [concat $clock_buffers $clock_gates] \n]
close $channel

set channel [open [file join $out_dir platform.tcl] w]
puts $channel "# Generated from $kit"
puts $channel [list set tech_lef $tech_lef]
puts $channel [list set cell_lefs $cell_lefs]
puts $channel [list set macro_lefs $macro_lefs]
foreach corner $corners {
  puts $channel [list set lib_files($corner) $lib_files($corner)]
}
puts $channel [list set dont_use $dont_use]
puts $channel [list set clock_buffers $clock_buffers]
puts $channel [list set clock_gates $clock_gates]
puts $channel [list set tap_cell $tap_cell]
puts $channel [list set fill_cells $fill_cells]
puts $channel [list set tie_high TIEHIx1_ASAP7_75t_$first_tag]
puts $channel [list set tie_low TIELOx1_ASAP7_75t_$first_tag]
puts $channel [list set site asap7sc7p5t]
puts $channel [list set tracks_script [must_exist [file join $kit openRoad make_tracks.tcl]]]
puts $channel [list set rc_script [must_exist [file join $kit setRC.tcl]]]
foreach layer {M8 M9} {
  puts $channel [list set layer_resistance($layer) $layer_resistance($layer)]
}
puts $channel [list set suppress_script [must_exist [file join $kit liberty_suppressions.tcl]]]
close $channel
puts "platform: wrote $out_dir/platform.tcl"
