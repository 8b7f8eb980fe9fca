route-09: the flow of release 1.1 from an empty build folder
============================================================

This run builds the block with every change after release 1.0 from an empty
build folder (``build12``). ``make place`` ran in a fresh clone of commit
7a19d04, started at 19:09 UTC, and ``make groute`` and then ``make -j3
signoff SIGNOFF_ARGS=--record`` ran in the same clone, brought forward to
commits 30a7313 and cb9aa00. Those commits change only the stages from the
clock trees on and the documents, so make reused synthesis to placement by
their input hashes and ran the rest. Nothing else ran on the machine from
the start of detailed routing.

The run carries, against ``route-08``:

- the filter's written mark as a constant (no ``u_filter.write_word[0]``);
- setup margins derived from ``route-08``'s losses (405 ps in all);
- the clock-path transition limit of 60 ps in the constraints and the tree
  stage's trunk repair (``clock-01``);
- hold repair by path class at 18, 27 and 50 ps (``hold-01``);
- the layer RC of ``rcfit-07`` and M6 kept off the set B macros;
- the kit's via resistance saved by global route and set again before every
  extraction (finding L9);
- the repair stage's report of the routed block before any swap, and its
  ECO route with every other net held (``eco-01``);
- each detailed routing pass's markers written to ``reports``.

Stages to global route
----------------------

Synthesis gave the same worst path as ``route-08``, from the read data of
``u_bank_b0`` to the entry gates' enables, and placement repaired setup
towards the 225 ps of the later margins::

   report: setup wns 159.5 ps, tns 0.0 ps at SS in func after floorplan
   report: setup wns 216.3 ps, tns 0.0 ps at SS in func after place
   tree: worst trunk slew 44.4 ps at tree_level_18473_split_1/A
   tree: SS offset core_clk minus axi_clk -6.9 ps, within 20 ps
   cts: 6812 same-leaf scan inputs, hold buffers 5732 at 18 ps, 2576 at 27 ps, 16 from the scan inputs at 50 ps
   cts: legal, setup wns 138.0 ps, tns 0.0 ps at SS, hold 38.5 ps at SS, hold 15.7 ps at FF
   groute: after global route, setup wns 12.3 ps, tns 0.0 ps at SS, hold 19.7 ps at SS, hold -0.4 ps at FF
   groute: setup target 63.0 ps, cts ended at 138.0 ps with a margin of 75 ps
   groute: after repair round 2, setup wns 63.1 ps, tns 0.0 ps at SS, hold 39.3 ps at SS, hold 17.9 ps at FF

