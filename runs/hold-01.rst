hold-01: hold repaired by path class before detailed routing
============================================================

In ``route-08`` global route ended at +20.6 ps of hold at SS and +20.0 ps at
FF, and the extracted routed block read -18.5 ps at SS and -5.0 ps at FF on
``scan_in[6]`` into ``u_calendar.entry_flow[143]``, the head of chain 6. This
study measures how far the global-route estimate of the clock arrivals lies
from route-08's extraction, and what each class of hold path lost between
the two. It then sets the hold margins of the tree stage and of global route
by path class.

The measurements ran in sessions of ``scripts/hold/clock_arrival.tcl`` and
``scripts/hold/hold_buffers.tcl`` on copies of route-08's databases
(``build10``) and on route-05's (``build06``, whose logs and hashes match the
``route-05`` record). The global-route estimate is ``groute.odb`` with
``flow/layer_rc.tcl`` and ``estimate_parasitics -global_routing``, as in
``flow/scripts/groute.tcl``. The extraction is ``route.odb`` with
``eco_extracted.spef``. The stages ran by hand on 4 threads, in a copy of
build10 under ``/var/cache/foglia_ccp/s10/hold``, from route-08's
``stitch.odb``, on commit 38c32e5 with the changes below.

Clock arrival at global route
-----------------------------

The estimate clocks every pin late. The table gives the extracted late
arrival less the estimated one, as mean and range, and the same figure less
the error at the reference register of the port budgets
(``u_gap.gen_stage[7].diff[176]``, -55.1 ps at SS and -33.3 ps at FF). A
positive relative error is a later clock at the pin than the estimate
expected against the reference, which is lost hold on a port path.

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - SS
     - SS, against the reference
     - FF
     - FF, against the reference
   * - registers behind no gate
     - 1,910
     - -47.2 (-58.9 to -33.1)
     - +7.9 (-3.9 to +22.0)
     - -28.3 (-37.3 to -16.7)
     - +5.0 (-4.1 to +16.6)
   * - registers behind a gate
     - 5,785
     - -42.3 (-61.3 to -22.7)
     - +12.8 (-6.2 to +32.4)
     - -24.6 (-39.7 to -8.2)
     - +8.7 (-6.4 to +25.1)
   * - clock gates
     - 77
     - -36.3 (-49.6 to -20.9)
     - +18.8 (+5.5 to +34.2)
     - -22.1 (-31.9 to -11.2)
     - +11.1 (+1.4 to +22.1)
   * - macro clock pins
     - 12
     - -42.0 (-49.6 to -19.2)
     - +13.1 (+5.4 to +35.8)
     - -25.1 (-32.8 to -9.3)
     - +8.2 (+0.5 to +23.9)
   * - chain heads
     - 8
     - -44.7 (-56.1 to -24.9)
     - +10.4 (-1.0 to +30.2)
     - -26.3 (-34.1 to -11.4)
     - +6.9 (-0.9 to +21.8)

The earliest extracted pins against the estimate are the leaves under the
gate of ``u_gap.gen_stage[4]`` (-61.3 ps at SS). The latest against the
reference are the gates of ``gen_rq[6]``, ``gen_rq[7]``, ``gen_entry[19]``
and ``gen_entry[3]`` and the clock pin of ``u_bank_b2`` (+28.0 to +31.4 ps at
SS), and at FF the registers of the ``gen_entry[20]`` leaf
``clknet_3_0_0`` (+22.6 ps).

The cause is the capacitance of the clock nets. Over the 1,268 clock nets the
estimate gives 5,651 fF of wire against 4,577 fF extracted (ratio 0.81). The
167 nets that carry the tree's non-default rule (the roots of each tree and
of each gated subtree) extract at 0.615 of the estimate, with a spread of
0.07 between nets, since the estimate does not see their wider spacing. The
186 other nets above the leaves extract at 0.81 with a spread of 0.20 (0.50
to 1.23 on the nets over 4 fF), and the 915 leaf nets at 0.86. The sums of
resistance agree within a few percent on the nets above the leaves (median
ratio 1.02), so the routed nets take no detour the estimate misses. Global
route keeps clocks on M4 to M7, while the routed clock wire lies 20.6% on M2,
30.3% on M3, 26.8% on M4, 17.3% on M5 and 4.9% on M6 and M7, of 27,975 um.

