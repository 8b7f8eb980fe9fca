# Held wiring keeps its corners in the scratch session (finding L17)
# Two M3 wires on adjacent tracks, one ending 2 nm below the other's start:
# the convex corners are sqrt(18^2 + 2^2) = 18.1 nm apart, under the 20 nm of
# M3's LEF58_CORNERSPACING. check_drc reports it with both nets regular. The
# same must hold with net b held by eco_hold_net, as the scratch router sees it.
# Run by make eco-hold-corner, with the platform of FLOW_BUILD and the folder
# CASE_OUT.
set folder $::env(CASE_OUT)
source [file join $::env(FLOW_BUILD) platform platform.tcl]
file mkdir $folder
set def [file join $folder case.def]
set channel [open $def w]
puts $channel {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 3000 ) ;
GCELLGRID X 0 DO 7 STEP 500 ;
GCELLGRID Y 0 DO 7 STEP 500 ;
TRACKS X 9 DO 83 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 83 STEP 36 LAYER M2 ;
TRACKS X 9 DO 83 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 83 STEP 36 LAYER M3 ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - a
      + ROUTED M3 ( 1089 500 ) ( 1089 1000 ) ;
    - b
      + ROUTED M3 ( 1125 1020 ) ( 1125 1500 ) ;
END NETS
END DESIGN}
close $channel
read_lef $tech_lef
read_def $def
source [file join flow scripts eco_route.tcl]
set block [ord::get_db_block]
eco_hold_net $block [$block findNet b] [dict get [eco_def_nets $def] b]
set report [file join $folder check.rpt]
file delete $report
drt::check_drc -box {0 0 3000 3000} -output_file $report
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp {Corner Spacing\s+srcs: net:a net:b\s+bbox = \(1\.0980, 1\.0090\) - \(1\.1160, 1\.0110\) on Layer M3} $text]} {
  error "eco_hold_corner: check_drc missed the corner-spacing marker against the held net:\n$text"
}
puts "eco_hold_corner: the corner-spacing marker against the held net was found"
