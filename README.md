# Foglia-CCP

Foglia-CCP is the TIMELY transmit pacer of one 400G NIC port, hardened flat as
the ASAP7 block `foglia_ccp` at 830.08 MHz with twelve SRAM macros. Completions
of acknowledged segments enter on the west edge. For each one the block forms
the RTT, updates the flow's gradient filter and rate, turns the rate into a gap
and a next-send time, and links the flow into a 1,024-slot calendar, which
releases due flows as 64-bit descriptors on the east edge. Thresholds and gains
are set through an AXI4-Lite slave on the north edge.

![Routed block](doc/layout.png)

The routed block of `route-05` (commit a332101, drawn from its GDS by
`make layout-image`): set A, B and C macros in two rows along the north and
south edges, the datapath in the band between them.

## Documents

| document | contents |
| --- | --- |
| `doc/interface.rst` | ports, registers and the behaviour seen at them |
| `doc/plan.rst` | the design specification: arithmetic, pipeline, memories, calendar, configuration, resets, unit designs |
| `doc/design_review.rst` | the review table: R1 to R12, the second review's S1 to S4, D1 to D7, the change review's E1 to E6 and the layout findings L1 to L3 |
| `doc/verification.rst` | the testbench runs, coverage, the gate-level simulations and the project's own physical checks |
| `doc/models.rst` | the Murphi models of the calendar and what they decided |
| `doc/integration.rst` | the user guide for the chip top: pins, clocks, resets, budgets, power grid, scan and the hand-off views |
| `doc/release.rst` | release notes: views and how each is built, the tools as installed, the flow by stage and how to retarget it |
| `runs/runs.rst` | the table of runs, with a record for each run that decided something |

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
| `make route-report` | timing of the routed block on the SPEFs of the views, for the stage-margin check (part of `make layout`) |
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

The RTL was changed after the first full layout pass to fix S1 and D6 (commit
c8d6fd3, frozen again there). The bench, mutant and coverage figures below
are of the current RTL. The layout figures are of `route-04` and
`signoff-04`, which were built from the RTL before that change (commit
817f963): the block of the current RTL has not yet been routed to sign-off
(`route-05`, below).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| completion interval | at most 2.0 cycles | 2.0 | CI run of a332101 (`make test`) |
| descriptor interval under backlog | at most 2.0 cycles (0.55 a cycle: 1.82) | 1.135 | CI run of a332101 |
| same-flow interval | at most 4.0 cycles | 4.0 | CI run of a332101 |
| link latency | at most 28 cycles | 26 | CI run of a332101 |
| completion interval, every flow in one set B bank | the interface's formula, 2.96 cycles at the run's load | 2.96 | CI run of a332101 |
| mutants, all modules | at least 85% of 30 | 28 of 30 (93%) | CI run of a332101 |
| mutants, control logic | at least 70% of 20 | 20 of 20 (100%) | CI run of a332101 |
| coverage | 90% of lines and branches | 951 of 951 lines, 460 of 461 branches | CI run of a332101 |
| setup WNS at SS, func, after placement (ideal clocks) | stage margins | +189.3 ps, TNS 0 | `route-05`, a332101 |
| setup WNS after global route (estimate) | met at sign-off | +51.9 ps at SS, TNS 0 | `route-05`, a332101 |
| setup and hold after routing, extracted, func, the repair stage's session | met | setup +15.6 ps at SS, TNS 0; hold +25.1 ps at SS, +11.1 ps at FF | `route-05`, a332101 |
| setup WNS, extracted, func | met | +17.9 ps at SS, +260.7 ps at TT, +334.7 ps at FF, TNS 0 | `signoff-04`, 817f963 |
| setup WNS, extracted, shift | met | +2,154.2 ps at SS, +2,248.1 ps at TT, +2,300.8 ps at FF, TNS 0 | `signoff-04`, 817f963 |
| hold, extracted, both modes | met | +21.5 ps at SS, +11.4 ps at TT, +5.0 ps at FF | `signoff-04`, 817f963 |
| clock-pin slew at TT | at most 60 ps (sign-off) | 59.6 ps; the tree stage of `route-05` holds every register and clock-gate pin within 45 ps at SS on the estimate | `signoff-04`, 817f963; `route-05` |
| clock trees matched | within 20 ps at SS and FF | -9.1 ps at SS, +0.7 ps at FF (core_clk minus axi_clk, estimate) | `route-05`, a332101 |
| scan | eight chains of equal length | 963 or 964 flip-flops each, one lock-up latch | `route-05`, a332101 |
| outline | 1.4:1, long side west to east; die at most 32,200 um2 | core 206.928 x 147.960 um (1.40), die 211.248 x 152.280 um (32,168.8 um2) | `route-05`, a332101 |
| starting utilization | 54% at the freeze, then set by the fixed outline | 53.32% | `route-05`, a332101 |
| end utilization | at most 62% (flow settings) | 56.69% after global route | `route-05`, a332101 |
| SLVT share | at most 28% | 327 of 82,833 cells (0.4%) after global route | `route-05`, a332101 |
| placed instances | at most 100,000 | 89,241 after global route (82,833 cells, 6,396 taps, 12 macros) | `route-05`, a332101 |
| detailed routing | no violation | 0 after 8 passes | `route-04`, 817f963; `route-05`, a332101 |
| static IR drop | at most 3% a rail | 1.30% (8.2 mV) on VDD, 0.99% (6.3 mV) on VSS, at the macros | `signoff-04`, 817f963 |
| slew at SS | at most 320 ps (Liberty) | worst 280.4 ps, none over | `signoff-04`, 817f963 |
| layer RC estimate after global route | 500 worst paths within 5% | 10 of 500 over, worst +9.13%, on the block of the fit; 30 of 500 over, from -7.04% to +6.85%, on the fixed RTL's block, which the fit did not use | `rcfit-04` on `route-04`; `route-05`, a332101 (open) |
| stage margins | no stage loses more than its margin | the clock-tree stage lost 68.7 ps against 60 ps | `route-05`, a332101 (open) |
| power at SS | no limit | 83.46 mW | `signoff-04`, 817f963 |
| `signoff run --early` on the legal global placement | constraints and taps | PARTIAL, 5 passed | CI run of a332101 |
| CI time | about 20 minutes | 9 min 44 s | clean clone of a332101, at a lower priority beside `route-05`'s placement |

