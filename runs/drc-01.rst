drc-01: five more drc draws on release 1.1's block
==================================================

The drc check of ``signoff`` runs the flow's KLayout deck on 71 of the die's
352 windows of 10 um. ``signoff-07`` and the release run judged the same 71
windows of ``route-11``, the block of release 1.1. This run drew five other
samples of the same GDS, each with

::

   signoff run signoff/foglia_ccp.toml --only drc --seed S -j 4 --out OUT

for S = 21 to 25, at commit 9136959 (seeds 21 to 23 in /work/main, 24 and
25 in a fresh clone), whose ``build/`` was
a link to ``route-11``'s build folder. They ran one after the other at a
lower priority beside ``rebuild-02``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - seed
     - result
     - time
     - markers not judged
   * - 21
     - PASS, 3 of 3 items
     - 899 s
     - 32,499 in 19 rules that stock blocks break too
   * - 22
     - PASS, 3 of 3 items
     - 944 s
     - 35,272 in 20 such rules
   * - 23
     - PASS, 3 of 3 items
     - 1,033 s
     - 35,446 in 21 such rules
   * - 24
     - PASS, 3 of 3 items
     - 1,037 s
     - 31,368 in 21 such rules
   * - 25
     - PASS, 3 of 3 items
     - 1,106 s
     - 30,168 in 20 such rules

Each draw checked 71 windows. ``scripts/drc_windows.py`` names each window
by the die column and row (22 by 16) that hold the centre of its M3 shapes,
and counted the windows of the release run's drc folder and the five draws:

::

   $PYTHON_EXE scripts/drc_windows.py --columns 22 --rows 16 \
     build/signoff/release/drc DRAW21/drc ... DRAW25/drc
   distinct windows: 194 of 352

So 194 of the 352 windows of release 1.1's GDS (55%) have been checked, with
no judged marker; 158 have not. The first four folders alone gave 165. ``signoff-07``'s own drc folder holds the same
71 windows as the release run's. The script stops with an error on a folder
without window GDS files (seen on an empty folder), or on a window without
M3 or a die outline.
