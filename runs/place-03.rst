place-03: setup repair at placement
===================================

In ``place-02`` the block lost 225.8 ps of setup slack from the floorplan to
placement, against a margin of 180 ps, on the wires from the north macros'
read data into the band. This run adds setup repair at the end of placement,
towards the sum of the later stages' margins (140 ps), with SLVT allowed up to
the specification's 28% of the cells. The floorplan margin was raised to
240 ps, because the wires of the placed band are the one thing the floorplan
stage cannot see, and the repair only recovers what is cheap.

The run is ``make place`` in the working build folder on the scripts of commit
14c44df (RTL unchanged since d0938e0). Synthesis, scan swap and floorplan were
the same as in ``place-02``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-02``
     - ``place-03``
   * - setup WNS at SS, ideal clocks
     - +74.0 ps
     - +133.7 ps
   * - loss from the floorplan (margin)
     - 225.8 ps (180)
     - 166.1 ps (240)
   * - SLVT cells
     - 0
     - 15 of 75,218
   * - placed instances
     - 81,689
     - 81,689
   * - utilization after placement
     - 54.22%
     - 54.22%

The repair resized 17 cells (16 of them to SLVT) and inserted no buffer. The
worst path after placement is now a slot-width bit into the calendar's
entry at the pointer (``slot_shift[0]`` to ``entry_at_ptr[1]``, +133.7 ps),
and the macro read paths are 8 to 10 ps behind it. Placement took 34 minutes
on 8 threads.
