rcfit-03: layer RC fit on route-04
==================================

This run is ``make rc-fit RCFIT_RUN=rcfit-03`` and ``make rc-check`` on the
final database of ``route-04`` (commit 817f963), with the method of
``rcfit-01``. The fit and the check use the same block, so the check is not
held out from the fit. 77,347 signal nets were fitted. Resistance fits
exactly (R squared 1.0000); capacitance has R squared 0.9765, a total of
1.0156 of the extracted one and a per-net median error of 11.6% (90th
percentile 30.8%).

.. list-table::
   :header-rows: 1

   * - layer
     - R fitted (ohm/um)
     - R platform
     - C fitted (fF/um)
     - C platform
   * - M2
     - 29.76
     - 46.23
     - 0.1939
     - 0.1845
   * - M3
     - 31.29
     - 36.33
     - 0.1584
     - 0.1540
   * - M4
     - 18.01
     - 20.31
     - 0.2141
     - 0.1894
   * - M5
     - 18.99
     - 19.30
     - 0.1780
     - 0.1716
   * - M6
     - 11.87
     - 11.86
     - 0.1916
     - 0.1761
   * - M7
     - 12.51
     - 12.53
     - 0.1924
     - 0.1470

The check loaded the global-routed block of ``route-04`` with these values
and compared the 500 worst setup paths at SS with extraction::

   rc-check: error of the estimated data-path delay: mean -0.62%, mean magnitude 2.97%, from -4.69% to +8.64%
   rc-check: worst +8.64%: estimated 1030.7 ps, extracted 948.7 ps, u_calendar.writeback_rr[4]$_SDFFE_PP0P_/CLK to u_calendar.writeback_flow[8]$_DFFE_PP_/D
   rc-check: FAIL 12 of 500 paths are more than 5% off the extracted delay

The errors lie mostly between -4% and +5%; the 12 misses are above +5%
(4 from +5% to +6%, 6 from +7% to +8%, 2 from +8% to +9%). 31 of the 500
extracted paths take other pins than the estimate's. The fit is written to
``flow/layer_rc.tcl`` and is not used by the flow while the check fails.
