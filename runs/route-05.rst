route-05: the first build of the fixed RTL
==========================================

This run is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit a332101, whose ``build/`` was a link to an empty folder, started at
15:29 UTC. It is the first layout of the RTL with the S1, D6 and
``desc_ready`` fixes (commit c8d6fd3), and the first with the flow changes of
a332101: the fixed outline, CI through global placement, the layer RC of
``rcfit-04`` from global route on, the clock-tree slew target, M8 and M9
resistances read from the kit's OpenRCX rules, margins derived from
``route-04``, a hold margin of 20 ps and detailed routing on 14 threads.

The run was stopped during its sign-off run, so this record holds the stages
through detailed routing, the repair stage's extracted timing, the route
report and an RC check run beside it. The sign-off run and the own checks
were not recorded. They were run later on a copy of this build
folder, as ``signoff-06``, and this block became release
1.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - loss
     - margin
     - hold
     - time
   * - synthesis (75,057 instances)
     - +354.8 ps
     - -
     - -
     - -14.0 ps at SS, before repair
     - about 3 min
   * - floorplan (utilization 53.32% in the fixed outline)
     - +336.8 ps
     - 18.0 ps
     - 25 ps
     - -8.5 ps at SS, before repair
     - 0.2 min
   * - placement (79,480 instances)
     - +189.3 ps
     - 147.5 ps
     - 215 ps
     - +20.7 ps at SS, before repair
     - 30.0 min
   * - clock trees and repair (88,867 instances)
     - +120.6 ps
     - 68.7 ps
     - 75 ps
     - +27.6 ps at SS, +11.7 ps at FF
     - 5.4 + 18.1 min
   * - global route and repair (89,241 instances)
     - +51.9 ps
     - 68.7 ps
     - 60 ps (over)
     - +39.8 ps at SS, +8.0 ps at FF
     - 5.9 min
   * - detailed route (0 violations after 8 passes) and repair stage, extracted
     - +15.6 ps
     - 36.3 ps
     - 60 ps
     - +25.1 ps at SS, +11.1 ps at FF
     - 2 h 42.8 min + 4.9 min

The detailed router left 30,597, 6,948, 6,445, 332, 27, 6, 5 and 0
violations after its eight passes (``route-04``: 29,064, 6,068, 4,569, 227,
13, 4, 4 and 0). The first pass took 25 min on 14 threads against 30 min on
8 in ``rebuild-01``, and the whole route 2 h 43 min against 2 h 36 min, with
a CI run at a lower priority beside it, so the router gains little from the
extra threads. The repair stage found no marker to mend and no setup path
under its 10 ps margin, so it swapped no cell::

    eco: on the extracted block, setup wns 15.6 ps, tns 0.0 ps at SS, hold 25.1 ps at SS, hold 11.1 ps at FF
    eco: after the swaps, setup wns 15.6 ps, tns 0.0 ps at SS, hold 25.1 ps at SS, hold 11.1 ps at FF

What the run showed
-------------------

The clock-tree stage now splits or upsizes every leaf whose register or
clock-gate pins exceed 45 ps at SS on the placement estimate, and the tree
log ends with every such pin within 45 ps. The offsets between the trees are
-9.1 ps at SS and +0.7 ps at FF. The split leaves lengthen the clock paths
below the clock gates, so the gates' enable paths lost setup: -85.0 ps right
after the tree against -2.2 ps in ``route-04``. The repair after the tree
brought it to +120.6 ps.

The hold margin of 20 ps at SS and FF added about 9,400 cells in the repair
after the tree (73,072 cells after placement, 82,459 after the repair),
against about 3,500 for 10 ps in ``route-04``.

The global-route stage lost 68.7 ps against its 60 ps margin (the
stage-margin check will fail on it). Two causes were measured on this run's
databases:

- The change of RC. The same global-route database times at +70.3 ps on the
  platform's RC and +51.9 ps on the fitted RC, so 18.4 ps of the loss is the
  fitted RC replacing the platform's, which the placement estimate uses.
- The repair's own reroute. The setup repair reached +70.5 ps and the hold
  repair +20.0 ps at FF before the changed nets were routed again, and
  +51.9 ps and +8.0 ps after. A second repair round on the rerouted wires,
  run on a copy of this run's clock-tree database at 2 threads, reached
  +64.0 ps at SS and +20.0 ps at FF (a loss of 56.6 ps).

The worst path after global route runs from
``u_calendar.writeback_entry[0]`` to the write data of ``u_bank_b2``, the
north set B macro.

Fixes for the next run
----------------------

- The global-route stage repairs in two rounds (commit b4e1531).
- The margins are the larger loss of ``route-04`` and ``route-05`` with a
  quarter added (commit dd9ab02): floorplan 195 ps, placement 90 ps, clock tree 75 ps, with
  synthesis at 25 ps and global route at 60 ps.

From global route to the extracted block the run lost 36.3 ps, within the
60 ps margin, and hold at FF kept 11.1 ps of the 20 ps margin.

The route report, on the SPEFs of the views, reads +15.6 ps setup at SS and
a loss of 36.3 ps from global route, and hold of +15.5 ps at SS and +9.4 ps
at FF.

``make rc-check RCFIT_BUILD=build/rcfit_early`` ran on this run's own
global-route database and extraction, with the fit of ``rcfit-04``, which
was made on ``route-04``'s block, so this block was not used by the fit::

    rc-check: error of the estimated data-path delay: mean -1.88%, mean magnitude 3.12%, from -7.04% to +6.85%
    rc-check: worst -7.04%: estimated 980.5 ps, extracted 1054.8 ps, u_calendar.u_w2_gate.enable$_SDFF_PP0_/CLK to u_calendar.w2_word[45]$_DFF_P_/D
    rc-check: FAIL 30 of 500 paths are more than 5% off the extracted delay

Here 24 of the 30 misses are estimated low, unlike on ``route-04``, and 29
of the 500 extracted paths do not pass the same pins as the estimate. Their
nets were not examined.

Not checked: the sign-off run, the stage-margin script itself (the losses
above are read from the stage reports), the views check and every other own
check, since the run did not reach them.
