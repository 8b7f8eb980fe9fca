# Foglia-CCP

Foglia-CCP is the TIMELY transmit pacer of one 400G NIC port, hardened flat as
the ASAP7 block `foglia_ccp` at 830.08 MHz with twelve SRAM macros. Completions
of acknowledged segments enter on the west edge. For each one the block forms
the RTT, updates the flow's gradient filter and rate, turns the rate into a gap
and a next-send time, and links the flow into a 1,024-slot calendar, which
releases due flows as 64-bit descriptors on the east edge. Thresholds and gains
are set through an AXI4-Lite slave on the north edge.

![Routed block](doc/layout.png)

The routed block of `route-05` (commit a332101), the block of release 1.0,
drawn from its GDS by `make layout-image`: set A, B and C macros in two rows
along the north and south edges, the datapath in the band between them. The
picture of `route-10`, the newest block of the flow after release 1.0, is
`runs/route-10.png`.

## Status

Release 1.0 is commit 5ab4109, the routed block of `route-05`, and it is
still the current release. To rebuild it, run `git checkout 5ab4109`, then
`make signoff`. A clone of this repository carries no tags, so each release
is named by its commit. Its sign-off run `signoff-06` (`make signoff` at
commit afaa8a8 on route-05's databases) ends `SIGNOFF PASS`, and
`signoff run signoff/foglia_ccp.toml --release -j 8` at 5ab4109 on the same
databases ends `SIGNOFF PASS` (29 passed, in 46 min). Two of the project's
own checks fail on that block: the stage margins (the clock-tree stage lost
68.7 ps to global route against 60 ps) and the layer RC estimate (30 of the
500 worst paths beyond 5%). The block is therefore not signed off by the
specification's own rule, and both rows stay in `signoff/pending`.

Release 1.1 is not cut. `route-10` (Foglia-CCP runs, `route-10`) is the
newest build of the flow after release 1.0, at commits e32e7c8 (to detailed
routing) and 546cc7d (the repair stage on). Its sign-off run ends `SIGNOFF
FAIL` on one item: at SS, 30 of the 329 `core_clk` port registers clock up
to 63.7 ps before their mean arrival, against the 60.2 ps (5% of the period)
that sign-off allows (finding L15). Every other item of the run passes, among
them routing and DRC, setup (+20.7 ps at SS) and hold (+17.0 ps at FF). Of
the project's checks, the clock trees (every pin within 60 ps at every
corner) and the stage margins pass, and the layer RC estimate misses (21 of
500 paths beyond 5%).

`route-11` is `route-10`'s routed block with one more repair-stage step, at
commit 006267a: a BUFx2 delays the clock of the four early leaves (Foglia-CCP
runs, `route-11`). Its sign-off run ends `SIGNOFF PASS foglia_ccp: 28
passed`, with the worst port register 59.4 ps before the mean at SS, within
the 60.2 ps. The rest of its `make signoff` ran in parts at the same commit:
the time-wrap run, the project's checks, the simulations, the views checks
and the chain checks pass, and the RC check misses as on `route-10`. So
`make signoff` has not run end to end on it, and `signoff run --release`
has not run; release 1.1 waits on both.

## Documents

| document | file | contents |
| --- | --- | --- |
| Foglia-CCP ports and registers | `doc/interface.rst` | ports, registers and the behaviour seen at them |
| Foglia-CCP design specification | `doc/plan.rst` | arithmetic, pipeline, memories, calendar, configuration, resets, unit designs |
| Foglia-CCP design review | `doc/design_review.rst` | the review table: R1 to R12, S1 to S4, D1 to D7, the change review's E1 to E6 and the layout findings L1 to L15 |
| Foglia-CCP verification | `doc/verification.rst` | the testbench runs, coverage, the gate-level simulations and the project's own physical checks |
| Calendar protocol models | `doc/models.rst` | the Murphi models of the calendar and what they decided |
| Foglia-CCP integration | `doc/integration.rst` | the user guide for the chip top: pins, clocks, resets, budgets, power grid, scan and the hand-off views |
| Foglia-CCP release 1.0 | `doc/release.rst` | release notes: views and how each is built, the tools as installed, the flow by stage and how to retarget it |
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

