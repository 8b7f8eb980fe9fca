signoff-06: the release run on route-05
========================================

``route-05`` (commit a332101) is the block of release 1.0. It was built by
``make signoff`` in a fresh clone of a332101 from an empty build folder, and
that run was stopped during its sign-off run (its record, ``route-05``). ``route-06``,
the next clean-checkout run, stopped in its repair stage with DRT-1231
(its record, ``route-06``), so commit 6fcb414 set the stage scripts and settings back to
those of a332101. Every layout stage's input hash then equals route-05's, so
``make signoff`` on a copy of route-05's build folder reuses each database
and reruns only the views and the checks. The RTL, ``design.json``, the
constraints and the layer RC are the same in a332101 and in the release.

``make -j3 signoff SIGNOFF_ARGS=--record`` ran three times on that copy:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - commit
     - started (UTC)
     - what it did
   * - 6fcb414
     - 03:15
     - rebuilt the four timing models with the per-port correction and the
       layout picture, then ran the sign-off run, which failed its structure
       check on ``desc_data[53]``. The run was stopped there.
   * - 47090bd
     - 03:45
     - lists ``desc_data[53]`` as a constant output. The sign-off run failed
       its rtl check, the own checks failed on the stage margins, and the run
       was stopped in the RC check's extraction.
   * - afaa8a8
     - 04:45
     - lists the two registers that synthesis moved. This is the release
       run, ``signoff-06``, whose lines are below.

Fixes found by the run
----------------------

``desc_data[53]`` is bit 7 of the descriptor's ``count`` field. Since the S1
change, ``count`` carries at most 127 from the flow's 7-bit pending count, so
synthesis ties that bit to 0. It is now listed under ``[[allow]]``::

   FAIL  structure    6 of 7 items passed, 76 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": desc_data[53]

The rtl check compares the final netlist with the RTL register by register.
It found no partner for ``u_filter.write_word[0]``, whose next state is
always 1 and which synthesis replaced by a constant, and none for the
flip-flop ``_139506_``, which holds the ``MAPPED`` decode of the next write
address where the RTL decodes ``u_regs.aw_address`` after its register::

   FAIL  rtl          4 of 6 items passed, 2257 s
           fail registers: 2 of 7879 registers' next states differ from the RTL: u_filter.old_seen, u_regs.write_slverr
           fail macros: 4 of 772 macro inputs differ from the RTL: u_filter.u_bank_a3.u_macro/wd_in[0], ...
           note: 2 registers of the RTL have no partner: u_filter.write_word[0], u_calendar.w3_word[7]
           note: 2 registers of the final netlist have no partner: _139506_, scan_lockup_0

Both registers are listed under ``[[retimed]]``, so what they feed rests on
the check's random runs. ``signoff run --only rtl`` then passed with 88 of
24,296 compare points on 20,000 random cycles. The equivalence of the final
netlist with the synthesized one (equiv) is proved in full, and the
gate-level bench on the final netlist passes. ``u_calendar.w3_word[7]``
(the deferred bit of the released word) drives nothing and needs no entry.
Neither failure could show before, because no earlier sign-off run had this
RTL.

The sign-off run
----------------

``make signoff`` at afaa8a8 ran ``signoff run signoff/foglia_ccp.toml -j 8
--record --out build/signoff/full``, beside the placement and clock-tree
stages of another run::

   signoff 1.6d: foglia_ccp (block, asap7)
   PASS  structure    7 of 7 items passed, 112 s
   PASS  bench        15 of 15 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 655 s
   PASS  slack        36 of 36 items passed, 827 s
   PASS  power        4 of 4 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1847 s
   PASS  gatesim      22 of 22 items passed, 1857 s
   PASS  routing      6 of 6 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 2306 s
           note: 31006 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  rtl          7 of 7 items passed, 3151 s
           note: not a full proof: 88 of 24296 compare points rest on 20000 random cycles (...)
   SIGNOFF PASS foglia_ccp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two mutants that survive are 11 (bit 2 of the constant in
``writeback_next == ENTRIES - 1``) and 15 (``u_intake.phase`` stuck at 1 as
the condition of the slot read), 28 of 30 in all and 20 of 20 in the control
logic.

