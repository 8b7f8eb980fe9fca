rebuild-01: make signoff from an empty build folder
===================================================

This run is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 0e2deee, whose ``build/`` was a link to an empty folder. It rebuilt
every stage from synthesis to the GDS and the views, then ran the full
sign-off (``signoff-05``), the own checks, the scan shift and four-state
simulations, the RC check and the views check. Detailed routing ran on the
8 threads that the settings give. The whole run took 4 h 35 min (07:37 to 12:12 UTC).

A first call stopped at once: make had no rule for the global-route timing
report, which the groute stage writes and the route report reads. Commit
0e2deee gives it one; the flow's scripts and settings are those of 817f963.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, scan swap, floorplan, taps, power grid
     - 5 min
   * - placement
     - 30.4 min
   * - clock trees, scan stitching, repair
     - 8.0 min
   * - global route and repair
     - 4.6 min
   * - detailed route (8 threads)
     - 2 h 35.5 min
   * - repair stage
     - 5.7 min
   * - fill, GDS, views, route report
     - 8 min
   * - ``signoff run`` in full (``-j 8``)
     - 29 min
   * - own checks, simulations, RC check, views check
     - 28 min

Same as route-04
----------------

Every database from synthesis to the final block has the same sha256 as
that of ``route-04`` (``synth.v``, ``route.odb``, ``eco.odb`` and
``final/foglia_ccp.odb``, whose hash begins b30011247a9871d2, were
compared), although route-04's detailed route ran on 14 threads: the router
gave the same counts after each pass (29,064, 6,068, 4,569, 227, 13, 4, 4
and 0) and the same wires. The repair stage swapped the same 28 cells. The
GDS differs from route-04's only in the date stamps of its BGNLIB and BGNSTR
records (804 bytes, all in the first 900), and the views are the same files
but for the date line of each SPEF. The stage reports are the same
(synthesis +320.0 ps to route +17.9 ps).

Results
-------

``signoff-05`` ends SIGNOFF PASS: 28 passed, and frozen, antenna, rebuilt,
levels, faults and record not applicable. The lock check compared the
locked limits (2 of 2 items). Every figure and item text equals that of
``signoff-04`` but the RTL simulation's time (2.816 s against 2.814 s) and
the paths of the run's own folders, so ``runs/signoff.csv`` did not change.

The project's own scripts on the rebuilt block:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``check-slvt``, ``check-utilization``, ``check-instances``
     - pass
   * - ``check-clocks``
     - pass; axi_clk minus core_clk -1.9 ps at SS, -5.8 ps at FF
   * - ``check-stage-margins``
     - fail: groute to route 33.6 ps against 30 ps (listed)
   * - ``scan-sim``
     - pass, 8 chains of 945 flip-flops
   * - ``xsim``
     - pass, every control output known from the release of reset
   * - ``rc-check``
     - fail: 12 of 500 paths more than 5% off, worst +8.64%, mean -0.62%, the same as ``rcfit-03`` (listed)
   * - ``views-check``
     - pass, every view read back

``make signoff`` ran every part and then failed (make's status 2), since
the stage-margin check and the RC check failed, as their rows in
``signoff/pending`` say.

The drc check of ``signoff`` runs its deck on 71 of the die's 352 windows.
Two more draws on the rebuilt block, ``signoff run signoff/foglia_ccp.toml
--only drc --seed 11`` and ``--seed 12`` (4 cores each, 24 min), also
passed, each on 71 windows, with 28,196 and 27,107 markers in 18 and 19
rules that stock blocks break too, which the check does not judge. The
draws may overlap; how many distinct windows the three covered was not
counted.
