route-02: chains stitched after the tree, through global and detailed routing
=============================================================================

This run is ``make final`` on the scripts of commit 6a5b18a, in a build folder
that took synthesis, floorplan and placement from ``place-03`` unchanged (the
clean-clone CI run of commit c98168a reproduced those stages, and the tree
stage, to the picosecond). The chains are now stitched after the clock tree,
by leaf clock net, and each macro's clock buffer is a ``BUFx12``.

Clock trees and repair
----------------------

Three ``BUFx4`` at the AXI root matched the trees on the placement estimate:
310.1 ps (``core_clk``) against 321.0 ps (``axi_clk``) at SS, 192.1 against
192.4 ps at FF. The chains take 870 leaf clock nets, with one lock-up latch.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-01`` (chains before the tree)
     - ``route-02`` (chains after the tree)
   * - setup at SS after the tree, before repair
     - -84.3 ps
     - -61.2 ps
   * - hold at FF after the tree, before repair
     - -42.9 ps
     - -37.6 ps
   * - hold buffers of the post-tree repair
     - 5,061
     - 1,661
   * - setup at SS, hold at FF after the post-tree repair
     - +74.3 ps, +7.3 ps
     - +79.0 ps, +6.5 ps
   * - after global route and its repair
     - +30.5 ps, +5.9 ps
     - +28.5 ps, +2.3 ps
   * - instances after global route
     - 89,022
     - 85,361
   * - utilization after global route
     - 56.69%
     - 55.81%

Global routing left no overflow. The usage was 44.9% on M2, 37.4% on M3,
27.8% on M4 and 23.0% over M2 to M7, for 685 mm of wire. The repair after
global routing added 176 hold buffers. The worst setup path is now the write
data of macro B0 (+28.5 ps), and SLVT stays at 50 of 78,953 cells.

Detailed routing
----------------

The router's first iteration took 44 minutes on 8 threads and left 30,287
violations, most of them end-of-line keep-outs on M2 (11,190) and shorts on
M2 and M3. The next iterations took 50, 25 and 25 minutes, and the count fell
to 6,919, 6,719, then 59 after the fifth iteration and 29 after the seventh::

   Viol/Layer          M2     M3
   Metal Spacing        0      8
   Short                2     19

The count then stayed at 29 or 30 for three more iterations of about seven
minutes each. The run was stopped by hand at the tenth iteration, since at
that pace the limit of 64 iterations would have taken another six hours, and
the router writes nothing before it ends. The routed database, the GDS, the
views and the full sign-off run were therefore not made in this pass.

The route stage now stops after eight iterations, and the violations that
are left are to be fixed by a scripted ECO on the routed database. A second
detailed route of the same global route, set to stop after five iterations,
was started on 14 threads to locate them. It gave the same counts (30,287
after the first iteration, 6,919 after the second), and it was stopped in its
third iteration when the working time ran out. The locations of the 29
violations are therefore not known yet, since the router writes its report
only at its end. The shorts
on M3 may lie at the supply via stacks that join the M2 rails to the M9 straps
through every layer between, which is the first thing to look at.
