Foglia-CCP release 1.1
======================

Release 1.1 delivers ``foglia_ccp``, the TIMELY transmit pacer of one 400G
NIC port, as one flat hard block in ASAP7 at 830.08 MHz with its twelve SRAM
macros inside. The block is built from the RTL to the GDS by the Yosys and
OpenROAD flow of this repository, which ``make`` drives, and it is signed off
by the installed ``signoff`` command. The figures measured on the block, each
with the run that made it, are given in Foglia-CCP integration, Release
figures.

The release
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - routed block
     - ``route-11``: synthesis to placement at 7a19d04 (``route-09``), the
       tree to detailed routing at e32e7c8 (``route-10``), and the repair
       stage, the final stage and the views at 006267a (Foglia-CCP runs,
       ``route-09``, ``route-10`` and ``route-11``)
   * - release commit
     - 493609a, which differs from 006267a only in documents and run
       records. Its stage scripts, settings, RTL, constraints and layer RC
       equal those of 006267a, and each stage's input hashes there equal
       those with which route-11's stages ran, so ``make signoff`` at the
       release commit reuses route-11's databases. From an empty build
       folder it runs every stage on the same inputs, but it does not
       repeat the block: ``rebuild-02`` did so, its cts stage mirrored four
       buffers otherwise, and its repair stage stopped with 3 markers left
       (Foglia-CCP design review, L16 and L17)
   * - sign-off run
     - ``signoff-07``: ``make signoff`` at commit 5715853 in route-11's
       build folder, which reused every stage (Foglia-CCP runs,
       ``signoff-07``)
   * - result
     - ``SIGNOFF PASS`` in ``signoff-07`` (27 passed; the lock is not
       applicable in its clone, which has no locked copy beside it). Of the
       other targets of ``make signoff``, ``make rc-check`` alone fails (21
       of 500 paths beyond 5%), listed after its fourth attempt.
       ``signoff run --release -j 8`` at 493609a on the same databases ends
       ``SIGNOFF PASS foglia_ccp: 29 passed`` (the lock and the record among
       them).

A clone of this repository carries no tags, so each release is named by its
commit. To rebuild release 1.1, run ``git checkout 493609a``, then ``make
signoff``; from an empty build folder this does not repeat the released
block (Foglia-CCP design review, L16 and L17). To rebuild release 1.0, run ``git checkout 5ab4109``, then
``make signoff``.

Only a ``signoff run`` that ends ``SIGNOFF PASS`` signs the block off.
``make signoff`` runs it on the routed block together with the time-wrap run,
the project's own checks, the gate-level simulations, the RC check, the views
check and the chain checks, and fails if any of them fails.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, the constraints' clocks and budgets, the outline, the pins' edges
and layers, the macros and the power grid are those of release 1.0, apart
from the filter's written mark (below). The pin positions along the edges
moved, because the flow places the pins with the first global placement
(Foglia-CCP integration, Pins). The findings are those of Foglia-CCP design review,
L4 to L15. The flow changed:

- The filter forms the written mark of its bank word as a constant, where
  release 1.0 had the register ``u_filter.write_word[0]``.
- Every stage before the tree times each clock gate's clock pin 185 ps early
  (``gate_clock_lead``), so that placement repairs the gates' enables.
- The setup margins are derived from ``route-08``'s losses (405 ps in all),
  and global route and the repair stage repair to the larger of their own
  target and the previous stage's slack less the margin between them. The
  stage-margin check reads the routed block on the repair stage's first
  extraction, before any swap.
- Hold is repaired by path class after the tree and at global route: 18 ps
  for shift paths on one leaf, 27 ps for other register paths and 50 ps for
  the scan inputs (``hold-01``, finding L4).
- The constraints carry a clock-path transition limit of 60 ps. The tree
  stage repairs the trunk as well as the leaves (``clock-01``, L10), and
  cuts a long wire to a single load at its middle (L11). ``make
  check-clocks`` holds every tree pin to the limit at SS, TT and FF.
- Global route keeps M6 off the set B macros, 2.16 um short of their pin
  edges (L7, L13), uses the layer RC of ``rcfit-08``, fitted on
  ``route-09`` (L14), and saves the kit's via resistance in the database,
  which every extraction sets again (L9).
- The repair stage removes the M6 obstructions, routes changed nets in a
  scratch session with every other net held, compares the held wiring before
  and after (``eco-01``, L5), and checks every spliced reroute with
  ``check_drc`` on the tiles of its wiring (L12). It then delays the early
  branch of the intake tail registers' clock by one BUFx2
  (``eco_skew.tcl``, L15).