The bench figures come from the simulation of the RTL with the kit's
behavioural SRAM models. The timing figures use the SRAMs' single,
typical-only Liberty view with a 10% derate, so they are estimates.

## What is closed and what is open

The block is not signed off at the current RTL.

The last full sign-off, `signoff-04` (`signoff run signoff/foglia_ccp.toml -j 8
--record`, commit 817f963), ended SIGNOFF PASS on the RTL before the S1 and
D6 fixes, and `rebuild-01` reproduced it to the bit from an empty build
folder (commit 0e2deee). Its record and the run records in `runs/` describe
that block.

The RTL change (commit c8d6fd3) fixes second-review case S1 (a flow placed at
the calendar's limit with several pending segments was released before its
first segment was due) and finding D6 (the release walk starved in one set B
bank), and registers `desc_ready` in a two-entry output stage. The change was
reviewed from the requirements and the changed specification alone, and its
findings E1 to E6 are fixed (`doc/design_review.rst`). `slow_pending` and
`single_bank` now run in the main bench, which passes 15 runs in 11
simulations, and the time-wrap run (`make bench-wrap`) starts the time counter
a few thousand cycles before the 26-bit wrap by a bench-only deposit. Both
Murphi models check that no segment leaves before its due time
(`make model`: 2 passed, 15 planted faults caught).

`route-05` is the first build of the fixed RTL, with the flow of a332101
(`runs/route-05.rst`). It routed with no violation after eight passes, and on
the extracted block setup is +15.6 ps at SS and hold +11.1 ps at FF. It was
stopped after the repair stage, before the GDS and the sign-off run. Every
stage met its margin but the clock-tree stage, which lost 68.7 ps against
60 ps (global route to the routed block lost 36.3 ps against 60 ps).
A second repair round at global route (commit b4e1531) brings that loss to
56.6 ps on the same database, and the margins are derived again from both
runs (commit dd9ab02). The next `make signoff` from a clean checkout has to
show the routed timing, the RC check and the stage-margin check on the new
block.

Open items stand in `signoff/pending`:

- The stage-margin check, as above.
- The RC check. The fit of `rcfit-04` leaves 10 of the 500 worst paths of
  `route-04` more than 5% off the extracted delay after global route, all on
  M6 over the set B macro `u_bank_b0`, where the extracted capacitance is
  about half the value over the cell rows. One value a layer cannot serve
  both. The fit and the check used the same block. On `route-05`, which the
  fit did not use, 30 of 500 paths miss, 24 of them estimated low.

Every session that times the design warns that the generated clock `axi_clk`
has no path from `core_clk` (STA-1062), because it is defined on its own port
with `clk` as its source. The timing between the two clocks is then taken from
their waveforms, aligned at the ports, which is what the chip provides.

CI (`.ci/run`) installs its Debian packages, then runs `make ci`: the bench,
coverage, mutants and the time-wrap run beside the flow through global
placement, its checks, `make early` and the floorplan script. It took 9 min
44 s in a clean clone of a332101, at a lower priority beside the placement of
`route-05`, and 9 min 7 s in a clean clone of 3b4b6f8, beside its detailed
route.
