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
along the north and south edges, the datapath in the band between them.

## Status

Release 1.0 is the routed block of `route-05`. Its sign-off run `signoff-06`
(`make signoff` at commit afaa8a8 on route-05's databases) ends `SIGNOFF
PASS`, and every simulation, the scan shift, the views check and the chain
checks pass on it. The block is still not signed off by the specification's
own rule, because two of the project's checks fail on that run:

- the stage margins, since the clock-tree stage lost 68.7 ps of setup WNS to
  global route against its margin of 60 ps;
- the layer RC estimate, since 30 of the 500 worst paths after global route
  are more than 5% off the extracted delay.

Each was attempted three times with a different derivation (Open items
below), so the release goes out from route-05 with these two rows in
`signoff/pending`. `signoff run signoff/foglia_ccp.toml --release -j 8` at
the tag `v1.0` on route-05's databases ends `SIGNOFF PASS` (29 passed, in
46 min), because its release bars judge only its own checks. The two rows
are the project's checks, and they stay open.

Release 1.0 is still the current release. Release 1.1 is to be the block of
`route-09`, which runs the flow after release 1.0 from an empty build folder
(After release 1.0), once its sign-off run passes.

## Documents

| document | file | contents |
| --- | --- | --- |
| Foglia-CCP ports and registers | `doc/interface.rst` | ports, registers and the behaviour seen at them |
| Foglia-CCP design specification | `doc/plan.rst` | arithmetic, pipeline, memories, calendar, configuration, resets, unit designs |
| Foglia-CCP design review | `doc/design_review.rst` | the review table: R1 to R12, S1 to S4, D1 to D7, the change review's E1 to E6 and the layout findings L1 to L3 |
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

Every figure below comes from `signoff-06`, the release run on `route-05`,
unless its row names another run. The timing figures are extracted, with 5%
OCV, and rest on the SRAMs' single, typical-only Liberty view with a 10%
derate, so they are estimates. The bench figures come from the simulation of
the RTL with the kit's behavioural SRAM models.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| completion interval | at most 2.0 cycles | 2.0 | `signoff-06`, afaa8a8 |
| descriptor interval under backlog | at most 2.0 cycles | 1.135 | `signoff-06` |
| same-flow interval | at most 4.0 cycles | 4.0 | `signoff-06` |
| link latency | at most 28 cycles | 26 | `signoff-06` |
| completion interval, every flow in one set B bank | the interface's formula, 2.96 cycles at the run's load | 2.96 | `signoff-06` |
| mutants, all modules | at least 85% of 30 | 28 of 30 (93%) | `signoff-06` |
| mutants, control logic | at least 70% of 20 | 20 of 20 (100%) | `signoff-06` |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `signoff-06` |
| setup WNS, func | met | +16.9 ps at SS, +307.1 ps at TT, +422.9 ps at FF, TNS 0 | `signoff-06` |
| setup WNS, shift | met | +2,204.7 ps at SS, +2,287.0 ps at TT, +2,331.6 ps at FF | `signoff-06` |
| hold, both modes | met | +25.2 ps at SS, +21.3 ps at TT, +11.3 ps at FF | `signoff-06` |
| clock-pin slew | at most 60 ps at TT (sign-off), with a tenth to spare | 43.7 ps | `signoff-06` |
| clock trees matched | within 20 ps at SS and FF | axi_clk minus core_clk +0.3 ps at SS, -5.6 ps at FF | `make check-clocks` in `signoff-06` |
| scan | eight chains of equal length | 963 or 964 flip-flops each, one lock-up latch, shift simulation passes | `signoff-06` |
| outline | 1.4:1, long side west to east; die at most 32,200 um2 | core 206.928 x 147.960 um (1.40), die 211.248 x 152.280 um (32,168.8 um2) | `signoff-06` |
| starting utilization | 54% at the freeze, then set by the fixed outline | 53.32% | `signoff-06` |
| end utilization | at most 62% (flow settings) | 56.69% | `signoff-06` |
| SLVT share | at most 28% | 327 of 82,833 cells (0.39%) | `signoff-06` |
| placed instances | about 50,000 in the specification's estimate, about 82,000 in the corrected plan at a release queue depth of 8 (Foglia-CCP design specification, Sizing parameter and sizes), at most 100,000 (the ceiling) | 89,241 (82,833 cells, 6,396 taps, 12 macros) | `signoff-06` |
| routing and DRC | no violation | 0 router violations after 8 passes, 0 DRC markers judged | `route-05`, a332101; `signoff-06` |
| static IR drop | at most 3% a rail | 1.30% (8.17 mV) on VDD, 0.99% (6.27 mV) on VSS | `signoff-06` |
| power at SS | no limit | 82.93 mW, 70.59 mW of it in the macros | `signoff-06` |
| layer RC estimate after global route | 500 worst paths within 5% | 30 of 500 over, from -7.04% to +6.85% (open) | `make rc-check` in `signoff-06` |
| stage margins | no stage loses more than its margin | the clock-tree stage lost 68.7 ps to global route against 60 ps (open); the other stages kept theirs | `make check-stage-margins` in `signoff-06` |
| `signoff run --early` on the legal global placement | constraints and taps | PARTIAL, 5 passed | CI run of a332101 |
| CI time | about 20 minutes | 6 min 58 s | clean clone of 67c90ee, with nothing else running |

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

Release 1.0 is the commit tagged `v1.0`, and it stays the current release
until a run of the flow below is signed off. To rebuild release 1.0, check
out `v1.0` and run `make signoff` there. The commits after it change the flow
for release 1.1:

- Every stage before the tree times each clock gate's clock pin 185 ps early
  (`gate_clock_lead`), so that placement repairs the gates' enables.
- The setup margins are derived from `route-08`'s losses (405 ps in all,
  445 ps before), and global route and the repair stage repair setup to the
  larger of their own target and the previous stage's slack less the margin
  between them. The stage-margin check reads the routed block on the repair
  stage's first extraction, before any threshold-voltage swap.
- Global route saves the kit's via resistance in the database, and every
  extraction sets it again (finding L9). Since `rcfit-06` the layer fit's
  per-cut values had reached the extraction, and `route-08` read +10.0 ps of
  setup at SS where the kit's values give +70.0 ps.
- Global route uses the layer RC of `rcfit-07`, fitted on `route-08`, and
  keeps M6 off the set B macros.
- Hold is repaired by path class after the tree and at global route (18 ps
  for shift paths on one leaf, 27 ps for other register paths, 50 ps for the
  scan inputs), from the losses that `hold-01` measured.
- The constraints carry a clock-path transition limit of 60 ps, the tree
  stage repairs the trunk as well as the leaves (`clock-01`), and
  `make check-clocks` holds every tree pin to the limit at SS, TT and FF.
- The repair stage routes changed nets in a scratch session with every other
  net's wiring held, and compares the held wiring before and after
  (`eco-01`: 17 nets in 316.6 s on `route-08`'s block).
- The filter forms the written mark of its bank word as a constant, where
  release 1.0 had the register `u_filter.write_word[0]`.

`route-09` runs this flow from an empty build folder (Foglia-CCP runs).

## Open items

Both results of the specification that release 1.0 misses stand in
`signoff/pending`, and neither has been measured on a sign-off run of the
flow above yet:

- The stage margins. Release 1.0's block lost 68.7 ps from the clock-tree
  stage to global route against 60 ps. On `route-09` every stage kept its
  margin, from synthesis to the repair stage's first extraction of the
  routed block (0.0 of 20, -56.8 of 160, 78.3 of 90, 74.9 of 75 and 41.5 of
  60 ps), but `make check-stage-margins` has not run on it yet.
- The layer RC estimate. The fit of `rcfit-07` leaves 20 of route-08's 500
  worst paths beyond 5% in its own sample (11 on M6 over the set B macros, 9
  on sparse M4 and M5 wire or vias) and 1 of route-05's. The check has not
  run on `route-09`, whose global route keeps M6 off the set B macros.

`route-09` was routed, and its repair stage left it with no marker, +21.6 ps
of setup at SS with no swap and +15.3 ps of hold at FF with no hold buffer.
Its `make signoff` was stopped during the views, so it has no sign-off run
yet (Foglia-CCP runs). Detailed routing left 38 markers, all within 1.5 um
of the set B macros' pin edges, where the M6 obstruction covers the pins,
and the repair stage rerouted their nets in 10 min with every other net
held (findings L5 and L6). Further items:

- The global-route estimate clocks the pins 45 to 59 ps late on average at
  SS, by class, because it overestimates the clock nets' wire capacitance,
  and the hold margins by path class stand in for a corrected estimate
  (finding L4).
- The tree stage's trunk repair adds about 100 ps of core insertion delay,
  and on the placement estimate one trunk pin stays over its 38 ps target
  (44.4 ps on `route-09`). Whether every tree pin meets 60 ps at SS on the
  extracted block is not measured yet.
- With hold margins that cover each class's worst measured loss, the tree
  stage inserted 7,059 hold buffers on `route-09`, against 7,450 on
  `route-08`. Shift paths within one leaf take most of them, and reordering
  a chain within its leaf gained 0.1 ps (`hold-01`).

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
placement of `route-09`, and 6 min 58 s in a clean clone of 67c90ee with
nothing else running.
