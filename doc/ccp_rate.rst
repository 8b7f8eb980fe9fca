Rate unit
=========

``ccp_rate`` turns the filter result of a completion into the new rate of its
flow. It takes the completion from the filter in cycle X + 9, forms the
decrease term in BETA (X + 9 and X + 10) and the new rate in RATE (X + 11 to
X + 13), and gives ``seg_len`` and the rate to the divider in X + 14. A side
pipeline of eight stages carries the flow, the new rate and the first flag
alongside the divider, so that they reach the calendar in X + 22 together with
the gap. The unit never stalls and holds no memory.

Cycles
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - work
   * - X + 9
     - Decodes the region, reduces multiply 2 to two carry-save rows and
       forms the carry out of their low 16 bits. ``BETA`` is read here.
   * - X + 10
     - Adds the upper rows to give ``d``. Compares the flow with side stages
       0, 2, 4 and 6, selects the bypass rate and decodes the source of the
       starting rate.
   * - X + 11
     - Selects the starting rate, reduces multiply 3 to two rows with their
       low carry, forms the increase step and the lower clamp bound. The rate
       fields are read here.
   * - X + 12
     - Adds the upper rows of multiply 3, adds the step to the starting rate
       and keeps the one that the region asks for.
   * - X + 13
     - Clamps the rate.
   * - X + 14
     - ``div_valid``, ``div_seg_len`` and ``div_rate`` are valid. This
       register is also stage 0 of the side pipeline.
   * - X + 15 to X + 22
     - Side stages 1 to 8. Stage 8 drives ``ns_valid``, ``ns_flow``,
       ``ns_rate`` and ``ns_first``.

Registers
---------

Each stage has a valid bit on ``clk`` with the synchronous ``core_rst``. Its
data registers are on a clock from ``ccp_clock_gate`` whose enable is the valid
bit of the stage before, and they have no reset.

.. list-table::
   :header-rows: 1
   :widths: 20 14 56 10

   * - registers
     - valid in
     - contents
     - data bits
   * - ``x10_*``
     - X + 10
     - flow, ``seg_len``, first, LOW, decrease, negative count, upper 20 bits
       of both rows of multiply 2, low carry
     - 73
   * - ``x11_*``
     - X + 11
     - flow, ``seg_len``, first, LOW, decrease, negative count, ``d``, source
       select (bypass or held), bypass rate
     - 70
   * - ``x12_*``
     - X + 12
     - flow, ``seg_len``, first, decrease, starting rate, step, upper 20 bits
       of both rows of multiply 3, low carry, lower bound, ``MAX_RATE``
     - 149
   * - ``x13_*``
     - X + 13
     - flow, ``seg_len``, first, rate before the clamp (21 bits), lower bound,
       ``MAX_RATE``
     - 88
   * - ``div_*``
     - X + 14
     - ``seg_len``, rate, flow, first
     - 47
   * - ``gen_side[1..8]``
     - X + 15 to X + 22
     - flow, rate, first in each stage
     - 8 x 31

Synthesis drops the top 4 bits of both multiply 2 rows, because ``d`` uses
only bits 31:16 of that product.

Arithmetic
----------

Both multiplies have the form a x b + a with a 16-bit b, because
``BETA`` x (65,536 - ``m``) = ``BETA`` x ~``m`` + ``BETA`` and ``rate`` x
(65,536 - ``d``) = ``rate`` x ~``d`` + ``rate``. The function
``csa_multiply`` builds the 17 rows and reduces them three into two with full
adders, six levels deep. The carry out of the low 16 bits is formed in the same
cycle, so the next cycle only adds the upper 20 bits of the two rows. Every
carry chain is then at most 21 bits long.

For MID with a positive gradient, b is ``m`` and no extra row is added. For
LOW and for MID with a zero or negative gradient, ``d`` is computed from ``m``
as well but is never used, because the rate then takes the increase path.

The increase step is 0 for a first completion. Otherwise it is ``ADD_STEP`` x
``N`` when the region is not LOW and the negative count is at least the run
length, and ``ADD_STEP`` in every other case. The step is only used for LOW and
for MID with a zero or negative gradient.

A first completion starts from ``INIT_RATE`` with a zero step, so its rate is
``INIT_RATE`` after the clamp. The clamp uses the lower bound min(``MIN_RATE``,
``MAX_RATE``), formed in X + 11. A rate below that bound becomes the bound, a
rate above ``MAX_RATE`` becomes ``MAX_RATE``, and any other rate is kept. This
gives exactly the result of the three steps in Rate arithmetic, because
``MAX_RATE`` is at most 2^20 - 1 and because ``MAX_RATE`` wins when it is
below ``MIN_RATE``.

Configuration reads
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - field
     - read in
     - carried as
   * - ``BETA``
     - X + 9
     - part of the multiply 2 rows
   * - ``ADD_STEP``, ``HAI`` factor and run length
     - X + 11
     - the step, ``x12_step``
   * - ``MIN_RATE``, ``MAX_RATE``
     - X + 11
     - lower bound and ``MAX_RATE`` to X + 13
   * - ``INIT_RATE``
     - X + 11
     - the starting rate, ``x12_start``

Rate bypass
-----------

The rate of a completion starts from the newest earlier completion of its flow.
A predecessor at distance D is admitted in X' = X - D, and its rate is final in
``div_rate`` from its own X' + 14. At distance 4 that is your X + 10, so the
unit compares flows and selects the bypass rate in X + 10, against the side
stage that each predecessor holds then, and registers the result. Because DIV
never stalls, this takes the same value as a select in X + 11.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - distance
     - predecessor in your X + 10
     - compared stage
     - source
   * - 4
     - X' + 14
     - 0
     - ``div_rate``
   * - 6
     - X' + 16
     - 2
     - side stage 2
   * - 8
     - X' + 18
     - 4
     - side stage 4
   * - 10
     - X' + 20
     - 6
     - side stage 6
   * - 12 or more
     -
     -
     - ``held_rate`` in X + 11

The nearest hit wins. A distance of 2 cannot occur, because the intake holds
such a completion, and odd distances cannot occur, because admissions are made
in phase 0 only. ``held_rate`` must include every completion of the flow that
was at NS in cycle X + 10 or earlier, which covers distance 12 and more. A
first completion uses neither source.

``held_rate`` enters the X + 11 path in front of multiply 3, so the calendar
should drive it from a flip-flop.

Assertions
----------

Every assertion is off while ``core_rst`` is asserted and is qualified by a
valid bit, so unknown data after reset cannot fire it.
Before the first reset reaches ``core_rst`` the valid bits are undefined, so a
testbench that starts from random state must keep the assertions off until
``core_rst`` has risen.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - condition
   * - admission spacing
     - ``nrm_valid`` is never high in two consecutive cycles.
   * - region
     - ``nrm_region`` is never 2'b11 while ``nrm_valid`` is high.
   * - final bypassed rate
     - In X + 10 no completion of the same flow is valid in X + 11, X + 12 or
       X + 13, so the newest predecessor is already in DIV when its rate is
       taken.
   * - clamp bounds
     - ``MIN_RATE`` and ``MAX_RATE`` are not 0 when they are read.
   * - rate
     - ``div_rate`` is not 0 while ``div_valid`` is high.
