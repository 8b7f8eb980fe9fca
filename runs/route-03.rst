route-03: one-cut rail stacks, routed to GDS
============================================

This run is the flow of commit 494ea6e in a fresh build folder.
Synthesis, the scan swap and the floorplan were run again and gave the same
netlists as ``place-03`` byte for byte. Placement, the trees, the chains and
the repair after the tree also came out as in ``route-02`` (WNS +133.7 ps
after placement, trees 310.1 and 321.0 ps at SS, 1,661 hold buffers, +79.0
ps after repair), since only the power grid changed. Detailed routing ran on
14 threads by a direct call of the route stage, and its hash was then taken
for the committed settings, which give 8 threads. The repair stage also ran
on 14 threads.

Cause
-----

In ``route-02`` the rails joined the M9 straps through stacks of four cuts
on every layer. Each stack laid pads about 0.4 um long across the tracks of
M3 and M7, at some 8,800 places, and the detailed router's markers were
mostly on M2 and M3, many of them shorts against these pads. With one cut a
stack, global routing took 4 minutes instead of 20 and detailed routing
converged:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-02`` (four cuts)
     - ``route-03`` (one cut)
   * - global route usage, overflow
     - 23.02%, 0
     - 22.18%, 0
   * - markers after the router's first pass
     - 30,287 (M3 shorts 2,531)
     - 28,050 (M3 shorts 395)
   * - markers after passes 2 to 8
     - 6,919, 6,719, ..., 59 (pass 5), 29 (pass 8)
     - 5,664, 4,503, 161, 16, 10, 10, 2
   * - end of detailed routing
     - stopped by hand in pass 10
     - 2 markers after 8 passes, 2 h 23 min on 14 threads

The two markers were M4 spacing between the clock nets
``clknet_0_u_calendar.gen_entry[10].gclk`` and ``[11].gclk`` and the M4
patch of a VDD rail stack at x 140.16 um. A reroute of the two nets in the
repair stage spent 22 minutes in the router's first pass, as long as a pass
of the whole block, and was stopped. The repair stage now removes such a
stack (11 shapes, V2 to V8 and their patches); the rail keeps its stacks at
the straps 10.8 um away, and ``check_power_grid`` still finds both supplies
connected.

Supply vias and the deck
------------------------

A sign-off drc run on a filled copy of the placed block failed three rules
that stock blocks don't break, in 71 of the die's 352 windows::

   fail rule/M7.W.2: 22 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V8.S.1-2: 190 of 'Min. spacing between V8 : 57.nm'
   fail rule/V8.W.1: 290 of 'Exact width of a V8 instance'

The first comes from the macro grid's eight-cut arrays between M6 and M8,
whose M7 pads are 0.85 um wide. The others come from rail stacks under an
M8 strap of their own net, whose V8 cuts pdngen lays into the strap grid's
M8 to M9 array. The repair stage narrows the 276 macro arrays to four cuts
and drops the 1,057 rail stack V8 vias inside strap crossings. drc and grid
then passed on the same copy.

The first full sign-off run of this block (``signoff-01`` below) then
found VDD shorted to VSS on M8, in lvs and in routing. The M8 straps run
along the rows, so a rail under an M8 strap of the other net has no way up
but through that strap, and pdngen ran its stacks straight through it, at
1,008 places. Dropping those stacks left the rails under the straps
unconnected (PSM-0069). The repair stage now cuts a hole with 80 nm of
clearance around each such stack's M8 patch instead, and the strap keeps its
own M9 crossings between the holes. ``check_power_grid`` passes on both
supplies after all of these edits.

Result
------

The fill stage offers fillers of both Vt, since ``filler_placement``
stopped with DPL-0050 beside SLVT cells when it had only the LVT ones.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS after global route and repair
     - +29.5 ps, TNS 0 (loss from the tree stage 49.5 ps, margin 40)
   * - hold after global route and repair
     - +19.5 ps at SS, +3.6 ps at FF
   * - placed instances
     - 85,394 (78,986 cells, 6,396 taps, 12 macros), 392,596 fill cells
   * - utilization
     - 54.04% at the floorplan, 55.82% at the end (limit 62%)
   * - SLVT
     - 50 of 78,986 cells (0.06%)
   * - signal wire
     - 553,370 um (M2 115,329, M3 191,812, M4 136,181, M5 62,188, M6 39,880, M7 7,978), 927,264 vias

Sign-off
--------

``signoff-01`` was ``signoff run signoff/foglia_ccp.toml --record`` on the
block as the repair stage of commit 494ea6e left it. It failed lvs and
routing (VDD shorted to VSS on M8, above), sdc (the scan ports had no
budget), crossings (a shift-mode entry for the resets that matched nothing),
rtl, ir and electrical. ``signoff-02`` is the same command on the block of
commit e9808d5, after the M8 holes, the scan port budgets and the crossing
entry. Its verdict is FAIL, with 25 checks passed and rtl, ir and electrical
failed, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func, SS
     - +4.9 ps (macro B0 write data ``wd_in[19]``)
     - +15.7 ps
   * - func, TT
     - +277.3 ps
     - +9.6 ps
   * - func, FF
     - +344.6 ps
     - +3.6 ps
   * - shift, SS
     - +2,201.6 ps
     - +15.7 ps
   * - shift, TT
     - +2,282.6 ps
     - +9.6 ps
   * - shift, FF
     - +2,327.2 ps
     - +3.6 ps

TNS is 0 in every mode and corner. The worst paths are in
``route-03-paths.txt``. Setup at SS fell from +29.5 ps on the global-route
estimate to +4.9 ps extracted. The other figures of ``signoff-02``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lvs, routing, drc (71 of 352 windows), grid, placement, macros
     - pass; no router marker, no short or open
   * - electrical
     - 12 pins over the 320 ps slew limit at SS, worst 328.4 ps
   * - ir
     - 4.49% (28.3 mV) on VDD at macro A2, 7.62% (48.0 mV) on VSS at macro B2, limit 3%
   * - power
     - 83.37 mW
   * - rtl
     - 2,398 of 7,582 registers and 308 of 772 macro inputs differ from the RTL in the random runs, while equiv against the synthesized netlist passes
   * - bench, coverage, mutants, gatesim, equiv, crossings, sdc, clocks
     - pass

The project's own checks on the same block: SLVT 0.06%, utilization 54.04%
and 55.82%, 85,394 placed instances and the clock script (offset between
the trees +2.0 ps at SS and -5.0 ps at FF, skew at the core registers 60.2
ps at SS) pass, as do the scan shift and four-state simulations of the final
netlist and the views check. The stage-margin check fails (49.5 ps lost from
the tree stage to global route, margin 40), and so does the RC check
(``rcfit-02``).

``make own-checks-detects``, ``scan-sim-detects`` and ``xsim-detects`` were
run on this final block too, and every check failed on its bad input with
the expected reason. ``make test`` and ``make open-cases`` passed in a fresh
clone of the commit that records this run, with an empty HOME.
