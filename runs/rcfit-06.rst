rcfit-06: layer RC tuned on path delay
======================================

This run changes how ``make rc-check`` pairs the two sides, fits the via
resistance to the estimate's vias and adds a step to ``make rc-fit`` that tunes
the per-layer values on the delay of the worst setup paths. The fit used
``route-05`` only: the global-routed block of build06 (sha256 56a3c6f2) and its
routed block (sha256 34b02154), extracted again in the run's own build folder.
Note that ``build05/flow`` holds copies of the ``route-04`` databases (the same
sha256 as ``build/flow``), so the ``route-05`` databases were taken from
build06, where the ``rcfit-05`` record found them. ``route-04`` (groute.odb
095da1b5, routed block b3001124) was not used by this fit and is the held-out
block. The values of ``rcfit-04`` had been fitted on it. ``route-06`` had no
final database when this record was written, so it was not checked.

Every step ran in its own build folder (``S=/var/cache/foglia_ccp/s8/rcfit``)
with one thread, for example on ``route-05`` (``B=/var/cache/foglia_ccp/build06/flow``)::

   make rc-check FLOW_BUILD=$S/flow RCFIT_BUILD=$S/r05 RCFIT_THREADS=1 \
     RCFIT_ROUTED=$B/final/foglia_ccp.odb RCFIT_GROUTED=$B/groute.odb

Pairs timed on the estimate's pins
----------------------------------

The extracted session now times each pair from its launch pin through every
pin of the estimate's path to its endpoint, so that both sides time the same
path. The worst path of every endpoint is found in one search, and where it
already passes the estimate's pins it is used as it is. Only the other pairs
(69 to 100 of 500) are timed with ``-through``. The extracted step of
``route-04`` took 213 s on one thread, against 875 s in the ``rcfit-03``
check, which timed every pair with ``-from`` and ``-to``. A pair whose pins
form no path is a failure of the check. ``make rc-check-pins-detects`` puts a pin of another
launch's path into the first pair and was run once on ``route-05``::

   extracted: 500 pairs, 399 on the worst path of their endpoint, 100 timed through the estimate's pins, 1 without a path
   rc-check: FAIL pair 0 (u_calendar.writeback_entry[0]$_DFFE_PP_/CLK to u_calendar.u_bank_b2.u_macro/wd_in[51]): the extracted session finds no path through the estimate's pins
   rcfit: rc-check caught the pair without a path

Via resistance
--------------

The estimate places about half the routed vias on V2, a third or less on V3
to V6, and twice the routed count on V1, because it joins each pin to its
gcell centre. ``fit.py`` therefore fits each cut on its own, as the ratio of
the routed vias' resistance (routed count times the resistance fitted on the
routed wire) to the estimate's via count on the same nets, weighted like the
capacitance fit. A joint fit of the six cuts per net was tried first and
dropped, because it traded one cut against another and gave 0 ohm for V6.

.. list-table::
   :header-rows: 1

   * - cut
     - routed vias
     - estimated vias
     - R routed (ohm)
     - R in the estimate (ohm)
   * - V1
     - 255,882
     - 498,223
     - 17.72
     - 9.10
   * - V2
     - 476,891
     - 224,861
     - 18.30
     - 40.63
   * - V3
     - 128,134
     - 37,869
     - 18.31
     - 61.39
   * - V4
     - 32,454
     - 11,799
     - 12.71
     - 38.49
   * - V5
     - 19,371
     - 7,029
     - 12.62
     - 35.48
   * - V6
     - 3,094
     - 730
     - 8.93
     - 45.02

Tuning on path delay
--------------------

``make rc-fit`` now writes the per-net fit to ``tune/per_net.tcl`` in the
build folder, selects the 500 worst paths of the estimate with it, times them
in the extracted session on the estimate's pins, and estimates them again 18
times with one value raised by 10% (R and C of M2 to M7, R of V1 to V6).
``tune.py`` takes each path's delay as linear in the 18 values and chooses
them within 25% of the per-net fit: first the fewest paths beyond 5%, then
the smallest worst error, and among results within 0.5% of that worst error
the one nearest the per-net fit. The last rule was added because the search
for the least worst error alone moved 11 of the 18 values by more than 15%,
4 of them to the edge of the band (M2 R +25%, M2 C -25%, M6 C +25%, V3
+25%), for 0.5% of worst error. That file
passed its own block but brought a path outside the fitted 500 to +5.78% in
the check of ``route-05``.

