signoff-07: make signoff on route-11, the block of release 1.1
==============================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran once, at commit 5715853, in a
fresh clone of main whose ``build/`` was a link to ``route-11``'s build
folder ``build14``. Before it started, every file in ``build/flow/hash``
matched the inputs of that commit (``sha256sum -c``), and make reused every
stage, each at the commit at which it ran:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stages
     - commit
     - run
   * - synthesis, the scan swap, the floorplan, taps, the power grid and
       both placement stages
     - 7a19d04
     - ``route-09``
   * - the tree, stitching, clock-tree repair, global route and detailed
       routing
     - e32e7c8
     - ``route-10``
   * - the repair stage, the final stage, the views and ``make
       final-report``
     - 006267a
     - ``route-11``

The commits from 006267a to 5715853 change documents and records only. Make
drew the layout picture again from the GDS, and ran every target of ``make
signoff`` in turn. Nothing else ran on the machine. The whole command took
54 min 49 s (``time``), of which the sign-off run took 1,651 s to its last
check on 12 jobs.

The sign-off run
----------------

::

   SIGNOFF PASS foglia_ccp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in this clone, which has no locked copy
beside it; the record check is not applicable in a ``--record`` run. The
run wrote ``runs/signoff.csv`` again, and the file came out equal to the
committed one (the figures of ``route-11``). The clocks check, the item
that ``route-10`` failed::

   port_skew/func/SS/core_clk pass 0.059374 ns (at most 0.060235), adm_flow[6]$_DFF_P_/CLK at 0.3283, mean 0.3877; 0 of 329 port registers over
   port_skew/func/TT/core_clk pass 0.046732 ns (at most 0.060235), adm_flow[6]$_DFF_P_/CLK at 0.2443, mean 0.2911; 0 of 329 port registers over
   port_skew/func/FF/core_clk pass 0.039602 ns (at most 0.060235), adm_seg_len[5]$_DFF_P_/CLK at 0.196, mean 0.2356; 0 of 329 port registers over
   port_skew/func/SS/axi_clk pass 0.01123 ns (at most 0.12047), u_regs.w_data[6]$_DFF_P_/CLK at 0.3757, mean 0.3869; 0 of 76 port registers over
   slew/func/TT pass 43.942 ps (at most 60), u_calendar.entry_word[1254]$_DFF_P_/CLK; 0 of 7711 pins over

Setup is +20.7 ps at SS, +301.8 ps at TT and +384.4 ps at FF in the
functional mode and +2,112.9 ps at SS in the shift mode; hold is +21.2 ps at
SS, +25.4 ps at TT and +17.0 ps at FF. Routing has 0 violations, 0 opens and
0 shorts over 84,513 signal nets, and the drc deck ran 258 rules on 71 of
the die's 352 windows with no marker judged. The static IR drop is 1.30%
(8.18 mV) on VDD and 0.99% (6.27 mV) on VSS; the power at SS is 83.29 mW,
70.60 mW of it in the macros. 84,334 cells are placed at 57.20%
utilization.

The rest of make signoff
------------------------

::

   signoff: make bench-wrap            PASS  bench  5 of 5 items passed
   signoff: make own-checks            PASS check-slvt, check-utilization, check-instances, check-clocks, check-stage-margins
   signoff: make scan-sim              scan-sim: PASS, 8 chains
   signoff: make xsim                  xsim: PASS, every control output known from the release in cycle 16 to cycle 428
   signoff: make rc-check              rc-check: FAIL 21 of 500 paths are more than 5% off the extracted delay
   signoff: make views-check           views: every view in build/views read back
   signoff: make views-compare         views_compare: SS, TT and FF PASS, output rows of the other check exempt
   signoff: make clock-window          axi_clk may arrive from -87.6 to +74.4 ps after clk at SS
   signoff: make check-stitched        PASS on every item
   signoff: make check-stitched-detects  flow: check_floorplan caught every fault in misplaced_stitched.odb
   signoff: make eco-route-detects     flow: the held-wiring check caught the planted change, and the tiled check the planted short
   signoff: some checks failed, see signoff/pending

