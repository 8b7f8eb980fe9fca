rcfit-05: causes of the RC check's misses on route-05
=====================================================

This record examines the 30 misses of ``make rc-check`` on ``route-05``
(commit a332101), whose global-route database (sha256 56a3c6f2) and routed
block (sha256 34b02154) the fit of ``rcfit-04`` did not use. The check's own
SPEF, net table and master table of that run were reused, so nothing was
extracted again. Cell arcs and wire arcs of each path were split from the
estimate and the extraction sessions, and the worst nets were compared layer
by layer between the guide and the routed wire. The scripts were one-off
sessions outside the make targets. No file of the flow changed.

What was ruled out
------------------

Both databases hold the same 89,241 instances with the same masters. The
check reports ``estimate: 0 instances given the routed block's master``, and
the repair stage swapped no cell. The 359 hold buffers and 15 repair buffers
of global route were inserted before ``groute.odb`` was written, so both sides
have them. The slew at the launching clock pins differs by 0.5 to 1.5 ps,
which moves the clock-to-output delay by +0.2 to +2.9 ps.

Causes
------

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - paths
     - error
     - cause
   * - 22: 13 from ``writeback_entry[0]`` and ``[1]`` to the write data of
       ``u_bank_b2``, 8 from ``frame_flow[9]`` to ``entry_word``, and the
       worst, ``u_w2_gate.enable`` to ``w2_word[45]``
     - -5.0% to -7.0%
     - Long wires of 20 to 160 um, mostly chains of placement buffers. The
       guide and the routed wire agree in length (median ratio 1.000), but
       the routed nets carry 1.6 times the vias, and over 66 nets the
       estimate's resistance is 15% low and its capacitance 14% low. The
       fitted capacitance on the routed layers gives 0.89 of the extracted
       value on these nets, which lie in dense areas where coupling is 64%
       of their capacitance.
   * - 2
     - low
     - Extraction's worst path between the same two pins takes another
       branch. On the estimate's own pins they are -3.35% and -4.62%.
   * - 4: ``slot_shift[2]`` to ``w3_slots``
     - +5.5% to +6.9%
     - 33.4 um of M6 over ``u_bank_b2`` and ``u_bank_b3``, where the
       extracted capacitance is about half the layer's value (the cause
       found in ``rcfit-04``), and short nets about 14.5 ps slow
   * - 2: ``gen_stage[6].diff[173]``, ``recip7[1]``
     - +5.0%, +5.6%
     - Sparse M4 nets with little coupling, and short nets 13 to 18 ps slow

On the worst path, 980.5 ps estimated against 1054.8 ps extracted, 62.3 ps of
the 74.3 ps are in wire arcs. Net ``net8479`` has 46.6 um of M2 and 8.6 um of
M3 in the guide, and 19.8 um of M2, 12.7 um of M3 and 23.2 um of M4 routed.
It has 48 vias in the estimate against 125 routed, 2,497 against 3,663 ohm
and 9.51 against 12.43 fF, and its wire arc is 20.5 ps against 40.8 ps.

The 29 paths whose extracted pins differ from the estimate's all run through
reconvergent logic with two branches within a few picoseconds. Timed on the
estimate's own pins in the extracted session, none of the 29 is beyond 5%
and their mean error moves from -1.17% to -0.84%.

Probe: via resistance scaled by the routed via count
----------------------------------------------------

Each via resistance of ``flow/layer_rc.tcl`` was multiplied by the ratio of
routed to estimated vias of that cut on ``route-04`` (the counts of the
``rcfit-04`` record): 0.516 for V1, 2.160 for V2, 3.409 for V3, 2.723 for V4,
2.705 for V5 and 5.53 for V6. The check ran on route-05's databases with that
file through ``make rcfit-scaled-check``::

   rc-check: error of the estimated data-path delay: mean -1.28%, mean magnitude 2.26%, from -5.24% to +5.21%
   rc-check: FAIL 3 of 500 paths are more than 5% off the extracted delay

The scaled estimate chooses a different set of 500 paths (447 shared). On the
500 pairs of the route-05 record the like-for-like result is this:

.. list-table::
   :header-rows: 1

   * - layer RC
     - beyond 5%
     - mean
     - range
   * - ``rcfit-04``
     - 30 (24 low, 6 high)
     - -1.88%
     - -7.04% to +6.85%
   * - via resistance scaled
     - 10 (1 low, 9 high)
     - -0.84%
     - -5.24% to +6.96%

On route-04's pairs the scaled file leaves the same 6 misses as ``rcfit-04``
(all ``writeback_rr[4]`` over ``u_bank_b0``, up to +9.56%).

What follows
------------

The via scaling removes most of the low misses and is a fix for the next fit,
with the factors taken from the fit's own block. The high misses over the
set B macros and on sparse M4 have no fix within one value a layer, so the
check cannot pass with a per-layer fit on this floorplan. Comparing the
estimate's own pins in the extracted session would remove the branch
mismatches from the check. Neither change is in the flow of the sign-off
run, which uses the fit of ``rcfit-04``.

Not checked: M1 (no routed signal wire), the clock nets, and the via scaling
on a block that neither the factors nor the fit used.
