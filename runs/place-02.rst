place-02: placement after the descriptor event fix, from a clean checkout
=========================================================================

This run is the flow of commit 6c47e0b (RTL of d0938e0: registered
descriptor event, ``RELEASE_QUEUE_DEPTH`` = 8), made by ``make flow-ci`` in a
fresh clone with an empty build folder, as CI runs it. A second run of the
same inputs in the working build folder gave the same figures to the
picosecond.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - loss to the next stage (ps)
     - margin (ps)
   * - synthesis
     - +312.3
     - 0
     - 12.5
     - 40
   * - floorplan
     - +299.8
     - 0
     - 225.8
     - 180
   * - placement
     - +74.0
     - 0
     - 
     - 70

The flow scripts also changed between ``place-01`` and this run, so its
counts and its synthesis slack are not a measure of the two RTL changes
alone. The placed block holds 81,689 instances: 7,565
flip-flops, 75 clock gates, 54,296 combinational cells, 8,640 inverters, 4,642
buffers, 63 ties, 6,396 taps and 12 macros. The core is 206.928 x 147.960 um
(die 211.248 x 152.280 um), at 54.04% after the floorplan and 54.22% after
placement. No SLVT cell is used. Hold before any repair is +20.7 ps at SS.

The worst paths now start at the set B macros' read data and end in the
calendar's held flow words (the chain walk and the merge of a read into every
held word of the same flow)::

   239.8  239.8 v u_calendar.u_bank_b2.u_macro/rd_out[9] (fakeram_256x64)
    96.1  690.0 ^ _080761_/Y (AND4x1_ASAP7_75t_L)
    61.2  751.3 ^ place4972/Y (BUFx6f_ASAP7_75t_L)
    55.9  807.2 ^ place4958/Y (BUFx5_ASAP7_75t_L)
    58.8  866.0 ^ place4956/Y (BUFx3_ASAP7_75t_L)
   ...
          1058.2   data arrival time
          1132.2   data required time
            74.0   slack (MET)

The floorplan to placement loss of 225.8 ps is above the 180 ps margin in
flow/settings.tcl. The loss comes from the wires between the north macros'
read data and the band, which the floorplan stage does not see. The margin
and a setup repair at placement are the next change to the flow; neither is
in this run. The clock tree, hold repair and routing were not run.
