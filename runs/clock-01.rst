clock-01: clock slew on the trunk of the trees
==============================================

The clock check of release 1.0 read 90.7 ps of slew at SS on
``macro_clkbuf_u_filter.u_bank_a0.u_macro/A`` and 85.3 ps on
``clkbuf_0_axi_clk/A``, and 82.3 ps at FF on
``clkbuf_2_3_0_u_calendar.fetch_gclk_split_split/A``. Sign-off read 43.7 ps
at TT, because it judges the register clock pins only. The figures are from
the own checks of ``signoff-06``, which ran on a copy of ``route-05``'s build
folder.

The clock pins of registers and clock gates were held to 45 ps at SS on the
placement estimate, and nothing held the nets between the port and the leaf
buffers. This run finds what slowed those nets, holds every pin of the trees
to a target, puts the 60 ps limit into the constraints and makes the clock
check fail on it at every corner and mode.

Causes on release 1.0
---------------------

The release block was timed with the views' SPEF at each corner
(``foglia_ccp_SS.spef`` and its TT and FF copies). The worst trunk pins are
on three nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - routed wire
     - worst pin at SS
   * - ``clknet_1_0_0_clk``
     - BUFx12
     - 11, four of them the macro buffers of banks a0 to a3
     - 217 um (103 on M4, 66 on M5, 47 on M6), 28.8 fF
     - 90.7 ps at ``macro_clkbuf_u_filter.u_bank_a0.u_macro/A``
   * - ``clknet_0_u_calendar.fetch_gclk``
     - BUFx12
     - 13, four level-2 buffers and nine copies that the leaf splits hung on it
     - 168 um (85 on M4, 68 on M5, 11 on M6), 23.7 fF
     - 89.9 ps at ``clkbuf_2_3_0_u_calendar.fetch_gclk_split_split/A``
   * - ``tree_match_axi_clk_0_y``
     - BUFx4, the AXI match buffer at the port
     - 1, the AXI root
     - 139 um (134 on M5), 13.4 fF
     - 85.3 ps at ``clkbuf_0_axi_clk/A``

Two of the drivers are the largest buffer that the tree uses, and the third
is the BUFx4 that the settings gave the match buffers, so the wire is the main
cause.
The filter banks hang on a level-1 net, up to 61 um from the leaf buffer
nearest to them. Each leaf split puts a copy of the leaf at its far loads and
feeds it from the net above, so the gated roots grew long. The match
buffers stand at the port and drive the whole way to the root. On ``route-08``
the core root was fed the same way from the port (84.0 ps at
``clkbuf_0_clk/A`` on ``eco_extracted.spef``), and the trunk reached 129.9 ps.

The pin that reads 82.3 ps at FF reads 82.6 ps at TT and 89.9 ps at SS. Its
driver's fast view is faster, since ``clkbuf_0_u_calendar.fetch_gclk/Y``
reads 25.0 ps at FF and 35.4 ps at TT, but the views' three SPEFs are the same
extraction (one RC set for the kit), and the far end of 168 um of wire is set
by the net. FF does not read more than TT on the same pin. The 43.7 ps of
sign-off is the worst register clock pin, where a walk of the trees on the
same SPEF reads 44.0 ps at TT.

Error of the estimate
---------------------

``route-08``'s routed block was timed at SS twice: on the placement estimate
with the clock wires on M5, as the tree stage does, and on
``eco_extracted.spef``. The ratio of extracted to estimated slew:

.. list-table::
   :header-rows: 1

   * - pins
     - estimate
     - count
     - median
     - largest
     - worst extracted
   * - trunk
     - 30 to 40 ps
     - 367
     - 1.048
     - 1.574
     - 54.8 ps
   * - trunk
     - 40 to 50 ps
     - 104
     - 1.108
     - 1.363
     - 59.6 ps
   * - sinks
     - 30 to 40 ps
     - 408
     - 1.182
     - 2.104
     - 71.1 ps
   * - sinks
     - 40 to 50 ps
     - 11
     - 1.202
     - 1.366
     - 58.1 ps