- Each detailed routing pass writes its markers (L6).

What release 1.1 leaves open is listed in the README, Open items. The layer
RC estimate misses its check (21 of the 500 worst paths beyond 5% on
``route-11``) and is listed after its fourth attempt, and the port
registers' clock arrival at SS is 0.9 ps inside the sign-off window.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 5ab4109, the block of ``route-05`` (commit a332101)
and its sign-off run ``signoff-06``. ``signoff run --release`` ended
``SIGNOFF PASS`` there (29 passed), while the project's stage-margin and RC
checks failed. Its flow is the one described by the release notes at that
commit.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views from the routed database
(``build/flow/final/foglia_ccp.odb``) and its GDS into ``build/views/``. Each
file is also a make target (``make build/views/foglia_ccp_SS.lib``, for
example), and each OpenROAD session logs to ``build/views/logs`` and runs on
``VIEWS_THREADS`` threads. What each view contains and how to use it is
given in Foglia-CCP integration, Hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - view
     - built by
   * - ``foglia_ccp.gds``
     - layout
     - a copy of ``build/flow/final/foglia_ccp.gds``, which
       ``flow/scripts/gds.py`` streams out with KLayout in the final stage
   * - ``foglia_ccp.lef``
     - abstract
     - ``flow/scripts/views_lef.tcl`` (``write_abstract_lef``)
   * - ``foglia_ccp.v``, ``foglia_ccp_phys.v``
     - netlists for timing and for LVS
     - ``flow/scripts/views_netlist.tcl``, in one session
   * - ``foglia_ccp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - ``flow/scripts/views_spef.tcl`` with ``VIEWS_CORNER`` set, which runs
       OpenRCX on the kit's ``rcx_patterns.rules``
   * - ``foglia_ccp_func_model.sdc``
     - model constraints
     - the recipe in ``flow/views.mk``, which removes the ``set_driving_cell``
       lines from ``constraints/foglia_ccp_func.sdc``
   * - ``foglia_ccp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models
     - ``flow/scripts/views_liberty.tcl`` with ``VIEWS_CORNER`` set, one
       session for each corner, on the model constraints and the SPEF of the
       corner, writes the raw model into ``build/views/raw``.
       ``flow/scripts/views_compare.tcl`` then times the block (OpenROAD) and
       the raw model (OpenSTA) in sessions of their own, and
       ``flow/scripts/views_correct.py`` adds each port's difference to its
       tables
   * - ``foglia_ccp_func.sdc``, ``foglia_ccp_shift.sdc``
     - constraints
     - ``flow/scripts/views_sdc.tcl`` with ``VIEWS_MODE`` set, on the SS
       parasitics

``make views-check`` reads the views back with
``flow/scripts/views_check.tcl`` and builds nothing, and
``make views-check-detects`` shows that it fails on damaged copies.
``make views-compare`` holds the delivered models to the block's own port
timing, and ``make clock-window`` gives the skew that the two clock pins can
take. Both run in ``make signoff``.

Tools
~~~~~

The versions below were printed on the build machine of this release. The
make files do not record tool versions, and the stage hashes described under
Reruns and restarts do not cover them.

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - tool
     - version
     - printed by
     - used for
   * - signoff
     - 1.6d
     - ``signoff --version``
     - ``make test``, ``make signoff-run``, ``make early``
   * - OpenROAD
     - 26Q2
     - ``openroad -version`` (``ord::openroad_git_describe`` prints nothing)
     - the stages after synthesis, the views, the checks
   * - OpenSTA
     - 3.1.0
     - ``sta::version`` in an OpenROAD session, and ``sta -version`` of the
       separate ``sta`` command
     - timing inside OpenROAD, and the ``sta`` command times the raw models
       in ``make views`` and ``make views-compare``
   * - Yosys
     - 0.69+post (git sha1 v0.69)
     - ``yosys -V``. ``read_slang`` is built in, since ``help read_slang``
       answers without a plugin.
     - synthesis
   * - Verilator
     - 5.046 2026-02-28
     - ``verilator --version``
     - required by ``.ci/run``
   * - Icarus Verilog
     - 13.0 (stable)
     - ``iverilog -V``
     - ``make scan-sim``, ``make xsim``
   * - KLayout
     - 0.30.8 (command), 0.30.12 (Python module)
     - ``klayout -v`` for the command, and ``pip show klayout`` under
       ``$PYTHON_EXE`` for the module that ``gds.py`` and the picture scripts
       import
     - GDS stream-out, pictures
   * - rumur
     - v2025.02.02-1
     - ``rumur --version``
     - ``make model``
   * - Python
     - 3.11.7
     - ``python3 --version``, and ``$PYTHON_EXE --version``
       (``/opt/eda/bin/python3``)
     - checks, fit, simulations, stream-out
   * - Tcl
     - 8.6.16
     - ``info patchlevel`` in ``tclsh``
     - the platform lists, the stage-margin check
   * - ASAP7 platform
     - Version 1.7
     - the ``README.md`` of ``$FLOW_HOME/platforms/asap7``
       (``FLOW_HOME`` is ``/opt/orfs/flow``)
     - all stages