``flow/layer_rc.tcl`` was written by ``make rc-fit RCFIT_RUN=rcfit-06
RCFIT_BLOCK=route-05`` with the ``route-05`` settings above::

   rc-fit: route-05, per-net fit: 2 of 500 beyond 5% (0 low, 2 high), mean -0.90%, from -4.62% to +5.10%
   rc-fit: route-05, least worst error (linear model): 0 of 500 beyond 5% (0 low, 0 high), mean -0.72%, from -3.56% to +3.56%
   rc-fit: route-05, tuned, nearest the per-net fit within 0.5% of that worst error (linear model): 0 of 500 beyond 5% (0 low, 0 high), mean -1.24%, from -4.05% to +4.06%
   rc-fit: wrote flow/layer_rc.tcl

Its values are identical to those of an earlier run of the same steps, and
``make rc-check`` gave the same lines with either file on both blocks. The
tuning
changes two values, M2 C from 0.1712 to 0.1565 fF/um (-8.6%) and M6 C from
0.2115 to 0.2314 fF/um (+9.4%), and M5 C by -0.7%. The linear model gave -4.05% to +4.06% on ``route-05``, and the check gave -4.13% to +4.07%.

Results
-------

The first table is the check on its own selection of 500 paths, which
changes with the layer RC. The second keeps the 500 pairs that the
``rcfit-04`` values select on each block, with their extracted delays on the
estimate's pins, and estimates them with each file.

.. list-table:: ``make rc-check``, own selection
   :header-rows: 1

   * - block
     - layer RC and check
     - beyond 5%
     - mean
     - mean magnitude
     - range
   * - route-05
     - ``rcfit-04``, endpoints' worst paths (``rcfit-05``)
     - 30 (24 low, 6 high)
     - -1.88%
     - 3.12%
     - -7.04% to +6.85%
   * - route-05
     - ``rcfit-04``, estimate's pins
     - 28 (22 low, 6 high)
     - -1.86%
     - 3.11%
     - -7.04% to +6.85%
   * - route-05
     - per-net fit with via fit
     - 2 (2 high)
     - -0.90%
     - 1.93%
     - -4.62% to +5.10%
   * - route-05
     - tuned (``rcfit-06``)
     - 0
     - -1.29%
     - 2.06%
     - -4.13% to +4.07%
   * - route-04
     - ``rcfit-04``, endpoints' worst paths (``rcfit-04``)
     - 10 (10 high)
     - -1.40%
     - 2.60%
     - -4.43% to +9.13%
   * - route-04
     - ``rcfit-04``, estimate's pins
     - 10 (10 high)
     - -1.40%
     - 2.60%
     - -4.43% to +9.07%
   * - route-04
     - per-net fit with via fit
     - 10 (10 high)
     - -0.56%
     - 1.85%
     - -2.94% to +10.11%
   * - route-04
     - tuned (``rcfit-06``)
     - 29 (29 high)
     - -0.24%
     - 1.39%
     - -3.01% to +10.69%

.. list-table:: The same 500 pairs per block, those of ``rcfit-04``
   :header-rows: 1

   * - block
     - layer RC
     - beyond 5%
     - mean
     - mean magnitude
     - range
   * - route-05
     - ``rcfit-04``
     - 28 (22 low, 6 high)
     - -1.86%
     - 3.11%
     - -7.04% to +6.85%
   * - route-05
     - per-net fit with via fit
     - 9 (9 high)
     - -0.49%
     - 2.13%
     - -4.62% to +7.24%
   * - route-05
     - tuned (``rcfit-06``)
     - 6 (6 high)
     - -0.90%
     - 2.18%
     - -4.13% to +7.08%
   * - route-04
     - ``rcfit-04``
     - 10 (10 high)
     - -1.40%
     - 2.60%
     - -4.43% to +9.07%
   * - route-04
     - per-net fit with via fit
     - 10 (10 high)
     - -0.37%
     - 1.91%
     - -2.94% to +10.11%
   * - route-04
     - tuned (``rcfit-06``)
     - 10 (10 high)
     - -0.10%
     - 1.40%
     - -3.01% to +10.69%

