rcfit-02: layer RC fit on the routed block
==========================================

This run is ``make rc-fit RCFIT_RUN=rcfit-02`` and ``make rc-check`` on the
final database of ``route-03`` (commit e9808d5), the first routed database of
the whole block. The method is that of ``rcfit-01``. 77,870 signal nets were
fitted. Resistance fits exactly (R squared 1.0000), and capacitance has R
squared 0.975 with a per-net median error of 11.8%.

.. list-table::
   :header-rows: 1

   * - layer
     - R fitted (ohm/um)
     - R platform
     - C fitted (fF/um)
     - C platform
   * - M2
     - 29.75
     - 46.23
     - 0.1957
     - 0.1845
   * - M3
     - 31.29
     - 36.33
     - 0.1574
     - 0.1540
   * - M4
     - 18.01
     - 20.31
     - 0.2104
     - 0.1894
   * - M5
     - 18.99
     - 19.30
     - 0.1833
     - 0.1716
   * - M6
     - 11.87
     - 11.86
     - 0.1827
     - 0.1761
   * - M7
     - 12.51
     - 12.53
     - 0.1846
     - 0.1470

The check then loaded the global-routed block with these values and
compared the 500 worst setup paths at SS with extraction::

   rc-check: error of the estimated data-path delay: mean +0.83%, mean magnitude 3.28%, from -5.03% to +6.39%
   rc-check: worst +6.39%: estimated 1062.2 ps, extracted 998.4 ps, u_filter.recip7[3]$_DFF_P_/CLK to u_filter.product_low8[17]$_DFF_P_/D
   rc-check: FAIL 75 of 500 paths are more than 5% off the extracted delay

The errors spread from -5% to +6%, with the largest groups at -4% to -2%
and at +4% to +6%. 145 of the 500 extracted
paths take other pins than the estimate's. The fit is written to
``flow/layer_rc.tcl`` but is not used by the flow while the check fails.
