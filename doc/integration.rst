Foglia-CCP integration
======================

Foglia-CCP is delivered as one flat hard block, ``foglia_ccp``, of 211.248 x
152.280 um in ASAP7 with its twelve SRAM macros inside. The chip top connects
three interfaces at the edges of the block and provides two clocks, two
asynchronous resets, the test controls and the supplies on M9. The ports and
the behaviour seen at them are given in Foglia-CCP ports and registers. The
figures measured on the block are collected in one table under Release
figures, each with the run that made it.

Pins
----

.. figure:: pins.png

   Outline, macros and pins of the block, drawn by
   ``flow/scripts/pin_map.py`` (``make pin-map``) from the abstract of
   ``route-11`` and the macro placement in its DEF.

Each signal pin is a 0.024 x 0.084 um shape on the die edge. The pins of the
west and east edges are on M4 and those of the north and south edges on M5.
Positions are measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 8 24

   * - interface
     - ports
     - edge
     - layer
     - position along the edge
   * - completions
     - ``cmp_valid``, ``cmp_data[127:0]``, ``cmp_ready``
     - west
     - M4
     - y from 45.3 to 107.0 um
   * - descriptors
     - ``desc_valid``, ``desc_data[63:0]``, ``desc_ready``
     - east
     - M4
     - y from 100.7 to 107.0 um
   * - AXI4-Lite
     - ``s_axi_*``
     - north
     - M5
     - x from 61.1 to 130.8 um
   * - core clock and scan inputs
     - ``clk``, ``scan_en``, ``scan_in[7:0]``
     - south
     - M5
     - x from 50.8 to 51.7 um
   * - AXI clock, resets, test mode and scan outputs
     - ``scan_out[3,1]``, ``scan_out[6]``, ``axi_clk``, ``axi_rst_n``,
       ``scan_out[7]``, ``test_mode``, ``scan_out[4,5]``,
       ``scan_out[2,0]``, ``rst_n``, in this order from west to east
     - south
     - M5
     - x from 68.4 to 85.4 um

The positions are the pin centres in the abstract of ``route-11``. The
flow places the pins with the first global placement, so they moved from
release 1.0, whose table is in this guide at commit 5ab4109: the
descriptors and the AXI4-Lite pins lie in shorter ranges, and the south pins
other than the core clock and the scan inputs lie between x = 68.4 and
85.4 um.

The north and south pins lie in the gap between the set A and set B macros,
and the west and east pins in the band between the two macro rows
(Foglia-CCP design specification, Floorplan). Route each signal to its pin
from outside the outline, on the layer of the pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``clk``
     - 1,204.7 ps (830.08 MHz)
     - 5,000 ps
   * - ``axi_clk``
     - ``axi_clk``
     - 2,409.4 ps, ``clk`` divided by 2
     - 5,000 ps, from the same source as ``clk``

Both modes add 36 ps of clock uncertainty for setup and 8 ps for hold to each
clock.

The chip divides ``clk`` by two ahead of the block. Each rising edge of
``axi_clk`` must be aligned with every other rising edge of ``clk`` at the
pins of the block. The block has no synchronizer for data between the two
clocks, because all paths between them are timed as single-cycle paths of
``clk`` (Foglia-CCP design specification, Resets and clocks).

Neither SDC sets a source latency or a skew between the two pins. The block
was therefore closed with the two rising edges aligned at ``clk`` and
``axi_clk``, and no part of the clock uncertainty was set aside for skew
between the pins. Inside the block the two trees are matched at their
registers, and the flow holds the offset between their mean insertion delays
within 20 ps either way at SS and at FF. The insertion delays and the offset
of this release are in Release figures.

Build your clock trees so that the two rising edges reach the two pins
together. ``make clock-window`` times the routed block at each corner and
turns the worst setup and hold slack of the paths between the two clocks into
the skew that the pins can take. With ``axi_clk`` arriving later than ``clk``,
the paths into ``axi_clk`` gain setup slack and lose hold slack, and the paths
into ``core_clk`` do the reverse. The window is narrowest at FF, where the
hold slack of both directions is smallest. The window of this release is in
Release figures. Keep the skew that your trees leave between the pins inside
it at every corner, and time it flat in the paths between the clocks.

