# Foglia-CCP

Foglia-CCP is the TIMELY transmit pacer of one 400G NIC port, hardened flat as
the ASAP7 block `foglia_ccp` at 830.08 MHz with twelve SRAM macros. Completions
of acknowledged segments enter on the west edge. For each one the block forms
the RTT, updates the flow's gradient filter and rate, turns the rate into a gap
and a next-send time, and links the flow into a 1,024-slot calendar, which
releases due flows as 64-bit descriptors on the east edge. Thresholds and gains
are set through an AXI4-Lite slave on the north edge.

![Placed block](doc/place.png)

The placed block (run `place-01`): set A, B and C macros in two rows along the
north and south edges, the datapath in the band between them.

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
| completion interval | at most 2.0 cycles | 2.000 | bench, d0938e0 |
| descriptor interval under backlog | at most 2.0 cycles | 1.150 | bench, d0938e0 |
| same-flow interval | at most 4.0 cycles | 4.0 | bench, d0938e0 |
| link latency | at most 28 cycles | 26 | bench, d0938e0 |
| setup WNS after placement, SS, func | within about 60 ps of 0 | +1.4 ps | `place-01`, 254438b |
| starting utilization | 54% | 54.03% | `place-01`, 254438b |
| outline | 1.4:1 | 207.792 x 147.960 um core | `place-01`, 254438b |
| placed instances | about 50,000 planned | 80,578 (6,396 taps) at a queue depth of 16 | `place-01`, 254438b |

## What is closed and what is open

The block is not signed off. It has been taken through placement, not yet
through the clock tree, routing, GDS or the views. Open items stand in
`signoff/pending`:

- Second-review case S1 is open. A flow placed at the calendar limit with two
  pending segments is released before its first segment is due. The fix needs
  a first-segment due time that the 64-bit flow word cannot hold. The check
  runs as the variant `foglia_ccp-s1`
  (`signoff run signoff/foglia_ccp.toml -D variant=-s1 -D design=designs/foglia_ccp_s1.json --only bench`),
  which stays open until the flow memory is widened.
