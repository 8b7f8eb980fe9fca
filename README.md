# Foglia-CCP

Foglia-CCP is the TIMELY transmit pacer of one 400G NIC port, hardened flat as
the ASAP7 block `foglia_ccp` at 830.08 MHz with twelve SRAM macros. Completions
of acknowledged segments enter on the west edge. For each one the block forms
the RTT, updates the flow's gradient filter and rate, turns the rate into a gap
and a next-send time, and links the flow into a 1,024-slot calendar, which
releases due flows as 64-bit descriptors on the east edge. Thresholds and gains
are set through an AXI4-Lite slave on the north edge.

![Placed block](doc/place.png)

The placed block (run `place-02`, drawn by `make place-image`): set A, B and C
macros in two rows along the north and south edges, the datapath in the band
between them.

## Documents

| document | contents |
| --- | --- |
| `doc/interface.rst` | ports, registers and the behaviour seen at them |
| `doc/plan.rst` | the design specification: arithmetic, pipeline, memories, calendar, configuration, resets, unit designs |
| `doc/design_review.rst` | the review table, R1 to R12, the second review's S1 to S4 and later findings |
| `doc/verification.rst` | the testbench runs, coverage, the gate-level simulations and the project's own physical checks |
| `doc/models.rst` | the Murphi models of the calendar and what they decided |
| `doc/integration.rst` | the hand-off views and what an integrator needs to know |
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

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| completion interval | at most 2.0 cycles | 2.0 | `make test`, final commit |
| descriptor interval under backlog | at most 2.0 cycles (0.55 a cycle: 1.82) | 1.133 | `make test`, final commit |
| same-flow interval | at most 4.0 cycles | 4.0 | `make test`, final commit |
| link latency | at most 28 cycles | 26 | `make test`, final commit |
| mutants, all modules | at least 85% of 30 | 27 of 30 (90%) | `make test`, final commit |
| mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | `make test`, final commit |
| setup WNS at SS, func, after placement (ideal clocks) | stage margins | +153.2 ps, TNS 0 | `route-04`, 817f963 |
| setup WNS after global route (estimate) | met at sign-off | +51.5 ps at SS, TNS 0 | `route-04`, 817f963 |
| setup WNS, extracted, func | met | +17.9 ps at SS, +260.7 ps at TT, +334.7 ps at FF, TNS 0 | `signoff-04`, 817f963 |
| setup WNS, extracted, shift | met | +2,154.2 ps at SS, +2,248.1 ps at TT, +2,300.8 ps at FF, TNS 0 | `signoff-04`, 817f963 |
| hold, extracted, both modes | met | +21.5 ps at SS, +11.4 ps at TT, +5.0 ps at FF | `signoff-04`, 817f963 |
| clock trees matched | within 20 ps at SS and FF | -1.9 ps at SS, -5.8 ps at FF (axi_clk minus core_clk, extracted); register skew 71.5 ps (core_clk) at SS | `make check-clocks` on `route-04` |
| scan | eight chains of equal length | 945 flip-flops each, one lock-up latch; shift simulation of the final netlist passes | `route-04` |
| starting utilization | 54% | 53.87% | `route-04` |
| end utilization | at most 62% (flow settings) | 55.70% | `route-04` |
| outline | 1.4:1, long side west to east | core 206.928 x 147.960 um (1.40), die 211.248 x 152.280 um | `route-04` |
| SLVT share | at most 28% | 110 of 78,471 cells (0.14%) | `route-04` |
| placed instances | about 82,000 (corrected plan), at most 100,000 | 84,879 (78,471 cells, 6,396 taps, 12 macros), fill not counted | `route-04` |
| detailed routing | no violation | 0 after 8 passes; routing, lvs and drc pass | `route-04`, `signoff-04` |
| static IR drop | at most 3% a rail | 1.30% (8.2 mV) on VDD, 0.99% (6.3 mV) on VSS, at the macros | `signoff-04` |
| slew at SS | at most 320 ps (Liberty) | worst 280.4 ps, none over | `signoff-04` |
| layer RC estimate after global route | 500 worst paths within 5% | 12 of 500 over, worst +8.64% | `rcfit-03` (open) |
| power at SS | no limit | 83.46 mW | `signoff-04` |
| coverage | 90% of lines and branches | 922 of 922 lines, 444 of 444 branches | `make test`, c98168a |
| `signoff run --early` on the placed database | constraints and taps | PARTIAL, placement, exceptions, constrained and sdc pass | CI run of 9e2de05 |

The `route-04` and `signoff-04` rows were reproduced to the bit by
`make signoff` from an empty build folder at commit 0e2deee (`rebuild-01`,
`signoff-05`). The "final commit" rows come from `make test` in a fresh clone of the last
commit's bench and RTL (twelve runs, 16 of 16 bench items). The bench figures
are estimates in one sense only: the SRAMs are simulated by
the kit's behavioural models. The timing figures use the SRAMs' single,
typical-only Liberty view with a 10% derate, so they are estimates too.

