# Synthesis

yosys -import
source [file join [file dirname [info script]] common.tcl]
package require json
set out [file join $build synth]
file mkdir $out

# Read the design list
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set sources [dict get $design files]
puts "synth: [llength $sources] source files, top $top"

# Read cells and macros as black boxes
set libs [lib_files_of $corner_setup $synth_vt]
foreach lib $libs {
  read_liberty -lib $lib
}

# Elaborate
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$sources
hierarchy -check -top $top

# Map generic logic
# Carry chains map to Kogge-Stone trees and the kit's full and half adders
# are left out, because a ripple of them misses this clock by far.
# Register arrays become one flip-flop per element at once, named after the
# element as in the RTL. Left to the memory passes, the frame pipeline's
# twelve 5-bit entries were widened into three 20-bit words whose bit names
# no longer matched the RTL's elements. State machines keep the RTL's
# encoding (-nofsm) for the same reason: the one-hot recoding gave
# registers of the RTL's names but other widths and meanings.
set synth_args [list -flatten -top $top -noabc -nofsm -booth -extra-map +/choices/kogge-stone.v]
synth {*}$synth_args -run :coarse
yosys proc
flatten
memory_collect
memory_map
opt_clean
synth {*}$synth_args -run coarse:fine
synth {*}$synth_args -run fine:check
opt_clean -purge

# Name registers after their outputs
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flip-flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set seq_libs [lsearch -all -inline $libs *_SEQ_*]
dfflibmap {*}[concat {*}[lmap lib $seq_libs {list -liberty $lib}]] {*}$dont_use_args
opt

# Map logic for delay
set period [expr {[dict get [lindex [dict get $design clocks] 0] period_ns] * 1000.0}]
set target [expr {$period - $setup_uncertainty}]
foreach stage {synth floorplan place cts groute} {
  set target [expr {$target - $margin($stage)}]
}
set target [expr {int($target)}]
puts "synth: ABC delay target $target ps"
set constraints [file join $out abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_tag([lindex $synth_vt 0])"
puts $channel "set_load $synth_abc_load_ff"
close $channel
setundef -zero
abc -D $target -script [file join $scripts abc.script] -constr $constraints {*}[concat {*}[lmap lib $libs {list -liberty $lib}]] {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}[list $tie_high H] -locell {*}[list $tie_low L]
insbuf -buf BUFx2_ASAP7_75t_$vt_tag([lindex $synth_vt 0]) A Y
splitnets
opt_clean -purge

# Check and write
tee -o [file join $out check.txt] check
check -assert -mapped
tee -o [file join $out stat.txt] stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v.tmp]
file rename -force [file join $out synth.v.tmp] [file join $build synth.v]
puts "synth: wrote [file join $build synth.v]"
