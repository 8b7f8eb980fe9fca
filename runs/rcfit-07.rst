rcfit-07: the RC check on route-08, and via resistance in the extraction
=======================================================================

This run checks and fits the layer RC on ``route-08``, the newest routed
block, of the flow after release 1.0. Its global-routed database
``groute.odb`` (sha256 acd95c311cd9c427) and routed database ``route.odb``
(sha256 f35a3657e3b38a99) were copied from build10 into the run's own build
folder. ``route-08`` has no repair-stage database, so ``route.odb`` is the
routed block, and both databases hold the same masters (``estimate: 0
instances given the routed block's master``). Every step ran on 3 threads,
with ``S`` the run's build folder::

   make rc-check FLOW_BUILD=$S/flow RCFIT_BUILD=$S/r08 RCFIT_THREADS=3 \
     RCFIT_ROUTED=$S/flow/route.odb RCFIT_GROUTED=$S/flow/groute.odb \
     RCFIT_RC=<the rcfit-06 file>
   make rc-fit <the same variables> RCFIT_RUN=rcfit-07 RCFIT_BLOCK=route-08
   make rc-check <the same variables>

The fit and the last check use the same block, so that check is in-sample.
The held-out check used ``route-05``'s final and global-routed databases from
build06 in the same way, with ``RCFIT_BUILD=$S/r05``.

Via resistance in the extraction
--------------------------------

The first check on ``route-08`` found 136 of 500 paths beyond 5%, from -9.71%
to +9.28%, most of them low. The fit then reported the routed vias at the
values that ``rcfit-06`` had given the estimate's vias (V1 9.40 ohm, V3
61.95 ohm), where ``route-05`` had shown 17.72 and 18.31 ohm. OpenRCX takes
each via's resistance from the cut layers of the database, since the
platform's rules hold none. Global route sources ``flow/layer_rc.tcl``, and
``set_layer_rc`` writes its values into the technology, which every later
database carries:

.. list-table::
   :header-rows: 1

   * - database
     - V1
     - V2
     - V3
     - V4
     - V5
     - V6
   * - ``cts.odb`` of route-08 (ohm)
     - 17.2
     - 17.2
     - 17.2
     - 11.8
     - 11.8
     - 8.2
   * - ``route.odb`` of route-08 (ohm)
     - 9.10
     - 40.63
     - 61.39
     - 38.49
     - 35.48
     - 45.02

The routed block has 2.1 to 4.6 times the estimate's vias on V2 to V6, and
its extraction charged each of them 2.4 to 5.5 times the platform's
resistance. The extraction step now loads the platform's ``setRC.tcl``
before it extracts and reports the values it used::

   extract: via resistance from .../platforms/asap7/setRC.tcl, ohm: V1 17.20, V2 17.20, V3 17.20, V4 11.80, V5 11.80, V6 8.20, V7 8.20, V8 6.30

The repair stage's extraction and the views' SPEF read databases that carry
the same values, and neither resets them. The extracted session of the check shows what this did
to ``route-08``, which the repair stage had timed at +10.0 ps of setup at SS:

.. list-table::
   :header-rows: 1

   * - via resistance of the extraction
     - worst setup slack at SS, func
   * - from ``route.odb`` (as in the repair stage)
     - +10.0 ps
   * - platform's ``setRC.tcl``
     - +70.0 ps

The repair stage's swaps, its setup figure and its hold miss on
``scan_in[6]`` therefore rest on inflated via resistance. Hold was not timed
again here.

The check with the layer RC of rcfit-06
----------------------------------------

With the platform's vias in the extraction, the file that ``route-08`` was
built with leaves 126 of 500 paths beyond 5%, every one of them high::

   rc-check: error of the estimated data-path delay: mean +1.96%, mean magnitude 3.03%, from -4.15% to +10.14%
   rc-check: worst +10.14%: estimated 960.0 ps, extracted 871.6 ps, adm_flow[2]$_DFF_P_/CLK to u_regs.event_count[155]$_SDFFE_PP0P_/D
   rc-check: FAIL 126 of 500 paths are more than 5% off the extracted delay