Figures before and after
------------------------

``signoff-04`` is the last sign-off run of the RTL before the S1 and D6
fixes, on ``route-04`` (commit 817f963).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-04``
     - ``signoff-06``
   * - setup WNS, func, at SS / TT / FF
     - +17.9 / +260.7 / +334.7 ps
     - +16.9 / +307.1 / +422.9 ps
   * - setup WNS, shift, at SS
     - +2,154.2 ps
     - +2,204.7 ps
   * - hold WNS at SS / TT / FF
     - +21.5 / +11.4 / +5.0 ps
     - +25.2 / +21.3 / +11.3 ps
   * - worst clock-pin slew at TT
     - 59.6 ps
     - 43.7 ps
   * - skew at the port registers at SS, core_clk / axi_clk
     - 28.8 / 11.5 ps
     - 16.0 / 14.2 ps
   * - static IR drop, VDD / VSS
     - 1.30% / 0.99%
     - 1.30% / 0.99%
   * - power at SS
     - 83.46 mW
     - 82.93 mW
   * - synthesized cells
     - 76,899
     - 75,045
   * - timed endpoints
     - 32,034
     - 32,636
   * - descriptor interval under backlog
     - 1.133 cycles
     - 1.135 cycles

The rest of make signoff
------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``bench-wrap``
     - pass (5 of 5 items)
   * - ``own-checks``
     - SLVT share 0.39%, utilization 53.32% at the start and 56.69% at the
       end, 89,241 placed instances and the clock trees pass. The stage
       margins fail (below).
   * - ``scan-sim``
     - pass, six chains of 964 and two of 963 flip-flops
   * - ``xsim``
     - pass, every control output known from cycle 16 to cycle 428
   * - ``rc-check``
     - fails, 30 of 500 paths beyond 5% (below)
   * - ``views-check``
     - pass, every view read back
   * - ``views-compare``
     - pass at SS, TT and FF, with the output rows of the one-arc outputs
       exempt (up to +22.0 ps of hold at SS, +15.9 ps at TT, +12.7 ps of
       setup at FF)
   * - ``clock-window``
     - ``axi_clk`` may arrive from -73.8 to +37.6 ps after ``clk`` at SS,
       -45.3 to +24.4 ps at TT and -23.1 to +15.6 ps at FF
   * - ``check-stitched``, ``check-stitched-detects``
     - 72 passed, and every planted fault caught

The two failures are those of ``signoff/pending``::

   check-stage-margins: place       cts            189.3         120.6      68.7          75
   check-stage-margins: cts         groute         120.6          51.9      68.7          60   over
   check-stage-margins: groute      route           51.9          15.6      36.3          60
   FAIL check-stage-margins: cts lost 68.7 ps to groute, more than its margin of 60 ps

   rc-check: 471 of 500 extracted paths pass the same pins as the estimate
   rc-check: error of the estimated data-path delay: mean -1.88%, mean magnitude 3.12%, from -7.04% to +6.85%
   rc-check: FAIL 30 of 500 paths are more than 5% off the extracted delay

``make signoff`` took 2 h 0 min, beside the placement, clock tree, global
route and detailed route of ``route-07``.

Not run or not judged
---------------------

- The layout stages were not run again. They are route-05's, made from an
  empty build folder at a332101, and make reused them because every input
  hash was unchanged.
- The sign-off run judged the drc deck on 71 of the die's 352 windows, and
  31,006 markers in 19 rules that stock blocks break too were not judged.
- The rtl check rests 88 of its 24,296 compare points on random runs, by the
  ``[[retimed]]`` entries above.
- ``signoff run signoff/foglia_ccp.toml --release -j 8`` ran twice on the
  same databases. At ee5595d it failed only its record check, because that
  commit's ``runs/signoff.csv`` still held the figures of ``signoff-04``
  (``cell_area_um2`` 10,147 against 9,844.5, ``synth_cells`` 75,045 against
  76,899, and no ``bench_single_bank_interval``). At 5ab4109, the release
  1.0 commit, whose file holds this run's figures, it ended ``SIGNOFF PASS
  foglia_ccp: 29 passed`` in 46 min. The project's two failing checks are not among the checks that
  its release bars judge.