(The lines are shortened from the log; each result is the target's own
summary line.) The one failing target is ``make rc-check``, whose item is
listed in ``signoff/pending`` after its fourth attempt.

Own checks::

   check-slvt: 636 SLVT of 84334 placed standard cells (no macro, tap or fill), 0.75%, limit 28%
   check-utilization: start utilization 53.29%, target 54% within 1 point
   check-utilization: end utilization 57.20%, limit 62.0%
   check-instances: 90742 placed instances: 84334 standard cells, 6396 taps, 12 macros; 377982 fill cells and 0 unplaced instances not counted
   check-clocks: SS func: core_clk insertion at 7480 registers: min 322.1 ps, mean 387.7 ps, max 449.3 ps
   check-clocks: SS func: core_clk skew at registers 127.2 ps
   check-clocks: SS func: core_clk worst slew 53.4 ps at u_calendar.entry_word\[1254\]$_DFF_P_/CLK over 10702 tree pins
   check-clocks: SS func: axi_clk insertion at 231 registers: min 364.0 ps, mean 386.7 ps, max 396.7 ps
   check-clocks: SS func: mean insertion offset axi_clk minus core_clk -1.0 ps, limit 20 ps either way
   check-clocks: TT func: core_clk worst slew 46.6 ps at tree_repeater_3/A over 10702 tree pins
   check-clocks: FF func: core_clk worst slew 44.5 ps at tree_repeater_3/A over 10702 tree pins
   check-clocks: FF func: mean insertion offset axi_clk minus core_clk -0.2 ps, limit 20 ps either way
   check-stage-margins: place       cts            216.3         135.7      80.6          90
   check-stage-margins: cts         groute         135.7          60.9      74.8          75
   check-stage-margins: groute      route           60.9          20.7      40.2          60

RC check::

   rc-check: error of the estimated data-path delay: mean -0.63%, mean magnitude 2.37%, from -5.28% to +16.31%
   rc-check: worst +16.31%: estimated 330.9 ps, extracted 284.5 ps, cmp_valid to u_intake.u_head_gate.u_cell/ENA
   rc-check: FAIL 21 of 500 paths are more than 5% off the extracted delay

These are the figures of ``route-10``'s global route, which the block keeps,
and they equal those of the separate run on ``route-11``.

Views and clock window::

   views_compare: SS EXCEPTION output hold: 224 rows not judged, the SS model's output arcs are fitted to setup; worst +21.69 ps at desc_valid fall core_clk
   views_compare: TT EXCEPTION output hold: 224 rows not judged, the TT model's output arcs are fitted to setup; worst +15.61 ps at desc_valid fall core_clk
   views_compare: FF EXCEPTION output setup: 224 rows not judged, the FF model's output arcs are fitted to hold; worst +12.30 ps at s_axi_awready fall axi_clk
   clock-window: SS axi_clk may arrive from -87.6 ps to +74.4 ps after clk
   clock-window: TT axi_clk may arrive from -59.2 ps to +51.5 ps after clk
   clock-window: FF axi_clk may arrive from -40.9 ps to +32.3 ps after clk

The release run
---------------

The documents of release 1.1 were then committed as 493609a, which changes
no stage input, and ``signoff run signoff/foglia_ccp.toml --release -j 8
--out build/signoff/release`` ran there in main on the same build folder,
with one CI run beside it for its first 7 minutes. It took 27 min 0 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 922 s
   PASS  rtl          7 of 7 items passed, 1605 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS foglia_ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What the run decides
--------------------

``make signoff`` passed end to end on ``route-11`` apart from the RC check,
which stays listed after its fourth attempt, so the block is the block of
release 1.1, and 493609a is the release commit. The figures equal those of the parts of ``route-11``'s
``make signoff`` that ran separately. The run showed no new finding.
