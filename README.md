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
| `make place` | synthesis, scan flip-flop swap, floorplan, taps, power grid and placement into `build/flow` |
| `make tree`, `make stitch`, `make cts` | clock trees, scan chains by leaf clock net, repair at SS and FF |
| `make groute`, `make route`, `make eco`, `make final` | global and detailed routing, the repair of supply vias and of the nets that the router left with violations, fill, netlist, DEF and GDS |
| `make layout-image` | a picture of the routed GDS, `build/flow/final/foglia_ccp.png` |
| `make views` | GDS, LEF abstract, netlists, SPEF and Liberty for SS, TT and FF, and an SDC for each mode into `build/views` |
| `make signoff` | the layout and views, then `signoff run` in full, the project's own checks, the gate-level simulations, the RC check and the views check; it fails if any of them fails (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | SLVT share, utilization at start and end, placed instances, clock trees, stage margins |
| `make scan-sim`, `make xsim` | scan shift through all eight chains, and the four-state reset simulation, on the final netlist |
| `make rc-fit`, `make rc-check` | layer RC fit against OpenRCX, and the 500-worst-path check after global route |
| `make flow-ci` | placement and scan stitching plus the CI checks of the placed block |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the stitched block to the floorplan and scan targets |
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
| setup WNS at SS, func, after placement (ideal clocks) | stage margins | +133.7 ps, TNS 0 | `place-03`, CI run of c98168a |
| setup WNS after global route (estimate) | met at sign-off | +29.5 ps at SS, TNS 0 | `route-03`, e9808d5 |
| setup WNS, extracted, func | met | +4.9 ps at SS, +277.3 ps at TT, +344.6 ps at FF, TNS 0 | `signoff-02`, e9808d5 |
| setup WNS, extracted, shift | met | +2,201.6 ps at SS, +2,282.6 ps at TT, +2,327.2 ps at FF, TNS 0 | `signoff-02`, e9808d5 |
| hold, extracted, both modes | met | +15.7 ps at SS, +9.6 ps at TT, +3.6 ps at FF | `signoff-02`, e9808d5 |
| clock trees matched | within 20 ps at SS and FF | +2.0 ps at SS, -5.0 ps at FF (extracted) | `make check-clocks` on `route-03` |
| scan | eight chains of equal length | 945 to 946 flip-flops, one lock-up latch; shift simulation of the final netlist passes | `route-03` |
| starting utilization | 54% | 54.04% | `route-03` |
| end utilization | at most 62% (flow settings) | 55.82% | `route-03` |
| outline | 1.4:1, long side west to east | core 206.928 x 147.960 um (1.40), die 211.248 x 152.280 um | `route-03` |
| SLVT share | at most 28% | 50 of 78,986 cells (0.06%) | `route-03` |
| placed instances | about 82,000 (corrected plan), at most 100,000 | 85,394 (78,986 cells, 6,396 taps, 12 macros), fill not counted | `route-03` |
| detailed routing | no violation | 2 markers after 8 passes, 0 after the repair stage; routing, lvs and drc pass | `route-03`, `signoff-02` |
| static IR drop | at most 3% a rail | 4.49% on VDD, 7.62% on VSS, at the macros | `signoff-02` (open) |
| slew at SS | at most 320 ps (SDC) | 12 pins over, worst 328.4 ps | `signoff-02` (open) |
| layer RC estimate after global route | 500 worst paths within 5% | 75 of 500 over, worst +6.39% | `rcfit-02` (open) |
| power at SS | no limit | 83.37 mW | `signoff-02` |
| coverage | 90% of lines and branches | 922 of 922 lines, 444 of 444 branches | `make test`, c98168a |
| `signoff run --early` on the placed database | constraints and taps | PARTIAL, placement, exceptions, constrained and sdc pass | CI run of c98168a |

The "final commit" rows come from `make test` in a fresh clone of the last
commit's bench and RTL (twelve runs, 16 of 16 bench items). The bench figures
are estimates in one sense only: the SRAMs are simulated by
the kit's behavioural models. The timing figures use the SRAMs' single,
typical-only Liberty view with a 10% derate, so they are estimates too.

The planned size of about 50,000 placed instances does not hold. The plan
counted 7,500 flip-flops and 6,300 um2 of cells. The block has 7,565
flip-flops, but the kit's flip-flops have only an inverted output, which adds
about one inverter each, and the 6,396 tap cells count as instances. The
release queue depth is at the low end of its range (8). The corrected planned
size is about 82,000 placed instances, below the specification's ceiling of
100,000.

## What is closed and what is open

The block is routed and streamed, and a full sign-off run has been made on
it, but it does not pass. `route-03` routed it with 2 router markers left after eight passes,
which the repair stage cleared, and `signoff-02` (`signoff run
signoff/foglia_ccp.toml --record`, commit e9808d5) passed 25 checks, among
them slack in both modes at SS, TT and FF, lvs, routing, drc, grid, power,
equiv, crossings and gatesim. It failed three, which stand in
`signoff/pending`: static IR drop at the macros, 12 pins over the slew limit
at SS, and the rtl check, whose random runs find registers and macro inputs
of the final netlist that differ from the RTL although equiv against the
synthesized netlist passes. The cause of that last one is not found yet.

The repair stage (`make eco`) mends what the router and pdngen left. It
narrows the macro grid's via arrays, drops rail stack V8 cuts inside the
strap grid's arrays, cuts holes in the M8 straps where the other net's rail
stacks pass (1,008 places, which pdngen had shorted), and removes a rail
stack where a router marker names it. Rerouting marked signal nets is in the
stage too, but one pass of it takes as long as a pass of the full route.
drc is sampled by `signoff` on 71 of the die's 352 windows. The routed
layout is drawn in `doc/layout.png` by `make layout-image`.

`make signoff` has not yet been run from an empty build folder. Its parts
were run one at a time on the build of `route-03`, whose detailed route ran
on 14 threads by a direct call of the stage (the settings give 8); a
detailed route of the same global route on 8 and on 14 threads gave the same
marker counts in `route-02`.

The RTL is frozen (see the design specification). Open items stand in
`signoff/pending`:

- Second-review case S1. A flow placed at the calendar limit with two pending
  segments is released before its first segment is due. The fix needs a
  first-segment due time that the 64-bit flow word cannot hold, so the flow
  memory has to change. The check runs as the variant `foglia_ccp-s1`.
- Finding D6. With every flow in one set B bank at full load, the release
  walk is starved by admissions. It runs as the variant `foglia_ccp-bank`.
- The stage-margin check: the repair after the tree loses 49.5 ps to global
  route, against its margin of 40 ps.
- The RC check: the layer fit on the routed block leaves 75 of the 500 worst
  paths more than 5% off the extracted delay.
- IR drop, slew at SS and the rtl check, as above.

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
minutes aimed at, and 95 minutes in a clean clone of 8f7a2d0, run at a lower
priority beside a detailed route.
