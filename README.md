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

## Status

The block is not signed off at the current RTL, and release 1.0 has not been
cut. The last `SIGNOFF PASS` is `signoff-04`, on the RTL before the S1 and D6
fixes. The current RTL has been laid out twice (`route-05` and `route-06`),
and neither run reached the end of `make signoff` within its session. Two
checks of the project are open in `signoff/pending`, the stage margins and
the layer RC estimate (see Open items below).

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
are of the current RTL. The extracted timing, slew, IR drop and power figures
are still those of `signoff-04`, which was built from the RTL before that
change (commit 817f963). `route-05` and `route-06` give the figures of the
current RTL as far as each run went.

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
| setup WNS at SS, func, after placement (ideal clocks) | stage margins | +218.5 ps, TNS 0 (+189.3 ps in `route-05`) | `route-06`, 7d91e79 |
| setup WNS at SS after the clock trees and repair | stage margins | +107.6 ps, TNS 0 (+120.6 ps in `route-05`) | `route-06`, 7d91e79 |
| setup WNS after global route (estimate) | met at sign-off | +66.7 ps at SS, TNS 0, hold +20.0 ps at FF (+51.9 and +8.0 ps in `route-05`) | `route-06`, 7d91e79 |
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
| detailed routing | no violation | 0 after 8 passes in `route-04` and `route-05`; 28 after 8 passes in `route-06`, left to the repair stage | `route-04`, 817f963; `route-05`, a332101; `route-06`, 7d91e79 |
| static IR drop | at most 3% a rail | 1.30% (8.2 mV) on VDD, 0.99% (6.3 mV) on VSS, at the macros | `signoff-04`, 817f963 |
| slew at SS | at most 320 ps (Liberty) | worst 280.4 ps, none over | `signoff-04`, 817f963 |
| layer RC estimate after global route | 500 worst paths within 5% | 10 of 500 over, worst +9.13%, on the block of the fit; 30 of 500 over, from -7.04% to +6.85%, on the fixed RTL's block, which the fit did not use; 10 of the same 500 with the via resistance scaled by the routed via count (a probe) | `rcfit-04` on `route-04`; `route-05`, a332101; `rcfit-05` (open) |
| stage margins | no stage loses more than its margin | placement lost 110.9 ps to the clock-tree stage against 90 ps; the other measured stages kept theirs | `route-06`, 7d91e79 (open) |
| power at SS | no limit | 83.46 mW | `signoff-04`, 817f963 |
| `signoff run --early` on the legal global placement | constraints and taps | PARTIAL, 5 passed | CI run of a332101 |
| CI time | about 20 minutes | 15 min 26 s (9 min 44 s for a332101 beside a placement) | clean clone of ea400c3, beside the repair stage of `route-06` |

The bench figures come from the simulation of the RTL with the kit's
behavioural SRAM models. The timing figures use the SRAMs' single,
typical-only Liberty view with a 10% derate, so they are estimates.

## What is closed and what is open

The last full sign-off, `signoff-04` (`signoff run signoff/foglia_ccp.toml -j 8
--record`, commit 817f963), ended `SIGNOFF PASS` on the RTL before the S1 and
D6 fixes, and `rebuild-01` reproduced it to the bit from an empty build
folder (commit 0e2deee).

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

`route-05` (commit a332101) routed the fixed RTL with no violation and
reached its GDS, with setup +15.6 ps at SS and hold +11.1 ps at FF on the
extracted block. It was stopped during its sign-off run. `route-06`, the
clean-checkout `make signoff` of commit 7d91e79, reached detailed routing
with 28 violations, and was stopped in the repair stage, which was rerouting
the 11 nets under them. Its build folder keeps every finished stage.

The hand-off views gained two steps after commit 7d91e79, both tried on the
views of `route-05`. Each Liberty model is now corrected per port against the
block's own timing, because `write_timing_model` leaves the OCV derates out
of its arcs (the raw models were up to 25.4 ps optimistic on hold at SS and
15.3 ps at FF), and `make views-compare` holds the delivered models to the
block (Foglia-CCP integration, Timing the block at the top).
`make clock-window` gives the skew that the two clock pins can take (-23.1 to
+15.6 ps at FF on `route-05`).

## Open items

Open items stand in `signoff/pending`:

- The stage margins. Placement is repaired towards the sum of the later
  margins, while the clock-tree stage reaches about +110 to +120 ps, where
  its setup repair stops on the paths from `u_calendar.retry_flow[8]` to the
  enables of the entry clock gates. Raising the placement margin from `route-05`'s loss raised
  the placement slack and the loss with it. `route-04` missed at global
  route, `route-05` at the clock tree and `route-06` at placement.
- The RC check. The fit of `rcfit-04` leaves 10 of the 500 worst paths of
  `route-04` and 30 of `route-05` more than 5% off the extracted delay after
  global route. `rcfit-05` traced most low misses to the routed via count
  (1.6 times the estimate's) and the high misses to M6 over the set B macros,
  where one value a layer cannot serve the wire over the macros and over the
  cell rows.

The release still needs the end of a `make signoff` run of the current RTL,
and the release figures in Foglia-CCP integration are those of `signoff-04`.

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
run's repair stage.
