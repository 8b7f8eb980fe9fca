rcfit-04: cause of the rcfit-03 misses and a fit on the global-route wire
==========================================================================

This run is ``make rc-fit RCFIT_RUN=rcfit-04``, ``make rc-check`` and
``make rc-check-detects`` on the databases of ``route-04``: the final
database (sha256 b30011247a9871d2) for extraction and ``groute.odb``
(sha256 095da1b5bd2d1e4c) for the estimate. The fit and the check use the
same block, so the check is not held out from the fit. The platform lists
in the flow's build folder predate the M8 and M9 resistance that
``set_flow_rc`` now reads, so the flow's platform rule wrote a fresh copy
into the check's build folder. The make command lines set ``FLOW_BUILD`` to
that copy and ``RCFIT_ROUTED`` and ``RCFIT_GROUTED`` to the route-04
databases.

Cause of the misses
-------------------

The 12 paths that rcfit-03 put above +5% have three causes. The global route
and the routed wire agree closely on these nets in layer and length, so
neither layer assignment nor detour explains them.

.. list-table::
   :header-rows: 1

   * - paths
     - cause
   * - 4 (``scrub_flow[6]`` to ``scrub_data[0]``, ``w2_word[0]`` and
       ``scrub_word[33]``, ``phase`` to ``gen_entry[9]`` ENA)
     - 6 to 11 cells of each path are among the 28 that the repair stage
       swapped from LVT to SLVT after detailed routing. The estimate timed
       the LVT cells of ``groute.odb``.
   * - 6 (``writeback_rr[4]`` to ``writeback_flow`` and ``writeback_bank``)
     - Five nets of each path run 15 to 25 um on M6 across the calendar macro
       ``u_bank_b0``, where the extracted capacitance is about half the
       layer's average.
   * - 2 (``recip7[5]`` to ``product_low8[25]`` and ``[27]``)
     - Short nets on M2 and M3, whose estimated load is 5% to 20% high because
       the estimate draws them between gcell centres.

On the ``scrub_data[0]`` path the cell arcs are 96.9 ps slower in the
estimate and the wire arcs 17.6 ps faster. On the ``writeback_flow[8]`` path
the cell arcs are 74.2 ps slower and no cell differs. Net ``_060505_`` of
that path has 23.9 um of M6 in the guide and 23.5 um routed, of which 16.7
um lie over ``u_bank_b0``. Its wire capacitance is 5.24 fF in the estimate
and 3.19 fF extracted.

A fit of the extracted capacitance in which M5 to M7 wire over a macro gets
its own value (a one-off script on the route-04 DEF, outside the make
targets) gives 0.107 fF/um for M6 over the macros against 0.209 fF/um
elsewhere, and 0.129 against 0.183 fF/um on M5. Of the block's 48,266 um of
M6, 10,984 um lie over the macros. When M6 and M5 were set to the over-macro
values in a probe session, the estimate of three ``writeback_rr[4]`` paths
came within +0.8% to +2.5% of extraction (+7.8% to +9.1% with the fit).

The compared delay starts at the launching clock pin, so clock wire enters
only through the clock slew at the launching flip-flop. It was not examined
further.

Changes to the fit and the check
--------------------------------

The check now gives each instance of ``groute.odb`` the master that it has in
the routed block before it estimates. The extraction step writes the routed
masters, and the estimate reports the count::

   estimate: 28 instances given the routed block's master

The fit takes the estimate's own wire as its geometry for capacitance. A new
step loads ``groute.odb`` and runs ``estimate_parasitics -global_routing``
once per metal with 1 fF/um on that metal and 1 kohm on the cut above it,
which yields each net's estimated length per metal and via count per cut.
M2 carries twice the routed length in the estimate, most likely the wire that
joins each pin to its gcell centre, and the routed block has about twice the
V2 and three times the V3 count of the estimate.

.. list-table::
   :header-rows: 1

   * - metal
     - routed (um)
     - estimate (um)
     - cut
     - routed vias
     - estimate vias
   * - M2
     - 108,912
     - 215,706
     - V1
     - 252,685
     - 490,077
   * - M3
     - 181,427
     - 177,588
     - V2
     - 475,407
     - 220,086
   * - M4
     - 132,441
     - 104,094
     - V3
     - 122,205
     - 35,848
   * - M5
     - 56,957
     - 53,588
     - V4
     - 26,436
     - 9,710
   * - M6
     - 46,949
     - 45,428
     - V5
     - 14,636
     - 5,410
   * - M7
     - 7,601
     - 7,342
     - V6
     - 1,930
     - 349