The check lines of ``flow/layer_rc.tcl`` on ``route-05`` and ``route-04``::

   rc-check: error of the estimated data-path delay: mean -1.29%, mean magnitude 2.06%, from -4.13% to +4.07%
   rc-check: worst -4.13%: estimated 891.4 ps, extracted 929.8 ps, u_calendar.writeback_entry[1]$_DFFE_PP_/CLK to u_calendar.u_bank_b2.u_macro/wd_in[53]
   rc-check: PASS every one of 500 paths is within 5% of the extracted delay

   rc-check: error of the estimated data-path delay: mean -0.24%, mean magnitude 1.39%, from -3.01% to +10.69%
   rc-check: worst +10.69%: estimated 1050.1 ps, extracted 948.7 ps, u_calendar.writeback_rr[4]$_SDFFE_PP0P_/CLK to u_calendar.writeback_flow[8]$_DFFE_PP_/D
   rc-check: FAIL 29 of 500 paths are more than 5% off the extracted delay

The via fit removed the 22 low misses of ``route-05`` on either set of pairs.
On the ``rcfit-04`` pairs of ``route-05`` the tuned file still leaves 6 high
misses, 5 of them the ``slot_shift[2]`` paths over ``u_bank_b2`` and
``u_bank_b3`` and one from ``recip7[1]``. Its own selection passes, and it
holds 8 ``slot_shift[2]`` paths (at most +3.14%) against 30 in the selection
of ``rcfit-04``. On ``route-04`` the ten ``writeback_rr[4]`` paths over
``u_bank_b0`` stay high with every file.
The tuned file raises M6 C, which ``route-05`` favours. On ``route-04`` this
makes the path from ``slot_shift[2]`` the estimate's worst path into 19
``entry_at_ptr`` endpoints, in place of a longer path from ``slot_shift[0]``,
and these 19 paths lie between +5.90% and +6.32%. On the ``slot_shift[0]``
paths of the ``rcfit-04`` selection the same file is within 5%. The check
times the estimate's worst path, so a value that raises over-estimated wire
also moves the check onto the paths that use it.

``make rc-check-detects`` on ``route-05``, with the tuned file scaled by
1.5, still fails on the delay limit::

   rc-check: error of the estimated data-path delay: mean +23.68%, mean magnitude 23.68%, from +17.87% to +31.86%
   rc-check: FAIL 500 of 500 paths are more than 5% off the extracted delay
   rcfit: rc-check caught the scaled layer RC

Macros and one value a layer
----------------------------

The high misses over the macros (``writeback_rr[4]`` over ``u_bank_b0``,
``slot_shift[2]`` over ``u_bank_b2`` and ``u_bank_b3``) cannot be met with one
value a layer within a physically sensible band. To show this, ``tune.py``
was given the trial estimates of the ``rcfit-04`` pairs of ``route-04`` as a
second block, around the same per-net fit (a one-off run, outside
``make rc-fit``). The linear model gives these least counts within 25% of the
per-net fit:

.. list-table::
   :header-rows: 1

   * - paths used
     - route-05 beyond 5%
     - route-04 beyond 5%
     - route-04 worst
   * - route-05 and route-04
     - 0
     - 10
     - +7.51%
   * - route-04 alone
     - 13 (all low)
     - 7
     - +6.77%

Only with a band of 50% (M3 C +50%, M2 C -34%, V1 -50%, far outside what
the extraction supports) does the model bring both blocks to one miss each.
M6 over the macros has about half the capacitance of M6 over the rows, so
the estimate needs a separate value for wire over the macros, or the flow
must keep the calendar's signal nets off M6 over the banks.

Open and not checked
--------------------

The requirement is not met. The tuned file passes ``route-05``, the block it
was fitted on, and fails the held-out ``route-04`` with 29 paths, against 10
with the per-net fit. It is written to ``flow/layer_rc.tcl``, which the flow
loads from global route on, so the next layout uses it. The tuning sees only
the paths of one selection, and a second round on the paths that the tuned
values select was not tried. ``route-06`` had no final database and was not
checked. M1 has no routed signal wire and keeps the platform's values.