Each timing session of the block prints this warning::

   [WARNING STA-1062] generated clock axi_clk source pin axi_clk missing paths from master clock core_clk.

The SDC defines ``axi_clk`` on its port with ``clk`` as its source, because
the divider lies outside the block and no path runs from the ``clk`` port to
the ``axi_clk`` port inside it. The timer then takes the timing between the
two clocks from their waveforms, aligned at the ports, which is what the chip
must provide. The warning is expected and needs no action in the sessions of
the block. At the top, define ``axi_clk`` on the output of the divider with
``clk`` as its source, so that the timer follows the divider.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low, asserted asynchronously and
released in any cycle. Each passes a two-stage synchronizer in the domain of
its clock and takes hold three cycles of that clock after the pin falls.
The clocks must therefore run while a reset is low. Drive each reset from the
chip's reset controller. The reset pins need no timing against the clocks at
the top.

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - reset
     - minimum low
     - outputs while in reset
     - after release
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
     - ``cmp_ready`` and ``desc_valid`` low. The AXI side keeps working.
     - The core clears its memories for 256 cycles, then raises
       ``cmp_ready``.
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` low, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` from the fourth ``axi_clk`` edge after the pin falls.
       A transfer in progress ends without a response. The core keeps running.
     - The readies rise and the AXI registers start from their reset values.
   * - both
     - the longer of the two
     - both of the above
     - both of the above

The ready outputs fall one cycle before the logic enters reset. No completion
and no AXI address or data is accepted on the edge at which a reset takes hold.
A descriptor, a write response or read data that waits at its port can still
be taken on that edge. What a reset
clears, and what becomes of a commit in flight, is given in Foglia-CCP ports
and registers, Resets.

Inside the block the wire from each reset pin to its synchronizer is bounded
by one period of the core clock of the mode, with no hold check. With
``test_mode`` high the synchronizers are bypassed and each reset pin drives
its reset register directly.

Port budgets
------------

The block was closed against the budgets below. Each is counted from the
clock edge as it reaches the registers behind the ports (the register clock
pin nearest the mean arrival), and all minimum delays are 0 ps. The
neighbouring block has the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output max, functional mode
     - input and output max, shift mode
   * - completions
     - ``cmp_*``
     - ``core_clk``
     - 480 ps
     - 480 ps
   * - descriptors
     - ``desc_*``
     - ``core_clk``
     - 600 ps
     - 600 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 1,080 ps
     - 1,080 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 300 ps
     - 1,000 ps

The functional budgets of the three interfaces are those of the sign-off
limits. The scan budgets are set by the tester, at a quarter of the core
period in the functional mode and a fifth of the shift period in the shift
mode.

The block was closed with a ``BUFx4_ASAP7_75t_L`` driving each data input, a
``BUFx8_ASAP7_75t_L`` on each clock port and 5 fF on each output. A weaker
driver or a heavier load at the top is outside what the block was closed with.

Power grid
----------

The standard-cell rails are on M1 and M2. Straps of 1.2 um at a 10.8 um pitch
run west to east on M8 and south to north on M9, with via stacks down to the
rails. M5 straps across each macro join its supply pins to the M8 straps
(Foglia-CCP design specification, Power grid).

``VDD`` and ``VSS`` are pins on M9 only, each with 29 shapes in the abstract
of ``route-11``. The long shapes reach from about 2.1 um inside the south edge
to 2.1 um inside the north edge.

.. list-table::
   :header-rows: 1

   * - supply
     - M9 straps over the core
     - shorter shapes
   * - ``VDD``
     - 19, at x = 9.96 + 10.8 n um (n = 0 to 18)
     - 10, over the macro rows
   * - ``VSS``
     - 19, at x = 4.56 + 10.8 n um (n = 0 to 18)
     - 10, over the macro rows

