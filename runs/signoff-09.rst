signoff-09: the repair stage and make signoff again on route-12, with the repair stage hash that names the constraints
======================================================================================================================

Commit 4d59f92 adds ``foglia_ccp_func.sdc`` to the inputs of the repair
stage hash. The repair stage reads those constraints (``eco_timing.tcl``
runs ``read_mode_sdc func`` on the extracted block), and they decide its
threshold-voltage swaps, its hold repair by corner and the route-stage
report that ``check-stage-margins`` judges. Before the commit the hash did
not name them, so a change of the constraints that global route does not
act on would have left the repair stage's result from the old constraints
while ``sha256sum -c`` over the stage hashes still passed.

The repair stage hash
---------------------

In a scratch clone, with placeholder files for the routed database, the
cts database, both timing reports and the platform script, kept old with
``make -o``, and one line appended to ``constraints/foglia_ccp_func.sdc``
between the two makes. At 8f7b153, before the change::

   $ make -o build/flow/route.odb -o build/flow/cts.odb -o build/flow/reports/groute_timing.txt -o build/flow/reports/cts_timing.txt -o build/flow/platform/platform.tcl build/flow/hash/eco.sha256 build/flow/hash/groute.sha256
   flow: inputs of eco changed
   flow: inputs of groute changed
   $ echo '# one more line' >> constraints/foglia_ccp_func.sdc
   $ make <the same>
   flow: inputs of groute changed
   $ grep -c sdc build/flow/hash/eco.sha256 build/flow/hash/groute.sha256
   build/flow/hash/eco.sha256:0
   build/flow/hash/groute.sha256:1

With the ``flow/flow.mk`` of 4d59f92, the same steps::

   $ make <the same>
   flow: inputs of eco changed
   flow: inputs of groute changed
   $ echo '# one more line' >> constraints/foglia_ccp_func.sdc
   $ make <the same>
   flow: inputs of eco changed
   flow: inputs of groute changed
   $ grep -c sdc build/flow/hash/eco.sha256 build/flow/hash/groute.sha256
   build/flow/hash/eco.sha256:1
   build/flow/hash/groute.sha256:1

The run
-------

``build17`` is a copy (``cp -a``) of ``route-12``'s build folder
``build16``, which ``signoff-08`` had left with every stage and view built.
In a fresh clone at 4d59f92 whose ``build/`` is a link to ``build17``, each
of the 41 stage and view hashes in ``build/flow/hash`` and
``build/views/hash`` still matched its listed inputs (``sha256sum -c``),
since the old repair stage hash lists no constraints. The hash step then
found the new input::

   $ make build/flow/hash/eco.sha256
   flow: inputs of eco changed
   $ grep sdc build/flow/hash/eco.sha256
   acba0a68...  constraints/foglia_ccp_func.sdc

``make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` then ran from
04:49 to 05:59 UTC (69 min 26 s). Make reused every stage up to detailed routing and ran
the repair stage, the final stage, the views and every sign-off target
again.

The repair stage
----------------

The repair stage (891 s) printed the figures of ``route-12``'s repair
stage, line for line, but for its run times::

   eco: 9 markers left for rerouting, on 6 signal nets
   eco: 6 nets of markers_1 routed with no violation in 231.2 s, 161.1 s of it in the router
   eco: check_drc on 39 tiles of markers_1: 260 markers before, 245 after, 0 of them new, in 192.0 s
   eco: round 1 rerouted 6 nets, no marker left
   eco: on the extracted block, setup wns 36.9 ps, tns 0.0 ps at SS, hold 39.9 ps at SS, hold 16.1 ps at FF
   eco: 0 cells swapped to another threshold voltage
   eco: after the clock delay, setup wns 36.9 ps, tns 0.0 ps at SS, hold 39.9 ps at SS, hold 16.1 ps at FF
   eco: done in 891.032 s

``reports/route_timing.txt`` is byte for byte that of ``build16``. The
final stage's DEF and netlist (``final/foglia_ccp.def``,
``final/foglia_ccp.v``) are byte for byte those of ``build16``. The GDS
has the same size; of its 15,849,265 records, 161 differ, all of them the
date records BGNLIB and BGNSTR (a record-by-record comparison in Python).
``eco.odb`` has the same size and differs in 54 bytes. The layout is
therefore ``route-12``'s.

Sign-off
--------

::

   SIGNOFF PASS foglia_ccp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in this clone, which has no locked copy beside
it. The figures that ``--record`` wrote to ``runs/signoff.csv`` equal those
of ``signoff-08``, so the file did not change: setup +36.9 ps at SS, hold
+16.1 ps at FF, 83.29 mW at SS, 10,309 um2 of cells, 9 exceptions.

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
   signoff: make check-stitched        check_floorplan: 72 passed, 0 failed, 0 not checked
   signoff: make check-stitched-detects  flow: check_floorplan caught every fault in misplaced_stitched.odb
   signoff: make eco-route-detects     flow: the held-wiring check caught the planted change, and the tiled check the planted short
   signoff: some checks failed, see signoff/pending

(The lines are shortened from the log.) Own checks and the RC check::

   check-slvt: 563 SLVT of 84387 placed standard cells (no macro, tap or fill), 0.67%, limit 28%
   check-utilization: end utilization 57.22%, limit 62.0%
   check-instances: 90795 placed instances: 84387 standard cells, 6396 taps, 12 macros; 377815 fill cells and 0 unplaced instances not counted
   check-clocks: SS     func        388.9       126.0       357.3       387.0        33.1        -1.9        53.7        43.0
   check-clocks: FF     func        236.5        78.7       217.2       235.6        20.4        -0.9        46.3        38.9
   check-stage-margins: place       cts            216.3         135.7      80.6          90
   check-stage-margins: cts         groute         135.7          61.0      74.7          75
   check-stage-margins: groute      route           61.0          36.9      24.1          60
   check-stage-margins: the repair stage took setup from 36.9 ps to 36.9 ps, a gain of 0.0 ps
   rc-check: error of the estimated data-path delay: mean +0.05%, mean magnitude 1.70%, from -4.81% to +15.94%
   rc-check: worst +15.94%: estimated 330.9 ps, extracted 285.4 ps, cmp_valid to u_intake.u_head_gate.u_cell/ENA
   rc-check: FAIL 23 of 500 paths are more than 5% off the extracted delay

Every figure equals that of ``signoff-08``.

What the run decides
--------------------

``route-12`` with its repair stage run under the hash that names the
functional constraints signs off: ``SIGNOFF PASS`` with 27 passed. Of the
rest of ``make signoff`` only the RC check fails (23 of 500 paths beyond
5%), the item listed in ``signoff/pending``. The repair stage wrote the same
DEF and netlist as in ``route-12``, so the run shows too that the repair
stage repeats on one machine at its thread count.
