Filter unit
-----------

``ccp_filter`` owns set A. For each admitted completion it reads the flow's
filter word, takes a newer word from the pipeline where the read missed one,
updates the EWMA, minimum RTT and negative count, writes the word back, and
forms the region and the term ``m`` of multiply 1. The unit never stalls, and
its results are valid in cycle X + 9.

Pipeline
~~~~~~~~

Each stage register is loaded only when the valid bit entering it is high,
through its own ``ccp_clock_gate``. The valid bits themselves run on ``clk``
and are reset by ``core_rst``. The register of stage k holds the completion in
cycle X + k.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - k
     - registers
     - work in cycle X + k
   * - 0
     - none
     - ``adm_*`` from the intake
   * - 1
     - flow, length, ``rtt``
     - set A read, address taken on the edge that ends X + 1
   * - 2
     - flow, length, ``rtt``
     - read data of the flow's bank
   * - 3
     - read word (64), flow, length, ``rtt``
     - BYP compares the flow with stage 7 and selects the word
   * - 4
     - filter word (64), flow, length, ``rtt``
     - EWMA step with ``cfg_ewma_shift``, new minimum, count step
   * - 5
     - step (26), ``rtt_diff``, minimum, count step, first, flow, length,
       ``rtt``
     - sum and clamp of ``rtt_diff'``, dead band, leading one of ``rtt`` and
       of ``min_rtt'``
   * - 6
     - write-back word (64), first, gradient, reciprocal indices and shifts,
       flow, length
     - set A write taken on the edge that ends X + 6, region from
       ``cfg_t_low`` and ``cfg_t_high``, both reciprocals, factor select
   * - 7
     - region, gradient, count, first, factor (20), reciprocal (17), shift,
       flow, length
     - two products, factor times each half of the reciprocal
   * - 8
     - region, gradient, count, first, products (29 and 27), shift, flow,
       length
     - sum of the products, shift and saturation
   * - 9
     - ``nrm_*``
     - outputs to ``ccp_rate``

Configuration reads
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - field
     - k
     - use
   * - ``cfg_ewma_shift``
     - 4
     - shift of the EWMA step, in the logic of X + 4 only
   * - ``cfg_t_low``, ``cfg_t_high``
     - 6
     - region compares in X + 6, and ``cfg_t_high`` is registered as the
       factor of a HIGH completion

No field is sampled in any other cycle. ``ccp_regs`` loads a field on the edge
that ends M + k, so a completion admitted before the marker reads the old value
and one admitted after it reads the new one.

Set A schedule
~~~~~~~~~~~~~~

Reads take the edges that end phase-1 cycles (X + 1) and write-backs the edges
that end phase-0 cycles (X + 6), so no bank sees a read and a write on one
edge. All four banks share the address, write enable and write data, and each
has its own ``ce``. The address is an AND-OR of the sweep, write and read
addresses under their own enables, so it is 0 when the banks are idle, and
``ce`` is low then. The read data is selected by ``flow_id[1:0]`` and
registered at the end of X + 2. During the sweep every bank writes zeros at
``sweep_addr``, so a cleared word has ``valid`` = 0.

Same-flow bypass
~~~~~~~~~~~~~~~~

The intake never admits a flow two cycles after itself. A predecessor admitted
four cycles earlier (X - 4) writes back on the edge that ends X + 2, one edge
after the read of X, so that is the only write the read can miss. From six
cycles on, the write comes first. In X + 3 the predecessor is in stage 7, and
BYP takes its word when the stage 7 valid bit is high and the flows match.

The word is taken from the write-back register of stage 6 and not from a copy.
That register loads only with a valid completion, and the next completion
after X - 4 can load it at the end of X + 3 at the earliest, so it still holds
the predecessor's word in X + 3.

Filter arithmetic
~~~~~~~~~~~~~~~~~

In X + 4 the step is formed as one 26-bit sum, 16 x ``rtt`` - 16 x
``prev_rtt`` - ``rtt_diff``, shifted right arithmetically by
``cfg_ewma_shift``. Its magnitude is below 2^24 + 2^19. For a first completion
(``valid`` = 0) the step and the old ``rtt_diff`` enter stage 5 as zeros, so
the sum gives ``rtt_diff'`` = 0 and a zero gradient without a separate path.
The new minimum is ``rtt`` for a first completion, else min(``min_rtt``,
``rtt``), and 0 is raised to 1.

In X + 5 the 27-bit sum ``rtt_diff`` + step is clamped to the 20-bit signed
range. The dead band is decided on the unclamped sum. The clamp limits are far
outside ±16, so the gradient is the same as on the clamped value, and the
decision stays off the clamp path.

Region and multiply 1
~~~~~~~~~~~~~~~~~~~~~

Both reciprocal indices are found in X + 5, one from ``rtt`` and one from
``min_rtt'``. The leading one gives ``p``, and the seven bits below it, padded
with zeros, give ``i``. The table holds r = floor(2^23 / (128 + i)), which
lies between 32,896 and 65,536 and needs 17 bits. It is built by a generate
loop at elaboration. In X + 6 both entries are looked up beside the threshold
compares, so the compare path ends in a 2:1 select.

The region is LOW when ``rtt`` < ``T_LOW``, else HIGH when ``rtt`` >
``T_HIGH``, else MID. So LOW wins when ``T_LOW`` is above ``T_HIGH``. The
multiply operands are then:

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - case
     - factor
     - reciprocal
     - shift
   * - HIGH
     - ``T_HIGH``
     - r(``rtt``)
     - ``p`` of ``rtt``, 0 to 19
   * - MID, positive gradient
     - ``rtt_diff'``
     - r(``min_rtt'``)
     - 4 + ``p`` of ``min_rtt'``, 4 to 23
   * - otherwise
     - 0
     - either
     - either

A zero factor gives ``m`` = 0 without a select at the end. For a first
completion ``m`` follows the same rule, and ``ccp_rate`` ignores it.

The product is below 2^36. Multiply 1 is split over X + 7 and X + 8. In X + 7
the factor is multiplied by the reciprocal's bits 8:0 and 16:9, and the two
products are registered. In X + 8 they are added, and ``m`` is the sum shifted
right by the shift, or 65,535 when any bit at or above shift + 16 is set. That
test uses a mask decoded from the shift, beside the shifter.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - bits
     - value in X + 9
   * - ``nrm_valid``
     - 1
     - the completion is present
   * - ``nrm_flow``, ``nrm_seg_len``
     - 10, 16
     - as admitted
   * - ``nrm_first``
     - 1
     - the filter word read had ``valid`` = 0
   * - ``nrm_region``
     - 2
     - ``2'b00`` LOW, ``2'b01`` MID, ``2'b10`` HIGH
   * - ``nrm_grad_pos``
     - 1
     - ``rtt_diff'`` is 16 or more
   * - ``nrm_neg_count``
     - 3
     - ``neg_count'``
   * - ``nrm_term``
     - 16
     - ``m``

Assertions
~~~~~~~~~~

The assertions are disabled while ``core_rst`` is high, and the note on random
start states in the intake section applies here too.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assertion
     - meaning
   * - no bank has a read and a write on one edge
     - the phase schedule holds
   * - no read or write of set A during the sweep
     - the sweep owns the banks
   * - no admission one cycle after another
     - admissions are at least two cycles apart, which the bypass register
       relies on
   * - no admission of the flow in stage 2
     - the intake holds a flow for a frame
   * - ``cfg_ewma_shift`` is at most 4 in X + 4
     - ``ccp_regs`` limits the field