Connect your grid to all shapes of each net. The abstract obstructs each
layer from M1 to M9, and the threshold-voltage implant layers, over the whole
outline. The block uses all of those metal layers (signals on M2 to M7, the
straps on M8 and M9), and no wire of the top may cross it below the Pad
layer.

The specification allows 3% of static IR drop a rail at SS, with 4.0 mW for
each 256x64 macro and 2.5 mW for each 256x32 macro. The analysis of the block
holds the M9 pins at the ideal supply, and the drop of your grid at those
pins adds to that of the block. Release figures gives the drop of the block
and, from it, what your grid may add at the pins within the 3%. The power of
the block at SS with the activity of the testbench workload is given there
too. The activity comes from a simulation without cell delays, and glitch
power is left out.

Scan
----

All flip-flops are scan flip-flops on eight chains, each from ``scan_in[n]``
to ``scan_out[n]``. The 230 ``axi_clk`` flip-flops come first in chain 0,
which alone passes from ``axi_clk`` to ``clk``, through a lock-up latch that
is transparent while its launching clock is low. The scan flip-flop of the
kit has only an inverted output, and each stage inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops
     - inversions
     - clocks
     - lock-up latch
   * - 0
     - 964
     - 964
     - ``axi_clk``, then ``clk``
     - ``scan_lockup_0`` (``DLLx2_ASAP7_75t_L``) after the 230th flip-flop
   * - 1 to 5
     - 964 each
     - 964 each
     - ``clk``
     - none
   * - 6 and 7
     - 963 each
     - 963 each
     - ``clk``
     - none

The chains are those of ``route-11`` (``build/flow/scan_chains.json``), with
the lengths and the lock-up latch of release 1.0. Chains 0 to 5 invert an even number of
times, so ``scan_out[n]`` shows the bit shifted into ``scan_in[n]``. Chains 6
and 7 invert an odd number of times, so their ``scan_out[n]`` shows its
complement. The flow writes the order and the inversions of each chain to
``build/flow/scan_chains.json``.

In the shift mode ``scan_en`` and ``test_mode`` are high. All clock gates are
then held open, and the resets reach their registers without the
synchronizers, under the control of the tester. The tester drives both clock
ports from one source at 200 MHz. Your top must therefore be able to bypass
its divider and drive ``axi_clk`` from the same source as ``clk`` during
shift. The shift budgets of the scan ports are given in Port budgets, and the
functional budgets of the other ports stay in force. In functional use, hold
``scan_en`` and ``test_mode`` low.

Hand-off views
--------------

``make views`` writes the views from the routed database of the block (and
its GDS) into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - file
     - view
     - contents and use
   * - ``foglia_ccp.gds``
     - layout
     - the GDS that KLayout streamed out of the final DEF, copied unchanged.
       The SRAM macros are empty cells, because the kit has no layout for
       them.
   * - ``foglia_ccp.lef``
     - abstract
     - the outline, the signal pins on their edges (completions west,
       descriptors east, AXI4-Lite north, clocks, resets and test south),
       ``VDD`` and ``VSS`` on M9, and the obstructions
   * - ``foglia_ccp.v``
     - netlist for timing and simulation
     - all logic cells and macros, without taps, fill and decaps
   * - ``foglia_ccp_phys.v``
     - netlist for LVS
     - all instances, physical-only cells included, with the ``VDD`` and
       ``VSS`` pins of each cell connected
   * - ``foglia_ccp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - all signal nets of the block, for flat timing with ``foglia_ccp.v``
   * - ``foglia_ccp_func.sdc``, ``foglia_ccp_shift.sdc``
     - constraints
     - the constraints of the block in each mode, resolved on the routed
       block
   * - ``foglia_ccp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models
     - one library for each corner, named ``foglia_ccp_SS`` and so on, with
       the cell ``foglia_ccp``
   * - ``foglia_ccp_func_model.sdc``
     - model constraints
     - the functional constraints without ``set_driving_cell``, from which
       the timing models are written

