eco-01: hold buffers routed with every other wire held
======================================================

This run repeats the repair stage of ``route-08`` on its routed block. The
build folder was a plain copy of route-08's, and ``ECO_THREADS=4 make eco``
ran in a clone of commit 38c32e5 with the new ECO route in its working tree,
started at 17:51 UTC. Make found every stage up to detailed routing
unchanged by its input hashes and ran the repair stage only, which wrote
``eco.odb`` after 715 s.

ECO route in a scratch session
------------------------------

In ``route-08`` the reroute of the hold buffers' 17 nets sent the router
over the whole block, because every net kept its guides, and its first pass
left 559 violations after 34 min. The repair stage now routes changed nets
in a scratch OpenROAD session of their own (``eco_route.tcl``). The stage
writes the block as DEF, and the scratch session reads it with the kit's
LEFs, turns every other net into special wiring, so that the router can
neither move nor rip up a held wire, and removes every cell more than 10 um
from the changed nets' cells, because pin access over the whole block takes
about 5 min on 14 threads. It then runs global route, which sees only the
changed nets, and detailed routing, and checks that every routed net stays
inside its window of cells. The stage splices the new wiring into its own
database from the scratch session's DEF and compares the wiring of every
held net, segment by segment and via by via, before and after. A crash, a
violation, a net that leaves its window or any change to a held net stops
the stage with an error. ``ECO_THREADS`` sets the thread count of the stage
and of the router, which default to ``threads`` and ``route_threads`` of the
settings.

As in ``route-08``, the stage made 12 swaps and inserted 9 hold buffers, and
the 17 nets routed clean in the router's third pass (39, 1 and 0
violations)::

   eco_route: 83631 nets held as 1864099 special shapes, 17 nets to route
   eco_route: 25591 cells kept near the changed nets, 64293 removed
   eco_route: scratch block ready in 65.3 s
   eco_route: routed in 218.8 s
   eco_route: 0 violations after routing
   eco_route: every routed net lies inside its window
   eco_route: 83648 nets compared, every held net kept its wiring
   eco: 17 nets of hold routed with no violation in 316.6 s, 218.8 s of it in the router

The windows of the 17 nets kept 25,591 cells, since the net from
``scan_in[6]`` runs in from the block's edge. Outside the stage, the routing
of every net in a DEF of ``eco.odb`` was compared with a DEF of
``route.odb``, and all 83,631 nets outside the 17 had the same routing text.

Timing after hold repair
------------------------

::

   eco: on the extracted block, setup wns 10.0 ps, tns 0.0 ps at SS, hold -18.5 ps at SS, hold -5.0 ps at FF
   eco: after the swaps, setup wns 16.6 ps, tns 0.0 ps at SS, hold -18.5 ps at SS, hold -5.0 ps at FF
   eco: after hold repair, setup wns 16.7 ps, tns 0.0 ps at SS, hold 15.4 ps at SS, hold 10.4 ps at FF
   eco: done in 715.176 s

.. list-table::
   :header-rows: 1

   * - repair stage
     - setup WNS at SS
     - hold at SS
     - hold at FF
     - reroute of the hold nets
   * - ``route-08`` (guides kept, whole-block route)
     - +16.6 ps
     - -18.5 ps
     - -5.0 ps
     - stopped in its second pass, 559 violations after the first
   * - ``eco-01`` (held wiring, scratch route)
     - +16.7 ps
     - +15.4 ps
     - +10.4 ps
     - 0 violations, 316.6 s

Check of the held-wiring comparison
-----------------------------------

``make eco-route-detects`` writes a DEF of ``route.odb``, clears the wiring
of one net that is listed as changed, writes a held net again from its own
DEF text, and then moves that held net's first point by 36 nm. The
comparison must pass the first two and fail the third::

   eco_planted: a change to the listed net alone passed
   eco_planted: the held net written again from its text passed
   eco_planted: caught the planted change: eco_route: 1 held nets changed wiring: _000001_ differs

Open and not checked
--------------------

- The reroute of detailed routing's markers uses the same procedure, but
  ``route-08`` left no marker, so that path and the DRT-1231 handling did not
  run.
- The router checked the new wires against the held wiring only inside the
  windows, and held nets are special wiring there, so the non-default
  spacing of clock nets was not applied to the new wires.
- No antenna check ran after the hold buffers' nets were routed in this
  run. The repair stage's check_antennas now runs after hold repair.
- The extraction session still reads ``threads`` (8) from the settings.
- The stage leaves three DEFs of about 97 MB each in ``eco_route`` of the
  build folder.
- No GDS, views or sign-off run were made from ``eco.odb``.
