Foglia-CCP runs
===============

Each row is one run of the flow or of the bench that decided something. Times
are in ps at SS, 0.63 V, 100 C in the func mode with 5% OCV and 36 ps setup
uncertainty, with ideal clocks before the clock tree. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 9 10 9 8 19

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - util.
     - area (die, um)
   * - ``place-01``
     - placement
     - +1.4
     - 0
     - +20.7 (no repair)
     - -
     - -
     - 54.4%
     - 212.112 x 152.280
   * - ``place-02``
     - placement
     - +74.0
     - 0
     - +20.7 (no repair)
     - -
     - -
     - 54.2%
     - 211.248 x 152.280
   * - ``place-03``
     - placement
     - +133.7
     - 0
     - +20.7 (no repair)
     - -
     - -
     - 54.2%
     - 211.248 x 152.280
   * - ``route-01``
     - global route
     - +30.5
     - 0
     - +5.9 (FF)
     - not printed
     - -
     - 56.7%
     - 211.248 x 152.280
   * - ``route-02``
     - detailed route, stopped
     - +28.5 (global route)
     - 0
     - +2.3 (FF)
     - 0
     - 29 at iteration 7
     - 55.8%
     - 211.248 x 152.280
   * - ``route-03``
     - GDS and full sign-off (``signoff-02``)
     - +4.9 (extracted)
     - 0
     - +3.6 (FF, extracted)
     - 0
     - 0 after repair (2 at pass 8)
     - 55.8%
     - 211.248 x 152.280
   * - ``route-04``
     - GDS and full sign-off (``signoff-04``)
     - +17.9 (extracted, after the repair stage)
     - 0
     - +5.0 (FF, extracted)
     - 0
     - 0 after 8 passes
     - 55.7%
     - 211.248 x 152.280
   * - ``rebuild-01``
     - ``make signoff`` from an empty build folder (``signoff-05``)
     - +17.9 (the same databases as route-04)
     - 0
     - +5.0 (FF, extracted)
     - 0
     - 0 after 8 passes
     - 55.7%
     - 211.248 x 152.280
   * - ``route-05``
     - GDS and full sign-off (``signoff-06``, the release run)
     - +16.9 (extracted)
     - 0
     - +11.3 (FF, extracted)
     - 0
     - 0 after 8 passes
     - 56.7%
     - 211.248 x 152.280
   * - ``route-06``
     - detailed route (28 violations); the repair stage's reroute stopped
       with DRT-1231
     - +66.7 (global route)
     - 0
     - +20.0 (FF, global route)
     - 0
     - 28 after 8 passes
     - 56.7%
     - 211.248 x 152.280
   * - ``route-07``
     - global route; detailed routing stopped by the out-of-memory killer
     - +64.0 (global route)
     - 0
     - +20.0 (FF, global route)
     - 0
     - -
     - 56.9%
     - 211.248 x 152.280
   * - ``route-08``
     - detailed route (0 violations); the repair stage's hold reroute did
       not finish
     - +16.6 (extracted, after the swaps)
     - 0
     - -5.0 (FF, extracted, before hold repair)
     - 0
     - 0 after 8 passes
     - 56.9%
     - 211.248 x 152.280
   * - ``groute-01``
     - global route, study with M6 kept off the set B macros
     - +67.2 (+72.6 without)
     - 0
     - +20.0 (FF, global route)
     - 0
     - -
     - 56.9%
     - 211.248 x 152.280
   * - ``eco-01``
     - repair stage on ``route-08``'s routed block, the 17 nets of 9 hold
       buffers routed with every other net's wiring held
     - +16.7 (extracted, after hold repair)
     - 0
     - +10.4 (FF, extracted)
     - -
     - 0 on the 17 nets
     - 56.9%
     - 211.248 x 152.280
   * - ``hold-01``
     - clock tree and global route, study of hold by path class on
       ``route-08``'s stitched block
     - +70.6 (global route)
     - 0
     - +16.0 (FF, global route)
     - 0
     - -
     - -
     - 211.248 x 152.280
   * - ``clock-01``
     - clock tree to global route, study of the trunk's slew on
       ``route-08``'s placement
     - +69.8 (global route)
     - 0
     - +20.0 (FF, global route)
     - 0
     - -
     - -
     - 211.248 x 152.280
   * - ``rcfit-07``
     - layer RC fit and check on ``route-08``, and global route with M6 kept
       off the set B macros
     - +69.0 (global route, with the obstruction)
     - 0
     - +20.0 (FF, global route)
     - 0
     - -
     - -
     - 211.248 x 152.280
   * - ``route-09``
     - sign-off run at 98bead0: FAIL on 7 corner-spacing markers of the
       repair stage's reroute; ``check-clocks`` and ``rc-check`` fail, the
       stage margins pass
     - +21.6 (extracted, no swap)
     - 0
     - +15.3 (FF, extracted, no hold buffer)
     - 0
     - 0 after the repair stage
     - 57.2%
     - 211.248 x 152.280
   * - ``rcfit-08``
     - layer RC check and fit on ``route-09``
     - -
     - -
     - -
     - -
     - -
     - -
     - 211.248 x 152.280
   * - ``route-10``
     - sign-off run at 546cc7d: FAIL on one item, the port registers'
       clock arrival at SS (63.7 ps against 60.2 ps); routing, DRC,
       ``check-clocks`` and the stage margins pass, ``rc-check`` fails
       (21 of 500)
     - +20.7 (extracted, no swap)
     - 0
     - +17.0 (FF, extracted, no hold buffer)
     - 0
     - 0 (2 markers at the M6 obstructions' edges, void once they were removed)
     - 57.2%
     - 211.248 x 152.280
   * - ``route-11``
     - ``route-10``'s routed block with the repair stage of 006267a (one
       clock delay buffer), the block of release 1.1: ``signoff run`` PASS
       (28 passed), and ``make signoff`` end to end in ``signoff-07``
     - +20.7 (extracted)
     - 0
     - +17.0 (FF, extracted)
     - 0
     - 0
     - 57.2%
     - 211.248 x 152.280
   * - ``signoff-07``
     - ``make signoff`` at 5715853 on ``route-11``, every stage reused:
       ``signoff run`` PASS (27 passed, lock not applicable in the clone);
       every other target passes but ``rc-check`` (21 of 500, listed);
       ``signoff run --release`` at 493609a PASS (29 passed)
     - +20.7 (extracted)
     - 0
     - +17.0 (FF, extracted)
     - 0
     - 0
     - 57.2%
     - 211.248 x 152.280
   * - ``place-04``
     - placement, with and without the macros' nearest flip-flops fixed
     - +157.1 (+153.2 without)
     - 0
     - -
     - -
     - -
     - 53.9%
     - 211.248 x 152.280
   * - ``rebuild-02``
     - ``make signoff`` at 493609a from an empty build folder: same
       databases as release 1.1 to the stitched block, then another cts
       mirroring (L16); the repair stage stopped with 3 markers (L17)
     - +61.0 (global route)
     - 0
     - +18.0 (FF, global route)
     - 0
     - 13 after detailed route
     - -
     - 211.248 x 152.280
   * - ``mirror-01``
     - cts stage and placement with the mirroring in a child session
     - +135.7 (cts)
     - 0
     - +15.7 (FF, cts)
     - -
     - -
     - 56.9%
     - 211.248 x 152.280
   * - ``drc-01``
     - five more drc draws on release 1.1's GDS: 194 of 352 windows
       judged, all passed
     - -
     - -
     - -
     - -
     - 0 judged
     - 57.2%
     - 211.248 x 152.280
   * - ``route-12``
     - ``make layout`` on main from an empty build folder: the shift
       constraints that time every register, L16 and L17 fixed; the
       repair stage cleared 9 markers in one round
     - +36.9 (extracted)
     - 0
     - +16.1 (FF, extracted)
     - 0
     - 19 after detailed route, 0 after repair
     - 57.2%
     - 211.248 x 152.280
   * - ``signoff-08``
     - ``make signoff`` on ``route-12``; crossings failed in the shift
       mode, then passed with the reset ports listed there
     - +36.9
     - 0
     - +16.1 (FF)
     - 0
     - 0 judged
     - 57.2%
     - 211.248 x 152.280
   * - ``signoff-09``
     - the repair stage and ``make signoff`` again on ``route-12``, with
       the repair stage hash that names the constraints; the same DEF and
       netlist, SIGNOFF PASS
     - +36.9
     - 0
     - +16.1 (FF)
     - 0
     - 0 judged
     - 57.2%
     - 211.248 x 152.280

Each run has its record in this folder (place-01.rst to place-04.rst,
route-01.rst to route-12.rst, rcfit-01.rst to rcfit-08.rst, groute-01.rst, eco-01.rst,
hold-01.rst, clock-01.rst, rtl-01.rst,
ir-01.rst, rebuild-01.rst, rebuild-02.rst, mirror-01.rst, drc-01.rst,
signoff-06.rst to signoff-09.rst), and the bench runs are in bench-01.rst. From the clock tree on, hold is given at FF after repair.
