route-11: route-10's routed block with a clock delay on the intake's tail branch
================================================================================

This run repairs the one item that ``route-10``'s sign-off run failed, the
port registers' clock arrival at SS (Foglia-CCP design review, L15). Its
build folder ``build14`` holds a copy of ``route-10``'s stage databases up to
``route.odb``, and make reused every stage through detailed routing by its
input hashes (their commits are those of ``route-10``). The repair stage,
the final stage, the views and the checks ran at commit 006267a, whose
repair stage adds ``flow/scripts/eco_skew.tcl``; its stage inputs are the
same at every later commit, which change documents and records only.

The repair stage
----------------

The stage removed the M6 obstructions as on ``route-10``, found no marker
and no endpoint below its hold margin, and then put the delay buffer in::

   eco: on the extracted block, setup wns 20.7 ps, tns 0.0 ps at SS, hold 21.1 ps at SS, hold 17.0 ps at FF
   eco: eco_skew_delay (BUFx2_ASAP7_75t_L) put in front of clkbuf_0_u_intake.tail_clk_split on u_intake.tail_clk
   eco: eco_skew_delay placed at 3.672 33.480 um
   eco: 2 nets of skew routed with no violation in 132.9 s, 38.2 s of it in the router
   eco: check_drc on 3 tiles of skew: 14 markers before, 15 after, 1 of them new, in 23.3 s
   eco: new marker after skew: violation type: Corner Spacing | srcs: net:_007256_ net:u_intake.tail_clk | bbox = (3.7360, 33.5700) - (3.7390, 33.5880) on Layer M2
   eco: skew routed again with 1 more nets of the new markers
   eco: 3 nets of skew_again1 routed with no violation in 137.6 s, 38.5 s of it in the router
   eco: check_drc on 3 tiles of skew_again1: 14 markers before, 14 after, 0 of them new, in 23.5 s
   eco: after the clock delay, setup wns 20.7 ps, tns 0.0 ps at SS, hold 21.1 ps at SS, hold 17.0 ps at FF
   eco: done in 772.51 s

The tiled check of L12 caught a corner-spacing marker that the scratch
router had made against the held net ``_007256_``, and the second attempt,
with that net rerouted too, left none.

Before the stage was written, a scratch session on ``route-10``'s final
block put the same BUFx2 in front of the branch, with the SPEF of the views
and no parasitics on the two new nets. It moved the four early leaves from
345.5 to 363.3 ps at SS (206.7 to 216.1 ps at FF) and the tail gate's other
leaves by -2.6 ps at SS, which put the early leaves among the others (354 to
366 ps).

The sign-off run
----------------

``make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` at 006267a built
the final stage, the picture, the views and ``make final-report``, and ran
``signoff run`` on 12 jobs (1,460 s to its last check)::

   SIGNOFF PASS foglia_ccp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check, which failed on ``route-10``, passed at every corner::

   port_skew/func/SS/core_clk pass 0.059374 ns (at most 0.060235), adm_flow[6]$_DFF_P_/CLK at 0.3283, mean 0.3877; 0 of 329 port registers over
   port_skew/func/TT/core_clk pass 0.046732 ns (at most 0.060235), adm_flow[6]$_DFF_P_/CLK at 0.2443, mean 0.2911; 0 of 329 port registers over
   port_skew/func/FF/core_clk pass 0.039602 ns (at most 0.060235), adm_seg_len[5]$_DFF_P_/CLK at 0.196, mean 0.2356; 0 of 329 port registers over

The worst port register is now ``adm_flow[6]``, 59.4 ps before the mean at
SS, 0.9 ps inside the limit. The tail registers no longer set the figure.
Setup is +20.7 ps at SS, +301.8 ps at TT and +384.4 ps at FF, hold +21.2 ps
at SS, +25.4 ps at TT and +17.0 ps at FF; routing and DRC have no violation;
the clock-pin slew is 43.9 ps at TT; power is 83.29 mW at SS; 84,334 cells
are placed at 57.20% utilization. ``runs/signoff.csv`` holds the figures that
this run recorded.

The rest of ``make signoff``
----------------------------

``make signoff`` went on with ``make bench-wrap`` (PASS) and had passed
``check-slvt``, ``check-utilization`` and ``check-instances`` when it was
stopped, at the end of the session's time for runs. The remaining targets
then ran side by side at the same commit on the same databases, each in its
own make:

.. list-table::
   :header-rows: 1

   * - target
     - result on route-11
   * - ``make own-checks``
     - ``check-slvt``, ``check-utilization``, ``check-instances``,
       ``check-clocks`` and ``check-stage-margins`` PASS; worst tree pin
       53.4 ps at SS, core skew 127.2 ps at SS, axi_clk minus core_clk
       -1.0 ps at SS and -0.2 ps at FF; the losses as on ``route-10`` (80.6
       of 90, 74.8 of 75, 40.2 of 60 ps)
   * - ``make scan-sim``, ``make xsim``
     - PASS
   * - ``make rc-check``
     - FAIL, 21 of 500 beyond 5%, from -5.28% to +16.31%, the same paths as on ``route-10``
   * - ``make views-check``, ``make views-compare``
     - PASS
   * - ``make clock-window``
     - axi_clk may arrive from -87.6 to +74.4 ps after clk at SS, as on
       ``route-10``
   * - ``make check-stitched``, ``make check-stitched-detects``, ``make
       eco-route-detects``
     - PASS, with the planted short caught by the tiled check

So ``make signoff`` had not run end to end on this block when this run
ended. ``signoff-07`` then ran it in one command in this build folder, which
reused every stage by its input hashes (Foglia-CCP runs, ``signoff-07``).