The corners are those of the standard-cell Liberty of the kit. The memories
have one typical view, which is used at each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - use
   * - SS
     - 0.63 V
     - 100 C
     - setup
   * - TT
     - 0.70 V
     - 25 C
     - typical figures
   * - FF
     - 0.77 V
     - 0 C
     - hold

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

Run ``make views`` once the routed database exists. A view is rebuilt only
when the content of its inputs changes (the database, the scripts, the flow
settings, the extraction rules or the committed constraints), and each
OpenROAD session uses two threads (``VIEWS_THREADS``). ``VIEWS_DB`` names
another database, and ``VIEWS_BUILD`` another output folder.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which obstructs each layer that the block uses over the whole outline and
keeps the file small.

The parasitics are extracted by OpenRCX with the rule file of the platform
(``rcx_patterns.rules``). ASAP7 has one rule set, which the three SPEF files
share, and no corner scaling is applied. The three files differ only in their
date lines, and the corners differ only through the cell Liberty.

Each timing model is written by ``write_timing_model`` in a separate
OpenROAD session with only the Liberty of its corner loaded. With several
corners in one session, the fast model would take the slow clock-to-output
delay and hide hold misses at the top. The session reads the database, the
model constraints with clocks propagated and the SPEF of its corner. The
model constraints leave out ``set_driving_cell``, because
``write_timing_model`` would count the driver of the clock port into each arc,
and your clock buffer would then be counted twice. ``write_timing_model``
gives ``VDD`` and ``VSS`` as signal inputs, and the build turns them into
``pg_pin`` groups with a ``voltage_map`` at the supply of the corner.

The hand-off SDC files are written by ``write_sdc`` after the committed
constraints are read on the routed block, with the SS parasitics and clocks
propagated. Each port budget then stands as a number against its reference
pin, and the files need none of the procedures that the committed constraints
source. The reason for each exception is copied from the committed
constraints, and the build stops if an exception has none.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the views back without building anything, and a
missing view fails. It checks the following:

- the GDS runs from its HEADER to its ENDLIB record
- ``foglia_ccp.v`` and ``foglia_ccp_phys.v`` link against the LEF and
  Liberty of the kit with no warning, and the LVS netlist has its taps and
  supply ports
- the abstract reads without a warning, has a pin with a shape for each port
  of the netlist in the same direction, and ``VDD`` as power and ``VSS`` as
  ground
- each Liberty file reads in OpenROAD and in Yosys without a warning, has the
  signal pins of the abstract in their directions, and has setup,
  clock-to-output and clock insertion arcs
- each SPEF names ``foglia_ccp`` and closes each net that it opens
- each SDC reads on the routed database without a warning, both clocks are
  propagated, ``check_setup`` is clean, and no port and no register or macro
  data pin is in the unconstrained path group

``make views-check-detects`` damages a copy of the views (a cut GDS, Liberty
and SPEF, a pin missing from the abstract, an unknown master in the LVS
netlist, an unknown port in one SDC, a shift SDC that stops the clock at the
clock gates, and a missing SDC) and passes only if ``views-check`` fails on
each.

Timing the block at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models describe the functional mode, with ``scan_en`` and
``test_mode`` held low. Those two pins have no arcs. Neither have the inputs
that the block does not read (bits 1:0 of both AXI addresses, the reserved
bits of the completion word, ``s_axi_wdata[31:20]`` and ``s_axi_wstrb[3]``)
nor the outputs held low (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``). Time the
shift mode flat, with ``foglia_ccp.v``, the SPEF files and
``foglia_ccp_shift.sdc``. OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so ``foglia_ccp_shift.sdc`` holds the SE pin of each of
the 77 clock gates at 0 while ``scan_en`` is held at 1. The clock then reaches
every register behind a gate, ENA is timed as a gating check, and the timer
warns once a gate that the value differs from the propagated one (STA-1521).

