route-10: the tree to detailed routing of release 1.1's block
==============================================================

This run builds the block with the fixes that ``route-09``'s sign-off run
called for (Foglia-CCP runs, ``route-09``; Foglia-CCP design review, L11 to
L14). Its build folder ``build13`` started with a copy of ``route-09``'s
stage databases up to the clock-tree stage, and ``make -j3 signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of main:

- synthesis, the scan swap, the floorplan, taps, the power grid and both
  placement stages were reused by their input hashes; they ran at 7a19d04
  for ``route-09``;
- the tree, stitching, clock-tree repair, global route and detailed routing
  ran at commit e32e7c8, which changes the tree stage (L11), the M6
  obstructions (L13) and the layer RC (``rcfit-08``, L14);
- the repair stage first ran at da04ad7, which adds the tiled check of each
  reroute (L12). It was stopped in its second round (below), and it ran
  again, with the final stage, the views and the checks, at 546cc7d, which
  removes the M6 obstructions before the markers are read.

The commits after 546cc7d change only documents, records and the repair
stage of ``route-11`` (006267a). From the start of detailed routing, the
machine also ran the tests of the tiled check on ``route-09``'s data (one
repair-stage test was stopped when free memory fell to 1 GB), the planted
short of ``make eco-route-detects`` and, during the repair stage, one CI
run.

Stages to global route
----------------------

::

   report: setup wns 216.3 ps, tns 0.0 ps at SS in func after place
   tree: delaynet_19_core_clk cut at its middle, 77.2 um from its driver to its load
   tree: tree_level_18473_1_1_y cut at its middle, 83.0 um from its driver to its load
   tree: worst trunk slew 37.5 ps at clkbuf_3_0__f_u_rate.u_gate_x11.gclk/A
   tree: every trunk pin within 38 ps and every sink within 45 ps
   cts: legal, setup wns 135.7 ps, tns 0.0 ps at SS, hold 38.5 ps at SS, hold 15.7 ps at FF
   groute: layer RC from flow/layer_rc.tcl
   groute: after global route, setup wns -43.6 ps, tns -418.1 ps at SS, hold 36.7 ps at SS, hold 6.7 ps at FF
   groute: setup target 60.7 ps, cts ended at 135.7 ps with a margin of 75 ps
   groute: after repair round 3, setup wns 60.9 ps, tns 0.0 ps at SS, hold 39.5 ps at SS, hold 18.0 ps at FF

The tree stage cut the two one-load nets at their middle, and its repair
rounds ended after round 7 with every tree pin within its target on the
placement estimate (``route-09``: one trunk pin at 44.4 ps). The core
insertion delay at SS on the estimate was 401.7 ps (``route-09``: 416.6
ps). The stage inserted 5,468, 2,723 and 20 hold buffers in its three passes
(RSZ-0032), 8,211 in all, against 7,059 on ``route-09``.

Global route read the layer RC of ``rcfit-08``, which charges more
capacitance than ``rcfit-07`` on M2, M5 and M6, so setup read -43.6 ps before
repair (``route-09``: +12.3 ps). Three repair rounds reached the target of
cts less its margin. Global route ended with no overflow on any layer.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - loss
     - margin
     - hold at SS, FF
   * - synthesis, floorplan, placement (reused from ``route-09``)
     - +159.5, +159.5, +216.3 ps
     - 0.0, -56.8 ps
     - 20, 160 ps
     - -
   * - clock trees and repair
     - +135.7 ps
     - 80.6 ps
     - 90 ps
     - +38.5 ps, +15.7 ps
   * - global route and three repair rounds
     - +60.9 ps
     - 74.8 ps
     - 75 ps
     - +39.5 ps, +18.0 ps
   * - routed block, the repair stage's first extraction
     - +20.7 ps
     - 40.2 ps
     - 60 ps
     - +21.1 ps, +17.0 ps

Detailed routing
----------------

