# Shared setup of the layout checks

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts common.tcl]
set_thread_count $::env(CHECK_THREADS)
set check $::env(CHECK_NAME)

proc say {text} {
  puts "$::check: $text"
}

proc fail_now {reason} {
  puts "FAIL $::check: $reason"
  exit 1
}

# Open a database of its own, so that two can be compared
proc open_block {path} {
  if {![file exists $path]} { fail_now "no database $path" }
  say "reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { fail_now "$path holds no block" }
  return [[$db getChip] getBlock]
}

# Sort a master into macro, tap, fill or cell
# The kit's decap cells are of LEF class CORE SPACER, like the fillers, and
# the filler step inserts both, so both count as fill.
proc kind_of {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || $name eq $::tap_cell} {
    set kind tap
  } elseif {$type eq "CORE_SPACER" || $name in $::fill_cells} {
    set kind fill
  } else {
    set kind cell
  }
  dict set ::kinds $name $kind
  return $kind
}
set kinds {}

proc core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
}

# Area in um2 by kind, of every instance
# The floorplan has not placed its cells yet, so placement is not asked.
proc areas_of {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas {macro 0.0 tap 0.0 fill 0.0 cell 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set areas [kind_of $master] [expr {[dict get $areas [kind_of $master]] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $areas
}