The planned size of about 50,000 placed instances does not hold. The plan
counted 7,500 flip-flops and 6,300 um2 of cells. The block has 7,560
flip-flops (`route-04`), but the kit's flip-flops have only an inverted output, which adds
about one inverter each, and the 6,396 tap cells count as instances. The
release queue depth is at the low end of its range (8). The corrected planned
size is about 82,000 placed instances, below the specification's ceiling of
100,000.

## What is closed and what is open

The block is routed, streamed and signed off. `route-04` routed it with no
violation left after eight passes of the detailed router, and `signoff-04`
(`signoff run signoff/foglia_ccp.toml -j 8 --record`, commit 817f963) ends
SIGNOFF PASS: 28 checks passed, among them slack in both modes at SS, TT
and FF, rtl, equiv, lvs, routing, drc, ir, electrical, crossings and
gatesim; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. drc is sampled by `signoff` on 71 of the die's 352 windows (two more
draws of 71, `--seed 11` and `--seed 12`, passed on the same block in
`rebuild-01`), and
26,643 markers in 20 rules that stock blocks also break are not judged by
it. The kit has no LVS deck, so lvs traces the GDS's metal and vias to the
cells' pins and extracts no device. The worst clock-tree slew at TT is
59.6 ps against the limit of 60 ps. The own checks, the scan and four-state simulations and the views check
were run on the same block: all pass but the stage-margin check, and the RC
check fails (both below).

What closed the misses of `route-03` (`signoff-02`):

- rtl: synthesis widened the calendar's frame pipeline into three wide
  words and recoded five state machines, so registers of the RTL's names
  held other bits. Synthesis now maps register arrays to flip-flops first
  and keeps the RTL's encodings (`runs/rtl-01.rst`).
- IR drop: the macro grid now joins every M4 supply strip of each macro
  through M5 straps (`runs/ir-01.rst`); the drop went from 4.49% and 7.62%
  to 1.30% and 0.99%.
- Slew at SS: repair at global route works 20% under the Liberty limit.
- Setup after detailed routing (-4.6 ps at SS in `route-04`): the repair
  stage swaps the LVT logic cells of the failing paths to SLVT on the
  extracted block (28 cells), with no wire moved.

The repair stage (`make eco`) also mends what the router and pdngen left.
It narrows the macro grid's via arrays, drops rail stack V8 cuts inside the
strap grid's arrays, cuts holes in the M8 straps where the other net's rail
stacks pass, and removes a rail stack where a router marker names it; in
`route-04` the router left no marker. It extracts a copy of the block in a
session of its own, since OpenRCX rewrote the wires of the database it
extracted (`runs/route-04.rst`). The routed layout is drawn in
`doc/layout.png` by `make layout-image`.

`make signoff SIGNOFF_ARGS=--record` was run from an empty build folder in a
fresh clone of commit 0e2deee (`rebuild-01`, with the full sign-off run
`signoff-05`). It rebuilt every stage, detailed routing on the settings' 8
threads in 2 h 36 min, and gave databases with the same sha256 as those of
`route-04` at every stage, a GDS that differs only in its date stamps, and
a sign-off run with the same verdict, figures and items as `signoff-04`.
The own checks, simulations, RC check and views check gave the same results
as on `route-04` (`runs/rebuild-01.rst`).

The RTL is frozen (see the design specification). Open items stand in
`signoff/pending`:

- Second-review case S1. A flow placed at the calendar limit with two pending
  segments is released before its first segment is due. The fix needs a
  first-segment due time that the 64-bit flow word cannot hold, so the flow
  memory has to change. The check runs as the variant `foglia_ccp-s1`.
- Finding D6. With every flow in one set B bank at full load, the release
  walk is starved by admissions. It runs as the variant `foglia_ccp-bank`.
- The stage-margin check: the routed block of `route-04` has 33.6 ps less
  setup slack than global route estimated, against the global-route stage's
  margin of 30 ps (56.1 ps before the repair stage's swaps).
- The RC check: the layer fit on the routed block (`rcfit-03`) leaves 12 of
  the 500 worst paths more than 5% off the extracted delay. The fit and the
  check used the same block.

`make open-cases` runs both variants, which stay open (exit 0) while their
rows stand. The 26-bit time wrap of review finding R6 and case S2 needs 2^25
cycles and is not simulated. Every session that times the design warns that
the generated clock `axi_clk` has no path from `core_clk` (STA-1062),
because it is defined on its own port with `clk` as its source. The timing
between the two clocks is then taken from their waveforms, aligned at the
ports, which is what the chip provides.

CI (`.ci/run`) installs its Debian packages, then runs `make test`, `make
open-cases`, `make flow-ci`, `make early` and `make check-floorplan`. It took
63 minutes in a clean clone of c98168a, most of it in placement, above the 20
minutes aimed at, 95 minutes in a clean clone of 8f7a2d0, run at a lower
priority beside a detailed route, 61 minutes in a clean clone of
9e2de05, at a lower priority beside placement, and 60 minutes in a clean
clone of 0e2deee, at a lower priority beside the detailed route of
`rebuild-01`.
