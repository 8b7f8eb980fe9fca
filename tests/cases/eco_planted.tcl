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
