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
| `doc/verification.rst` | the testbench runs and what each one checks |
| `doc/models.rst` | the Murphi models of the calendar and what they decided |
| `runs/runs.rst` | the table of runs, with a record for each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the block off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and rumur for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run` on the lock, design, bench and mutants |
| `make bench` | lock, design and bench only |
| `make place` | synthesis, scan flip-flop swap, floorplan, taps, power grid and placement into `build/flow` |
| `make flow-ci` | placement plus the CI checks of the placed block |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make model` | the two Murphi models (outside CI) |
| `make ci` | everything that `.ci/run` runs |

Every stage redoes itself when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout to keep results between
checkouts.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| completion interval | at most 2.0 cycles | 2.0 | `make test`, final commit |
| descriptor interval under backlog | at most 2.0 cycles (0.55 a cycle: 1.82) | 1.133 | `make test`, final commit |
| same-flow interval | at most 4.0 cycles | 4.0 | `make test`, final commit |
| link latency | at most 28 cycles | 26 | `make test`, final commit |
| mutants, all modules | at least 85% of 30 | 27 of 30 (90%) | `make test`, final commit |
| mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | `make test`, final commit |
| setup WNS after placement, SS, func, OCV, scan flip-flops and clock gates in | within about 60 ps of 0 | +74.0 ps, TNS 0 | `place-02`, 6c47e0b |
| starting utilization | 54% | 54.04% | `place-02`, 6c47e0b |
| outline | 1.4:1, long side west to east | core 206.928 x 147.960 um (1.40) | `place-02`, 6c47e0b |
| SLVT share | at most 28% | 0% | `place-02`, 6c47e0b |
| placed instances | about 50,000 planned | 81,689, of them 6,396 taps | `place-02`, 6c47e0b |
| `signoff run --early` on the placed database | constraints and taps | PARTIAL, 5 checks pass, none fail | `place-01` database, 8560c18 |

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

The block is not signed off. It has been taken through placement, and not yet
through the clock tree, routing, GDS or the hand-off views, so most sign-off
checks have not run. Closed so far: the bench with its four figures, the
mutant check, the placed timing at SS with ideal clocks, and the early
constraint check. Open items stand in `signoff/pending`:

- Second-review case S1. A flow placed at the calendar limit with two pending
  segments is released before its first segment is due. The fix needs a
  first-segment due time that the 64-bit flow word cannot hold, so the flow
  memory has to change. The check runs as the variant `foglia_ccp-s1`.
- Finding D6. With every flow in one set B bank at full load, the release
  walk is starved by admissions. It runs as the variant `foglia_ccp-bank`.

`make open-cases` runs both variants, which stay open (exit 0) while their
rows stand. The 26-bit time wrap of review finding R6 and case S2 needs 2^25
cycles and is not simulated. The floorplan to placement loss of `place-02`
(225.8 ps) is above its 180 ps margin, so the stage-margin target is not met
yet.

CI (`.ci/run`) installs its Debian packages, then runs `make test`, `make
open-cases`, `make flow-ci`, `make early` and `make check-floorplan`. The flow
through placement takes most of its time, about an hour on this machine,
above the 20 minutes aimed at.
