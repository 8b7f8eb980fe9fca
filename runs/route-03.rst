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
