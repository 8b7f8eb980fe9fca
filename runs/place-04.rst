place-04: macro flip-flops beside their pins
=============================================

This run asked whether the floorplan stage's setup loss, 153.5 ps in
``route-04`` against a margin of 220 ps, can shrink by placing each macro's
nearest flip-flops beside its pins before global placement. Both placements
start from ``route-04``'s own ``pdn.odb`` (commit 817f963, the frozen RTL) at 4
threads, one with the flow's placement script as it stood and one with a
script that fixes the chosen flip-flops first. The timing report is the
flow's own report after placement.

The script walks each macro's read-data pins forward and its address, enable
and write pins backward, through up to 12 logic levels, to the first
flip-flops, and keeps the flip-flops that reach exactly one macro. It places
them legally in that macro's channel rows next to its pins and fixes them.
Only 4 of the 1,805 flip-flops within 12 levels of a macro qualified
(``ahead_load[0..3]``, each driving the enable or address of one set C bank).
No macro read-data pin drives a flip-flop: the first flip-flop lies 5 to 9
levels away for set B, 3 to 4 for set A and 1 to 3 for set C, behind the
bank muxes that every set shares.

.. list-table::
   :header-rows: 1

   * - figure (ps, SS)
     - without the script
     - with the script
   * - WNS after placement
     - +153.2
     - +157.1
   * - loss from the floorplan
     - 153.5
     - 149.6
   * - worst ``entry_at_ptr`` path
     - +153.2
     - +164.8
   * - worst set B read path (``entry_word``)
     - +165.0
     - +160.2
   * - worst set C address, enable and write path
     - +391.7
     - +362.8

The placement without the script reproduced ``route-04``'s report exactly at
4 threads (+153.2 ps, loss 153.5 ps). The 3.9 ps gain is within the shifts
that moving four cells causes elsewhere (the median endpoint slack moved by
-0.4 ps), so the script is not part of the flow.

The loss is not on capture paths. After placement the worst path runs from
``u_calendar.slot_shift[0]`` to ``entry_at_ptr[14]`` through a buffered
fan-out with hops of 20 to 32 um, and the worst read path, 11.8 ps behind it,
runs from ``u_bank_b2``'s ``rd_out[9]`` at the far end of its pin edge to the
first gate of the shared bank mux, 101 um away in the band. Shortening it
needs read pins that face the band or a bank mux for each row, which is a
floorplan or RTL change. The margin of the floorplan stage was derived from
this run's loss instead (flow settings, 215 ps).

Not tried: a rule for the read side alone, and placement regions.