Because the platform folder carries no other version string, the files that
the flow reads are identified by the dates in their names: the technology LEF
``asap7_tech_1x_201209.lef``, the cell LEF ``asap7sc7p5t_28_L_1x_220121a.lef``
and ``asap7sc7p5t_28_SL_1x_220121a.lef``, and the NLDM Liberty of 211120 (AO,
OA, SIMPLE), 220122 (INVBUF) and 220123 (SEQ).

How the flow runs
-----------------

Each stage is one make target that runs one Yosys or OpenROAD session with
``flow/scripts/<stage>.tcl``. A stage reads the database of the stage before
it from ``build/flow``, writes its database there, prints its progress
lines (prefixed by the stage name) and keeps its log in
``build/flow/logs/<stage>.log``. Every session reads ``flow/settings.tcl`` and
``flow/settings_layout.tcl`` through ``flow/scripts/common.tcl``, then the
platform lists. The OpenROAD stages run on ``threads`` threads, and detailed
routing on ``route_threads``. A stage that exceeds its time-out
(``FLOW_TIMEOUT_SYNTH``, ``_PLACE``, ``_STAGE`` or ``_ROUTE``) fails.

Stages
~~~~~~

The stages run in the order of the table, which describes the flow of the
commit you have checked out, which is the flow of release 1.1 unless a
later commit changed it. The flow that built release 1.0 is the one at
commit 5ab4109. All files are in ``build/flow`` unless another folder is
named. Every stage also reads ``vt_flavors`` and
``corner_setup``, which choose the Liberty files that it loads. Every stage
that times the block before the tree (the reports of synthesis, the
floorplan and placement, ``gplace`` and ``place``) also reads
``gate_clock_lead``, which ``read_mode_sdc`` in ``load.tcl`` applies to the
clock pins of the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 11 19 18 22 30

   * - stage
     - script
     - input
     - output
     - settings read
   * - ``synth``
     - ``synth.tcl``, ``abc.script`` (Yosys)
     - ``design.json`` and the RTL it lists
     - ``synth.v``
     - ``synth_vt``, ``setup_uncertainty``, the five ``margin`` values,
       ``synth_abc_load_ff``
   * - ``scan_swap``
     - ``scan_swap.tcl``
     - ``synth.v``
     - ``scan.odb``, ``scan.v``
     - ``scan_enable_port``
   * - ``floorplan``
     - ``floorplan.tcl``
     - ``scan.odb``
     - ``floorplan.odb``, ``floorplan.txt``
     - ``macro_masters``, ``core_width``, ``core_height``, ``core_margin``,
       ``macro_channel``, ``macro_halo``, ``pin_layer_horizontal``,
       ``pin_layer_vertical``
   * - ``tapcell``
     - ``tapcell.tcl``
     - ``floorplan.odb``
     - ``tapcell.odb``
     - ``tap_distance``
   * - ``pdn``
     - ``pdn.tcl``
     - ``tapcell.odb``
     - ``pdn.odb``
     - ``rail_width``, ``strap_width``, ``strap_pitch``, ``strap_offset``
       (M8 and M9), ``supply_pin_layer``, ``cut_pitch_rails``,
       ``cut_pitch_straps``, ``rail_via_columns``, ``macro_strap_width``,
       ``macro_strap_pitch``, ``macro_strap_offset``, ``macro_stack_rows``,
       ``macro_halo``
   * - ``gplace``
     - ``gplace.tcl``
     - ``pdn.odb``, the functional SDC
     - ``gplace.odb``, ``gplace_legal.odb``
     - ``place_density``, ``place_vt``, ``place_max_fanout``,
       ``min_routing_layer``, ``max_routing_layer``, the pin layers
   * - ``place``
     - ``place.tcl``
     - ``gplace.odb``
     - ``place.odb``
     - ``place_density``, ``place_vt``, ``place_repair_vt``, ``slvt_limit``,
       ``place_max_fanout``, ``place_slew_margin``, ``place_cap_margin``,
       ``margin(place)``, ``margin(cts)``, ``margin(groute)``
   * - ``tree``
     - ``tree.tcl``
     - ``place.odb``
     - ``tree.odb``
     - ``tree_corners``, ``tree_layer``, ``tree_root_buffer``,
       ``tree_sink_slew``, ``tree_trunk_slew``, ``tree_root_segment``,
       ``tree_split_rounds``, ``tree_cut_length``, ``macro_clock_buffer``,
       ``tree_match_buffer``, ``tree_match_limit``, ``clock_buffer_drives``,
       ``place_vt``
   * - ``stitch``
     - ``stitch.tcl``
     - ``tree.odb``
     - ``stitch.odb``, ``stitch.v``, ``scan_chains.json``
     - ``scan_chains``, ``scan_in_prefix``, ``place_vt`` (the lock-up
       latch)
   * - ``cts``
     - ``cts.tcl``, ``repair.tcl``
     - ``stitch.odb``
     - ``cts.odb``
     - ``tree_corners``, ``tree_layer``, ``place_slew_margin``,
       ``place_cap_margin``, ``place_repair_vt``, ``slvt_limit``,
       ``hold_margin_leaf``, ``hold_margin``, ``hold_margin_scan_in``,
       ``margin(cts)``, ``margin(groute)``
   * - ``groute``
     - ``groute.tcl``, ``macro_obstruct.tcl``, ``repair.tcl``,
       ``stage_report.tcl``
     - ``cts.odb``, ``reports/cts_timing.txt``, ``flow/layer_rc.tcl``
     - ``groute.odb``, ``groute.guide``, ``reports/groute_timing.txt``
     - ``min_clock_layer``, ``groute_adjustment``, ``groute_iterations``,
       ``groute_slew_margin``, ``hold_margin_leaf``, ``hold_margin``,
       ``hold_margin_scan_in``, ``margin(cts)``, ``margin(groute)``,
       ``place_repair_vt``, ``slvt_limit``, and the M6 clearance of 2.16 um
       at the set B pin edges in ``macro_obstruct.tcl``
   * - ``route``
     - ``route.tcl``
     - ``groute.odb``
     - ``route.odb``, ``reports/route_drc.rpt``
     - ``route_iterations``, ``route_threads``, ``min_clock_layer``
   * - ``eco``
     - ``eco.tcl``, ``grid_repair.tcl``, ``eco_timing.tcl``,
       ``eco_hold.tcl``, ``eco_skew.tcl``, ``eco_extract.tcl``,
       ``eco_route.tcl``, ``repair.tcl``, ``stage_report.tcl``
     - ``route.odb``, ``reports/route_drc.rpt``,
       ``reports/groute_timing.txt``
     - ``eco.odb``, ``reports/route_timing.txt``
     - ``eco_rounds``, ``eco_setup_margin``, ``margin(groute)``,
       ``route_iterations``, ``tree_corners``, ``place_vt``, ``slvt_limit``,
       the hold margin of 10 ps in ``eco_hold.tcl``, the tile (10 um),
       sessions (2) and attempts (3) of the check of each reroute in
       ``eco_route.tcl``, and the clock buffer that ``eco_skew.tcl`` delays
       and the delay cell that it puts in front of it
   * - ``final``
     - ``final.tcl``, ``gds.py``
     - ``eco.odb``
     - ``final/foglia_ccp.odb``, ``.def``, ``.v``, ``.gds``
     - none beyond the platform's fill cells
   * - ``views``
     - ``views_*.tcl`` (``flow/views.mk``)
     - ``final/foglia_ccp.odb`` and ``.gds``, the committed SDC
     - ``build/views``
     - none beyond the platform lists
   * - sign-off run
     - ``signoff/foglia_ccp.toml`` (``make signoff-run``)
     - ``synth.v``, ``final/foglia_ccp.odb`` and ``.gds``, the committed SDC
     - ``build/signoff/full``
     - none, its limits are in ``signoff/foglia_ccp.limits.toml``
   * - own checks
     - ``scripts/checks`` (``make own-checks``)
     - ``final/foglia_ccp.odb``, ``floorplan.odb``, ``reports``, the SPEF
       files of the views
     - ``build/checks``
     - ``slvt_limit``, ``utilization_end_limit``, the five ``margin`` values

