# Foglia-CCP

Foglia-CCP is the TIMELY transmit pacer of one 400G NIC port, hardened flat as
the ASAP7 block `foglia_ccp` at 830.08 MHz with twelve SRAM macros. Completions
of acknowledged segments enter on the west edge. For each one the block forms
the RTT, updates the flow's gradient filter and rate, turns the rate into a gap
and a next-send time, and links the flow into a 1,024-slot calendar, which
releases due flows as 64-bit descriptors on the east edge. Thresholds and gains
are set through an AXI4-Lite slave on the north edge.

![Routed block](doc/layout.png)

The routed block of `route-11`, the block of release 1.1, drawn from its GDS
by `make layout-image`: set A, B and C macros in two rows along the north and
south edges, the datapath in the band between them.

## Status

Release 1.1 is commit 493609a, the routed block of `route-11` (Foglia-CCP
runs, `route-11`), and it is the current release. To rebuild it, run
`git checkout 493609a`, then `make signoff`; such a build does not repeat
the released block (below). A clone of this repository carries no tags, so each
release is named by its commit. Its sign-off run
`signoff-07` is one `make signoff` at commit 5715853 in route-11's build
folder, which reused every stage (Foglia-CCP runs, `signoff-07`). Its
`signoff run` ends `SIGNOFF PASS foglia_ccp: 27 passed` (the lock is not
applicable in that clone, which has no locked copy beside it), and every
other target of `make signoff` passes except the RC check, which misses on
21 of the 500 worst paths and is listed after its fourth attempt (Open
items). `signoff run signoff/foglia_ccp.toml --release -j 8` at 493609a on the
same databases ends `SIGNOFF PASS foglia_ccp: 29 passed` (lock and record
among them, in 27 min 0 s).

What is signed off: the block of `route-11`, by `signoff run` in
`signoff-07` and by `signoff run --release` at 493609a. Its
timing meets at SS, TT and FF in both modes (setup +20.7 ps at SS, hold
+17.0 ps at FF), the port registers clock within the sign-off window at
every corner (59.4 ps at SS against 60.2 ps), routing and DRC have no
violation, and the project's own checks pass, the stage margins among them,
but for the RC check. What stays open is listed under Open items.

Main after release 1.1 carries the layout of `route-12` (Foglia-CCP runs,
`route-12`), which `make layout` built from an empty build folder. Its shift
constraints time every register: they hold the SE pins of the 77 clock
gates at 0 (Foglia-CCP integration, Timing the block at the top). Its
sign-off run `signoff-09` is one `make signoff` at commit 4d59f92 in a copy
of route-12's build folder, which ran the repair stage and every later
stage again under the repair stage hash that names the functional
constraints, and wrote the same DEF and netlist (Foglia-CCP runs,
`signoff-09`). Its `signoff run` ends `SIGNOFF PASS foglia_ccp: 27 passed`
(the lock is not applicable in that clone), with setup +36.9 ps at SS and
hold +16.1 ps at FF, and every other target of `make signoff` passes except
the RC check (23 of 500 paths beyond 5%; Open items). To rebuild it, run
`make signoff` on main. Main's layout is not a release.

Release 1.0 is commit 5ab4109, the routed block of `route-05`. To rebuild
it, run `git checkout 5ab4109`, then `make signoff`. Its sign-off run
`signoff-06` ended `SIGNOFF PASS` and `signoff run --release` there ended
`SIGNOFF PASS` (29 passed), while its stage margins and its layer RC
estimate failed the project's checks.

## Documents