The trunk target is 60 ps over 1.574, so 38 ps (``tree_trunk_slew``). The
sinks keep 45 ps. The worst sink error is on gated leaves of the calendar
that the router laid on M2 and M3 (``clknet_3_3__leaf_u_calendar.gen_entry[12].gclk``
with 42 um of pin box and 65 um of routed wire read 33.8 ps on the estimate
and 71.1 ps extracted), which a target on the estimate at M5 does not reach.

Changes
-------

- ``flow/scripts/tree.tcl`` cuts the wire from each port to its root with a
  BUFx12 every 75 um (``tree_root_segment``), then repairs every tree net
  with a pin over its target, trunk or sink, in up to twelve rounds. A net is
  repaired by upsizing its buffer to BUFx12 or its clock gate to ICGx5, by
  splitting it onto a copy of its driver where the driver is fed by a buffer
  or a gate, or by a level of two buffers halfway to its loads where the
  driver is a port, a gate or a buffer fed by the port. The match buffers are
  BUFx12. The slews are read after a full timing update, because without it
  the loop kept the slews of earlier rounds and repaired the same pins again.
- ``constraints/foglia_ccp_func.sdc`` and ``foglia_ccp_shift.sdc`` set
  ``set_max_transition -clock_path 60`` on both clocks. ``views_sdc.tcl``
  writes it into the hand-off SDC unchanged (``set_max_transition
  -clock_path 60.0000 [get_clocks {core_clk}]``, checked on the release
  block in both modes).
- ``make check-clocks`` runs at SS, TT and FF, and fails where a clock has no
  clock-path limit in the loaded constraints. ``own-checks-detects`` swaps
  both root buffers of the final block to BUFx2 and expects the check to
  fail at each corner.

The check on the release block, with the views' SPEFs::

   FAIL check-clocks SS func: core_clk slew over the clock-path max transition of 60.0 ps at 58 pins, worst 90.7 ps at macro_clkbuf_u_filter.u_bank_a0.u_macro/A
   FAIL check-clocks TT func: core_clk slew over the clock-path max transition of 60.0 ps at 39 pins, worst 82.6 ps at clkbuf_2_3_0_u_calendar.fetch_gclk_split_split/A
   FAIL check-clocks FF func: core_clk slew over the clock-path max transition of 60.0 ps at 34 pins, worst 82.3 ps at clkbuf_2_3_0_u_calendar.fetch_gclk_split_split/A
   FAIL check-clocks: 12 faults

and on the swapped copy::

   checks: check-clocks caught the bad input (SS func: core_clk slew over the clock-path max transition of 60; ...)

Sign-off with the limit
-----------------------

``signoff run signoff/foglia_ccp.toml --only sdc,electrical -j 1`` on the
release block passed both (sdc 21 of 21, electrical 13 of 13), and its
effective SDC for func at SS holds the limit (0.060 ns). The electrical check
passed with trunk pins at 90.7 ps at SS and 82.3 ps at FF, so the limit
changes nothing in sign-off's transition check at either corner. In a session
of this run at SS, ``report_check_types -max_slew -violators`` lists no
violation while ``macro_clkbuf_u_filter.u_bank_a0.u_macro/A`` reads 90.7 ps,
and the worst pin that it reports is a data pin at 301.9 ps against 320 ps.
The clock check is therefore what holds the trees to the limit.

Trial on route-08's placement
-----------------------------

``tree.tcl``, ``stitch.tcl``, ``cts.tcl`` and ``groute.tcl`` ran by hand in a
copy of ``route-08``'s build folder, on 3 threads, with the cts report in
between. The slews below are on the placement estimate at SS and FF, read in
a session of one corner each.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-08`` tree
     - this tree
   * - worst trunk pin at SS
     - 133.1 ps (``clkbuf_0_axi_clk/A``)
     - 89.6 ps (``tree_level_63073_1_1_1_1_1_1_1_split/A``)
   * - worst trunk pin at FF
     - 103.5 ps
     - 82.2 ps
   * - trunk pins over 38 ps at SS
     - 230
     - 7
   * - tree pins over 60 ps at SS
     - 51
     - 2
   * - worst sink at SS / FF
     - 42.8 / 35.2 ps
     - 43.1 / 37.2 ps
   * - insertion core_clk at SS / FF
     - 303.8 / 188.9 ps
     - 417.0 / 249.7 ps
   * - insertion axi_clk at SS / FF
     - 293.6 / 176.3 ps
     - 422.7 / 256.8 ps
   * - offset core_clk minus axi_clk at SS / FF
     - +10.3 / +12.6 ps
     - -5.7 / -7.1 ps
   * - match buffers
     - 3 BUFx4 on axi_clk
     - 9 BUFx12 on axi_clk
   * - tree stage
     - 413.7 s
     - 645.7 s

