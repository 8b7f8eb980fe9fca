signoff-08: make signoff on route-12
====================================

``make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran at commit
2e0cec1 in the clone of ``route-12``, whose ``build/`` is a link to
``build16``, from 00:26 to 01:02 UTC (36 min 18 s). Before it started,
each of the 41 stage and view hashes in ``build/flow/hash`` and
``build/views/hash`` matched the inputs of that commit (``sha256sum -c``),
and make reused every stage and view.

First sign-off run
------------------

::

   FAIL  crossings    4 of 5 items passed, 77 s
           fail unlisted/shift: 5 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to s_axi_wready (core_clk), rst_n (asynchronous) to core_rst (core_clk).
               scheme = "?"; from = ["axi_rst_n"]; to = ["s_axi_arready", "s_axi_awready", "s_axi_wready"]
               scheme = "?"; from = ["rst_n"]; to = ["cmp_ready", "core_rst"]
   SIGNOFF FAIL foglia_ccp (not signed off): 26 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other item passed, among them sdc, constrained, exceptions, slack,
clocks, routing and drc. The registers that the shift constraints now
time include the reset registers and the ready flip-flops behind the
clock gates, and with ``test_mode`` high the reset ports reach them
without the synchronizers. The configuration listed the reset ports'
crossing for the functional mode only. Commit fa98828 lists it for the
shift mode with scheme ``other`` and its reason, and ``make signoff-run
SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran again at fa98828 on the same
build folder (below).

The rest of make signoff
------------------------

::

   signoff: make bench-wrap            PASS  bench  5 of 5 items passed
   signoff: make own-checks            PASS check-slvt, check-utilization, check-instances, check-clocks, check-stage-margins
   signoff: make scan-sim              scan-sim: PASS, 8 chains
   signoff: make xsim                  xsim: PASS, every control output known from the release in cycle 16 to cycle 428
   signoff: make rc-check              rc-check: FAIL 23 of 500 paths are more than 5% off the extracted delay
   signoff: make views-check           views: every view in build/views read back
   signoff: make views-compare         views: every model in build/views within the limits
   signoff: make clock-window          axi_clk may arrive from -85.6 to +74.2 ps after clk at SS
   signoff: make check-stitched        PASS on every item
   signoff: make check-stitched-detects  flow: check_floorplan caught every fault in misplaced_stitched.odb
   signoff: make eco-route-detects     flow: the held-wiring check caught the planted change, and the tiled check the planted short

(The lines are shortened from the log.) The views check now runs
``check_setup`` and the unconstrained path group on each hand-off SDC on
the routed block::

   views_check: PASS sdc func setup: check_setup is clean
   views_check: PASS sdc func endpoints: every port and register data pin is timed
   views_check: PASS sdc shift setup: check_setup is clean
   views_check: PASS sdc shift endpoints: every port and register data pin is timed

The hand-off ``foglia_ccp_shift.sdc`` holds the SE pins of the 77 clock
gates at 0, under the reason of the committed constraints.

Own checks::

   check-slvt: 563 SLVT of 84387 placed standard cells (no macro, tap or fill), 0.67%, limit 28%
   check-utilization: start utilization 53.29%, target 54% within 1 point
   check-utilization: end utilization 57.22%, limit 62.0%
   check-instances: 90795 placed instances: 84387 standard cells, 6396 taps, 12 macros; 377815 fill cells and 0 unplaced instances not counted
   check-clocks: corner mode     core mean   core skew  macro mean    axi mean    axi skew      offset   core slew    axi slew  (ps)
   check-clocks: SS     func        388.9       126.0       357.3       387.0        33.1        -1.9        53.7        43.0
   check-clocks: TT     func        292.1        94.8       268.3       290.5        24.9        -1.6        48.5        39.5
   check-clocks: FF     func        236.5        78.7       217.2       235.6        20.4        -0.9        46.3        38.9
   check-stage-margins: place       cts            216.3         135.7      80.6          90
   check-stage-margins: cts         groute         135.7          61.0      74.7          75
   check-stage-margins: groute      route           61.0          36.9      24.1          60

The shift rows of ``check-clocks`` equal the functional ones. RC check::

   rc-check: error of the estimated data-path delay: mean +0.05%, mean magnitude 1.70%, from -4.81% to +15.94%
   rc-check: worst +15.94%: estimated 330.9 ps, extracted 285.4 ps, cmp_valid to u_intake.u_head_gate.u_cell/ENA
   rc-check: FAIL 23 of 500 paths are more than 5% off the extracted delay

Views::

   views_compare: SS EXCEPTION output hold: 224 rows not judged, the SS model's output arcs are fitted to setup; worst +21.81 ps at desc_valid fall core_clk
   views_compare: TT EXCEPTION output hold: 224 rows not judged, the TT model's output arcs are fitted to setup; worst +15.59 ps at desc_valid fall core_clk
   views_compare: FF EXCEPTION output setup: 224 rows not judged, the FF model's output arcs are fitted to hold; worst +12.29 ps at s_axi_awready fall axi_clk
   clock-window: SS axi_clk may arrive from -85.6 ps to +74.2 ps after clk
   clock-window: TT axi_clk may arrive from -58.1 ps to +51.1 ps after clk
   clock-window: FF axi_clk may arrive from -39.9 ps to +31.7 ps after clk

Second sign-off run
-------------------

``make signoff-run SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` at fa98828, from
03:28 to 03:47 UTC (19 min 8 s), reused every stage and view::

   PASS  crossings    6 of 6 items passed, 91 s
           note: listed with a reason, and not verified: other/rst_n
   SIGNOFF PASS foglia_ccp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in this clone, which has no locked copy beside
it. The run wrote ``runs/signoff.csv`` again with ``route-12``'s figures:
setup +36.9 ps at SS, hold +16.1 ps at FF, 83.29 mW at SS, 10,309.2 um2 of
cells and 9 exceptions (8 on ``route-11``).

What the run decides
--------------------

``route-12``, the layout of main with the shift constraints that time every
register and with the cts stage hash that names ``repair.tcl``, signs off:
``SIGNOFF PASS`` with 27 passed. Of the rest of ``make signoff`` only the RC
check fails (23 of 500 paths beyond 5%), the item listed in
``signoff/pending`` after its fourth attempt. The other targets of
``make signoff`` were not run again at fa98828, whose change is to the
sign-off configuration alone.