A miss is put down to M6 over set B when it is high and one of its nets has at
least 1 um of routed M6 over ``u_bank_b0`` to ``u_bank_b3``, and to vias when
it is low and its routed vias carry more than 1.15 times the estimate's via
resistance. The extraction step now writes each net's M6 length over these
macros (column ``M6_over_banks``), and ``paths.tsv`` carries the estimated
and extracted slack of each path.

.. list-table::
   :header-rows: 1

   * - cause
     - misses
     - paths
   * - M6 over set B
     - 26
     - ``slot_shift[0]`` to ``entry_target``, ``w3_slots`` and ``entry_word``,
       +5.0% to +7.2%
   * - vias
     - 0
     -
   * - other
     - 100
     - 82 from ``place_insert``, most of them to ``ahead_word``,
       ``entry_at_ptr``, ``lag`` and ``place_limit``, 12 from ``adm_flow``,
       5 in ``u_gap`` and 1 from ``slot_shift[0]``

The ``place_insert`` paths share two nets that run 75 and 77 um on M6 just
north of the south macro row (y 45.0 um, the row ends at 44.16 um), estimated
at 20.1 and 21.2 fF against 17.0 and 17.3 fF extracted. The worst paths, from
``adm_flow[2]`` to ``u_regs.event_count``, carry net ``_054701_`` with 67 um
of M5 at 13.4 fF estimated against 8.9 fF extracted. These are sparse wires
with little coupling, the cause that ``rcfit-05`` found on M4.

The fit on route-08
-------------------

``make rc-fit`` fitted 82,304 signal nets of ``route-08`` with the method of
``rcfit-06``. Its layer values are these, with M1 on the platform's values
as before:

.. list-table::
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - C rcfit-07 (fF/um)
     - C rcfit-06 (fF/um)
   * - M2
     - 29.75
     - 0.1587
     - 0.1712
   * - M3
     - 31.29
     - 0.1644
     - 0.1651
   * - M4
     - 18.00
     - 0.2285
     - 0.2241
   * - M5
     - 18.99
     - 0.1705
     - 0.1755
   * - M6
     - 11.87
     - 0.2032
     - 0.2115
   * - M7
     - 12.51
     - 0.1877
     - 0.1851

The estimate's vias are 8.99, 39.18, 61.13, 34.53, 34.82 and 42.41 ohm for V1
to V6. Of the fitted nets, 324 carry 3,845.8 um of M6 over the set B macros,
and the fit overestimates their capacitance by 11.4% in total.

Leaving those 324 nets out of the capacitance fit was tried, so that M6 would
describe the wire away from the macros. It raised M6 to 0.2124 and M7 to
0.1974 fF/um, and the check went from 20 to 98 misses. Of these, 14 crossed
set B, and the misses away from the macros rose from 9 to 84. The nets
therefore stay in the fit.

The file in the flow names the block by its run and the sha256 of both
databases, and the platform's file as ``$FLOW_HOME/platforms/asap7/setRC.tcl``.
Its in-sample check::

   rc-check: error of the estimated data-path delay: mean +1.02%, mean magnitude 2.50%, from -5.30% to +10.10%
   rc-check: worst +10.10%: estimated 940.9 ps, extracted 854.6 ps, adm_flow[2]$_DFF_P_/CLK to u_regs.event_count[156]$_SDFFE_PP0P_/D
   rc-check: FAIL 20 of 500 paths are more than 5% off the extracted delay

.. list-table:: The check on route-08
   :header-rows: 1

   * - layer RC
     - vias of the extraction
     - beyond 5%
     - M6 over set B
     - vias
     - other
     - mean magnitude
     - range
   * - ``rcfit-06``
     - from ``route.odb``
     - 136
     - 11
     - 11
     - 114
     - 3.68%
     - -9.71% to +9.28%
   * - ``rcfit-06``
     - platform
     - 126
     - 26
     - 0
     - 100
     - 3.03%
     - -4.15% to +10.14%
   * - route-08 fit, set B M6 nets left out
     - platform
     - 98
     - 14
     - 0
     - 84
     - 2.86%
     - -4.58% to +10.25%
   * - ``rcfit-07`` (flow)
     - platform
     - 20
     - 11
     - 2
     - 7
     - 2.50%
     - -5.30% to +10.10%