The timing reports that the stage-margin check reads are written along the
way. ``flow/scripts/report.tcl`` (which reads ``tree_corners`` and
``tree_layer``) writes ``reports/synth_timing.txt``,
``floorplan_timing.txt``, ``place_timing.txt`` and ``cts_timing.txt`` before
global routing starts, the ``groute`` stage writes
``reports/groute_timing.txt``, the ``eco`` stage writes
``reports/route_timing.txt`` on its first extraction, before any swap, and
``make final-report`` writes ``reports/final_timing.txt`` on the SPEF files
of the views. The check holds the setup WNS that each stage loses to the next one
to the ``margin`` of that stage.

Reruns and restarts
~~~~~~~~~~~~~~~~~~~

A stage reruns when the content of its inputs changes, never on file dates
alone. Before each stage, make writes the SHA-256 of every input (the
previous database, the stage's scripts, the settings, the platform lists and,
where the stage reads them, the constraints) to
``build/flow/hash/<stage>.sha256``, and replaces that file only when a line
differs. Because the stage's database depends on the hash file, an unchanged
input leaves the stage alone. The views use the same scheme under
``build/views/hash``.

Because the hash lines also hold the path of each file, a different
``FLOW_BUILD``, ``FLOW_SETTINGS`` or ``FLOW_OVERRIDE`` reruns all stages.
The table shows where a change takes effect.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - first stage that reruns
   * - the RTL or ``design.json``
     - ``synth``
   * - ``flow/settings.tcl`` or a ``FLOW_OVERRIDE`` file
     - the platform lists and all stages
   * - ``constraints/foglia_ccp_func.sdc``
     - ``gplace``, each later stage that reads it (``place``, ``tree``,
       ``cts``, ``groute``, ``eco`` and the timing reports) whatever the
       database before it, and the views
   * - ``constraints/foglia_ccp_shift.sdc``
     - the views
   * - ``flow/settings_layout.tcl``
     - ``tree``
   * - ``flow/layer_rc.tcl``
     - ``groute``
   * - a stage script
     - that stage
   * - the kit's LEF, Liberty or OpenRCX rules
     - the platform lists, then all stages if the lists change

