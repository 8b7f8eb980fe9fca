groute-01: M6 kept off the set B macros at global route
=======================================================

The misses of the RC check that ``rcfit-06`` could not fit run on M6 over
the set B macros, where the extracted capacitance is about half the layer's
value. This study asks what it costs to keep signal wires off M6 there, judged
at global route only. Both runs start from the clock-tree database of
``route-07`` and run ``flow/scripts/groute.tcl`` of commit 3ea330a by hand on
4 threads, each in a folder of its own under ``/var/cache/foglia_ccp/s9/m6``.
The variant adds an M6 obstruction over the bounding box of each of
``u_calendar.u_bank_b0`` to ``u_bank_b3`` (all ``fakeram_256x64``), read from
the database, ahead of ``global_route``. The router saw it: M6 resources fell
from 864,439 to 788,496.

The baseline's ``groute.odb`` and timing report came out byte-identical to
those of ``route-08``, which ran the same stage on 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - M6 blocked over set B
   * - overflow, every layer
     - 0
     - 0
   * - setup WNS after global route
     - +65.7 ps
     - +63.5 ps
   * - setup WNS after repair rounds 1 and 2 (target 66.8 ps)
     - +72.6, +72.6 ps
     - +54.0, +67.2 ps
   * - hold at FF after global route, after round 2
     - +5.9, +20.0 ps
     - +3.9, +20.0 ps
   * - hold buffers, rounds 1 and 2
     - 703 + 168
     - 746 + 215
   * - loss from the tree stage (margin 75 ps)
     - 69.2 ps
     - 74.6 ps
   * - guide length M2 to M7
     - 552,674 um
     - 555,562 um
   * - M6 guide length over the four macros
     - 3,762.5 um on 315 nets
     - 2.3 um on 43 nets (partly blocked gcells at the edges)
   * - worst 500 paths with slack below 100 ps
     - 48
     - 71
   * - stage time
     - 925 s
     - 1,151 s

In the baseline, 60 of the 500 worst setup paths after global route have a
data net whose M6 guide crosses a set B macro, 28 of them from
``slot_shift[0]`` and 22 from ``writeback_entry[0]``, and 27 end at
``u_bank_b2``. The 12 worst (+72.6 to +87.4 ps) each cross ``u_bank_b2`` or
``u_bank_b3`` with 16.72 um of M6. With M6 blocked, the 48 of these paths that
stay among the worst 500 lose 16.9 ps of slack on average.

What it shows
-------------

The blockage routes globally without overflow, but it takes the worst slack
to 0.4 ps above the repair target, and the loss from the tree stage to 74.6 ps
of its 75 ps margin. Since the baseline over-estimates exactly these crossing
paths by 6% to 10%, the detour costs more against the extracted block than
these figures show. It is therefore not in the flow. Routing these nets
straight across on M6 and timing them right would need a second value for M6
over the macros, which the estimate cannot hold.

Not run: detailed routing and extraction of the variant, so its RC check is
unknown.
