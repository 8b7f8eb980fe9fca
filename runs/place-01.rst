place-01: first placement of the full RTL
=========================================

The first run of the flow on the complete RTL (commit 254438b with the
calendar of that time, ``RELEASE_QUEUE_DEPTH`` = 16) went from synthesis to
legal placement at 1.2047 ns, LVT only, with the scan flip-flops swapped in,
the 82 stage clock gates and 5% OCV. The clocks are ideal, as before the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - loss to the next stage (ps)
     - margin (ps)
   * - synthesis
     - +122.2
     - 0
     - 13.7
     - 40
   * - floorplan
     - +108.5
     - 0
     - 107.1
     - 180
   * - placement
     - +1.4
     - 0
     - 
     - 70

Hold before any repair was +20.7 ps at SS. The placed block held 80,578
instances: 8,079 flip-flops, 83 clock gates, 53,791 combinational cells, 7,804
inverters, 4,350 buffers, 63 ties, 6,396 taps and 12 macros. The core is
207.792 x 147.960 um (die 212.112 x 152.280 um) at 54.38% after placement and
54.03% at the floorplan, with SLVT unused.

The five worst paths all ran from ``desc_ready`` into the ``DESC_COUNT``
increment, for example::

   600.0  600.0 ^ input external delay
     1.7  601.7 ^ desc_ready (in)
    45.3  646.9 ^ input7867/Y (BUFx4_ASAP7_75t_L)
    95.3  742.2 v _125904_/Y (INVx1_ASAP7_75t_L)
   ...
    20.0 1144.3 v _125943_/Y (AND3x1_ASAP7_75t_L)
          1144.4   data arrival time
          1145.8   data required time
             1.4   slack (MET)

The port input reached a 32-bit carry chain in the same cycle, against the
plan's rule that every interface input goes straight into a flip-flop. The
event is now registered in the calendar (commit d0938e0), so the counter
moves one cycle after the transfer.

The count of 80,578 is far above the planned 50,000. The architecture's
estimate of about 7,500 flip-flops and 6,300 um2 of cells was close on
flip-flops (8,079) but not on the rest: every flip-flop of the kit has only an
inverted output, which adds about one inverter per flip-flop, and 6,396 tap
cells count as instances. ``RELEASE_QUEUE_DEPTH`` was set to 8, the low end of
its range. Routing, the clock tree and hold repair were not run.