On the failing path nearly all of the miss of 39.1 ps is wire capacitance
on long nets (SS, estimate and extraction)::

   clk (in)                 42.46 ps, 29.34 fF estimated   27.47 ps, 16.42 fF extracted
   clkbuf_1_0_0_clk/Y       47.28 ps, 60.04 fF             39.40 ps, 42.05 fF (reference side)
   clkbuf_1_1_0_clk/Y       47.58 ps, 24.18 fF             44.79 ps, 26.94 fF (head side)
   scan_in[6] (in)          50.11 ps, 28.38 fF             31.32 ps, 15.68 fF

The reference register's arrival fell 50.6 ps, the head's 31.2 ps and the
scan input's wire 18.8 ps, and the library hold time rose by 1.0 ps. The
load of the first branch on the reference side is overestimated by 18 fF and
that on the head side underestimated by 2.8 fF, so the two branches err by
different amounts.

With one corner loaded (FF alone) every one of the 7,800 clock arrivals is
the same as with SS and FF together, because ``axi_clk`` is generated at its
own port and no divider lies in the tree. The reference register of the
port budgets does change, to ``cfg_hai_factor[0]``, because it is chosen
nearest the mean of every corner loaded. Hold at FF reads +17.1 ps on the
estimate (+20.0 ps with both corners) and -5.8 ps extracted (-5.0 ps).

A clock capacitance at global route
-----------------------------------

The estimate was corrected offline by scaling the clock nets' layer
capacitance and reading the merged parasitics on ``groute.odb``, because
``read_spef`` replaces the estimate of every net and the global-route
estimate takes one layer RC for all nets. At the measured ratio of 0.81 the
mean error fell from -42.3 to -15.1 ps on gated registers and from -47.2 to
-21.8 ps on the others at SS, but the error against the reference kept its
range (-3.7 to +31.6 ps on gated registers). Scaling the nets above the
leaves by 0.70 and the leaves by 0.81 left the same range (-3.0 to +30.8 ps).
The head of chain 6 then read +19.8 ps at SS against -18.5 ps extracted,
since its scan input is a signal net and keeps its error. A single clock
capacitance therefore cannot stand in for the extraction, and ``groute.tcl``
keeps the flow's estimate.

The spread comes from the clock nets without the non-default rule, whose
neighbours decide their capacitance. The tree stage gives the rule to the
roots only. The fix belongs in ``flow/scripts/tree.tcl``, by adding
``-apply_ndr full`` to ``clock_tree_synthesis``, so that every clock net is
spaced like the roots and extracts near their ratio of 0.6. Global route
would then estimate the clock nets with their layer capacitance scaled to
that ratio, which needs a second estimate written as SPEF and merged with
the first, because this OpenROAD applies one layer RC to every net. Neither
step was tried here.

Hold buffers and hold loss by path class
----------------------------------------

The hold buffers of each stage were classed by the first endpoint that they
feed. A shift path runs from a flip-flop's QN to the next one's SI, on one
leaf net or across two.

.. list-table::
   :header-rows: 1

   * - class
     - route-05 tree
     - route-05 global route
     - route-08 tree
     - route-08 global route
   * - shift, one leaf
     - 4,346
     - 72
     - 4,364
     - 185
   * - shift, two leaves
     - 1,108
     - 61
     - 1,090
     - 166
   * - other register paths
     - 1,564
     - 219
     - 1,547
     - 506
   * - macro inputs
     - 32
     - 0
     - 19
     - 5
   * - from input ports
     - 442
     - 7
     - 430
     - 9
   * - total
     - 7,492
     - 359
     - 7,450
     - 871

The ``route-05`` record counts about 9,400 cells added by the repair after
the tree, of which its log reports 7,492 hold buffers (``RSZ-0032``). Of the
buffers whose endpoint could be timed, every one sits on an endpoint whose
lower hold is at FF, in route-05 and route-08 and at both stages. The rest end on
logic inputs and were not given a corner. Before repair, on the tree
stage's estimate of route-08's ``stitch.odb``, all but 4 of the 6,800 shift
paths on one leaf read 14 ps of hold or more at FF, and 4,179 read less than
20 ps, so the 20 ps margin put a buffer on most of them, though they share
their whole clock path.