Run ``make <stage>`` to build up to a stage. Only the stages whose inputs
changed run, and a later stage reruns only if the database that it reads
comes out different. To run a stage again with unchanged inputs (after a tool
update, which no hash covers), delete its hash file and run the target you
need, for example ``rm build/flow/hash/route.sha256`` and then ``make final``.
Note that a setting in ``flow/settings.tcl`` reruns the whole flow, even one
that only a late stage reads. Settings that only the clock tree and later
stages read therefore belong in ``flow/settings_layout.tcl``.

Retargeting the flow to a next block
------------------------------------

The flow can build another block on the same ASAP7 kit. What it takes from
the kit is generated at build time. What belongs to ``foglia_ccp`` is set in
the files of the block, and some of those values must be measured again on
the new block.

Generated from the kit
~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/platform.tcl`` runs in ``tclsh`` before synthesis and writes
three files into ``build/flow/platform``. They are rebuilt whenever the kit's
LEF, Liberty or OpenRCX rules or ``flow/settings.tcl`` change, and they are
not committed or edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - contents
     - settings it follows
   * - ``platform.tcl``
     - the technology, cell and macro LEF, the Liberty files of each corner
       and flavor, the dont-use list, the clock buffers and gates, the tap,
       fill and tie cells, the site, the track script
       (``openRoad/make_tracks.tcl``), the RC script (``setRC.tcl``), the
       suppression script and the M8 and M9 resistances
     - ``vt_flavors``, ``vt_tag``, ``corners``, ``corner_setup``,
       ``macro_masters``
   * - ``dont_use.txt``
     - each cell that matches a dont-use pattern or has no LEF, with the
       reason
     - ``dont_use_patterns``
   * - ``clock_cells.txt``
     - the one-input buffers of the first flavor whose drive is listed, and
       the ICG cells
     - ``clock_buffer_drives``

The kit's ``setRC.tcl`` gives M8 and M9 no resistance, and drop analysis
stops without one. ``platform.tcl`` therefore reads each from section
``Metal N RESOVER 0`` of ``rcx_patterns.rules`` and stops if the rows of the
section disagree. It also stops if a scan flip-flop (SDFH), a clock gate
(ICG) or a latch (DLL) would land on the dont-use list, because the scan
swap, the clock trees and the lock-up latch need them.