The arcs run from the ``clk`` and ``axi_clk`` pins through the clock trees of
the block to its registers, and they contain its insertion delay. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin
give that delay itself. Balance your clock tree against those arcs, and do
not add the latency of the block again. The arcs hold the delays of the
block, not its port budgets. Output arcs are tables over the load on the pin,
and each input pin carries the capacitance of the wire and the buffer behind
it.

Each model is written by ``write_timing_model`` and then corrected against
the block itself. ``write_timing_model`` leaves ``set_timing_derate`` out of
every arc, so its raw setup and hold arcs lack the 5% OCV of the block's own
paths, and it gives each output edge a single arc from the late path, which
is optimistic for hold. The views step therefore times the routed block and
the raw model alone in the same frame, one corner a session, and adds the
difference of each port, clock, check and edge to the matching table of the
model. The raw models are kept in ``build/views/raw``.

An output pin has one clock-to-output arc for both checks, so it can be
exact for one of them only. The SS and TT models are fitted for setup and the
FF model for hold.

.. list-table::
   :header-rows: 1

   * - model
     - use it for
     - exact at the ports
     - optimistic at the outputs
   * - ``foglia_ccp_SS.lib``
     - setup (late analysis)
     - input setup and hold, output setup
     - hold
   * - ``foglia_ccp_TT.lib``
     - typical setup figures
     - input setup and hold, output setup
     - hold
   * - ``foglia_ccp_FF.lib``
     - hold (early analysis)
     - input setup and hold, output hold
     - setup

Read the SS model for late and the FF model for early analysis. If you time
hold with the SS or TT model, add the output hold difference given in Release
figures as a margin at the output pins, or time those paths flat.
``make views-compare`` repeats the comparison on the delivered models and
fails if an input row, or the fitted check of an output row, is more than
2 ps optimistic on hold or 5 ps on setup, or if a port is missing from either
side. The other output check is printed as an exception with its worst
difference. ``make views-compare-detects`` shows that the comparison fails on
a model with hold arcs lowered by 20 ps, with output arcs made 20 ps later,
without a pin, and on a cut table.

The correction is exact at the conditions that the block was closed with
(a ``BUFx4_ASAP7_75t_L`` driving each input, a ``BUFx8_ASAP7_75t_L`` on each
clock port and 5 fF on each output). Away from them each offset stays as it
was measured while the raw tables follow the slew and the load. Put your own
derate on the ``foglia_ccp`` cell as on any other. Where the hold margin at
FF is small, time those paths flat with your clock tree, because your clock
buffer drives ``clk`` with another slew than the block was closed with.

Release figures
---------------