The hold that each class lost from route-08's global-route estimate to its
extraction, over the endpoints within 40 ps of hold on the estimate (60 ps
for the input ports):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints at FF
     - 99% at FF
     - worst at FF
     - SS
   * - shift, one leaf
     - 6,583
     - 3.4 ps
     - 9.0 ps
     - none within 40 ps
   * - shift, two leaves
     - 865
     - 12.0 ps
     - 17.0 ps
     - none within 40 ps
   * - other register paths
     - 2,681
     - 9.8 ps
     - 18.9 ps
     - 3 endpoints, 1.1 ps
   * - macro inputs
     - 142
     - 8.0 ps
     - 17.9 ps
     - none within 40 ps
   * - scan inputs to the chain heads
     - 8
     - 26.7 ps
     - 32.8 ps
     - 6 endpoints, 39.1 ps
   * - other input ports
     - 258
     - 9.7 ps
     - 10.1 ps
     - 11 endpoints, 7.3 ps

Margins by class
----------------

The repair stage adds a hold buffer wherever the extracted block is below
10 ps, so each margin is 10 ps plus the 99% loss of its class, rounded up.
The margins at the tree stage and at global route are the same
(``flow/settings_layout.tcl``):

- 16 ps for shift paths on one leaf (``hold_margin_leaf``),
- 25 ps for every other register path (``hold_margin``), from the shift
  paths between leaves,
- 50 ps for the scan inputs (``hold_margin_scan_in``), from the heads' loss
  at SS.

The scan inputs keep their hold by margin rather than by moving the chain
heads to early leaves. Their loss is the scan input's own long wire as much
as the clock, and no leaf stands out: the heads' error against the
reference spans -1.0 to +30.2 ps at SS, and the registers behind no gate
span -3.9 to +22.0 ps.

``repair_timing`` takes one hold margin for every corner and every path, so
``repair_hold_by_class`` in ``flow/scripts/repair.tcl`` repairs in three
passes. The first repairs every endpoint to the leaf margin. The second
masks the shift inputs on one leaf with hold false paths and repairs to the
register margin. The third also masks every path from a register, a macro
or an input other than ``scan_in[*]`` and repairs to the scan margin. The
masks are removed afterwards. A margin per corner was not needed, because FF
binds every register class, and the scan margin from SS is kept at FF as
well. A derate per corner does not work in this OpenROAD: an early data
derate of 2.0 on the FF libraries' cells left hold unchanged at both corners,
since derates follow the cell linked in the netlist, which is from SS.

A first run gave every input port the scan margin. It put 474 buffers on
port paths at the tree stage (1,039 buffers in front of input-port
endpoints, against 430 in route-08), so the other input ports now take the
register margin, as their loss above allows.

Results
-------

Both runs start from route-08's ``stitch.odb``. The final run is the code
of this study. The first run gave every input port the scan margin and
differs only in that. The final run's logs read::

   cts: 6800 same-leaf scan inputs, hold buffers 3463 at 16 ps, 2457 at 25 ps, 20 from the scan inputs at 50 ps
   cts: legal, setup wns 141.7 ps, tns 0.0 ps at SS, hold 38.9 ps at SS, hold 14.6 ps at FF
   groute: 6800 same-leaf scan inputs, hold buffers 149 at 16 ps, 632 at 25 ps, 1 from the scan inputs at 50 ps
   groute: after repair round 1, setup wns 59.8 ps, tns 0.0 ps at SS, hold 39.8 ps at SS, hold 8.0 ps at FF
   groute: 6799 same-leaf scan inputs, hold buffers 24 at 16 ps, 163 at 25 ps, 0 from the scan inputs at 50 ps
   groute: after repair round 2, setup wns 70.6 ps, tns 0.0 ps at SS, hold 39.8 ps at SS, hold 16.0 ps at FF