The generated lists and the limits they carry may only remove cells or
tighten limits against the kit. A new block can add a dont-use pattern or
drop a clock buffer drive, but it must not bring back a cell that the lists
leave out, nor copy a kit file into the repository.

Set for each block
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - what the block sets there
   * - ``design.json``
     - the top, the RTL files, the clocks and the reset, read by synthesis
       and by ``signoff``
   * - ``constraints/``
     - one SDC for each mode (``<top>_func.sdc``, ``<top>_shift.sdc``)
   * - ``flow/settings.tcl``
     - by stage: design and macro masters, platform flavors and dont-use
       patterns, the stage margins, synthesis, scan, floorplan, taps, power
       grid and placement
   * - ``flow/settings_layout.tcl``
     - by stage: clock trees, repair after the tree, global and detailed
       routing, the repair stage and the end utilization limit
   * - ``flow/scripts/floorplan.tcl``
     - the macro sets A, B and C, found by instance name (``bank_a0`` and so
       on), four banks a set and twelve macros in all, two macro rows (banks
       0 and 1 south, 2 and 3 north), the edge of each port group, the band
       between the rows, and the rule that the core height is 8k + 4 rows
       and the width keeps its phase against the M9 strap pitch
   * - ``flow/scripts/tree.tcl``, ``stitch.tcl``
     - the two clock ports ``clk`` and ``axi_clk``, whose trees are matched
       and whose flip-flops form the chains
   * - ``flow/layer_rc.tcl``
     - the layer RC of global routing, written by ``make rc-fit``
   * - ``signoff/foglia_ccp.toml``
     - the modes, macros, inserted scan ports, reset crossings, allowed
       unread inputs and constant outputs, and the port drivers and loads
   * - ``signoff/foglia_ccp.limits.toml``
     - the specification's limits: clocks, port budgets, IR drop and the
       instance ceiling
   * - ``scripts/checks/``
     - the planned instance count (``instances.tcl``), the starting
       utilization target (``utilization.tcl``) and the offset allowed
       between the two clock trees (``clocks.tcl``)
   * - ``sim/``
     - the scan and four-state testbenches and the macro stubs

The name ``foglia_ccp`` is also written into the make files (the constraint,
final database and view names), into ``read_mode_sdc`` in
``flow/scripts/load.tcl`` and into the view scripts, and must change with the
top.

The layer RC fit describes the block that it was fitted on, so a new block
must not use the one of ``foglia_ccp``. Route the new block once with a
``FLOW_LAYER_RC`` file that holds no command, which leaves global routing on
the platform's values. Then run ``make rc-fit RCFIT_RUN=<run>`` on its routed
and global-routed databases, which rewrites ``flow/layer_rc.tcl``, route
again from ``groute`` and hold the result to ``make rc-check``.

What a next block must derive again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The values below were derived from the measured runs of ``foglia_ccp`` and
hold only for it. The setting comments in ``flow/settings.tcl`` and
``flow/settings_layout.tcl`` name the run behind each value.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - setting
     - how to derive it for the new block
   * - ``margin`` of each stage
     - Route the block once, run ``make final-report`` and
       ``make check-stage-margins``, and read the setup WNS that each stage
       lost to the next. Each margin is that loss with a quarter added, or
       the bound of its cause where that is larger. Synthesis aims at the
       period less the uncertainty and all five margins. The margins must
       therefore leave it a target that it can reach.
   * - ``core_width``, ``core_height``, ``core_aspect``
     - Size the outline once, at the RTL freeze, for the starting
       utilization target and the aspect of the specification, then keep it
       fixed. The rows and the width must meet the rules of
       ``floorplan.tcl``.
   * - ``tree_sink_slew``
     - Compare the clock-pin slew that the tree stage reads at SS with the
       slew that sign-off reads at TT on the extracted block, and set the
       target so that sign-off keeps a tenth under its limit.
   * - ``hold_margin_leaf``, ``hold_margin``, ``hold_margin_scan_in``
     - Compare the hold slack that repair aimed at on the estimate with the
       hold slack at FF at sign-off, and set the margin so that the slack
       you want survives that loss with room to spare. ``route-04`` aimed at
       10 ps and ``signoff-04`` read +5.0 ps at FF on it. ``route-05`` aimed at
       20 ps and ``signoff-06`` read +11.3 ps at FF. ``route-11`` aimed at
       27 ps for register paths (18 ps for shift paths on one leaf) and
       ``signoff-07`` read +17.0 ps at FF.
