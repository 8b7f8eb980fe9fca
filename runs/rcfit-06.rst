rcfit-06: per-cut via resistance for the global-route estimate
==============================================================

The flow loads ``flow/layer_rc.tcl`` from global route on, so every estimate
after it times wire with these values. This run fitted them on ``route-05``
only: the global-routed block of build06 (sha256 56a3c6f2) and its routed
block (sha256 34b02154), extracted again in the run's own build folder. Note
that ``build05/flow`` holds copies of the ``route-04`` databases, so the
``route-05`` databases were taken from build06. ``route-04`` (groute.odb
095da1b5, routed block b3001124, in ``build/flow``) was not used by the fit
and is the held-out block. ``route-06`` had no final database and was not
checked.

Every step ran with one thread in the run's own build folder
(``S=/var/cache/foglia_ccp/s8/rcfit``). On ``route-05``
(``B=/var/cache/foglia_ccp/build06/flow``) the commands were::

   make rc-fit FLOW_BUILD=$S/flow RCFIT_BUILD=$S/r05 RCFIT_THREADS=1 \
     RCFIT_ROUTED=$B/final/foglia_ccp.odb RCFIT_GROUTED=$B/groute.odb \
     RCFIT_RUN=rcfit-06 RCFIT_BLOCK=route-05
   make rc-check FLOW_BUILD=$S/flow RCFIT_BUILD=$S/r05 RCFIT_THREADS=1 \
     RCFIT_ROUTED=$B/final/foglia_ccp.odb RCFIT_GROUTED=$B/groute.odb

The check of ``route-04`` used ``RCFIT_BUILD=$S/r04`` and the databases of
``build/flow``.

Steps tried
-----------

Three changes were tried in turn. The first two are kept.

1. The check times each pair on the estimate's own pins. The extracted
   session takes the worst path of every endpoint in one search and times
   only the pairs whose worst path leaves the estimate's pins with
   ``-through`` (69 to 100 of 500). The extracted step of ``route-04`` took
   213 s against 875 s for the ``-from`` and ``-to`` pairs of ``rcfit-03``. A
   pair whose pins form no path fails the check, and
   ``make rc-check-pins-detects`` shows this on ``route-05`` with the pairs
   of the file the flow now carries::

      extracted: 500 pairs, 411 on the worst path of their endpoint, 88 timed through the estimate's pins, 1 without a path
      rc-check: FAIL pair 0 (u_calendar.writeback_entry[0]$_DFFE_PP_/CLK to u_calendar.u_bank_b2.u_macro/wd_in[51]): the extracted session finds no path through the estimate's pins
      rcfit: rc-check caught the pair without a path

2. ``fit.py`` fits each cut's resistance to the estimate's vias. The estimate
   joins each pin to its gcell centre, so it places about twice the routed
   count on V1 and a half to a quarter of it on V2 to V6. Each cut is given the
   routed vias' resistance of the same nets divided by the estimate's via
   count, weighted like the capacitance fit. A joint fit of the six cuts was
   tried first and dropped, because it gave 0 ohm for V6.

3. ``make rc-fit`` tuned the 18 per-net values (R and C of M2 to M7, R of V1
   to V6) within 25% on the delay of the 500 worst paths of ``route-05``. It
   passed ``route-05`` and raised the misses of the held-out ``route-04`` from
   10 to 29, so it overfits the fit block and was taken out of
   ``make rc-fit`` again.

.. list-table:: Via resistance on ``route-05``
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

Results
-------

Each row is ``make rc-check`` on its own selection of 500 paths, timed on the
estimate's pins. The rows of the ``rcfit-04`` values and of the tuned values
were run earlier in this run, and the rows of the per-cut via fit are those of
the file the flow now carries.

