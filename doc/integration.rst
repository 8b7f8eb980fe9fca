Foglia-CCP integration
======================

Foglia-CCP is delivered as one flat hard block, ``foglia_ccp``, placed and
routed in ASAP7 with its twelve SRAM macros inside. You integrate it from the
views that the build writes from the routed database. The ports are
described in the Foglia-CCP ports and registers document.

Hand-off views
--------------

Every view is written from the routed database of the block (and its GDS) by
``make views`` into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - file
     - view
     - contents and use
   * - ``foglia_ccp.gds``
     - layout
     - the GDS that the flow streamed out, copied unchanged
   * - ``foglia_ccp.lef``
     - abstract
     - outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` on M9, and an
       obstruction over the whole outline on every layer that the block uses
   * - ``foglia_ccp.v``
     - netlist for timing and simulation
     - every logic cell and macro, without taps, fill and decaps
   * - ``foglia_ccp_phys.v``
     - netlist for LVS
     - every instance, physical-only cells included, with each cell's
       ``VDD`` and ``VSS`` connected
   * - ``foglia_ccp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models
     - one library for each corner, named ``foglia_ccp_SS`` and so on, with
       the cell ``foglia_ccp``
   * - ``foglia_ccp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - every signal net of the block, for flat timing with ``foglia_ccp.v``
   * - ``foglia_ccp_func.sdc``, ``foglia_ccp_shift.sdc``
     - constraints
     - the block's constraints in each mode, resolved on the routed block
   * - ``foglia_ccp_func_model.sdc``
     - model constraints
     - the functional constraints without ``set_driving_cell``, from which
       the timing models are written

Corners
~~~~~~~

The corners are those of the kit's standard-cell Liberty. The memories have
one typical view, which is used at every corner.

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

Building and checking
---------------------

Run ``make views`` once the routed database exists. Each view is rebuilt only
when the content of its inputs changes (the database, the scripts, the flow
settings, the extraction rules or the committed constraints), and each
OpenROAD session uses two threads (``VIEWS_THREADS``). ``VIEWS_DB`` names
another database, and ``VIEWS_BUILD`` another output folder.

``make views-check`` reads every view back without building anything, so a
missing view fails. It checks the following:

- the GDS runs from its HEADER to its ENDLIB record
- ``foglia_ccp.v`` and ``foglia_ccp_phys.v`` link against the kit's LEF and
  Liberty with no warning, and the LVS netlist has its taps and supply ports
- the abstract reads without a warning, has a pin with a shape for every
  port of the netlist in the same direction, and ``VDD`` as power and ``VSS``
  as ground
- each Liberty file reads in OpenROAD and in Yosys without a warning, has the
  abstract's signal pins in their directions, and has setup, hold,
  clock-to-output and clock insertion arcs
- each SPEF names ``foglia_ccp`` and closes every net that it opens
- each SDC reads on the routed database without a warning, and both clocks
  are propagated

``make views-check-detects`` damages a copy of the views (a cut GDS, Liberty
and SPEF, a pin missing from the abstract, an unknown master in the LVS
netlist, an unknown port in one SDC and a missing SDC) and passes only if
``views-check`` fails on each.

How the views are made
----------------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
The block uses every layer from M1 to M9 (signals on M2 to M7, the power
straps on M8 and M9), so there are no free tracks over it that the top could
use safely. A full obstruction on each layer keeps the top's router off the
block, and the file stays small. Route your supplies onto the ``VDD`` and
``VSS`` pins on M9 and every signal to its pin at the block edge.

The parasitics are extracted by OpenRCX with the platform's rule file
(``rcx_patterns.rules``). ASAP7 has one rule set, so the three SPEF files
share it, and no corner scaling is applied. The three files differ only in
their date lines, and the corners differ only through the cell Liberty.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own, with only that corner's Liberty loaded. With several corners in
one session, the fast model takes the slow clock-to-output delay and hides
hold misses at the top. The session reads the database, the model
constraints with clocks propagated and the SPEF of its corner.
``write_timing_model`` gives ``VDD`` and ``VSS`` as signal inputs, so the
build turns them into ``pg_pin`` groups with a ``voltage_map`` at the
corner's supply.

The hand-off SDC files are written by ``write_sdc`` after the committed
constraints are read on the routed block, with the SS parasitics and clocks
propagated. Each port budget then stands as a number against a reference pin
(the register clock pin nearest the mean arrival), and the files need none of
the procedures that the committed constraints source. The reason for each
exception is copied from the committed constraints, and the build stops if an
exception has none.

What you must allow for
-----------------------

The timing models contain the block's clock insertion delay. The arcs run
from the ``clk`` and ``axi_clk`` pins, through the block's clock trees, to
the registers, and the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on each clock pin give the insertion delay itself. Balance the top
clock tree against those arcs, and do not add the block's latency again.

The models are written without a driving cell on any port. OpenROAD would
count the clock port's driver into every arc, and your own clock buffer
would then be counted twice. Its delay is yours, in the top netlist.

The block's worst hold slack is +5.0 ps at FF (``signoff-04``, on the
path ``u_gap.gen_stage[3].rate5[9]`` to ``u_gap.gen_stage[4].rate5[9]``
between two of the gap unit's gated branches), and +11.4 ps at TT. A top
that times the block flat can read hold inside it a few picoseconds worse
than the block alone, since the top's clock reaches ``clk`` with another
slew than the ``BUFx8_ASAP7_75t_L`` that the block was closed with. Time
hold flat at FF with the top's clock tree before you count on that margin.

The arcs carry no on-chip variation. ``write_timing_model`` leaves out the
block's own derates (5% on cells and nets, 10% on the memories), so put your
top-level derate on the ``foglia_ccp`` cell as on any other.

The arcs hold the block's own delays, not its port budgets. The block was
closed against the budgets below, each counted from the mean clock arrival
at the registers behind the ports, with every minimum delay at 0 ps. The
neighbouring block has the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max
     - output max
   * - ``cmp_*``
     - ``core_clk``
     - 480 ps
     - 480 ps
   * - ``desc_*``
     - ``core_clk``
     - 600 ps
     - 600 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,080 ps
     - 1,080 ps
   * - ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - 300 ps
     - 300 ps
   * - ``scan_in``, ``scan_out``, shift mode
     - ``core_clk``
     - 1,000 ps
     - 1,000 ps

``rst_n`` and ``axi_rst_n`` are asynchronous. Inside the block each is
bounded by one core clock period (one shift period in the shift mode) from
the port, with no hold check.

The models describe the functional mode, with ``scan_en`` and ``test_mode``
held low. Those two pins have no arcs, and neither do the inputs that the
block leaves unread. Time the shift mode flat, with ``foglia_ccp.v``, the
SPEF files and ``foglia_ccp_shift.sdc``.

Output arcs are tables over the load on the pin, and each input pin carries
the capacitance of the wire and the buffer behind it. The block was closed
with a ``BUFx4_ASAP7_75t_L`` driving every data input, a
``BUFx8_ASAP7_75t_L`` on each clock port and 5 fF on every output. A heavier
load or a weaker driver at the top is outside what the block was closed
with.
