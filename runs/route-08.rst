route-08: global route held to its margin, and hold repaired after routing
==========================================================================

This run goes on from ``route-07``. Its build folder was a copy of route-07's
(``build09``, built by ``make signoff`` from an empty folder at commit
9f3b0f3), and ``make -j3 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone
of commit 3ea330a, started at 09:13 UTC. Make reused synthesis to the
clock-tree stage by their input hashes, which the later commits do not change
either, and ran global route and detailed routing. The clone was brought
forward to each later commit while the router ran, and the repair stage ran
twice, at d929670 and at b90c267.

Global route held to its margin
-------------------------------

In ``route-07`` the tree stage ended at +141.8 ps, 6.8 ps above its own
target, because legalization gained 5.3 ps after repair. Global route then
repaired only to its fixed target of 60 ps and lost 77.8 ps against its margin
of 75 ps. Since commit 3ea330a, global route and the repair stage repair setup
to the larger of their own target and the previous stage's reported slack
less the margin between them, and hold repair at global route keeps that
setup target::

   groute: after global route, setup wns 65.7 ps, tns 0.0 ps at SS, hold 10.1 ps at SS, hold 5.9 ps at FF
   groute: setup target 66.8 ps, cts ended at 141.8 ps with a margin of 75 ps
   groute: after repair round 1, setup wns 72.6 ps, tns 0.0 ps at SS, hold 20.6 ps at SS, hold 13.4 ps at FF
   groute: after repair round 2, setup wns 72.6 ps, tns 0.0 ps at SS, hold 20.6 ps at SS, hold 20.0 ps at FF

The loss from the tree stage fell from 77.8 ps to 69.2 ps, within the margin
of 75 ps. The same stage on 4 threads (``groute-01``) wrote a byte-identical
database.

Detailed routing
----------------

Detailed routing ran on 14 threads and ended with no violation, in 3 h
53 min (``route-05``: 2 h 43 min). Its passes left 31,267, 7,196, 6,104,
263, 14, 13, 12, 12 and 0 violations. The last four worked on 14 to 12
violations and took 88 min between them, three of them mostly on one
thread::

   route: 0 violations after detailed routing
   route: done in 14006.03 s

The flow's time-out for this stage was 4 h. At 12:50 UTC the router's
progress pointed past it, so the ``timeout`` process was stopped by hand and
the router finished on its own 17 min later. It would have ended 6 min inside
the time-out. Commit d929670 gives detailed routing and the repair stage 6 h.

Hold after routing
------------------

The repair stage extracted the routed block and swapped 12 cells of one path
to SLVT, which took setup at SS from +10.0 ps to +16.6 ps, above its target
of 12.6 ps (global route's +72.6 ps less its margin of 60 ps). Hold failed at
both corners on one path, and the stage stopped on it::

   eco: on the extracted block, setup wns 10.0 ps, tns 0.0 ps at SS, hold -18.5 ps at SS, hold -5.0 ps at FF
   eco: after the swaps, setup wns 16.6 ps, tns 0.0 ps at SS, hold -18.5 ps at SS, hold -5.0 ps at FF

The path runs from ``scan_in[6]`` straight into the scan input of
``u_calendar.entry_flow[143]``, the head of chain 6, which sits behind the
clock gate of ``gen_entry[6]``. The input is timed against the ports'
reference arrival (269.9 ps at SS), and the flip-flop's clock arrives at
305.8 ps. At FF, 8 endpoints lay below 10 ps of hold. The repair stage now
inserts hold buffers in front of every endpoint below 10 ps, places only the
new cells, with every other cell locked, routes their nets again, extracts the
block again and then checks setup and hold (commit b90c267)::

   eco: 1 endpoints below 10 ps of hold at SS
   eco: 8 endpoints below 10 ps of hold at FF
   eco: 9 hold buffers inserted
   eco: 17 nets of the hold buffers routed again

Reroute of marked nets
----------------------

Commits a46024b and c464269 change the reroute of the nets that detailed
routing leaves with violations. Every net now keeps its global-route guides,
and a pin without an access point (DRT-1231, which stopped ``route-06``) adds
its net to the reroute. The router left no violation in this run, so neither
change was exercised.

The reroute of the hold buffers' 17 nets, with every other net keeping its
wires and guides, went over the whole block in the router's first pass and
left violations that grew as the pass went on (222 at 30%, 484 at 80%)::

   [INFO DRT-0199]   Number of violations = 559.
   [INFO DRT-0267] cpu time = 04:14:24, elapsed time = 00:33:59, memory = 28354.03 (MB), peak = 30618.74 (MB)

Each pass takes about as long as a pass of the full route, so this way of
routing an ECO costs hours on this block, as the guide-clearing reroute did in
``route-06``. The reroute was in its second pass when this record was
written, and it was stopped there, so no ``eco.odb`` exists.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - loss
     - margin
     - hold
     - time
   * - clock trees and repair (from ``route-07``)
     - +141.8 ps
     - 77.5 ps
     - 90 ps
     - +25.4 ps at SS, +12.9 ps at FF
     - 28.3 min
   * - global route and two repair rounds (89,875 instances)
     - +72.6 ps
     - 69.2 ps
     - 75 ps
     - +20.6 ps at SS, +20.0 ps at FF
     - 14.8 min
   * - detailed route
     - -
     - -
     - 60 ps
     - -
     - 3 h 53 min
   * - repair stage, extracted, after 12 swaps
     - +16.6 ps
     - 56.0 ps (to this database)
     - 60 ps
     - -18.5 ps at SS, -5.0 ps at FF
     - 7 min

Open and not checked
--------------------

- The hold repair after routing and its reroute were stopped, so the
  block has no repair-stage database, no GDS, no views and no sign-off run.
- The loss from global route is measured here on the repair stage's own
  extraction. The stage-margin check reads it from the routed block's report
  on the views' SPEF, which does not exist for this run.
- The RC check was not run on this block.
- Routing a few ECO nets needs a way that leaves every other net's wiring
  as it is. The notes of ``signoff help closing`` name one (the held nets
  made special in a scratch session from the DEF, and the new wiring spliced
  back), which was not tried here. The alternative is to repair this hold miss before
  detailed routing, where global route saw the path above +20 ps of hold.