Detailed routing ran on 14 threads from 00:24 UTC and ended after 2 h 6 min
(7,559 s) with 2 violations::

   route: 2 violations after detailed routing
   route: done in 7559.486 s

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
     - ``route-09``
   * - 0
     - 31,120
     - 18 min 32 s
     - 31,454
   * - 1
     - 7,414
     - 24 min 55 s
     - 7,546
   * - 2
     - 6,388
     - 19 min 48 s
     - 6,528
   * - 3
     - 307
     - 12 min 25 s
     - 470
   * - 4
     - 36
     - 5 min 1 s
     - 104
   * - 5
     - 13
     - 17 min 24 s
     - 88
   * - 6
     - 13
     - 5 min 47 s
     - 57
   * - 7 (stubborn tiles)
     - 3
     - 18 min 11 s
     - 57
   * - 8
     - 2
     - 3 s
     - 38 (pass 8 was the stubborn-tiles pass there)

Passes 0 to 2 shared the machine with the tests of the tiled check, so their
times are not comparable with ``route-09``'s. The markers of pass 4 lay at
the obstructions' new edges, 2.16 um inside the set B pin edges (x 147.5 and
170.7 um), and by the macros' supply strips. Both markers that were left
are M6 wires at the edge of ``u_bank_b2``'s obstruction::

   violation type: Metal Spacing
   	srcs: obstruction:  net:_028848_
   	bbox = (147.5080, 115.1360) - (147.5730, 115.1680) on Layer M6
   violation type: Metal Spacing
   	srcs: obstruction:  net:net8335
   	bbox = (147.5080, 113.8560) - (147.5410, 113.8880) on Layer M6

Repair stage
------------

The first run of the repair stage (at da04ad7) rerouted the 2 nets in its
scratch session with no violation, and its tiled check then found 2 new
corner-spacing markers between ``net8335`` and held nets::

   eco: check_drc on 15 tiles of markers_1: 80 markers before, 80 after, 2 of them new, in 86.8 s
   eco: new marker after markers_1: violation type: Corner Spacing | srcs: net:net4381 net:net8335 | bbox = (171.4500, 92.4770) - (171.4680, 92.4790) on Layer M3

The second attempt, with those neighbours added, left 1 scratch violation,
and the next round's 5 nets gave 9 new corner-spacing markers with further
held nets, so each attempt passed the fault on to the nets it rerouted. The
stage was stopped there. The obstructions draw no shape and have no use
after detailed routing, so the repair stage now removes them and drops the
markers that name only an obstruction and one net::

   eco: 4 M6 obstructions removed, 2 of 2 markers named only one of them and a net
   eco: 0 markers after detailed routing, 0 cleared by dropping a rail stack
   eco: on the extracted block, setup wns 20.7 ps, tns 0.0 ps at SS, hold 21.1 ps at SS, hold 17.0 ps at FF
   eco: 0 cells swapped to another threshold voltage
   eco: 0 endpoints below 10 ps of hold at SS
   eco: 0 endpoints below 10 ps of hold at FF
   eco: done in 312.525 s

No net was rerouted, no cell swapped and no hold buffer inserted. The block
has 90,741 placed instances (84,333 cells, 6,396 taps and 12 macros) at
57.20% utilization, and 636 SLVT cells (0.75%). The final stage wrote the
GDS, which ``make layout-image`` drew as ``route-10.png`` in this folder.

The sign-off run
----------------

``make -j3 signoff SIGNOFF_ARGS=--record`` at 546cc7d built the views and
``make final-report`` and ran the checks. ``signoff run`` (8 jobs, 1,812 s)
ended::

   SIGNOFF FAIL foglia_ccp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and DRC passed (0 router violations, 0 judged DRC markers), as did
timing: setup +20.7 ps at SS, +302.3 ps at TT and +384.5 ps at FF in the
functional mode, hold +21.8 ps at SS, +25.4 ps at TT and +17.0 ps at FF. The
one failing item is the port registers' clock arrival at SS in the
functional mode (finding L15)::

   fail port_skew/func/SS/core_clk: 0.063746 ns (at most 0.060235), u_intake.tail[110]$_DFF_P_/CLK at 0.3238, mean 0.3875; 30 of 329 port registers over