The tree stage made 70 splits, 18 gate and 1 buffer upsizes and 16 level
buffers. Every pin left over its target lies below the core port's repeater.
Each split of the level below it puts a copy on the repeater's net, which a
port-fed buffer cannot split, so that net got a level of buffers four times.
The repeater and those four levels are five BUFx12 stages on every core
path, most of the 113 ps added to the core insertion at SS, and the AXI tree
followed through nine match buffers.

The repair after the tree started from much worse hold and ended close to
``route-08``'s. The worst hold endpoint right after the tree was
``u_calendar.base_offset[3]$_DFF_P_/SI``, a scan input in the ``base_gclk``
group, whose root got a level of buffers. The cause was not traced further::

   cts: after the tree, setup wns -10.1 ps, tns -227.2 ps at SS, hold -111.9 ps at SS, hold -70.7 ps at FF
   cts: after hold repair, setup wns 135.3 ps, tns 0.0 ps at SS, hold 26.0 ps at SS, hold 20.0 ps at FF
   cts: legal, setup wns 138.6 ps, tns 0.0 ps at SS, hold 25.2 ps at SS, hold 18.2 ps at FF

.. list-table::
   :header-rows: 1

   * - after the tree repair
     - ``route-08``
     - this run
   * - setup WNS at SS, right after the tree
     - +50.9 ps
     - -10.1 ps
   * - hold WNS at SS / FF, right after the tree
     - -48.6 / -30.4 ps
     - -111.9 / -70.7 ps
   * - setup WNS at SS, legal
     - +141.8 ps
     - +138.6 ps
   * - hold WNS at SS / FF, legal
     - +25.4 / +12.9 ps
     - +25.2 / +18.2 ps
   * - cells
     - 82,508
     - 82,894
   * - stage time
     - 1283 s
     - 900 s

The clock slews of the cts database read as the tree's (89.6 ps trunk and
43.1 ps sinks at SS, 82.2 and 37.2 ps at FF).

Global route with its two repair rounds lost 68.8 ps from the cts stage,
within its margin of 75 ps (``route-08``: 69.2 ps)::

   groute: after global route, setup wns 55.7 ps, tns 0.0 ps at SS, hold 15.5 ps at SS, hold 4.8 ps at FF
   groute: after repair round 2, setup wns 69.8 ps, tns 0.0 ps at SS, hold 31.3 ps at SS, hold 20.0 ps at FF
   groute: 484 of 83563 cells are SLVT, 0.6%

``route-08`` ended global route at +72.6 ps, with hold at +20.6 ps at SS and
+20.0 ps at FF. The clock slews after global route were read only on the
placement estimate of ``groute.odb`` (89.6 ps trunk and 43.1 ps sinks at SS).
A session that reads the guides file cannot estimate from it (GRT-0008), so
no global-route figure is given for them.

Open and not checked
--------------------

- The trial did not reach detailed routing, so the 60 ps at SS on the
  extracted block is not shown. By the error above, the two trunk pins at
  74.9 and 89.6 ps on the estimate would fail on the routed block, and
  gated leaves routed on M2 and M3 can double their estimated slew.
- The repair of the core root does not converge. A root that fans out in
  one H-tree from the repeater, instead of split copies, is the next step.
- The added insertion delay (113 ps at SS on core_clk) costs clock power and
  derate margin that were not measured.
- The swapped copy in ``own-checks-detects`` was made from the release
  block, whose trunk already fails the limit, so that case shows the check
  failing but not the swap alone making it fail.
- ``own-checks-detects`` was not run as a whole. Its new case and its new
  check were run by hand with the same commands.
