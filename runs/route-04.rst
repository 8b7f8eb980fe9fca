route-04: new synthesis, macro grid on M5, routed to GDS
=======================================================

This run is the flow of commit 817f963 in the build folder of the project,
from synthesis on. Synthesis to global routing ran through ``make groute``
at commit 9e2de05 on 8 threads, whose code for those stages is that of
817f963. Detailed routing ran on 14 threads by a direct call of the route
stage, and its hash was then taken for the committed settings, which give 8
threads. The repair stage, fill, GDS, views and the route report ran through
``make eco final layout-image views route-report`` at commit 817f963. A
comment in ``flow/settings.tcl`` was corrected after the run, and the
stages' hashes were moved to the corrected file without a rerun, since only
a comment changed.

What changed from route-03
--------------------------

- Synthesis maps register arrays to flip-flops before the memory passes and
  keeps the RTL's state encoding (``rtl-01``).
- The macro grid joins each macro's M4 supply strips through M5 straps to
  the M8 straps (``ir-01``).
- The core width keeps route-03's phase against the M9 straps: the new
  netlist, 0.5% smaller, first gave a core 0.432 um narrower, whose rows
  between C0 and C1 met no VSS strap (PSM-0069 at the power grid stage).
- margin(cts) is 60 ps and margin(floorplan) 220 ps; repair_design at global
  route works to a slew 20% under the limit.
- The repair stage swaps LVT logic cells to SLVT on the extracted block
  until every setup path has 10 ps, and a route report times the final
  block on the views' SPEFs.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (func)
     - hold
     - utilization
   * - synthesis (no wires)
     - +320.0 ps
     - -
     - -
   * - floorplan
     - +306.7 ps
     - -
     - 53.87%
   * - placement
     - +153.2 ps
     - +20.7 ps at SS before repair
     - 54.10%
   * - clock tree and repair
     - +96.7 ps
     - +10.7 ps at SS, +8.8 ps at FF (1,675 hold buffers)
     - 55.65%
   * - global route and repair
     - +51.5 ps (estimate)
     - +21.1 ps at SS, +5.6 ps at FF
     - 55.70%
   * - detailed route (extracted)
     - -4.6 ps, TNS -5.0 ps
     - +21.5 ps at SS, +5.0 ps at FF
     - 55.70%
   * - repair stage (extracted)
     - +17.9 ps
     - +15.1 ps at SS, +5.0 ps at FF (route report)
     - 55.70%

The trees came out at 319.1 ps (``core_clk``) and 329.0 ps (``axi_clk``)
of mean register insertion at SS and 197.5 and 198.8 ps at FF, with three
``BUFx4`` on the AXI root (the tree stage's offsets -9.9 ps at SS and -1.3
ps at FF, on the placement estimate). The eight chains have 945
flip-flops each, with one lock-up latch. Global routing used 22.66% of the
resources with no overflow.

Detailed routing took 1 h 31 min on 14 threads and converged: 29,064,
6,068, 4,569, 227, 13, 4, 4 and 0 violations after its eight passes
(route-03: 2 left after eight). The signal wire is 562,143 um (M2 114,906,
M3 189,132, M4 140,588, M5 61,586, M6 48,266, M7 7,662) with 929,420 vias.

The extracted block missed setup by 4.6 ps at SS on two endpoints: a clock
gate's enable (``phase`` to ``u_calendar.gen_entry[9].u_gate``, -4.6 ps),
whose gate is clocked 185 ps before the launching flip-flop, and
``u_calendar.scrub_data[0]`` (-0.4 ps). Global route had estimated +51.5
ps, so the loss from global route is 56.1 ps, above margin(groute) of 30
ps. The repair stage swapped the LVT logic cells of those two paths to SLVT
(11 and 17 cells); setup is then +17.9 ps and hold unchanged. 110 of the
78,471 logic cells are SLVT (0.14%).

The first repair stage extracted the block in its own session and then
wrote it. OpenRCX had rewritten the wires on the way: the final DEF held
26,422 stacked V1-V2 vias without their M2 segments, where the routed
database held none, and the first full sign-off run of this block failed
drc (V1.M2.EN.2 23,703 times in the 71 windows drawn, and corner spacing
on M2 and M3), routing (corner spacing on M2 to M6) and lvs (six M2 stubs
of the database missing from the GDS). The repair stage now extracts a
copy of the block in a child session (commit 817f963), and its final DEF
has no such stack again.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 211.248 x 152.280 um, 206.928 x 147.960 um (30,617 um2)
   * - placed instances
     - 84,879 (78,471 cells, 6,396 taps, 12 macros), 393,737 fill cells
   * - utilization
     - 53.87% at the floorplan, 55.70% at the end (limit 62%)
   * - SLVT
     - 110 of 78,471 cells (0.14%)
   * - detailed routing
     - 0 violations after 8 passes; 0 markers for the repair stage
   * - drop, power
     - 1.30% (8.2 mV) on VDD at C3, 0.99% (6.3 mV) on VSS at C0; 83.46 mW at SS

Sign-off
--------

``signoff-03`` was ``signoff run signoff/foglia_ccp.toml -j 8 --record`` on
the block as the first repair stage left it. It failed drc, routing and lvs
through the rewritten wires (above), and rtl, ir and electrical only through
their pending rows, which no longer had a miss under them; it was stopped
after those results. The repair stage was then run again with the
extraction in its own session, and the fill, GDS, views and route report
after it. ``signoff-04`` is the same command on that block (commit 817f963),
with the rtl, ir and slew rows removed from ``signoff/pending``. Its verdict
is SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func, SS
     - +17.9 ps
     - +21.5 ps
   * - func, TT
     - +260.7 ps
     - +11.4 ps
   * - func, FF
     - +334.7 ps
     - +5.0 ps
   * - shift, SS
     - +2,154.2 ps
     - +21.5 ps
   * - shift, TT
     - +2,248.1 ps
     - +11.4 ps
   * - shift, FF
     - +2,300.8 ps
     - +5.0 ps

The rtl check proved 7,561 of 7,620 registers' next states and all 772
macro inputs equal to the RTL; 59 multiplier points rest on 64 random runs
of 20,000 cycles, with no difference. drc ran on 71 of the die's 352
windows. The worst slew at SS is 280.4 ps against 320 ps, and the worst
clock-tree slew 59.6 ps at TT against 60 ps. The own checks on this block
(``make own-checks``): slvt, utilization, instances and clocks pass
(offset axi_clk minus core_clk -1.9 ps at SS and -5.8 ps at FF, extracted);
stage margins fail at groute to route (33.6 ps against 30). The scan shift
simulation (8 chains of 945), the four-state simulation and the views check
pass. The worst paths are in ``route-04-paths.txt``.