The first row classes its low misses with the platform's via values, so its
split is only a guide.

M6 over the set B macros on the extracted block
-----------------------------------------------

The paths among the 500 that have at least 1 um of M6 over a set B macro fall
into three groups. The figures are those of the ``rcfit-06`` check, the layer
RC that ``route-08``'s global route used, on the extraction with the
platform's vias.

.. list-table::
   :header-rows: 1

   * - paths
     - M6 over set B
     - error
     - estimated slack
     - extracted slack
   * - 21 from ``writeback_entry[0]`` to the write data of ``u_bank_b2``
     - 16.7 to 25.5 um
     - -4.15% to -0.02%
     - +72.6 to +130.3 ps
     - +70.6 to +134.3 ps
   * - 5 from ``scrub_word[42]`` to ``u_bank_b2`` and ``u_bank_b0``
     - 3.5 to 16.7 um
     - +0.58% to +2.85%
     - +98.6 to +136.9 ps
     - +126.2 to +139.8 ps
   * - 28 from ``slot_shift[0]`` to ``entry_target``, ``w3_slots`` and
       ``entry_word``
     - 4.5 to 33.4 um
     - +4.66% to +7.22%
     - +126.7 to +138.1 ps
     - +197.9 to +223.1 ps

Only the ``slot_shift[0]`` paths are estimated slow, and they have about 200
ps of setup slack on the extracted block. The ``writeback_entry[0]`` paths
cross ``u_bank_b2`` because the set B pins face east, away from the band.
They are estimated within 5% and set the block's extracted worst slack
(+70.6 ps against +70.0 ps for the block). On ``route-05`` as well, the
worst extracted path crosses ``u_bank_b2`` on M6 (below).

Global route with M6 kept off the set B macros
----------------------------------------------

``flow/scripts/macro_obstruct.tcl`` puts an M6 obstruction over the bounding
box of each of ``u_bank_b0`` to ``u_bank_b3``. A scratch copy of
``groute.tcl`` sourced it right after ``set_routing_layers``, and the stage
ran by hand from ``route-08``'s ``cts.odb`` with the flow's settings and an
override of 3 threads, once with the fit that leaves the set B M6 nets out
and once with the ``rcfit-07`` file. A third run with the ``rcfit-07`` file
and no obstruction gives the comparison. The obstructions are kept in
``groute.odb`` (4 M6 obstructions read back), so detailed routing sees them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcfit-07``, no obstruction
     - ``rcfit-07``, obstruction
     - set B M6 nets left out, obstruction
   * - M6 resources
     - 864,439
     - 788,496
     - 788,496
   * - overflow, every layer
     - 0
     - 0
     - 0
   * - setup WNS after global route
     - +72.0 ps
     - +61.9 ps
     - +65.6 ps
   * - after repair rounds 1 and 2
     - +60.4, +69.6 ps
     - +69.0, +69.0 ps
     - +66.0, +68.1 ps
   * - hold after round 2 at SS and FF
     - +21.4, +20.0 ps
     - +37.2, +20.0 ps
     - +37.6, +20.0 ps
   * - hold buffers, rounds 1 and 2
     - 709 + 153
     - 781 + 170
     - 762 + 182
   * - loss from the tree stage (margin 75 ps)
     - 72.2 ps
     - 72.8 ps
     - 73.7 ps
   * - stage time
     - 513 s
     - 602 s
     - 549 s

With either file the five worst paths after repair run from
``writeback_entry[0]`` to the write data of ``u_bank_b2`` (+69.0 to +76.7 ps
with the obstruction). The obstruction with the ``rcfit-07`` file::

   groute: after global route, setup wns 61.9 ps, tns 0.0 ps at SS, hold 10.0 ps at SS, hold 3.7 ps at FF
   groute: after repair round 1, setup wns 69.0 ps, tns 0.0 ps at SS, hold 36.6 ps at SS, hold 14.8 ps at FF
   groute: after repair round 2, setup wns 69.0 ps, tns 0.0 ps at SS, hold 37.2 ps at SS, hold 20.0 ps at FF
   report: setup loss from cts 72.8 ps against a margin of 75 ps

