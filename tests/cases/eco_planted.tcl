# Planted change on a held net

read_db $::env(CASE_IN)
source [file join flow scripts eco_route.tcl]
set block [ord::get_db_block]
set folder $::env(CASE_OUT)
file mkdir $folder

# Pick a changed net and a held net, both routed
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
  if {[llength $wired] == 2} break
}
lassign $wired changed held
set changed_name [$changed getName]
set held_name [$held getName]
puts "eco_planted: $changed_name is the changed net, $held_name the held one"
set before [file join $folder eco_before.def]
write_def $before
set text [dict get [eco_def_nets $before] $held_name]

# Check that a change to the listed net alone passes
odb::dbWire_destroy [$changed getWire]
set after [file join $folder eco_listed.def]
write_def $after
eco_compare_wiring $before $after [list $changed_name]
puts "eco_planted: a change to the listed net alone passed"

# Check that the held net written again from its own text passes
eco_wire_net $block $held $text
write_def $after
eco_compare_wiring $before $after [list $changed_name]
puts "eco_planted: the held net written again from its text passed"

# Move the first point of the held net by one M2 track
if {![regexp {\( (\d+) } $text match x]} {
  error "eco_planted: $held_name has no point"
}
set moved_text [regsub {\( \d+ } $text "( [expr {$x + 36}] "]
eco_wire_net $block $held $moved_text
set planted [file join $folder eco_planted.def]
write_def $planted
if {![catch {eco_compare_wiring $before $planted [list $changed_name]} message]} {
  error "eco_planted: the comparison passed a held net whose first point moved by 36 nm"
}
if {[string first "$held_name differs" $message] < 0} {
  error "eco_planted: the comparison failed for another reason: $message"
}
puts "eco_planted: caught the planted change: $message"

# Plant a short on the held net and check that the tiled check finds it
# The held net gets a copy of another routed net's first segment, which
# check_drc reports as a short between the two. The check runs in sessions
# of its own, on the tiles of the held net's wiring, as in the repair stage.
set ::build $folder
set ::scripts [file join [pwd] flow scripts]
file mkdir [file join $folder eco_route] [file join $folder logs]
set texts [eco_def_nets $before]
set other ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net eq $changed || $net eq $held} continue
  set path [lindex [eco_def_paths [dict get $texts [$net getName]]] 0]
  lassign [lindex $path 2] first second
  if {[lindex $path 0] in {M2 M3 M4 M5} && [lindex $first 0] eq "P" && [lindex $second 0] eq "P"
      && [lrange $first 1 2] ne [lrange $second 1 2]} {
    set other $net
    set segment "NEW [lindex $path 0] ( [lindex $first 1] [lindex $first 2] ) ( [lindex $second 1] [lindex $second 2] )"
    break
  }
}
if {$other eq ""} {
  error "eco_planted: no routed net with a first segment on M2 to M5"
}
set last [string last ";" $text]
set short_text "[string range $text 0 [expr {$last - 1}]] $segment [string range $text $last end]"
eco_wire_net $block $held $short_text
set shorted [file join $folder eco_short.def]
write_def $shorted
set tiles [eco_check_tiles $short_text [expr {round($::eco_check_tile * [$block getDbUnitsPerMicron])}]]
set checked [eco_check_defs [list $before $shorted] $tiles planted]
set found {}
dict for {marker nets} [dict get $checked $shorted] {
  if {![dict exists [dict get $checked $before] $marker] && $held_name in $nets} {
    lappend found $marker
  }
}
if {![llength $found]} {
  error "eco_planted: the tiled check on [llength $tiles] tiles passed a copy of [$other getName]'s segment on $held_name"
}
puts "eco_planted: the tiled check caught the planted short on [llength $tiles] tiles: [lindex $found 0]"
