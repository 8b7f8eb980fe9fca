rebuild-02: make signoff at the release 1.1 commit from an empty build folder
=============================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit
493609a, the release 1.1 commit, whose ``build/`` was a link to an empty
folder. Detailed routing ran on the 8 threads that the settings give. The
command started at 06:57 UTC and ended at 11:33 UTC (4 h 35 min 50 s) with
make's status 2: the repair stage stopped with an error, so no GDS, views or
sign-off run came from it.

Stages
------

The databases of synthesis, the scan swap, the floorplan, taps, the power
grid, both placement stages, the tree and stitching have the sha256 of
release 1.1's (``synth.v`` 9ef02a2c..., ``place.odb`` a17951c5...,
``tree.odb`` bfbe643b..., ``stitch.odb`` 01226faf... were compared with
``route-11``'s build folder). The cts stage's database differs from
``route-10``'s in the orientation of four tree buffers (Foglia-CCP runs,
``mirror-01``; Foglia-CCP design review, L16), and every stage after it
then differs:

::

   groute: after global route, setup wns -36.6 ps, tns -236.7 ps at SS, hold 36.6 ps at SS, hold 6.9 ps at FF
   groute: after repair round 2, setup wns 61.0 ps, tns 0.0 ps at SS, hold 40.1 ps at SS, hold 18.0 ps at FF
   route: 13 violations after detailed routing
   route: done in 8557.92 s

``route-10`` read -43.6 ps before repair and 60.9 ps after three rounds,
and its detailed route left 2 violations. Global route had no overflow.

Repair stage
------------

Of the 13 markers, 7 named only an M6 obstruction and a net and were
dropped with the obstructions; 6 lay on 3 signal nets. Each reroute in the
scratch session was clean, but the tiled check of the spliced wiring found
new corner-spacing markers with held nets each time, and each further
attempt took more nets:

::

   eco: check_drc on 24 tiles of markers_1: 143 markers before, 140 after, 3 of them new, in 108.6 s
   eco: check_drc on 27 tiles of markers_1_again1: 163 markers before, 165 after, 8 of them new, in 146.4 s
   eco: round 1 left 1 markers, 15 signal nets for the next round
   eco: check_drc on 41 tiles of markers_2_again1: 225 markers before, 255 after, 30 of them new, in 253.3 s
   eco: round 2 left 6 markers, 60 signal nets for the next round
   eco: the scratch route of markers_3 left 3 violations on 60 nets, see build/flow/reports/eco_markers_3_drc.rpt
   Error: eco.tcl, 208 eco: 3 markers left after 3 rounds of rerouting

This is the fault that stopped ``route-10``'s first repair stage (Foglia-CCP
runs, ``route-10``, Repair stage): a spliced reroute passes corner-spacing
markers on to the held nets next to it. The released block needed no
reroute, as its detailed route left only markers at the obstructions. The
cause of the new markers in the scratch session's wiring was not found in
this run (finding L17).

Beside this run, the machine ran the drc draws of ``drc-01`` and the stage
runs of ``mirror-01``.