The three ways out compare as follows on ``route-08``:

.. list-table::
   :header-rows: 1

   * - way
     - check (``rcfit-07``, 20 misses)
     - setup
   * - (a) M6 obstructed over ``u_bank_b0`` to ``u_bank_b3`` before global
       route
     - the 11 misses over set B go, 9 stay, provided the detoured
       ``writeback_entry[0]`` paths (-5.30% to -0.88% today) stay within 5%
     - -0.6 ps at global route after repair on the ``rcfit-07`` file (-5.4
       ps on the ``rcfit-06`` file in ``groute-01``), 89 more hold buffers.
       The extracted block should follow, since the detoured paths are
       estimated within 5%.
   * - (b) set B M6 wire left out of the fit
     - 98 misses, measured
     - no change to routing, higher M6 and M7 values for every later estimate
   * - (c) set B facing the band, with its pins reached through channels that
       cross no macro
     - as (a) at best
     - removes the 16.7 um crossing of each ``writeback_entry[0]`` net
       instead of rerouting it, but puts macro pins into the gap between sets
       A and B, which the floorplan keeps free of them. It needs a run from
       the floorplan on and was not estimated further.

Held-out check on route-05
--------------------------

The ``rcfit-07`` file was checked on ``route-05`` (global-routed sha256
56a3c6f20cdbcc08, final 34b021541c9ed5cb), which the fit did not use::

   rc-check: error of the estimated data-path delay: mean -1.60%, mean magnitude 2.26%, from -5.72% to +4.48%
   rc-check: worst -5.72%: estimated 875.9 ps, extracted 929.0 ps, u_calendar.writeback_entry[1]$_DFFE_PP_/CLK to u_calendar.u_bank_b2.u_macro/wd_in[53]
   rc-check: FAIL 1 of 500 paths are more than 5% off the extracted delay

The ``rcfit-06`` file, fitted on ``route-05`` itself, left 2 there. The one
miss crosses ``u_bank_b2`` with 16.7 um of M6 and is estimated low. The
block's worst extracted path, from ``writeback_entry[0]`` to ``wd_in[51]`` of
``u_bank_b2`` at +16.9 ps (the figure of ``signoff-06``), crosses it as well
and is estimated 3.91% fast.

``make rc-check-detects`` on ``route-05`` scaled the file by 1.5 and failed
as it should::

   rc-check: FAIL 500 of 500 paths are more than 5% off the extracted delay
   rcfit: rc-check caught the scaled layer RC

Choice
------

The choice is (a). It takes the wire of every miss over set B on
``route-08`` off the macros, and it costs 0.6 ps of setup after repair at
global route with the same layer RC, with no overflow. Leaving the wire out of the fit (b) was measured and is worse, and
(c) gives up the floorplan's pin-free gap for a gain that only a full run
could show. To take it into the flow, add this line to
``flow/scripts/groute.tcl`` right after ``set_routing_layers``::

   source [file join $scripts macro_obstruct.tcl]

The layer RC stays the per-net fit with all nets, because it leaves 20 misses
on ``route-08`` and 1 on the held-out ``route-05``. It should be fitted again
on the first routed block with the obstruction.

Open and not checked
--------------------

- The requirement is not met. ``route-08`` misses 20 of 500 paths with its
  own fit, 11 over set B and 9 on sparse M4 and M5 wire or vias, and
  ``route-05`` misses 1.
- The obstruction was run through global route only. Detailed routing and
  extraction of that block, and its RC check, were not run, so the cost on
  the ``writeback_entry[0]`` paths that set the extracted worst slack is
  estimated, not measured.
- The repair stage's extraction and the views' SPEF took the via
  resistance of the database in this run. Since commit 8284c28 global route
  saves the platform's values and both extractions load them before
  extracting, which no run has exercised yet.
- Hold on ``route-08`` with the platform's vias and the floorplan of (c) were
  not run.
