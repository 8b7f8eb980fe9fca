mirror-01: the mirroring of the placement and cts stages does not repeat
=======================================================================

``rebuild-02`` built release 1.1 from an empty build folder. Its databases
to the stitched block had the sha256 of release 1.1's (``route-09`` and
``route-10``), but its ``cts.odb`` did not, and global route differed from
there on. This run finds the cause and tries a fix at the cts stage and at
placement. Every stage run below ran the stage's script with the
environment that make gives it, in a scratch build folder holding a copy
of the stage's input, at 8 threads, beside the detailed route of
``rebuild-02``. ``scripts/mirror/orientations.tcl`` listed each database's
instances with master, place, orientation and status for the comparisons.

The cause
---------

The cts stage of commit 493609a ran three times on the stitched block of
release 1.1 (sha256 01226faf...):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - run
     - ``cts.odb`` sha256
     - against ``route-10``
   * - ``route-10``, at e32e7c8
     - e43b5b5f...
     - \-
   * - ``rebuild-02``, under make
     - 80004481...
     - 4 cells in another orientation, places the same
   * - again, alone in a scratch folder
     - e43b5b5f...
     - the same file

The logs of the three runs are the same line for line but for the stage
time, and each mirrored 31,849 cells (DPL-0020). The four cells are two
pairs of buffers that the tree stage split, each pair stacked in adjacent
rows on one input net: ``clkbuf_1_1_0_clk_regs_split_1`` and
``clkbuf_2_2_0_clk_regs_split`` at x 79.65 and 79.60 um, and
``tree_level_18473_1_1_1_split`` and ``tree_level_18473_split`` at x 38.77
and 38.72 um. ``route-10`` mirrored the upper buffer of each pair
(R180 and R0), ``rebuild-02`` the lower one (MX and MY). Mirroring either
shortens the shared net by the same length, so ``optimize_mirroring`` broke
a tie, and it broke it differently from one run to the next.

A first fix kept every cell that drives a clock net locked while
``optimize_mirroring`` ran. Two runs of that stage still differed, in one
data pair: ``input8909`` (BUFx4) and ``hold9399`` (BUFx2), stacked at x
80.19 um. Ties are not peculiar to the tree, and that fix was dropped.

In a session that only reads a database, the mirroring repeated:
``scripts/mirror/repeat.tcl`` sets every mirrored cell of ``route-10``'s
``cts.odb`` back to its row's orientation, keeping its place, runs
``optimize_mirroring`` and lists every orientation; two runs wrote the same
list (31,849 cells mirrored in each). Four runs of an earlier form of that
script, which set the orientations back without keeping the places, also
wrote one list four times.

The fix
-------

``flow/scripts/mirror.tcl`` gives placement and the cts stage
``mirror_cells``: the stage writes its block, a child OpenROAD session reads
it, runs ``optimize_mirroring`` and lists every instance with its
orientation, and the stage turns each cell to the listed orientation at its
own place. The stage then goes on as before (``check_placement``, the
timing report).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - cts stage with the fix, twice
     - both wrote ``cts.odb`` 943250c9...; 31,849 cells mirrored; legal,
       setup +135.7 ps at SS, hold +38.5 ps at SS and +15.7 ps at FF, as
       on ``route-10``. Against ``route-10``'s database, 8 cells have
       another orientation (the two tree pairs above, two more split
       buffers stacked at x 79.54 and 79.76 um, and the data pair), and no
       cell another place.
   * - placement with the fix, once
     - 25,883 cells mirrored in the child session, against 25,884 in the
       stage's own session on ``route-09`` and ``rebuild-02``; one cell
       (``_094454_``, AO21x1 at 201.26, 93.15 um) has another orientation,
       so ``place.odb`` differs from release 1.1's (db813f58... against
       a17951c5...)

The fix therefore changes the block from placement on, and release 1.1 does
not carry it. Two runs of a stage that repeat do not show that every run
will; no full run of ``make signoff`` has used the fix, and the later stages
(global route, detailed routing, the repair stage) have not been run twice
on one input to see whether they repeat.
