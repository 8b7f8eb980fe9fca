Gap divider
===========

``ccp_gap`` computes ``gap`` = min(floor(``seg_len`` x 2^14 / ``rate``),
2^24 - 1). It is a restoring radix-8 divider of eight stages. Each stage
compares the partial remainder with all seven multiples of the rate at once and
produces one quotient digit of three bits, so the 24 quotient bits take the
cycles X + 14 to X + 21. The operands are valid in X + 14, and ``out_valid``
and ``out_gap`` are valid in X + 22. The divider never stalls and can take a
new operand pair in every cycle.

Cycles
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - work
   * - X + 14
     - Forms 3, 5 and 7 times the rate, the saturation flag and digit 7.
   * - X + 15 to X + 21
     - Digits 6 to 0, one in each cycle.
   * - X + 22
     - ``out_gap`` holds the quotient, or all ones when the saturation flag
       is set.

Division step
-------------

With ``R`` the remainder from the stage before and ``n`` the next three bits of
the dividend ``seg_len`` x 2^14, a stage forms ``P`` = 8 x ``R`` + ``n`` and
subtracts each of 1 to 7 times the rate from it in parallel. The largest
multiple that does not borrow gives the digit and the new remainder. 2, 4 and
6 times the rate are shifts, so only 3, 5 and 7 times the rate are added in
X + 14 and carried. The remainder stays below the rate, so ``P`` fits in 23
bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - digit
     - dividend bits taken
   * - 7
     - ``seg_len[15:7]`` as the whole partial remainder
   * - 6
     - ``seg_len[6:4]``
   * - 5
     - ``seg_len[3:1]``
   * - 4
     - ``seg_len[0]`` and two zeros
   * - 3 to 0
     - zeros

Saturation, ``seg_len`` x 2^14 >= ``rate`` x 2^24, is the same as
``seg_len[15:10]`` >= ``rate``, so the flag is one compare in X + 14. Without
saturation ``seg_len[15:10]`` is below the rate, which is why digit 7 can start
from ``seg_len[15:7]``. That partial remainder has only 9 bits, so a rate of
512 or more gives a zero digit, and for a smaller rate every multiple fits in
12 bits. Digit 7 therefore uses only the low 12 bits of the multiples, which
keeps X + 14 about as short as the other stages.

Registers
---------

Stage s (``gen_stage[s]``, s = 1 to 7) is valid in cycle X + 14 + s. Its valid
bit is on ``clk`` with the synchronous ``core_rst``. Its data registers are on
the clock of its own ``ccp_clock_gate``, whose enable is the valid bit of the
stage before (``in_valid`` for stage 1), and they have no reset. The output
register ``out_gap`` is gated by the valid bit of stage 7 in the same way.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - register
     - contents
     - bits
   * - ``sat``
     - saturation flag
     - 1
   * - ``rem``
     - partial remainder, below the rate
     - 20 (9 in stage 1)
   * - ``quot``
     - digits found so far
     - 3 x s
   * - ``dividend``
     - ``seg_len`` bits not yet taken
     - 7, 4 and 1 in stages 1 to 3
   * - ``rate1``, ``rate3``, ``rate5``, ``rate7``
     - 1, 3, 5 and 7 times the rate
     - 20, 22, 23, 23

The registers are declared at full width in every stage, and synthesis removes
the bits that are constant.

Assertions
----------

Both assertions are off while ``core_rst`` is asserted and are qualified by a
valid bit.
Before the first reset reaches ``core_rst`` the valid bits are undefined, so a
testbench that starts from random state must keep the assertions off until
``core_rst`` has risen.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - condition
   * - rate
     - ``in_rate`` is not 0 while ``in_valid`` is high.
   * - remainder
     - In every valid stage without saturation, ``rem`` is below the rate.