Capacitance per metal is fitted against the extracted capacitance of 77,347
signal nets on that wire. A net gets one extra unit of weight for each worst
setup path that passes through it. These are the 1,004 paths of the path
groups (at most 500 per group) timed on the platform's values, and their
2,809 nets carry 16% of the weight.
Resistance per metal and per via stays fitted on the routed wire, where it is
exact (R squared 1.0000). A fit of resistance on the estimate's wire was
tried and dropped, because its via values came out between 1.3 and 42 ohm,
which no cause supports.

.. list-table::
   :header-rows: 1

   * - layer
     - R fitted (ohm/um)
     - C fitted (fF/um)
     - C on routed wire (rcfit-03 method)
     - C platform
   * - M2
     - 29.76
     - 0.1748
     - 0.1939
     - 0.1845
   * - M3
     - 31.29
     - 0.1600
     - 0.1584
     - 0.1540
   * - M4
     - 18.01
     - 0.2223
     - 0.2141
     - 0.1894
   * - M5
     - 18.99
     - 0.1738
     - 0.1780
     - 0.1716
   * - M6
     - 11.87
     - 0.2056
     - 0.1916
     - 0.1761
   * - M7
     - 12.51
     - 0.1866
     - 0.1924
     - 0.1470

The via resistances are 17.46, 17.75, 17.75, 12.25, 12.22 and 8.57 ohm for
V1 to V6. M1 has no routed signal wire in route-04, and the estimate charges
no wire to it either (0 um in its M1 pass). M1 therefore keeps
the values of the platform's ``setRC.tcl`` (70.42 ohm/um, 1e-10 fF/um), and
the generated file says so. Per net, the fitted capacitance on the estimate's
wire is far from extraction (median error 51.6%), because gcell-centre wire
misstates short nets. The path check below is the measure that counts.

The 500-path check
------------------

.. list-table::
   :header-rows: 1

   * - layer RC and masters
     - beyond 5%
     - mean
     - mean magnitude
     - range
   * - rcfit-03, masters of ``groute.odb`` (rcfit-03 record)
     - 12
     - -0.62%
     - 2.97%
     - -4.69% to +8.64%
   * - rcfit-03, routed masters
     - 10
     - -1.28%
     - 2.94%
     - -4.69% to +8.80%
   * - rcfit-04, routed masters
     - 10
     - -1.40%
     - 2.60%
     - -4.43% to +9.13%

The second row is a direct run of the check's steps with the rcfit-03 file.
The last row is ``make rc-check``::

   rc-check: 490 of 500 extracted paths pass the same pins as the estimate
   rc-check: error of the estimated data-path delay: mean -1.40%, mean magnitude 2.60%, from -4.43% to +9.13%
   rc-check: worst +9.13%: estimated 1027.7 ps, extracted 941.7 ps, u_calendar.writeback_rr[4]$_SDFFE_PP0P_/CLK to u_calendar.writeback_flow[6]$_DFFE_PP_/D
   rc-check: FAIL 10 of 500 paths are more than 5% off the extracted delay

The masters removed the four swapped paths, and the fit on the estimate's
wire removed the two ``recip7[5]`` paths. All ten paths left start at
``writeback_rr[4]`` and lie between +7.5% and +9.1%. The new fit moves them
up by 0.3% to 0.4% against the rcfit-03 values, mostly through its higher M6
value.

``make rc-check-detects`` scaled the file by 1.5 and the check failed on the
delay limit::

   rc-check: error of the estimated data-path delay: mean +18.23%, mean magnitude 18.23%, from +13.71% to +26.35%
   rc-check: FAIL 500 of 500 paths are more than 5% off the extracted delay
   rcfit: rc-check caught the scaled layer RC

The new steps were each run once on a bad input. With ``M3.spef`` missing
from the estimate's lengths the fit stopped with
``rc-fit: FAIL .../M3.spef is missing``, and a masters list naming an
unknown cell stopped the session with
``masters: no master AND2x2_NO_SUCH_CELL for _087549_``.

Open
----

The requirement is not met. The ten ``writeback_rr[4]`` paths cannot be
brought within 5% by per-layer values, because one M6 value serves wire over
the macros and wire over the cell rows, whose capacitance differs by a factor
of two. Lowering M6 far enough for these paths would pull the paths that use
M6 elsewhere below -5%. The way out lies in the flow, for example routing
the writeback logic around ``u_bank_b0`` or keeping calendar signal nets off
M6 over the banks.

The flow does not yet read ``flow/layer_rc.tcl``, since ``set_flow_rc``
still sources the platform's ``setRC.tcl``. The values are fitted to the
global-route estimate and were not compared with the placement estimate. A
fit that targets path delay directly, with sensitivities from repeated
estimates, was not tried.