The tree stage inserted 5,732, 1,311 and 16 hold buffers in its three passes
(RSZ-0032), 7,059 in all, against 7,450 in ``route-08`` at a single margin of
20 ps. The class counts that the stage prints count every new cell named
``hold*`` and read higher. Its trunk repair took the core insertion delay to
416.6 ps at SS (313.7 ps with ``route-08``'s tree on this placement), and the
AXI tree was matched to it with nine BUFx12. Global route ended with no
overflow, with the M6 obstructions over ``u_bank_b0`` to ``u_bank_b3`` in
place.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - loss
     - margin
     - hold at SS, FF
     - instances
   * - synthesis
     - +159.5 ps
     - -
     - -
     - -
     - -
   * - floorplan
     - +159.5 ps
     - 0.0 ps
     - 20 ps
     - -
     - -
   * - placement
     - +216.3 ps
     - -56.8 ps
     - 160 ps
     - -
     - -
   * - clock trees and repair
     - +138.0 ps
     - 78.3 ps
     - 90 ps
     - +38.5 ps, +15.7 ps
     - -
   * - global route and two repair rounds
     - +63.1 ps
     - 74.9 ps
     - 75 ps
     - +39.3 ps, +17.9 ps
     - 90,602

Detailed routing
----------------

Detailed routing ran alone on the machine on 14 threads, from 20:15 UTC,
and ended after 2 h 35 min (9,295 s) with 38 violations::

   route: 38 violations after detailed routing
   route: done in 9294.953 s

Each pass now writes its markers (``reports/route_drc.rpt-N.rpt``, from
pass 1 on). The passes left these counts:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 31,454
     - 17 min 26 s
   * - 1
     - 7,546
     - 24 min 13 s
   * - 2
     - 6,528
     - 18 min 47 s
   * - 3
     - 470
     - 12 min 17 s
   * - 4
     - 104
     - 5 min 51 s
   * - 5
     - 88
     - 4 min 47 s
   * - 6
     - 57
     - 20 min 43 s
   * - 7
     - 57
     - 17 min 26 s
   * - 8 (stubborn tiles)
     - 38
     - 29 min 59 s

From pass 4 on most markers are shorts and spacing on M4 and M6 at the pin
edges of the set B macros: 42 of the 57 markers of pass 6 lie within 1.5 um
of the east edge of ``u_bank_b0`` to ``u_bank_b3`` (x = 149.668 and
172.888 um), where the pins are. Some name the macro, the supply nets or the
M6 obstruction itself::

   violation type: Short
   	srcs: net:u_calendar.u_bank_b2.rdata\[56\] net:VSS
   	bbox = (149.5090, 133.9200) - (149.6200, 133.9440) on Layer M4
   violation type: Short
   	srcs: obstruction:  net:u_calendar.u_bank_b2.rdata\[57\]
   	bbox = (149.5570, 132.7360) - (149.6260, 132.7680) on Layer M6

All 38 markers that the route left lie within 1.5 um of those pin edges.
The obstruction covers each macro up to its pin edge and takes M6 away over
the channel's neighbour as well, so the nets of the pins must leave the
6.5 um channel between two macros on the lower layers, past the macros'
supply strips on M4. The cheap fix is to stop the obstruction a few tracks
short of the pin edge. It needs global and detailed routing again, and it is
not in this run.

Repair stage
------------

The repair stage routed the 19 nets of the 38 markers in its scratch
session, with every other net held (``eco-01``). The first round left 1
violation in 268 s and was not spliced in. The second round routed 20 nets
with no violation, and every held net kept its wiring::

   eco: round 1 left 1 markers, 20 signal nets for the next round
   eco_route: 84373 nets compared, every held net kept its wiring
   eco: 20 nets of markers_2 routed with no violation in 322.7 s, 234.9 s of it in the router
   eco: round 2 rerouted 20 nets, no marker left

On its first extraction, with the kit's via resistance, the routed block met
setup with +21.6 ps at SS, so no cell was swapped, and no endpoint lay below
the 10 ps of hold that the stage keeps, so it inserted no hold buffer::

   eco: on the extracted block, setup wns 21.6 ps, tns 0.0 ps at SS, hold 38.6 ps at SS, hold 15.3 ps at FF
   eco: 0 cells swapped to another threshold voltage
   eco: 0 endpoints below 10 ps of hold at SS
   eco: 0 endpoints below 10 ps of hold at FF
   eco: done in 893.712 s
   setup loss from groute 41.5 ps against a margin of 60 ps

Every loss from synthesis to the routed block is therefore within its
margin on this run. The final stage wrote the GDS, which ``make
layout-image`` drew as ``route-09.png`` in this folder.

The sign-off run
----------------

The next session ran ``make -j3 signoff SIGNOFF_ARGS=--record`` in the same
build folder at commit 98bead0, whose commits after cb9aa00 change only
documents. Make reused every stage through ``final`` by its input hashes,
with each stage's commit as above, and built the views, ``make
final-report`` and the checks. ``signoff run`` (8 jobs, 1,847 s) ended::

   SIGNOFF FAIL foglia_ccp (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing and DRC checks found the same 7 corner-spacing markers, 1 on M2
and 6 on M3 (M2.S.6 and M3.S.6, 20 nm)::

   fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: _003425_ and _018349_ at 151.299 77.467 um, _018349_ and _027329_ at 152.919 78.666 um, _031792_ and u_calendar.u_bank_b2.rdata[44] at 154.791 85.962 um and 3 more

Each of the 7 is between one of the 20 nets that the repair stage rerouted
and a net that it held (finding L12). OpenROAD's ``check_drc`` on a 35 x 45
um box around them (140 to 175 um by 50 to 95 um) gave 17 corner-spacing
markers on the repaired block and 10 on ``route.odb``, the other marker
types unchanged (65, 8, 12 and 11). The scratch router sees held nets as
special wiring and did not report them.

Timing on the views' SPEF: setup +21.6 ps at SS, hold +15.3 ps (FF), every
other check of the run passed. The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-09
   * - ``check-slvt``
     - PASS, 463 of 84,194 cells (0.55%)
   * - ``check-utilization``
     - PASS, 53.29% at the start, 57.16% at the end
   * - ``check-instances``
     - PASS, 90,602 placed instances (+10.5% on the plan of 82,000)
   * - ``check-clocks``
     - FAIL at SS, TT and FF in both modes: one pin over 60 ps,
       ``tree_level_18473_split_1/A`` at 81.1 ps (SS), 75.6 ps (TT) and
       73.4 ps (FF) (finding L11). Core skew at the registers 102.6 ps at SS;
       axi_clk minus core_clk +7.0 ps at SS.
   * - ``check-stage-margins``
     - PASS: 0.0 of 20, -56.8 of 160, 78.3 of 90, 74.9 of 75 and 41.5 of 60
       ps, with no gain from swaps
   * - ``rc-check``
     - FAIL, 3 of 500 beyond 5%, from -7.81% to +3.12% (``rcfit-08``, finding
       L14)
   * - ``make scan-sim``, ``make xsim``
     - PASS: 8 chains of 963 and 964 flip-flops shift; every control output
       known from cycle 16
   * - ``make views-check``, ``make views-compare``
     - PASS
   * - ``make clock-window``
     - axi_clk may arrive from -43.4 to +20.0 ps after clk at FF
   * - ``make check-stitched`` and its detect target, ``make
       eco-route-detects``, ``make bench-wrap``
     - PASS

Fixes for the next run
----------------------

- L11: the tree stage cuts a one-load net over its target at its middle.
- L13: the M6 obstructions stop 2.16 um short of the set B pin edges, so
  that detailed routing leaves no markers there for the repair stage.
- L14: ``rcfit-08``, fitted on this block.

``route-10`` runs these fixes. L12, the repair stage's scratch route, was
fixed afterwards by the tiled check of commit da04ad7, which on this block's
DEFs before and after its repair round found exactly the 7 markers
(Foglia-CCP design review).
