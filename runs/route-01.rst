route-01: first clock trees and global route, chains stitched before the tree
=============================================================================

This run took the database of ``place-03`` through the new stages of commit
14c44df: scan stitching right after placement, the clock trees, repair
against the propagated clocks at SS and FF, and global routing. Detailed
routing was started and then stopped by hand in its first iteration, so that
``route-02`` could have the memory (each detailed route takes over 20 GB).

The chains were cut from serpentine columns of flip-flops, without regard to
the clock tree that came after them. The tree stage matched the AXI tree to
the core tree with two ``BUFx4`` at the AXI root (10.0 ps apart at SS, 11.6 ps
at FF). After the tree, setup was -84.3 ps at SS, with the macros' read data
into a clock gate's enable as the worst path::

   299.3 ^ clkbuf_5_5__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   363.6 ^ macro_clkbuf_u_calendar.u_bank_b2.u_macro/Y (BUFx4_ASAP7_75t_L)
   606.3 v u_calendar.u_bank_b2.u_macro/rd_out[9] (fakeram_256x64)
  1357.1 ^ u_calendar.gen_entry[16].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
   -84.3   slack (VIOLATED)

The clock gate is clocked at 160 ps and the macro at 366 ps, because the tree
builder hangs the clock gates on a shallow tree of their own and balances
their gated registers below them. Setup repair (5 buffers, 71 cells resized)
brought the block to +70.8 ps. Hold repair then inserted 5,061 hold buffers,
most of them on the shift paths from ``QN`` to ``SI``, where neighbours in a
chain sat on different leaves and gated branches of the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
     - instances
   * - after the tree, before repair
     - -84.3 ps
     - -42.9 ps
     - 
   * - after the post-tree repair
     - +74.3 ps
     - +7.3 ps
     - 
   * - after global route and repair
     - +30.5 ps
     - +5.9 ps
     - 89,022

The macro clock buffer (``BUFx4``) gave 85 ps of slew at the macro's clock
pin at SS. ``route-02`` stitches the chains after the tree, by leaf clock
net, and gives each macro a ``BUFx12``. The global-route congestion of this
run was not printed, and the detailed route's figures were never reached.