Every stage redoes itself when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout to keep results between
checkouts. Each own check, simulation and the views check has a `-detects`
target that runs it on a damaged input from `tests/cases` and expects it to
fail.

## Targets and results

The release 1.0 column comes from `signoff-06`, the release run on
`route-05` (commit afaa8a8), unless its cell names another run. The `route-10`
column comes from the sign-off run of `route-10`'s `make signoff` at commit
546cc7d (Foglia-CCP runs, `route-10`), which is not signed off. The timing
figures are extracted, with 5% OCV, and rest on the SRAMs' single,
typical-only Liberty view with a 10% derate, so they are estimates. The bench
figures come from the simulation of the RTL with the kit's behavioural SRAM
models.

| target | specification | release 1.0 | `route-10` |
| --- | --- | --- | --- |
| completion interval | at most 2.0 cycles | 2.0 | 2.0 |
| descriptor interval under backlog | at most 2.0 cycles | 1.135 | 1.135 |
| same-flow interval | at most 4.0 cycles | 4.0 | 4.0 |
| link latency | at most 28 cycles | 26 | 26 |
| completion interval, every flow in one set B bank | the interface's formula, 2.96 cycles at the run's load | 2.96 | 2.96 |
| mutants, all modules | at least 85% of 30 | 28 of 30 (93%) | 28 of 30 (93%) |
| mutants, control logic | at least 70% of 20 | 20 of 20 (100%) | 20 of 20 (100%) |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | 100% of lines, 99.8% of branches |
| setup WNS, func | met | +16.9 ps at SS, +307.1 ps at TT, +422.9 ps at FF, TNS 0 | +20.7 ps at SS, +302.3 ps at TT, +384.5 ps at FF, TNS 0 |
| setup WNS, shift | met | +2,204.7 ps at SS, +2,287.0 ps at TT, +2,331.6 ps at FF | +2,112.9 ps at SS, +2,217.6 ps at TT, +2,272.5 ps at FF |
| hold, both modes | met | +25.2 ps at SS, +21.3 ps at TT, +11.3 ps at FF | +21.8 ps at SS, +25.4 ps at TT, +17.0 ps at FF |
| clock-pin slew | at most 60 ps at TT (sign-off), with a tenth to spare | 43.7 ps | 43.9 ps |
| clock-tree pin slew, trunk included | at most 60 ps at SS, TT and FF (constraints) | not checked in release 1.0 (finding L10) | 53.4 ps at SS, 46.6 ps at TT, 44.5 ps at FF (`make check-clocks`) |
| port registers' clock arrival | within 5% of the period (60.2 ps) of their mean at every corner (sign-off) | met (the sign-off run's clocks check passed) | missed at SS: 63.7 ps, 30 of 329 registers over; 49.6 ps at TT, 41.6 ps at FF (finding L15). On `route-11`, with the repair stage's delay buffer: 59.4 ps at SS, 46.7 ps at TT, 39.6 ps at FF, met |
| clock trees matched | within 20 ps at SS and FF | axi_clk minus core_clk +0.3 ps at SS, -5.6 ps at FF (`make check-clocks`) | -0.9 ps at SS, -0.2 ps at FF (`make check-clocks`) |
| scan | eight chains of equal length | 963 or 964 flip-flops each, one lock-up latch, shift simulation passes | 963 or 964 flip-flops each, shift simulation passes |
| outline | 1.4:1, long side west to east; die at most 32,200 um2 | core 206.928 x 147.960 um (1.40), die 211.248 x 152.280 um (32,168.8 um2) | the same |
| starting utilization | 54% at the freeze, then set by the fixed outline | 53.32% | 53.29% |
| end utilization | at most 62% (flow settings) | 56.69% | 57.20% |
| SLVT share | at most 28% | 327 of 82,833 cells (0.39%) | 636 of 84,333 cells (0.75%) |
| placed instances | about 50,000 in the specification's estimate, about 82,000 in the corrected plan at a release queue depth of 8 (Foglia-CCP design specification, Sizing parameter and sizes), at most 100,000 (the ceiling) | 89,241 (82,833 cells, 6,396 taps, 12 macros) | 90,741 (84,333 cells, 6,396 taps, 12 macros) |
| routing and DRC | no violation | 0 router violations after 8 passes, 0 DRC markers judged (`route-05`, a332101) | 2 router markers after 9 passes, both against M6 obstructions that the repair stage removes; 0 violations and 0 DRC markers judged in sign-off |
| static IR drop | at most 3% a rail | 1.30% (8.17 mV) on VDD, 0.99% (6.27 mV) on VSS | 1.30% (8.18 mV) on VDD, 0.99% (6.27 mV) on VSS |
| power at SS | no limit | 82.93 mW, 70.59 mW of it in the macros | 83.29 mW, 70.60 mW of it in the macros |
| layer RC estimate after global route | 500 worst paths within 5% | 30 of 500 over, from -7.04% to +6.85% (open) | 21 of 500 over, from -5.28% to +16.31% (open; best figure 3 of 500 on `route-09`) |
| stage margins | no stage loses more than its margin | the clock-tree stage lost 68.7 ps to global route against 60 ps (open) | every stage within its margin (80.6 of 90, 74.8 of 75, 40.2 of 60 ps) |
| `signoff run --early` on the legal global placement | constraints and taps | PARTIAL, 5 passed (CI run of a332101) | PARTIAL, 4 passed, the lock not applicable in that clone (CI run of e9e9e73) |
| CI time | about 20 minutes | 6 min 58 s (clean clone of 67c90ee, nothing else running) | 10 min 28 s (clean clone of e9e9e73, beside the repair stage of `route-10`) |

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

