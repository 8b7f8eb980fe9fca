# Foglia-CCP flow settings

# Design
set top foglia_ccp
set threads 8
set macro_masters {fakeram_256x64 fakeram7_256x32}

# Platform
# LVT gives the flip-flops, clock buffers and every first mapping. SLVT is
# listed too, so that a later stage can swap to it where timing needs it,
# within 28% of the instances.
set vt_flavors {LVT SLVT}
set vt_tag(LVT) L
set vt_tag(RVT) R
set vt_tag(SLVT) SL
set corners {SS TT FF}
set corner_setup SS

# Weak cells as the stock platform bars them, the flip-flops without a scan
# twin (DFFHQx4 is what Yosys picks first) and the asynchronous-reset flop.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set clock_buffer_drives {4 8 12 16}

# Setup margins in ps: the most WNS that a stage may lose to the next one
# Each margin is the loss that route-08 measured at that stage with about a
# sixth added, or the bound of its cause where that is larger. Synthesis
# targets the period less the uncertainty and all five margins.
# The scan swap puts a mux in front of every flip-flop's D input, about 18 ps
# at SS, and neither synthesis nor the floorplan sees a wire. Route-08 lost
# 8.0 ps.
set margin(synth) 20
# Placed wires and repair_design buffering cost the fan-out of slot_shift in
# the calendar, the set B read data and the entry gates' enables 139.4 ps in
# route-08 before setup repair (147.5 and 153.5 ps in route-05 and route-04,
# before the gate lead was timed). Repair then reached 225.3 ps, so the
# stage as the check reads it gained 40.1 ps.
set margin(floorplan) 160
# The clock tree trades ideal clocks for skew, and the macros' hold buffers
# sit on their input paths. Route-08 lost 77.5 ps.
set margin(place) 90
# Global-route parasitics, with the layer RC fitted on the block, replace the
# placement estimate on the platform's RC, and detours round the macro rows
# lengthen the band's nets. Global route repairs to the tree stage's slack
# less this margin, and route-08 lost 69.2 ps.
set margin(cts) 75
# Detailed routing and extraction replace the global-route estimate, which
# the layer RC check allows 5% of a path's delay, 58 ps of a path that uses
# the whole 1,168.7 ps budget. Route-08's routed block, extracted with the
# kit's via resistance, lost 2.6 ps.
set margin(groute) 60

# Clock gates before the tree
# The tree clocks each clock gate ahead of the registers by the gate and its
# gated subtree. On the clock-tree database of route-06 at SS that lead was
# 121.5 ps for the median and 184.3 ps for the worst of the 78 gates, against
# the mean arrival at the 2,632 registers behind no gate. Every stage before
# the tree times the gates' enables against a clock this much earlier, so
# that placement repairs them.
set gate_clock_lead 185

# Synthesis
# ABC maps for delay against the period less uncertainty and every later
# margin, so that later stages start with the slack they will lose.
set synth_vt {LVT}
set setup_uncertainty 36
set synth_abc_load_ff 3.9

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_prefix scan_in

# Floorplan
# The outline was sized at the RTL freeze for 54% of that netlist's cells and
# macros at 1.4:1 (floorplan.tcl of route-04 derived it), and it stays fixed,
# so the starting utilization follows the netlist. The 548 rows keep the
# north row's M4 pins on track, and the width keeps route-03's phase against
# the M9 strap pitch.
set core_width 206.928
set core_height 147.960
set core_aspect 1.4
# A multiple of the row height, the site width and the M4 pitch, so that both
# macro rows sit on M4 tracks.
set core_margin 2.16
set macro_channel 6.48
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_routing_layer M2
set max_routing_layer M7

# Tap cells
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_width(M8) 1.2
set strap_pitch(M8) 10.8
set strap_offset(M8) 3.0
set strap_width(M9) 1.2
set strap_pitch(M9) 10.8
set strap_offset(M9) 3.0
set supply_pin_layer M9
# The kit's spacing rules need these via pitches between the upper layers.
set cut_pitch_rails {0.114 0.114}
set cut_pitch_straps {0.114 0.114}
# The rails join the M9 straps through a via stack at each crossing, whose
# pads on M3 and M7 run across those layers' tracks. With four cuts a stack
# (about 0.4 um wide, some 8,800 stacks) the detailed router of route-02 was
# left with 27 violations, all on M2 and M3, so each stack has one cut.
set rail_via_columns 1
# The macros' supply pins are 56 M4 strips a net, which run along the M8
# straps, so that only the strips right under a strap met one. In route-03
# that left each macro's current on a few one-cut stacks, and the macros
# dropped 28 mV (VDD) and 48 mV (VSS) against 3 to 5 mV for the cells. M5
# straps across each macro meet every strip with a cut, and reach each M8
# strap above them through a stack of four cuts a layer, which keeps the
# stack's M6 and M7 pads within the deck's width across those layers. The
# first strap starts 1.02 um inside a macro's west edge.
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set macro_strap_offset 1.08
set macro_stack_rows 4

# Placement
set place_density 0.62
set place_vt {LVT}
# Setup repair after placement may swap to SLVT, up to the share below.
set place_repair_vt {LVT SLVT}
set slvt_limit 0.28
set place_max_fanout 24
set place_slew_margin 10
set place_cap_margin 10
