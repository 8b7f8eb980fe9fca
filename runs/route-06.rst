route-06: the clean-checkout sign-off run of commit 7d91e79
===========================================================

This run is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7d91e79, whose ``build/`` was a link to an empty folder, started at
19:55 UTC. It is the first full run with the flow changes after ``route-05``:
two repair rounds at global route (commit b4e1531) and the margins derived
from both ``route-04`` and ``route-05`` (commit dd9ab02, synthesis 25,
floorplan 195, placement 90, clock tree 75 and global route 60 ps).

The session had to land before the run ended. This record holds the stages
through detailed routing and the state of the repair stage at that time. The
final stage, the views, the sign-off run, the own checks, the simulations,
the RC check and the views check had not run. The build folder
(``/var/cache/foglia_ccp/build07``) keeps every finished stage, so a
``make signoff`` of the same commit on it goes on from the repair stage.
The commits after 7d91e79 change no input of a layout stage (``git diff``
of the stage scripts, the settings, the layer RC, the constraints,
``design.json`` and the RTL is empty). They change the timing models, which
are now corrected per port, and add ``views-compare`` and ``clock-window`` to
``make signoff``, so a later commit on the same build redoes only those
views and checks.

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
and destroyed the wires of the 11 signal nets under the other 18. Its
detailed route of those nets ran a first pass over the whole block for
about 37 minutes and ended it with 760 violations. The later passes were
still running when the session landed.

What the run showed
-------------------

Placement was repaired towards 225 ps, the sum of the later margins, and
reached +218.5 ps, 29.2 ps more than ``route-05``. The clock-tree stage ended
at +107.6 ps against +120.6 ps in ``route-05``. Its setup repair reached
+118.5 ps (+120.4 ps in ``route-05``), short of its target of 135 ps
(``margin(cts)`` plus ``margin(groute)``), and hold repair then took 12.7 ps. The worst paths after the tree run from ``u_calendar.retry_flow[8]`` to the
enable pins of the entry clock gates (``gen_entry[*].u_gate``), as in
``route-05``, while placement's worst paths were in ``u_filter`` and
``u_gap``. Timed again on the clock-tree database at SS, the worst of them has
849.4 ps of data path in 26 stages, among them a hold buffer of 29.3 ps right
after the launching flip-flop and a chain of four ``BUFx12f`` placement
buffers (136.2 ps) that drives the enables of the entry gates. The gate's
clock pin is reached 33.7 ps after the launching flip-flop's, so the path
does not lose to the tree's skew. Why the setup repair stops on it was not
examined.

The stage loss is measured from what each stage reached, and each stage
repairs towards the sum of the margins after it. Raising ``margin(place)``
from the loss of ``route-05`` therefore raised the placement target and the
placement slack, while the clock-tree stage stayed near +110 to +120 ps.
The loss grew by the same amount, and the derivation of ``route-05`` does
not converge. The margin must instead cover what the clock-tree stage can
reach, or the enable paths of the entry gates must be shortened at their
cause. Neither was tried in this session.

Global route on the fitted layer RC lost 40.9 ps against its 75 ps margin,
and its second repair round brought hold at FF from +8.0 ps back to +20.0 ps.

Not checked: every stage after the repair stage, as above, and the RC check
on this block.