The route-08 figures are from its logs, on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - first run
     - final run
   * - hold buffers at the tree stage
     - 7,450
     - 6,394
     - 5,940
   * - hold buffers at global route
     - 871
     - 992
     - 969
   * - of which shift paths on one leaf
     - 4,549
     - 1,118
     - 1,112
   * - of which shift paths between leaves
     - 1,256
     - 1,641
     - 1,635
   * - of which other register paths and macros
     - 2,077
     - 3,582
     - 3,550
   * - of which from input ports
     - 439
     - 1,045
     - 612
   * - tree stage, legal
     - +141.8 ps setup, hold +25.4 ps at SS and +12.9 ps at FF
     - +141.6 ps, +38.9 ps, +14.6 ps
     - +141.7 ps, +38.9 ps, +14.6 ps
   * - global route, after repair
     - +72.6 ps setup, hold +20.6 ps at SS and +20.0 ps at FF
     - +68.2 ps, +39.6 ps, +15.9 ps
     - +70.6 ps, +39.8 ps, +16.0 ps
   * - instances after global route
     - 89,875
     - 88,938
     - 88,461
   * - time, tree stage and global route
     - 1,283 s and 887 s (8 threads)
     - 461 s and 539 s (4 threads)
     - 480 s and 585 s (4 threads)

The final run has 1,412 fewer hold buffers than route-08 (17%). The shift
paths on one leaf took 3,437 fewer, and the larger register margin cost
1,852 more. Setup after global route is 3.9 ps over the stage's target of
66.7 ps, and the loss from the tree stage is 71.1 ps against the margin of
75 ps. Hold at FF after global route is the leaf margin, on a shift path on
one leaf.

The final ``groute.odb``, timed again on the global-route estimate, shows
each class at its margin. The worst hold at FF is 16.0 ps on the shift paths
on one leaf, 25.0 ps on the shift paths between leaves and on the other
register paths, 25.1 ps on the macro inputs and 53.9 ps on the chain heads
(71.6 ps at SS).

With the kit's via resistance
----------------------------

``rcfit-07`` then found that route-08's extraction carried the layer fit's
per-cut via resistance (finding L9), and the comparison was made again on an
extraction of the same ``route.odb`` with the kit's values. The same scripts
reproduce every figure above on the old extraction. Every clock pin then
arrives another 10 to 12 ps early against the estimate, while the spread
against the reference register stays about the same, so the cause is still
the estimate's clock capacitance. The routed block reads +70.0 ps of setup
at SS, and hold still fails on the head of chain 6 (-16.7 ps at SS, -3.9 ps
at FF, both corners loaded). Hold lost from global route to the extraction
at FF, on endpoints within 40 ps on the estimate (60 ps for the scan
inputs):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - 99%
     - worst
   * - shift paths on one leaf
     - 6,583
     - 2.9 ps
     - 7.1 ps
   * - shift paths between leaves
     - 865
     - 7.8 ps
     - 11.0 ps
   * - other register paths
     - 2,681
     - 6.8 ps
     - 10.0 ps
   * - macro inputs
     - 142
     - 5.0 ps
     - 16.2 ps
   * - scan inputs (SS)
     - 6
     - 32.7 ps
     - 37.2 ps

The flow's margins now take the worst loss of each class rather than its
99% figure, so that the repair stage inserts no hold buffer on the routed
block: 18 ps for shift paths on one leaf, 27 ps for every other register
path (the macro inputs bind) and 50 ps for the scan inputs. No stage was run
with these margins in this study.

Open and not checked
--------------------

- No run of this study was routed in detail, so the margins have not been
  shown to leave the extracted block above 10 ps of hold. Endpoints whose
  loss exceeds the 99% figure (up to 18.9 ps at FF on other register paths)
  can still fall below it.
- The margins come from route-08's block alone, on the layer RC of
  ``rcfit-06``, and the flow now estimates with ``rcfit-07``'s.
- The clock estimate was not fixed in the flow, and the tree with the
  non-default rule on every clock net was not tried.
- Reversing each leaf's part of a chain so that it runs towards the leaf
  buffer was measured on a stitched copy of route-08's tree: the mean hold of
  the shift paths on one leaf rose by 0.1 ps at FF and the count below 16 ps
  fell from 636 to 606, so ``stitch.tcl`` was left as it was.
- The run times are on 4 threads against route-08's 8.
- The final run's first attempt took the scan pass's masks out from the
  input ports, which also took out the constraints' hold false path from
  ``rst_n`` and ``axi_rst_n`` (hold read -290.6 ps at SS after the tree
  stage's repair). The masks now go through the ports, a test on route-08's
  ``groute.odb`` read +20.6 ps and +20.0 ps again after they were removed,
  and the stages were run again.