The layout that main builds, ``route-12``, has the pins, the chains and the
stitched database of ``route-11``, and hands off the shift SDC described in
Timing the block at the top; its figures are in Foglia-CCP runs,
``route-12`` and ``signoff-09`` (setup +36.9 ps at SS, hold +16.1 ps at
FF). The figures below are those of ``route-11``, the block of release 1.1
(commit 493609a), and
of its sign-off run ``signoff-07`` (``make signoff`` at commit 5715853 in
route-11's build folder). The ``foglia_ccp_shift.sdc`` of release 1.1 does not
hold the clock gates' SE pins, so add
``set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]``
to it before you time its shift mode. All timing, power and IR figures rest on the
single, typical-only Liberty view of the SRAMs and are estimates. Times are
extracted, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - figure
     - value
     - run
   * - worst setup slack, functional mode (estimate)
     - +20.7 ps at SS, +301.8 ps at TT, +384.4 ps at FF
     - ``signoff-07``
   * - worst setup slack, shift mode (estimate)
     - +2,112.9 ps at SS
     - ``signoff-07``
   * - worst hold slack, both modes (estimate)
     - +21.2 ps at SS, +25.4 ps at TT, +17.0 ps at FF
     - ``signoff-07``
   * - mean insertion delay at the registers (estimate)
     - ``core_clk`` 387.7 ps at SS and 235.6 ps at FF, ``axi_clk`` 386.7 ps
       at SS and 235.4 ps at FF
     - ``make check-clocks`` in ``signoff-07``
   * - offset of the trees, ``axi_clk`` minus ``core_clk`` (estimate)
     - -1.0 ps at SS, -0.2 ps at FF
     - ``make check-clocks`` in ``signoff-07``
   * - skew at the registers (estimate)
     - 127.2 ps for ``core_clk``, 32.7 ps for ``axi_clk``, at SS
     - ``make check-clocks`` in ``signoff-07``
   * - port registers' clock arrival, worst distance from their mean
       (estimate)
     - ``core_clk`` 59.4 ps at SS, 46.7 ps at TT and 39.6 ps at FF (329
       registers, against 60.2 ps), ``axi_clk`` 11.2 ps at SS (76
       registers, against 120.5 ps)
     - ``signoff-07``
   * - worst clock-pin slew (estimate)
     - 43.9 ps at TT, against 60 ps
     - ``signoff-07``
   * - clock tree arcs of the models, rising, minimum to maximum (estimate)
     - ``clk`` 232.7 to 456.9 ps and ``axi_clk`` 356.8 to 397.6 ps at SS,
       ``clk`` 175.2 to 343.2 ps and ``axi_clk`` 267.7 to 297.9 ps at TT,
       ``clk`` 142.0 to 278.1 ps and ``axi_clk`` 217.2 to 241.3 ps at FF
     - views of ``signoff-07``
   * - clock pin capacitance in the SS model
     - ``clk`` 5.1 fF, ``axi_clk`` 1.5 fF
     - views of ``signoff-07``
   * - static IR drop at SS, block alone (estimate)
     - 1.30% (8.18 mV) on ``VDD``, 0.99% (6.27 mV) on ``VSS``
     - ``signoff-07``
   * - drop that your grid may add at the M9 pins within 3% (estimate)
     - 1.70% (10.7 mV) on ``VDD``, 2.01% (12.6 mV) on ``VSS``
     - from ``signoff-07``
   * - power at SS, testbench workload (estimate)
     - 83.29 mW, of which 70.60 mW in the macros, 3.97 mW in the clock
       network, 3.44 mW sequential and 5.28 mW combinational
     - ``signoff-07``
   * - scan chains
     - 8 chains of 963 or 964 flip-flops and one lock-up latch, and the shift
       simulation passes
     - ``signoff-07``
   * - views check
     - all views read back
     - ``signoff-07``
   * - skew window of the clock pins, ``axi_clk`` after ``clk``
     - -87.6 to +74.4 ps at SS, -59.2 to +51.5 ps at TT, -40.9 to +32.3 ps
       at FF
     - ``make clock-window`` in ``signoff-07``

The figures of release 1.0 (``route-05``, ``signoff-06``) are in the
integration guide at commit 5ab4109.

Known limits
------------

- The SRAMs have one typical-only Liberty view, used at each corner with a
  10% derate. All timing figures of the block and all arcs of its models are
  therefore estimates.
- The power and the IR drop of the macros are only what their Liberty and the
  macro powers of the specification state, and power and IR drop are
  estimates.
- The GDS holds the SRAM macros as empty cells. The kit has no LVS deck, and
  the LVS check of the block traced the metal and vias of the GDS to the pins
  of the cells, took the macros as their LEF pins and extracted no device.
- One set of extraction rules serves all three corners, and the three SPEF
  files hold the same parasitics.
- The SS and TT models are optimistic for hold at the outputs, and the FF
  model for setup there, because an output has one clock-to-output arc
  (Timing the block at the top). On the views of ``signoff-07`` the
  difference is up to 21.7 ps in the SS model, 15.6 ps in the TT model and
  12.3 ps in the FF model (``make views-compare``).
- The drc check of sign-off ran its deck on 71 of the 352 windows of the die
  in ``signoff-07``, as in each draw.
- The port registers of ``core_clk`` clock up to 59.4 ps from their mean at
  SS, 0.9 ps inside the sign-off window of 5% of the period.
- The layer RC estimate of global route misses the project's check (21 of
  the 500 worst paths beyond 5%; see the README's open items). It does not
  affect the delivered views, which are built from the extracted block.
