route-06: the clean-checkout sign-off run of commit 7d91e79
===========================================================

This run is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7d91e79, whose ``build/`` was a link to an empty folder, started at
19:55 UTC. It is the first full run with the flow changes after ``route-05``:
two repair rounds at global route (commit b4e1531) and the margins derived
from both ``route-04`` and ``route-05`` (commit dd9ab02, synthesis 25,
floorplan 195, placement 90, clock tree 75 and global route 60 ps).

The run did not finish. It was stopped while the repair stage was
rerouting. ``make -j3 signoff SIGNOFF_ARGS=--record`` then ran again on the same build folder from a clone of
commit 0336697, whose layout-stage inputs equal those of 7d91e79, so make
reused every stage through detailed routing and restarted the repair stage.
That stage stopped in the third pass of its reroute with DRT-1231 (below).
The final stage, the views, the sign-off run and every later check never
ran on this block.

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
   * - floorplan (utilization 53.32%)
     - +336.8 ps
     - 18.0 ps
     - 25 ps
     - -8.5 ps at SS, before repair
     - 0.1 min
   * - placement (79,486 instances)
     - +218.5 ps
     - 118.3 ps
     - 195 ps
     - +20.7 ps at SS, before repair
     - 26.6 min
   * - clock trees and repair (88,867 instances)
     - +107.6 ps
     - 110.9 ps
     - 90 ps (over)
     - +32.7 ps at SS, +11.7 ps at FF
     - 4.7 + 16.6 min
   * - global route and two repair rounds (89,365 instances)
     - +66.7 ps
     - 40.9 ps
     - 75 ps
     - +39.6 ps at SS, +20.0 ps at FF
     - 8.1 min
   * - detailed route
     - -
     - -
     - 60 ps
     - -
     - 2 h 55.3 min

The losses are those of ``make check-stage-margins`` run on this build's
reports (it fails, also because the route report does not exist yet)::

   check-stage-margins: place       cts            218.5         107.6     110.9          90   over
   check-stage-margins: cts         groute         107.6          66.7      40.9          75

The detailed router left 30,160, 6,999, 6,133, 288, 83, 39, 32 and 28
violations after its eight passes (``route-05``: 30,597 to 0). The first pass
took 42 min on 14 threads beside a CI run, against 25 min in ``route-05``.
The repair stage cleared 10 of the 28 markers by dropping a rail via stack
and destroyed the wires of the 11 signal nets under the other 18. For its
reroute every other net keeps its wires and loses its guides. Run the second
time, the reroute's passes went as follows::

   [INFO DRT-0199]   Number of violations = 760.
   [INFO DRT-0267] cpu time = 04:28:32, elapsed time = 00:35:39, memory = 24337.94 (MB), peak = 26944.94 (MB)
   [INFO DRT-0199]   Number of violations = 558.
   [INFO DRT-0267] cpu time = 04:09:42, elapsed time = 00:33:16, memory = 25622.63 (MB), peak = 28359.83 (MB)
   [ERROR DRT-1231] Pin u_calendar.gen_rq\[5\].data_q\[39\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 164 DRT-1231

The pin is on a net that no marker named. The router's first passes rip up
and reroute every net in each window, and a net without guides can lose its
access points there. Each pass over the block took as long as a pass of the
full route, so the reroute adds hours to the run. The repair stage did not
write ``eco.odb``.

What the run showed
-------------------

Placement was repaired towards 225 ps, the sum of the later margins, and
reached +218.5 ps, 29.2 ps more than ``route-05``. The clock-tree stage ended
at +107.6 ps against +120.6 ps in ``route-05``. Its setup repair reached
+118.5 ps (+120.4 ps in ``route-05``), short of its target of 135 ps
(``margin(cts)`` plus ``margin(groute)``), and hold repair then took 12.7 ps.
The worst paths after the tree run from ``u_calendar.retry_flow[8]`` to the
enable pins of the entry clock gates (``gen_entry[*].u_gate``), as in
``route-05``, while placement's worst paths were in ``u_filter`` and
``u_gap``.

The worst of them has 849.4 ps of data path in 26 stages: the ``chain_hit``
compare of every entry against ``w1_flow`` (which Yosys merged into
``retry_flow``), the chain walk's flow mux, the set B port's ``update_scrub``
term, a chain of four ``BUFx12f`` placement buffers (136.2 ps) on that term's
557 loads, and each entry's ``hit_scrub`` and write enable. The clock-tree
report shows its capture clock 171.0 ps ahead of its launch::

   321.4  321.4   clock network delay (propagated)
   ...
   150.4 1355.1   clock network delay (propagated)
   1319.1 ^ u_calendar.gen_entry[7].u_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)

The tree builder clocks each gate ahead of the registers by the gate and its
gated subtree. Timed on the clock-tree database at SS against the mean
arrival of the 2,632 registers behind no gate, that lead is 121.5 ps for
the median and 184.3 ps for the worst of the 78 gates, and 125.9 to 184.3 ps
for the 21 entry gates. Placement timed these enables on ideal clocks, so
the lead appears first as a loss at the tree. (The first version of this
record gave the gate's clock as 33.7 ps after the launch, a misreading of
the report.)

The setup repair of the clock-tree stage was rerun on a copy of
``stitch.odb`` with two threads and matched the run exactly (+118.5 ps after
setup repair, 281 cells resized, 18 buffers, one clone). Its verbose log
shows that it raised the enable paths from -0.2 ps to +124.5 ps and then
found no further move, with no limit reached. In its last phase it swapped
four clock cells above the entry gates to SLVT (``clkbuf_0_clk``,
``clkbuf_1_1_0_clk``, ``clkbuf_leaf_9_clk`` and the gate of ``gen_entry[9]``),
which clocked the gates earlier still. Putting those four back on LVT gave
+135.6 ps after setup repair. Hold repair with ``-setup_margin`` at the setup
target gave +120.1 ps after legalization, against +107.6 ps. The hold buffer
of 29.3 ps at the start of the worst path comes from the hold repair.

The stage loss is measured from what each stage reached, and each stage
repairs towards the sum of the margins after it. Raising ``margin(place)``
from the loss of ``route-05`` therefore raised the placement target and the
placement slack, while the clock-tree stage stayed near +110 to +120 ps,
capped by the gates' lead. The loss grew by the same amount, and the
derivation of ``route-05`` does not converge. The fix at the cause is to
time the gates' lead before the tree, so that placement repairs the enables,
and to keep setup repair off the tree's cells. Both are changes for the next
run and were not part of this one.

Global route on the fitted layer RC lost 40.9 ps against its 75 ps margin,
and its second repair round brought hold at FF from +8.0 ps back to +20.0 ps.

Not checked: every stage after the repair stage, the RC check on this block,
and the full clock-tree stage with the two repair changes above (only the
steps named were rerun).
