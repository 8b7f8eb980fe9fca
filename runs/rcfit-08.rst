rcfit-08: the RC check and the layer fit on route-09
====================================================

This run checks the layer RC of ``rcfit-07`` on ``route-09``, the first
block whose global route kept M6 off the set B macros, and fits the layers
again on it. ``route-09``'s global-routed database ``groute.odb`` (sha256
e2b15311e09ef349) and its final database ``final/foglia_ccp.odb`` (sha256
3f68dbb7459eb184) were read in place from its build folder. Every step ran at
commit 98bead0, with ``S`` a scratch folder::

   make rc-check RCFIT_BUILD=$S
   make rc-fit RCFIT_BUILD=$S RCFIT_RC=<a copy of flow/layer_rc.tcl> \
     RCFIT_RUN=rcfit-08 RCFIT_BLOCK=route-09 RCFIT_THREADS=3
   make rc-check RCFIT_BUILD=$S RCFIT_RC=<the fitted file>

The fit and the last check use the same block, so that check is in-sample.
No other block was checked with the new file here; ``route-10`` is the first
block built with it.

The check with rcfit-07
-----------------------

The extraction used the kit's via resistance (V1 to V3 17.20 ohm, V4 and V5
11.80 ohm, V6 8.20 ohm). The 500 worst paths of the estimate had 63.1 to
111.6 ps of setup slack::

   rc-check: error of the estimated data-path delay: mean -1.94%, mean magnitude 2.37%, from -7.81% to +3.12%
   rc-check: worst -7.81%: estimated 983.1 ps, extracted 1066.4 ps, u_calendar.frame_flow[9]$_DFFE_PN_/CLK to u_calendar.entry_word[644]$_DFFE_PP_/D
   rc-check: FAIL 3 of 500 paths are more than 5% off the extracted delay

Against route-08 (``rcfit-07``: 20 misses, mean +1.02%), the estimate moved
from slow to fast, and every miss is low. Two of the three end at the write
data of ``u_bank_b3`` (``writeback_entry[0]`` to ``wd_in[31]`` and
``wd_in[39]``, -5.11% and -6.02%). With M6 obstructed over the set B macros,
these nets route around the macro where the estimate had charged M6 over it.
No routed net of ``route-09`` has any M6 over a set B macro.

The fit on route-09
-------------------

``make rc-fit`` fitted 82,968 signal nets with the method of ``rcfit-06``.
M1 keeps the platform's values, since it carries no routed signal wire.

.. list-table::
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - C rcfit-08 (fF/um)
     - C rcfit-07 (fF/um)
   * - M2
     - 29.74
     - 0.1824
     - 0.1587
   * - M3
     - 31.29
     - 0.1589
     - 0.1644
   * - M4
     - 18.01
     - 0.2327
     - 0.2285
   * - M5
     - 18.99
     - 0.1830
     - 0.1705
   * - M6
     - 11.87
     - 0.2298
     - 0.2032
   * - M7
     - 12.51
     - 0.1791
     - 0.1877

The estimate's vias are 8.96, 38.39, 56.80, 33.53, 43.39 and 57.27 ohm for V1
to V6. The fitted capacitance totals 1.127 of the extracted on all nets and
1.075 on the nets of the worst paths; resistance on the routed wire totals
1.0007 of the extracted. M2 and M6 rise most, by 15% and 13%. M6 no longer
averages in the low-capacitance wire over the macros; the cause of M2's rise
was not traced.

The check with rcfit-08, in-sample
----------------------------------

::

   rc-check: 500 worst paths selected, slack 37.0 to 93.3 ps on the estimate
   rc-check: error of the estimated data-path delay: mean -0.21%, mean magnitude 1.34%, from -5.64% to +5.31%
   rc-check: worst -5.64%: estimated 1006.3 ps, extracted 1066.4 ps, u_calendar.frame_flow[9]$_DFFE_PN_/CLK to u_calendar.entry_word[644]$_DFFE_PP_/D
   rc-check: FAIL 2 of 500 paths are more than 5% off the extracted delay

.. list-table:: The check on route-09
   :header-rows: 1

   * - layer RC
     - beyond 5%
     - mean
     - mean magnitude
     - range
   * - ``rcfit-07``
     - 3
     - -1.94%
     - 2.37%
     - -7.81% to +3.12%
   * - ``rcfit-08`` (in-sample)
     - 2
     - -0.21%
     - 1.34%
     - -5.64% to +5.31%

The two misses:

- ``frame_flow[9]`` to ``entry_word[644]``, -5.64%. The path runs with 180
  to 220 ps of slew through ``_078152_``, ``place6096``, ``_113742_`` and
  ``_113743_``; their nets extract 2.2 to 2.3 fF over the estimate each, and
  at that slew the cells' delay takes most of the difference (+8.9, +6.4,
  +12.1, +15.0 and +9.0 ps). Its extracted slack is +27.8 ps, the lowest of
  the 500.
- ``slot_shift[2]`` to ``w3_slots[9]``, +5.31%, with +152.8 ps of extracted
  slack.

``flow/layer_rc.tcl`` is the fitted file. It names ``route-09`` and the
sha256 of both databases.