## After release 1.0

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

`route-09` ran this flow (without L11 to L15) from an empty build folder;
its sign-off run failed routing and DRC on 7 corner-spacing markers of the
repair stage's reroute (L12), and `check-clocks` on one trunk pin at 81.1 ps
(L11). `route-10` carries L11 to L14 and fails one sign-off item, the port
registers' clock arrival at SS (L15). `route-11` is `route-10`'s routed block
with the repair stage of L15 (Foglia-CCP runs).

## Open items

- Release 1.1 is not cut. Its candidate is `route-11`, whose sign-off run
  passes. `make signoff` in `route-11`'s build folder (make reuses every
  stage) and `signoff run signoff/foglia_ccp.toml --release` at the same
  commit have still to pass, and the release commit is then named in this
  README and in the release notes.
- The stage margins. Release 1.0's block lost 68.7 ps from the clock-tree
  stage to global route against 60 ps. The flow after the release keeps
  every margin on `route-09` and `route-10`, but neither block is signed
  off, so the row stays in `signoff/pending`.
- The layer RC estimate, after its fourth attempt, stays listed with its
  best figure: 3 of 500 paths beyond 5% on `route-09`. `route-10`, which
  `rcfit-08` was not fitted on, has 21 of 500 beyond 5%, each with at least
  21 ps of extracted slack (`signoff/pending`; Foglia-CCP runs, `route-10`).
- No stage holds the port registers' clock arrival to the sign-off window;
  the repair stage's delay buffer on `route-11` names one branch of this
  block (L15).
- The global-route estimate clocks the pins 45 to 59 ps late on average at
  SS, by class, because it overestimates the clock nets' wire capacitance,
  and the hold margins by path class stand in for a corrected estimate
  (finding L4).
- The tree stage's trunk repair adds about 100 ps of core insertion delay
  against `route-08`'s tree, and the core skew at the registers rose to
  127.2 ps at SS on `route-10` (102.6 ps on `route-09`).
- The tree stage inserted 8,211 hold buffers on `route-10` (7,059 on
  `route-09`). Shift paths within one leaf take most of them.
- The repair stage's rounds take their baseline for the tiled check from the
  start of each round, so a marker that a spliced attempt of an earlier
  round left in the block counts as present before the next round (seen on
  `route-10`'s first repair stage, which was stopped).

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
stage of `route-10` and the sign-off run of `route-09`, and 10 min 28 s in a
clean clone of e9e9e73 at a lower priority beside the repair stage of
`route-10`.