.. list-table::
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
     - per-net fit, per-cut vias (flow)
     - 2 (2 high)
     - -0.90%
     - 1.93%
     - -4.62% to +5.10%
   * - route-05
     - tuned, dropped
     - 0
     - -1.29%
     - 2.06%
     - -4.13% to +4.07%
   * - route-04 (held out)
     - ``rcfit-04``
     - 10 (10 high)
     - -1.40%
     - 2.60%
     - -4.43% to +9.07%
   * - route-04 (held out)
     - per-net fit, per-cut vias (flow)
     - 10 (10 high)
     - -0.56%
     - 1.85%
     - -2.94% to +10.11%
   * - route-04 (held out)
     - tuned, dropped
     - 29 (29 high)
     - -0.24%
     - 1.39%
     - -3.01% to +10.69%

The via fit removed the 22 low misses of ``route-05``. Its two misses are
paths of ``u_gap`` from ``gen_stage[6].diff[173]`` (+5.04% and +5.10%). The
ten misses of ``route-04`` are the paths from ``writeback_rr[4]`` over
``u_bank_b0`` (+8.70% to +10.11%), which stay high with every file. The tuned
values raised M6 C by 9.4%, which ``route-05`` favours. On ``route-04`` this
made the estimate's worst path into 19 ``entry_at_ptr`` endpoints start at
``slot_shift[2]``, and these paths lie between +5.90% and +6.32%.

The check lines of ``flow/layer_rc.tcl`` on ``route-05`` and ``route-04``::

   rc-check: error of the estimated data-path delay: mean -0.90%, mean magnitude 1.93%, from -4.62% to +5.10%
   rc-check: worst +5.10%: estimated 971.2 ps, extracted 924.1 ps, u_gap.gen_stage[6].diff[173]$_DFF_P_/CLK to u_gap.gen_stage[7].diff[187]$_DFF_P_/D
   rc-check: FAIL 2 of 500 paths are more than 5% off the extracted delay

   rc-check: error of the estimated data-path delay: mean -0.56%, mean magnitude 1.85%, from -2.94% to +10.11%
   rc-check: worst +10.11%: estimated 1044.6 ps, extracted 948.7 ps, u_calendar.writeback_rr[4]$_SDFFE_PP0P_/CLK to u_calendar.writeback_flow[8]$_DFFE_PP_/D
   rc-check: FAIL 10 of 500 paths are more than 5% off the extracted delay

``make rc-check-detects`` on ``route-04``, with the file scaled by 1.5, fails
on the delay limit as it should::

   rc-check: error of the estimated data-path delay: mean +20.77%, mean magnitude 20.77%, from +15.45% to +28.96%
   rc-check: FAIL 500 of 500 paths are more than 5% off the extracted delay
   rcfit: rc-check caught the scaled layer RC

Layer RC of the flow
--------------------

``flow/layer_rc.tcl`` is the per-net fit with the per-cut via fit, written by
``make rc-fit`` with the ``route-05`` settings above. Its header names
``route-05`` and both hashes. The ``fit.py`` of commit 3576cb5, run on the
same inputs, writes a file identical to it. It was chosen because it gives
the fewest misses on the held-out block (10, against 29 with the tuned values)
and because its values come from the wire of the 81,674 signal nets, not from
the delay of one block's worst paths.

Macros and one value a layer
----------------------------

The high misses over the set B macros cannot be met with one value a layer.
M6 over the macros has about half the capacitance of M6 over the rows, so the
paths of ``writeback_rr[4]`` over ``u_bank_b0`` (``route-04``) and of
``slot_shift[2]`` over ``u_bank_b2`` and ``u_bank_b3`` (``route-05``) are
estimated high, while the paths over the rows need the M6 value of the rows.
The tuning step, given the paths of both blocks in a one-off run, still left
10 misses on ``route-04`` (worst +7.51%) within 25% of the per-net fit, and
the paths of ``route-04`` alone gave 7 there and 13 low misses on
``route-05``. You should therefore expect ``make rc-check``
to fail on a new block until that cause is removed, for example by keeping
signal wires off M6 over the set B macros. That was not tried.

Open and not checked
--------------------

The requirement is not met. ``route-05`` fails with 2 paths and the held-out
``route-04`` with 10. ``route-06`` was not checked. M1 has no routed signal
wire and keeps the platform's values.
