route-12: main from an empty build folder, with the shift constraints and the stage hashes corrected
===================================================================================================

This run builds the layout that carries the shift constraints which time
every register, the cts stage hash that names ``repair.tcl``, the mirroring
of placement and of the cts stage in a child session (Foglia-CCP design
review, L16) and the held wiring of the repair stage as STRIPE boxes (L17).
``make -j3 layout`` started at 21:01:51 UTC in a fresh clone at commit
46147c7, whose ``build/`` was a link to the empty folder ``build16``. The
machine had no earlier build folder. At 21:30, while the cts stage ran, the
clone was moved forward to commit 2e0cec1; the commits between change no
input of the stages that had run or were running (synthesis to the cts
stage), and every later stage ran at 2e0cec1. Detailed routing ran on the
14 threads that the layout settings give.

Stages to the cts stage
-----------------------

``synth.v`` (9ef02a2c...), ``tree.odb`` (bfbe643b...) and ``stitch.odb``
(01226faf...) have the sha256 that ``rebuild-02`` recorded for release
1.1's. ``place.odb`` (db813f58...) and ``cts.odb``
(943250c9...) are those of the changed stages in ``mirror-01``, on another
machine: the mirroring in a child session repeats there. The cts stage::

   cts: 6812 same-leaf scan inputs, hold buffers 5846 at 18 ps, 2723 at 27 ps, 20 from the scan inputs at 50 ps
   cts: 31849 cells mirrored in a session of their own
   cts: legal, setup wns 135.7 ps, tns 0.0 ps at SS, hold 38.5 ps at SS, hold 15.7 ps at FF
   cts: done in 641.831 s

Global route
------------

::

   groute: after global route, setup wns -36.6 ps, tns -236.7 ps at SS, hold 36.6 ps at SS, hold 6.9 ps at FF
   groute: setup target 60.7 ps, cts ended at 135.7 ps with a margin of 75 ps
   groute: after repair round 1, setup wns 49.5 ps, tns 0.0 ps at SS, hold 39.6 ps at SS, hold 16.3 ps at FF
   groute: after repair round 2, setup wns 61.0 ps, tns 0.0 ps at SS, hold 40.1 ps at SS, hold 18.0 ps at FF
   groute: 563 of 84330 cells are SLVT, 0.7%
   groute: done in 930.419 s

Global route had no overflow on any layer (23.93% of the resources used).
These are the figures of ``rebuild-02``'s global route.

The cts stage hash
------------------

In a scratch clone of 2e0cec1 whose build folder held hard links to
``build16``'s files after the cts stage, with one comment line appended to
``flow/scripts/repair.tcl``::

   $ make -pqn | grep "^build/flow/hash/cts.sha256:"
   build/flow/hash/cts.sha256: build/flow/stitch.odb flow/scripts/cts.tcl flow/scripts/repair.tcl flow/scripts/mirror.tcl flow/scripts/mirror_run.tcl flow/scripts/common.tcl flow/settings.tcl flow/scripts/load.tcl build/flow/platform/platform.tcl flow/settings_layout.tcl constraints/foglia_ccp_func.sdc FORCE
   $ sha256sum -c <build16's build/flow/hash/cts.sha256>
   flow/scripts/repair.tcl: FAILED
   (the ten other inputs OK)
   $ make build/flow/hash/cts.sha256
   flow: inputs of cts changed
   $ make -n build/flow/cts.odb | grep -c flow/scripts/cts.tcl
   2

``make -n`` alone lists every stage's recipe from the platform on after
any change, because each stage hash is a forced target whose recipe
decides by content; the hash step and ``sha256sum -c`` are what show that
the cts stage now follows ``repair.tcl``. The layout stages hash
``foglia_ccp_func.sdc`` only, the one set of constraints that they read.

Detailed routing
----------------

Detailed routing ran from 21:53 UTC for 7,835 s (2 h 11 min) and left 19
violations; the passes ended with 31,026, 7,239, 6,703, 400, 51, 32, 23, 19
and 19 (the last on the stubborn tiles)::

   route: 19 violations after detailed routing
   route: done in 7835.091 s

The repair stage
----------------

Of the 19 markers, 5 named only an M6 obstruction and a net and were
dropped with the obstructions, 5 were cleared by dropping a rail stack, and
9 lay on 6 signal nets. The scratch session, which now holds the other nets
as STRIPE boxes (L17), rerouted them, and the tiled check of the spliced
wiring found no new marker, so one round cleared them all. The delay buffer
of L15 was then put in, and its reroute too added no marker (on ``route-11``
the same reroute had made one corner-spacing marker against a held net and
needed a second attempt)::

   eco: 9 markers left for rerouting, on 6 signal nets
   eco_route: 84565 nets compared, every held net kept its wiring
   eco: 6 nets of markers_1 routed with no violation in 205.2 s, 130.1 s of it in the router
   eco: check_drc on 39 tiles of markers_1: 260 markers before, 245 after, 0 of them new, in 156.7 s
   eco: round 1 rerouted 6 nets, no marker left
   eco: on the extracted block, setup wns 36.9 ps, tns 0.0 ps at SS, hold 39.9 ps at SS, hold 16.1 ps at FF
   eco: 0 cells swapped to another threshold voltage
   eco: 0 endpoints below 10 ps of hold at SS
   eco: 0 endpoints below 10 ps of hold at FF
   eco: 2 nets of skew routed with no violation in 88.0 s, 16.8 s of it in the router
   eco: check_drc on 3 tiles of skew: 7 markers before, 7 after, 0 of them new, in 16.7 s
   eco: after the clock delay, setup wns 36.9 ps, tns 0.0 ps at SS, hold 39.9 ps at SS, hold 16.1 ps at FF
   eco: done in 774.001 s

``route-10``'s first repair stage and ``rebuild-02``'s, with markers on
real nets too, had stopped in the cascade of L17.
