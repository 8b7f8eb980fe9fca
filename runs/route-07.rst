route-07: the clock gates' lead timed before the tree
======================================================

This run is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 9f3b0f3, whose ``build/`` was a link to an empty folder, started at
03:45 UTC. It is the first run of the flow after release 1.0:

- every stage before the tree times each clock gate's clock pin 185 ps early
  (``gate_clock_lead``), with its gated registers at zero latency;
- after setup repair the clock-tree stage puts any clock cell that the repair
  swapped to SLVT back on LVT, and hold repair keeps the setup target;
- global route repairs twice and the margins are those derived from
  ``route-04`` and ``route-05`` (as in ``route-06``);
- global route uses the layer RC of ``rcfit-06`` (per-net fit with per-cut
  vias, fitted on ``route-05``).

The make process was stopped once during the clock-tree stage by a command
meant for another run. Its OpenROAD session finished and wrote ``cts.odb``,
and a second ``make signoff`` on the same build folder went on from there.
Detailed routing started at 05:33 UTC on 14 threads. Its first pass ended
with 31,267 violations, and 47 minutes into its second pass the kernel's
out-of-memory killer stopped it (``anon-rss`` 30.7 GB), while a CI run and a
sign-off run ran beside it on the machine's 48 GB. No ``route.odb`` was written. Where this build folder is kept, the next run
goes on from ``groute.odb``, since no input of the earlier stages changed. It
must have the machine's memory to itself while it routes.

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
     - +187.2 ps
     - -
     - -
     - -14.0 ps at SS, before repair
     - about 3 min
   * - floorplan (utilization 53.32%)
     - +179.2 ps
     - 8.0 ps
     - 25 ps
     - -8.5 ps at SS, before repair
     - 0.2 min
   * - placement (79,642 instances)
     - +219.3 ps
     - -40.1 ps
     - 195 ps
     - +20.8 ps at SS, before repair
     - 34.3 min
   * - clock trees and repair (88,972 instances)
     - +141.8 ps
     - 77.5 ps
     - 90 ps
     - +25.4 ps at SS, +12.9 ps at FF
     - 6.9 + 21.4 min
   * - global route and two repair rounds (89,875 instances)
     - +64.0 ps
     - 77.8 ps
     - 75 ps (over)
     - +20.6 ps at SS, +20.0 ps at FF
     - 15.4 min

What the run showed
-------------------

With the gates' lead timed, the worst paths of synthesis and the floorplan
are the enables of the entry gates (+187.2 ps from
``u_calendar.retry_flow[1]`` to ``gen_entry[2]``), and placement repaired
them with the rest to +219.3 ps. The tree then cost 168.4 ps before repair
(+50.9 ps after it), against 280.1 ps in ``route-06`` (-61.6 ps), and setup
repair reached
+136.4 ps, above its target of 135 ps. It swapped no clock cell to SLVT.
The loss from placement to the tree stage fell from 110.9 ps (``route-06``)
to 77.5 ps, within its margin of 90 ps::

   cts: after the tree, setup wns 50.9 ps, tns 0.0 ps at SS, hold -48.6 ps at SS, hold -30.4 ps at FF
   cts: after setup repair, setup wns 136.4 ps, tns 0.0 ps at SS, hold -48.6 ps at SS, hold -30.4 ps at FF
   cts: 0 clock cells put back on LVT
   cts: after hold repair, setup wns 136.5 ps, tns 0.0 ps at SS, hold 26.4 ps at SS, hold 20.0 ps at FF
   cts: legal, setup wns 141.8 ps, tns 0.0 ps at SS, hold 25.4 ps at SS, hold 12.9 ps at FF

Global route then lost 77.8 ps against its margin of 75 ps. The estimate
after global route (+65.7 ps) was already above the repair target of 60 ps,
so the repair rounds changed hold only::

   groute: after global route, setup wns 65.7 ps, tns 0.0 ps at SS, hold 10.1 ps at SS, hold 5.9 ps at FF
   groute: after repair round 2, setup wns 64.0 ps, tns 0.0 ps at SS, hold 20.6 ps at SS, hold 20.0 ps at FF

The worst paths after global route run from ``writeback_entry[0]`` to the
write data of ``u_bank_b2``, the paths whose long wires ``rcfit-05`` found
under-estimated before the via fit. The loss counts from what the tree stage
reached (+141.8 ps), 6.8 ps above its target, because legalization gained
5.3 ps after repair.

Not checked: detailed routing and every later stage, the RC check on this
block, and the sign-off run.
