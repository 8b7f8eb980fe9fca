rcfit-01: layer RC fit against OpenRCX and the global-route estimate check
============================================================================

This run fits the resistance and capacitance of M1 to M7 against OpenRCX and
then checks the global-route estimate against extraction. It was made on a
routed window of the block, because the full routed block was still in
detailed routing. The window is the 30 x 30 um square at x 90 to 120 um,
y 60 to 90 um, cut from the global-routed block of ``route-02``
(groute.odb sha256 198e38cc06f3847e). Every instance outside
the window, the macros and the ports were removed. The 4,157 instances left
were routed again in global route and then by the detailed router, with two
iterations. The window has no ports, so its paths were timed with an ideal
clock on the flip-flops' clock pins (1204.7 ps, 36 ps setup uncertainty, 5%
OCV). These harness steps are outside the make targets.

Method
------

``make rc-fit`` extracts the routed block with OpenRCX and the platform's
rules (``rcx_patterns.rules``) and writes its SPEF. For every signal and clock
net it sums the routed centre-line length on each metal and the vias on each
cut from the net's wire, and takes the extracted total resistance and the
total capacitance (ground plus coupling, the figure in the SPEF). The fit is a
non-negative least-squares solution over the signal nets, resistance with one
value per metal and one per via cut, capacitance with one value per metal.
The via resistances are fitted, not taken from the platform. A metal with less
than 0.2% of the signal wire keeps the platform's values. The layer-free
values for ``set_wire_rc`` are the fitted layer values weighted by each net
class's own use of the layers. The result goes to ``flow/layer_rc.tcl``.

``make rc-check`` loads the global-routed block with that file, estimates
parasitics from the global route and takes the 500 worst setup paths at SS in
the func mode, one per endpoint. It then loads the routed block with the SPEF,
reports the worst path between each startpoint and endpoint pair, and compares
the data-path delay (data arrival less the clock arrival at the launching
clock pin, or less the input arrival at a port). Every path must be within 5%
of its extracted delay. The delays are read from the JSON path reports, which
give four significant digits (1 ps at 1 ns).

Fitted values
-------------

4,379 signal nets were fitted. The resistance fit is exact to the extractor's
model (R squared 1.0000, median error per net 0.1%). The capacitance fit has
R squared 0.992 and a median error of 10.4% per net, since coupling depends on
the neighbours.

.. list-table::
   :header-rows: 1

   * - layer
     - share of signal wire
     - R fitted (ohm/um)
     - R platform (ohm/um)
     - C fitted (fF/um)
     - C platform (fF/um)
   * - M1
     - 0%
     - 70.42 (kept)
     - 70.42
     - 1e-10 (kept)
     - 1e-10
   * - M2
     - 25.7%
     - 29.79
     - 46.23
     - 0.1923
     - 0.1845
   * - M3
     - 38.9%
     - 31.31
     - 36.33
     - 0.1642
     - 0.1540
   * - M4
     - 30.8%
     - 17.98
     - 20.31
     - 0.2027
     - 0.1894
   * - M5
     - 3.7%
     - 18.95
     - 19.30
     - 0.1281
     - 0.1716
   * - M6
     - 0.8%
     - 11.90
     - 11.86
     - 0.1649
     - 0.1761
   * - M7
     - 0%
     - 12.53 (kept)
     - 12.53
     - 0.1470 (kept)
     - 0.1470

The fitted via resistances are 17.4, 17.7, 17.8, 12.3, 12.0 and 8.3 ohm for V1
to V6, within 5% of the platform's 17.2, 11.8 and 8.2 ohm. The layer-free
values are 26.19 ohm/um and 0.1820 fF/um for signals and 23.50 ohm/um and
0.1810 fF/um for clocks. M5 and M6 rest on 860 um and 195 um of wire, so their
capacitance is the least certain.

The 500-path check
------------------

.. list-table::
   :header-rows: 1

   * - layer RC
     - mean error
     - mean magnitude
     - range
     - paths beyond 5%
   * - fitted
     - +2.96%
     - 3.03%
     - -2.45% to +7.88%
     - 47 of 500
   * - platform
     - +2.47%
     - 2.61%
     - -2.85% to +6.38%
     - 22 of 500

The check fails with either set. The worst path is the same in both::

   worst +7.88%: estimated 121.8 ps, extracted 112.9 ps,
     now[20]$_SDFF_PP0_/CLK to u_calendar.now_plus_slot[21]$_SDFF_PP0_/SI

The estimate is pessimistic on nearly every path, and the cause is the global
route's wire, not the per-length values. With the fitted file, the SPEF
written by the global-route estimate holds 16% more wire capacitance than
extraction over the window's nets (median per net 1.66 times), while its
resistance is within 1.3% in total. Global-route wires run to the centres of
the routing cells, so short nets are drawn longer than the detailed router
makes them. The fitted capacitance, which is 4% to 7% above the platform's on
M2 to M4, adds to this and makes the fitted file worse than the platform's on
this window. The window's paths are also short (the mean extracted data-path
delay is 286 ps), so wire is a larger share of their delay than on the
block's worst paths.

Failure case
------------

``make rc-check-detects`` scales every value of the layer RC file by 1.5
(``tests/cases/rc_scaled.py``) and requires ``rc-check`` to fail on the
delay limit. On the window it failed with 455 of 500 paths beyond 5%, against
47 with the fitted file. A corrupted data arrival in the extracted report and
a missing estimated report each stopped the comparison with a FAIL line.

Open
----

The fit and the check have not run on the full routed block, which was still
in detailed routing when this run ended. ``flow/layer_rc.tcl`` holds the
window's fit until ``make rc-fit`` is run on the routed block, followed by
``make rc-check`` and ``make rc-check-detects``. The window lacks the long
nets of the block, leaves M7 empty and has no propagated clock, so neither its
values nor its statistic stand for the block. The flow does not read
``flow/layer_rc.tcl`` yet and still estimates with the platform's values.