At TT and FF the same register lies 49.6 and 41.6 ps before the mean, within
the limit, and on ``route-09`` it lay 48.3 ps before it at SS. The 30
registers over are those of the four leaves ``clknet_4_0_0`` to
``clknet_4_3_0`` of ``u_intake.tail_clk`` (8, 10, 6 and 6 registers), which
``clkbuf_0_u_intake.tail_clk_split`` drives. The tree stage split that buffer
off the tail gate's root net, and at SS its leaves clock 10 to 20 ps before
the gate's other twelve leaves. ``route-11`` delays them on this block.

The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-10
   * - ``check-slvt``
     - PASS, 636 of 84,333 cells (0.75%)
   * - ``check-utilization``
     - PASS, 53.29% at the start, 57.20% at the end
   * - ``check-instances``
     - PASS, 90,741 placed instances
   * - ``check-clocks``
     - PASS at SS, TT and FF in both modes (L11 closed): worst tree pin
       53.4 ps at SS, 46.6 ps at TT (``tree_repeater_3/A``), 44.5 ps at FF;
       core skew at the registers 127.2 ps at SS (``route-09``: 102.6 ps);
       axi_clk minus core_clk -0.9 ps at SS, -0.2 ps at FF
   * - ``check-stage-margins``
     - PASS: 0.0 of 20, -56.8 of 160, 80.6 of 90, 74.8 of 75 and 40.2 of 60
       ps, with no gain from swaps
   * - ``rc-check``
     - FAIL, 21 of 500 beyond 5%, mean -0.63%, mean magnitude 2.37%, from
       -5.28% to +16.31% (``rcfit-08``, held out); below
   * - ``make scan-sim``, ``make xsim``
     - PASS
   * - ``make views-compare``
     - PASS at SS, TT and FF
   * - ``make views-check``
     - PASS, every view read back
   * - ``make clock-window``
     - axi_clk may arrive from -87.6 to +74.4 ps after clk at SS, -59.2 to
       +51.5 ps at TT, -40.9 to +32.3 ps at FF
   * - ``make check-stitched`` and its detect target, ``make
       eco-route-detects`` (with the planted short that the tiled check
       caught), ``make bench-wrap``
     - PASS

``make signoff`` therefore failed on ``signoff-run`` and ``rc-check``.

The RC check on a block that the fit did not see
-------------------------------------------------

``rcfit-08`` was fitted on ``route-09``; on ``route-10`` its misses fall
into these groups, every one with at least 21 ps of extracted setup slack:

.. list-table::
   :header-rows: 1

   * - paths
     - error
     - extracted slack
   * - 9 from ``u_calendar.slot_mask[7]`` to ``w3_slots``
     - +5.78% to +8.15%
     - +174.3 to +190.0 ps
   * - 4 from ``sweep`` to the address pins of ``u_bank_a2`` and ``u_bank_a3``
     - +5.02% to +8.67%
     - +162.2 to +195.4 ps
   * - 2 from the port ``cmp_valid`` to the enables of the intake's head and
       tail gates
     - +12.35%, +16.31%
     - +118.8, +134.9 ps
   * - 4 from ``u_calendar.u_w2_gate.enable`` to ``w2_word`` and
       ``scrub_data``
     - -5.02% to -5.14%
     - +21.2 to +60.1 ps
   * - 1 from ``writeback_entry[1]`` to ``u_bank_b3``'s write data
     - -5.28%
     - +80.9 ps
   * - 1 from ``now[20]`` to ``u_bank_b3``'s address
     - +5.05%
     - +161.3 ps

A positive error is a path that the estimate reads slow. None of the misses
was traced to its nets on this block; on ``route-08``, ``rcfit-07`` traced
such slow misses to sparse M5 and M6 wire with little coupling.

This is the fourth attempt at the check (``rcfit-04`` on ``route-05``: 30;
``rcfit-07`` on ``route-08``, in-sample: 20; ``rcfit-07`` on ``route-09``:
3; ``rcfit-08`` on ``route-10``: 21), so the item stays listed with its best
figure, 3 of 500 on ``route-09``, and these causes.