| document | file | contents |
| --- | --- | --- |
| Foglia-CCP ports and registers | `doc/interface.rst` | ports, registers and the behaviour seen at them |
| Foglia-CCP design specification | `doc/plan.rst` | arithmetic, pipeline, memories, calendar, configuration, resets, unit designs |
| Foglia-CCP design review | `doc/design_review.rst` | the review table: R1 to R12, S1 to S4, D1 to D7, the change review's E1 to E6 and the layout findings L1 to L17 |
| Foglia-CCP verification | `doc/verification.rst` | the testbench runs, coverage, the gate-level simulations and the project's own physical checks |
| Calendar protocol models | `doc/models.rst` | the Murphi models of the calendar and what they decided |
| Foglia-CCP integration | `doc/integration.rst` | the user guide for the chip top: pins, clocks, resets, budgets, power grid, scan and the hand-off views |
| Foglia-CCP release 1.1 | `doc/release.rst` | release notes: views and how each is built, the tools as installed, the flow by stage and how to retarget it |
| Foglia-CCP runs | `runs/runs.rst` | the table of runs, with a record for each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the block off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and rumur for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run` on the lock, design, bench, coverage and mutants |
| `make bench`, `make coverage` | lock, design and bench; coverage alone |
| `make bench-wrap` | the time-wrap run, a variant of its own, since its testbench sets the core's time counter |
| `make gplace` | synthesis, scan flip-flop swap, floorplan, taps, power grid, the first global placement and the pins into `build/flow` |
| `make place` | timing-driven global placement, repair and legalization |
| `make tree`, `make stitch`, `make cts` | clock trees, scan chains by leaf clock net, repair at SS and FF |
| `make groute`, `make route`, `make eco`, `make final` | global and detailed routing; the repair of supply vias, of the nets that the router left with violations and of the last setup misses by threshold-voltage swaps on the extracted block; fill, netlist, DEF and GDS |
| `make layout-image` | a picture of the routed GDS, `build/flow/final/foglia_ccp.png` |
| `make views` | GDS, LEF abstract, netlists, SPEF and Liberty for SS, TT and FF, and an SDC for each mode into `build/views` |
| `make final-report` | timing of the final block on the SPEFs of the views, beside the repair stage's first extraction in the stage-margin check (part of `make layout`) |
| `make signoff` | the layout and views, then `signoff run` in full, the time-wrap run, the project's own checks, the gate-level simulations, the RC check, the views check and the chain checks on the stitched block; it fails if any of them fails (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | SLVT share, utilization at start and end, placed instances, clock trees, stage margins |
| `make scan-sim`, `make xsim` | scan shift through all eight chains, and the four-state reset simulation, on the final netlist |
| `make rc-fit`, `make rc-check` | layer RC fit against OpenRCX, and the 500-worst-path check after global route |
| `make flow-ci` | the flow through global placement, its CI checks, the floorplan and scan target script, and their planted-fault tests |
| `make early` | `signoff run --early` on the legalized copy of the global placement |
| `make check-floorplan` | holds the global placement to the outline, floorplan and scan targets that exist before stitching |
| `make check-stitched` | holds the stitched block to the scan chain targets |
| `make model` | the two Murphi models (outside CI) |
| `make ci` | everything that `.ci/run` runs |

Every stage redoes itself when the content of its inputs changes: its hash
names every script that it sources, and the layout stages hash the
functional constraints, the only ones that they read. Make
`build/` a link to a folder outside the checkout to keep results between
checkouts. Each own check, simulation and the views check has a `-detects`
target that runs it on a damaged input from `tests/cases` and expects it to
fail.

## Targets and results

The release 1.0 column comes from `signoff-06`, the release run on
`route-05` (commit afaa8a8), and the release 1.1 column from `signoff-07`,
the `make signoff` of `route-11` at commit 5715853, unless a cell names
another run. The timing figures are extracted, with 5% OCV, and rest on the
SRAMs' single, typical-only Liberty view with a 10% derate, so they are
estimates. The bench figures come from the simulation of the RTL with the
kit's behavioural SRAM models.

| target | specification | release 1.0 | release 1.1 (`route-11`) |
| --- | --- | --- | --- |
| completion interval | at most 2.0 cycles | 2.0 | 2.0 |
| descriptor interval under backlog | at most 2.0 cycles | 1.135 | 1.135 |
| same-flow interval | at most 4.0 cycles | 4.0 | 4.0 |
| link latency | at most 28 cycles | 26 | 26 |
| completion interval, every flow in one set B bank | the interface's formula, 2.96 cycles at the run's load | 2.96 | 2.96 |
| mutants, all modules | at least 85% of 30 | 28 of 30 (93%) | 28 of 30 (93%) |
| mutants, control logic | at least 70% of 20 | 20 of 20 (100%) | 20 of 20 (100%) |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | 100% of lines, 99.8% of branches |
| setup WNS, func | met | +16.9 ps at SS, +307.1 ps at TT, +422.9 ps at FF, TNS 0 | +20.7 ps at SS, +301.8 ps at TT, +384.4 ps at FF, TNS 0 |
| setup WNS, shift | met | +2,204.7 ps at SS, +2,287.0 ps at TT, +2,331.6 ps at FF | +2,112.9 ps at SS, +2,217.6 ps at TT, +2,272.5 ps at FF |
| hold, both modes | met | +25.2 ps at SS, +21.3 ps at TT, +11.3 ps at FF | +21.2 ps at SS, +25.4 ps at TT, +17.0 ps at FF |
| clock-pin slew | at most 60 ps at TT (sign-off), with a tenth to spare | 43.7 ps | 43.9 ps |
| clock-tree pin slew, trunk included | at most 60 ps at SS, TT and FF (constraints) | not checked in release 1.0 (finding L10) | 53.4 ps at SS, 46.6 ps at TT, 44.5 ps at FF (`make check-clocks`) |
| port registers' clock arrival | within 5% of the period (60.2 ps) of their mean at every corner (sign-off) | met (the sign-off run's clocks check passed) | 59.4 ps at SS, 46.7 ps at TT, 39.6 ps at FF for `core_clk` (0 of 329 over), 11.2 ps at SS for `axi_clk`; `route-10`, without the repair stage's delay buffer, missed at SS with 63.7 ps (finding L15) |
| clock trees matched | within 20 ps at SS and FF | axi_clk minus core_clk +0.3 ps at SS, -5.6 ps at FF (`make check-clocks`) | -1.0 ps at SS, -0.2 ps at FF (`make check-clocks`) |
| scan | eight chains of equal length | 963 or 964 flip-flops each, one lock-up latch, shift simulation passes | 963 or 964 flip-flops each, one lock-up latch, shift simulation passes |
| outline | 1.4:1, long side west to east; die at most 32,200 um2 | core 206.928 x 147.960 um (1.40), die 211.248 x 152.280 um (32,168.8 um2) | the same |
| starting utilization | 54% at the freeze, then set by the fixed outline | 53.32% | 53.29% |
| end utilization | at most 62% (flow settings) | 56.69% | 57.20% |
| SLVT share | at most 28% | 327 of 82,833 cells (0.39%) | 636 of 84,334 cells (0.75%) |
| placed instances | about 50,000 in the specification's estimate, about 82,000 in the corrected plan at a release queue depth of 8 (Foglia-CCP design specification, Sizing parameter and sizes), at most 100,000 (the ceiling) | 89,241 (82,833 cells, 6,396 taps, 12 macros) | 90,742 (84,334 cells, 6,396 taps, 12 macros) |
| routing and DRC | no violation | 0 router violations after 8 passes, 0 DRC markers judged (`route-05`, a332101) | 0 violations and 0 DRC markers judged in sign-off; the detailed route of `route-10` left 2 markers, both against M6 obstructions that the repair stage removes, and the repair stage's reroutes left none |
| static IR drop | at most 3% a rail | 1.30% (8.17 mV) on VDD, 0.99% (6.27 mV) on VSS | 1.30% (8.18 mV) on VDD, 0.99% (6.27 mV) on VSS |
| power at SS | no limit | 82.93 mW, 70.59 mW of it in the macros | 83.29 mW, 70.60 mW of it in the macros |
| layer RC estimate after global route | 500 worst paths within 5% | 30 of 500 over, from -7.04% to +6.85% (open) | 21 of 500 over, from -5.28% to +16.31% (listed after the fourth attempt; best figure 3 of 500 on `route-09`) |
| stage margins | no stage loses more than its margin | the clock-tree stage lost 68.7 ps to global route against 60 ps (open) | every stage within its margin (80.6 of 90, 74.8 of 75, 40.2 of 60 ps) |
| `signoff run --early` on the legal global placement | constraints and taps | PARTIAL, 5 passed (CI run of a332101) | PARTIAL, 4 passed, the lock not applicable in that clone (CI run of e9e9e73) |
| CI time | about 20 minutes | 6 min 58 s (clean clone of 67c90ee, nothing else running) | 7 min 24 s (clean clone of 493609a, beside `signoff run --release`) |

## What is closed and what is open

The RTL change (commit c8d6fd3) fixes second-review case S1 (a flow placed at
the calendar's limit with several pending segments was released before its
first segment was due) and finding D6 (the release walk starved in one set B
bank), and registers `desc_ready` in a two-entry output stage. The change was
reviewed from the requirements and the changed specification alone, and its
findings E1 to E6 are fixed (Foglia-CCP design review). `slow_pending` and
`single_bank` run in the main bench, which passes 15 runs in 11 simulations,
and the time-wrap run (`make bench-wrap`) starts the time counter a few
thousand cycles before the 26-bit wrap by a bench-only deposit. Both Murphi
models check that no segment leaves before its due time (`make model`: 2
passed, 15 planted faults caught).

`route-05` (commit a332101) is the first layout of that RTL. `make signoff`
built it from an empty build folder and was stopped during its sign-off run.
`route-06` (commit 7d91e79) added two repair rounds at global route and
margins derived from `route-04` and `route-05`. Its detailed route left 28
violations, and the repair stage's reroute stopped with DRT-1231 on a pin
that no marker named, so it never reached a GDS. Commit 6fcb414 therefore set
the stage scripts and settings back to route-05's, and `signoff-06` ran
`make signoff` on route-05's databases, which make reused because every
stage's inputs were unchanged. That run found two entries missing from the
sign-off configuration: `desc_data[53]`, which the RTL change made a constant
output, and two registers that synthesis moved (Foglia-CCP runs, `signoff-06`).

Layout finding L1 (clock-pin slew 59.6 ps at TT in `signoff-04`) is closed:
the tree stage's slew target holds the routed block to 43.7 ps. The hand-off
views are built and checked on the released block, with each Liberty model
corrected per port against the block's own timing (Foglia-CCP integration,
Timing the block at the top).

Release 1.1 closes release 1.0's stage-margin miss: on `route-11` every
stage kept its margin (80.6 of 90, 74.8 of 75 and 40.2 of 60 ps in
`signoff-07`). In the same run `make check-clocks` holds every clock-tree
pin to the constraints' 60 ps at SS, TT and FF (findings L10 and L11), and
the sign-off run's clocks check holds the port registers to the sign-off
window (L15).

`rebuild-02` ran `make signoff` at 493609a from an empty build folder. Its
databases to the stitched block equal the release's, but the cts stage
mirrored four tree buffers otherwise (finding L16), and from there the
block differed. Its detailed route left 6 real markers, which the repair
stage could not clear (finding L17): the command stopped after 4 h 36 min
with no GDS (Foglia-CCP runs, `rebuild-02`). So the released block is the
one in route-11's build folder, and a rebuild from its commit is not
shown to reach it or to close.

Main after release 1.1 mirrors the cells of placement and of the cts stage
in a child session (`flow/scripts/mirror.tcl`, L16). Two runs of the
changed cts stage wrote the same database, and the changed placement
differs from the release's in one cell's orientation (Foglia-CCP runs,
`mirror-01`); `route-12` wrote the same two databases on another machine.
The repair stage holds the other nets as STRIPE boxes, which the router
reads as drawn, where the boxes of type NONE had hidden the held wires'
corners from it (L17, `make eco-hold-corner`). On `route-12` it cleared 9
markers on 6 signal nets in one round with no new marker.

## From release 1.0 to release 1.1

The commits after release 1.0 (5ab4109) change the flow for release 1.1:

- Every stage before the tree times each clock gate's clock pin 185 ps early
  (`gate_clock_lead`), so that placement repairs the gates' enables.
- The setup margins are derived from `route-08`'s losses (405 ps in all,
  445 ps before), and global route and the repair stage repair setup to the
  larger of their own target and the previous stage's slack less the margin
  between them. The stage-margin check reads the routed block on the repair
  stage's first extraction, before any threshold-voltage swap.
- Hold is repaired by path class after the tree and at global route (18 ps
  for shift paths on one leaf, 27 ps for other register paths, 50 ps for the
  scan inputs), from the losses that `hold-01` measured (finding L4).
- The constraints carry a clock-path transition limit of 60 ps. The tree
  stage repairs the trunk as well as the leaves (`clock-01`, L10) and cuts a
  long wire to a single load at its middle (L11), and `make check-clocks`
  holds every tree pin to the limit at SS, TT and FF.
- Global route keeps M6 off the set B macros, 2.16 um short of their pin
  edges (L7, L13), uses the layer RC of `rcfit-08`, fitted on `route-09`
  (L14), and saves the kit's via resistance in the database, which every
  extraction sets again (L9).
- The repair stage removes the M6 obstructions, routes changed nets in a
  scratch session with every other net's wiring held and compares the held
  wiring before and after (`eco-01`, L5), checks every spliced reroute with
  `check_drc` on the tiles of its wiring (L12), and delays the early branch
  of the intake tail registers' clock by one buffer (L15).
- The filter forms the written mark of its bank word as a constant, where
  release 1.0 had the register `u_filter.write_word[0]`.
- The pins keep their edges and layers, but their positions along the
  edges moved with the first global placement, which places them
  (Foglia-CCP integration, Pins).

`route-09` ran this flow (without L11 to L15) from an empty build folder;
its sign-off run failed routing and DRC on 7 corner-spacing markers of the
repair stage's reroute (L12), and `check-clocks` on one trunk pin at 81.1 ps
(L11). `route-10` carries L11 to L14 and fails one sign-off item, the port
registers' clock arrival at SS (L15). `route-11` is `route-10`'s routed block
with the repair stage of L15, and `signoff-07` is its `make signoff`
(Foglia-CCP runs).

## Open items

- The layer RC estimate, after its fourth attempt, stays listed with its
  best figure: 3 of 500 paths beyond 5% on `route-09`. Main's layout
  (`route-12`) has 23 of 500 beyond 5% (from -4.81% to +15.94%,
  `signoff-09`), and the released block (`route-11`, whose global route is
  `route-10`'s) 21 of 500 (from -5.28% to +16.31%, `signoff-07`), each path
  of the latter with at least 21 ps of extracted slack; `rcfit-08` was
  fitted on neither (`signoff/pending`; Foglia-CCP runs). `make signoff`
  therefore exits with this one target failed, on main and at the release.
- The port registers' clock arrival at SS is 0.9 ps inside the sign-off
  window on the released block. No stage holds the port registers to the
  window; the repair stage's delay buffer names one branch of this block
  (L15).
- The global-route estimate clocks the pins 45 to 59 ps late on average at
  SS, by class, because it overestimates the clock nets' wire capacitance,
  and the hold margins by path class stand in for a corrected estimate
  (finding L4).
- The tree stage's trunk repair adds about 100 ps of core insertion delay
  against `route-08`'s tree, and the core skew at the registers is
  127.2 ps at SS on the released block (102.6 ps on `route-09`).
- The tree stage inserted 8,211 hold buffers on `route-10`, whose tree the
  released block keeps (7,059 on `route-09`). Shift paths within one leaf
  take most of them.
- The repair stage's rounds take their baseline for the tiled check from the
  start of each round, so a marker that a spliced attempt of an earlier
  round left in the block counts as present before the next round (seen on
  `route-10`'s first repair stage, which was stopped).
- The flow places the pins with the first global placement, so a change
  before placement can move them along their edges; the pins of release 1.1
  lie elsewhere on their edges than those of release 1.0 (Foglia-CCP
  integration, Pins).
- The build of release 1.1 from its commit and an empty build folder
  (`rebuild-02`) did not repeat the released block (L16) and stopped in the
  repair stage (L17). Both are fixed on main, where `route-12` ran from an
  empty build folder; a second full build of main has not been run to show
  that it repeats `route-12` to the bit.
- The drc check has judged 194 of the die's 352 windows of release 1.1's
  GDS, in the release run's draw and five more draws, each with no judged
  marker (Foglia-CCP runs, `drc-01`); 158 windows are unchecked.

Every session that times the design warns that the generated clock `axi_clk`
has no path from `core_clk` (STA-1062), because it is defined on its own port
with `clk` as its source. The timing between the two clocks is then taken from
their waveforms, aligned at the ports, which is what the chip provides.

CI (`.ci/run`) installs its Debian packages, then runs `make ci`: the bench,
coverage, mutants and the time-wrap run beside the flow through global
placement, its checks, `make early` and the floorplan script. It took 9 min
44 s in a clean clone of a332101, at a lower priority beside the placement of
`route-05`, 26 min 52 s in a clean clone of fa377ab beside the detailed
route of `route-06`, and 15 min 26 s in a clean clone of ea400c3 beside that
run's repair stage. On the flow after the release it took 19 min 27 s in a
clean clone of d3d7228 and 25 min 6 s in a clean clone of b3618bb, each
beside the detailed route of `route-07` and a sign-off run, and 23 min 10 s
in a clean clone of d929670 and 13 min 44 s in a clean clone of ebb54aa,
each at a lower priority beside `route-08`'s detailed route or its repair
stage, 7 min 7 s in a clean clone of cb9aa00 at a lower priority beside the
placement of `route-09`, 6 min 58 s in a clean clone of 67c90ee with
nothing else running, 8 min 49 s in a clean clone of e32e7c8 beside the tree
stage of `route-10` and the sign-off run of `route-09`, 10 min 28 s in a
clean clone of e9e9e73 at a lower priority beside the repair stage of
`route-10`, 8 min 12 s in a clean clone of 5715853 with nothing else
running, 7 min 24 s in a clean clone of 493609a, the release 1.1
commit, beside `signoff run --release`, and 6 min 55 s in a clean clone of
9136959 with nothing else running, 7 min 49 s in a clean clone of
550de67 with nothing else running, and 7 min 12 s in a clean clone of
bcc6b8c with nothing else running.
