Foglia-CCP design specification
===============================

Foglia-CCP is the TIMELY transmit pacer of one 400G port. It is hardened flat as
the block ``foglia_ccp`` on ASAP7, closes at 830.08 MHz (the 53.125 GBd SerDes
clock divided by 64) and holds twelve SRAM macros. The chip carries one copy
per port. Completions of acknowledged segments enter on the west edge. For each
one the block forms the RTT, updates the flow's TIMELY gradient filter and
rate, turns the rate into a gap and a next-send time, and links the flow into a
1,024-slot calendar. A release engine pops due flows and sends them as 64-bit
descriptors on the east edge. The ports, registers and the behaviour seen at
them are given in Foglia-CCP ports and registers. This document gives the
design behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - work
   * - ``foglia_ccp``
     - top, instances and wiring only
   * - ``ccp_intake``
     - core reset synchronizer and register, memory clear counter, completion
       buffer, RTT, admission in the first cycle of a frame, same-flow hold,
       marker frames for commits
   * - ``ccp_filter``
     - set A, filter word read, same-flow bypass, EWMA, minimum RTT, negative
       gradient count, region, reciprocal table and multiply 1, write-back
   * - ``ccp_rate``
     - rate bypass, multiply 2 (beta times the gradient term), multiply 3 (rate
       times the decrease factor) or additive and hyperactive increase, clamp
   * - ``ccp_gap``
     - radix-8 divider for the gap
   * - ``ccp_calendar``
     - sets B and C with their ordered ports, time count, next-send time,
       insertion queue, 1,024 linked flags, release engine, scrub, release
       queue and descriptor port
   * - ``ccp_regs``
     - AXI reset synchronizer and register, AXI4-Lite slave, registers,
       counters, the committed and active configuration copies
   * - ``ccp_sram_256x64``, ``ccp_sram_256x32``
     - wrappers of ``fakeram_256x64`` and ``fakeram7_256x32``
   * - ``ccp_clock_gate``
     - wrapper of the kit's ICG cell, with its test enable on ``scan_en``
   * - ``ccp_sync``
     - two-stage synchronizer

Frames and phases
-----------------

The core counts cycles in two-cycle frames from the end of a core reset. The
first cycle of a frame is phase 0 and the second is phase 1. A completion is
admitted only in phase 0, so admissions are an even number of cycles apart.
Below, X is the cycle in which a completion is admitted, and X + k is the
k-th cycle after it. Every bank access has a fixed k, so the phase of each
access is fixed.

Pipeline
--------

Stages IN to DIV never stall. A completion admitted in cycle X is presented to
the calendar in cycle X + 22 and links in cycle X + 25, so the link write is
taken by the macros on the edge that ends cycle X + 25, 26 edges after the
edge that accepted the completion.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - stage
     - cycles
     - k
     - work
   * - IN
     - 1
     - 0
     - admission from the buffer, RTT, bank and address
   * - RD
     - 2
     - 1-2
     - set A and set B reads (address taken on the edge that ends X + 1), read
       data registered at the end of X + 2
   * - BYP
     - 1
     - 3
     - flow ID compared with the predecessor two frames ahead, filter word
       select
   * - FLT
     - 2
     - 4-5
     - RTT difference, EWMA, minimum RTT, negative count; set A write-back
       taken on the edge that ends X + 6
   * - NRM
     - 3
     - 6-8
     - region, leading one, reciprocal table, multiply 1
   * - BETA
     - 2
     - 9-10
     - decrease term, multiply 2
   * - RATE
     - 3
     - 11-13
     - rate bypass, multiply 3 or increase, clamp
   * - DIV
     - 8
     - 14-21
     - 24 quotient bits, three a cycle
   * - NS
     - 1
     - 22
     - newest flow word, next-send time, slot index
   * - SRD
     - 2
     - 23-24
     - slot word read in set C
   * - LNK
     - 1
     - 25
     - slot write (new head) and flow write (link to the old head)

The total is 26 cycles, against the specification's limit of 28.

Filter arithmetic
-----------------

The filter word of set A holds, for each flow:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:44
     - ``prev_rtt``, ns
   * - 43:24
     - ``rtt_diff``, signed, 4 fraction bits (units of 1/16 ns)
   * - 23:4
     - ``min_rtt``, ns
   * - 3:1
     - ``neg_count``
   * - 0
     - ``valid``

``rtt`` is the 20-bit saturated RTT of the completion. If ``valid`` is 0, the
completion is the flow's first: the new word is ``prev_rtt`` = ``rtt``,
``rtt_diff`` = 0, ``min_rtt`` = max(``rtt``, 1), ``neg_count`` = 0, ``valid`` =
1, and the completion is marked first. Otherwise, with ``s`` = ``EWMA_SHIFT``:

- ``diff`` = ``rtt`` - ``prev_rtt`` (signed, 21 bits), and ``x`` = ``diff`` x 16.
- ``rtt_diff'`` = ``rtt_diff`` + ((``x`` - ``rtt_diff``) >>> ``s``), with an
  arithmetic shift, saturated to the 20-bit signed range.
- ``min_rtt'`` = max(min(``min_rtt``, ``rtt``), 1).
- ``prev_rtt'`` = ``rtt``.
- The gradient is zero when \|``rtt_diff'``\| < 16 (under 1 ns), and otherwise
  has the sign of ``rtt_diff'``. The EWMA of a constant RTT settles inside
  this dead band, which is at least as wide as the rounding error of the shift
  (less than 2^``s`` units with ``s`` at most 4), so a flat RTT gives a zero
  gradient and never a run of negative ones.
- ``neg_count'`` = min(``neg_count`` + 1, 7) if the gradient is negative, else 0.

Region and normalization
~~~~~~~~~~~~~~~~~~~~~~~~

The region is decided once, in NRM: LOW if ``rtt`` < ``T_LOW``, HIGH if
``rtt`` > ``T_HIGH``, MID otherwise. It travels with the completion as a tag.

The reciprocal of a 20-bit value ``v`` >= 1 is read from a 128-entry table.
With ``p`` the position of the leading one of ``v`` and ``i`` the seven bits
below it (padded with zeros on the right when ``p`` < 7), the table gives
``r`` = floor(2^23 / (128 + ``i``)), so 1/``v`` is about ``r`` x 2^-(16 + ``p``).

Multiply 1 gives a term ``m`` in units of 2^-16, saturated to 0 .. 65,535:

- HIGH: ``m`` = min((``T_HIGH`` x ``r``(``rtt``)) >> ``p``, 65,535), the ratio
  ``T_HIGH`` / ``rtt``.
- MID with a positive gradient: ``m`` = min((``rtt_diff'`` x ``r``(``min_rtt'``))
  >> (4 + ``p``), 65,535), the normalized gradient.
- Otherwise ``m`` = 0.

Rate arithmetic
---------------

The rate is in bytes per 2^14 core cycles (one unit is 0.405 Mb/s, 20 bits
reach 425 Gb/s). The rate that a completion starts from is the rate left by its
predecessor of the same flow, or ``INIT_RATE`` for a first completion.

BETA computes the decrease term ``d`` in units of 2^-16:

- HIGH: ``d`` = (``BETA`` x (65,536 - ``m``)) >> 16, so the decrease factor is
  ``BETA`` x (1 - ``T_HIGH`` / ``rtt``) as TIMELY defines it.
- MID with a positive gradient: ``d`` = (``BETA`` x ``m``) >> 16.
- Otherwise ``d`` = 0.

RATE computes the new rate:

- LOW: ``rate`` + ``ADD_STEP``.
- MID with a zero or negative gradient: ``rate`` + ``N`` x ``ADD_STEP``, where
  ``N`` is the hyperactive factor if ``neg_count'`` >= the run length, else 1.
- HIGH, and MID with a positive gradient: (``rate`` x (65,536 - ``d``)) >> 16.
- A first completion: ``INIT_RATE``.

The result is limited to at most 2^20 - 1, then raised to at least
``MIN_RATE``, then lowered to at most ``MAX_RATE``.

Gap and next-send time
----------------------

``gap`` = min(floor(``seg_len`` x 2^14 / ``rate``), 2^24 - 1) core cycles. The
divider produces three quotient bits a cycle from precomputed multiples of the
rate and flags saturation when ``seg_len`` x 2^14 >= ``rate`` x 2^24.

The time ``now`` is a free-running 32-bit count of core cycles, cleared by a
core reset. Stored times are 26 bits, and ``a`` is before ``b`` when the 26-bit
difference ``a`` - ``b`` is negative as a signed number. In NS, with ``now``
the count in cycle X + 22:

- ``base`` = ``now`` for a first completion, else the later of the stored
  next-send time and ``now``.
- ``next_send`` = ``base`` + ``gap``, and if that is more than 2^24 after
  ``now`` it is set to ``now`` + 2^24.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 60

   * - set
     - banks
     - macro
     - word, bank and address
   * - A filter
     - 4
     - ``fakeram_256x64``
     - filter word above; bank ``flow_id[1:0]``, address ``flow_id[9:2]``
   * - B flow
     - 4
     - ``fakeram_256x64``
     - ``rate`` 63:44, ``next_send`` 43:18, ``link`` 17:8, ``pending`` 7:0;
       bank ``flow_id[1:0]``, address ``flow_id[9:2]``
   * - C slot
     - 4
     - ``fakeram7_256x32``
     - ``head`` 31:22, ``tail`` 21:12, ``busy`` 11, bits 10:0 zero; bank
       ``slot[1:0]``, address ``slot[9:2]``

The macros are single-port and write whole words. Read data appears after the
edge that takes the address and is unknown after a cycle without a read, so the
pipeline registers it in the cycle after the read. After a core reset every
bank is cleared by a sweep of 256 cycles, one address per cycle in all twelve
banks, while ``cmp_ready`` is low.

Set A has a read (X + 1) and a write-back (X + 6) for each completion, so
reads take the edges that end phase 1 and writes the edges that end phase 0,
and no bank ever sees both on one edge. A completion two frames behind its
predecessor of the same flow reads the word before the predecessor's write, so
BYP takes the predecessor's new filter word from the pipeline. From three
frames on, the read sees the write.

Same-flow rate bypass
~~~~~~~~~~~~~~~~~~~~~

The calendar keeps the flow word that each in-flight completion read, and
merges into it every later update of that flow. At RATE (cycle X + 11) the rate
unit takes the rate from the newest of:

- a completion of the same flow 4, 6, 8 or 10 cycles ahead, which is then in
  DIV and carries its new rate,
- the rate in the calendar's held flow word, which includes every completion of
  the flow that passed NS in cycle X + 10 or earlier.

So the recurrence on the rate is closed at any distance from 4 cycles on. The
next-send time is not carried in the pipeline at all. The gap is, and NS adds
it to the newest next-send time in the held flow word.

Calendar
--------

Slot ``s`` covers 2^``slot_shift`` cycles, and the calendar spans 1,024 slots.
The release pointer ``P`` counts slots. The engine drains slot ``P mod 1024``
and moves on to ``P`` + 1 once it has drained slot ``P`` and ``now`` has
reached the start of slot ``P`` + 1, so while it keeps up ``P`` is the slot of
``now``.

A completion of a flow that is not linked inserts it at the head of slot
``P`` + ``d``, where ``d`` is the slot of its next-send time less ``P``, limited
to 1 .. 1,023. So an insertion never touches the slot being drained, never
wraps past the pointer, and a flow due now goes into the next slot. A
completion of a linked flow merges: ``pending`` + 1, the new next-send time and
the new rate. At ``pending`` = 255 it is dropped: only the rate is written.

The engine walks the chain of the current slot from its head to the tail that
the slot word names, at up to one flow a cycle. For each popped flow:

- if ``pending`` is 1 and ``next_send`` is more than 2^``slot_shift`` cycles
  after ``now``, the flow was placed at the limit or the pointer lagged, and it
  is inserted again relative to ``P`` without a descriptor,
- otherwise a descriptor is pushed into the release queue with ``pending``,
  ``rate`` and ``next_send``, ``pending`` is set to 0 and the linked flag is
  cleared.

The 1,024 linked flags are flip-flops. The background scrub reads one flow
word every 2^``scrub_shift`` cycles, in flow order, linked or not, and writes
``next_send`` = ``now`` where ``next_send`` is before ``now``. With
``scrub_shift`` at most 14 every flow is visited at least every 2^24 cycles,
and a stored time is never later than ``now`` + 2^24, so no stored time is
2^25 or more cycles from ``now`` and the signed comparison holds. The scrub
runs while the descriptor port is stalled, so this holds for linked flows too.

Configuration
-------------

``ccp_regs`` holds the AXI registers, a committed copy in the core and the
active copy that each stage reads. When the core takes a commit it loads the
committed copy from the AXI registers and asks the intake for a marker frame.
The intake admits the marker in cycle M instead of a completion. The active
field of each stage is loaded on the edge that ends cycle M + k, for the k of
the stage that reads it. A stage reads its field only in cycle X + k of each
completion and carries it down the pipeline where it is used later.

.. list-table::
   :header-rows: 1

   * - field
     - read by
     - k
   * - ``enable``
     - IN
     - 0
   * - ``EWMA_SHIFT``
     - FLT
     - 4
   * - ``T_LOW``, ``T_HIGH``
     - NRM
     - 6
   * - ``BETA``
     - BETA
     - 9
   * - ``ADD_STEP``, ``HAI``, ``MIN_RATE``, ``MAX_RATE``, ``INIT_RATE``
     - RATE
     - 11
   * - ``SCRUB_SHIFT``, ``SLOT_SHIFT`` (waiting value)
     - calendar
     - 22

Because the marker takes a frame of its own, a completion admitted before it
reads every field before the load and one admitted after it reads every field
after the load. A new commit is not taken until M + 22 has passed.

Resets and clocks
-----------------

Each reset port passes a ``ccp_sync`` (two flip-flops) and one register in its
own domain. Every flip-flop that holds state or a valid bit takes a synchronous
reset from that register. Pipeline data registers have no reset, because a
valid bit qualifies them. The ready outputs are cleared when either the
synchronizer output or the register is asserted. ``test_mode`` selects the reset
port instead of the synchronizer output.

``axi_clk`` is ``clk`` divided by 2 outside the block, and both are timed as one
clock family, so paths between them are ordinary single-cycle paths of the
faster clock. The core samples the AXI registers directly when it takes a
commit, and the AXI side reads the core's counters directly. A commit request
is a toggle on the AXI side, and the core takes it when its own copy of the
toggle differs. While either domain is in reset the core's copy follows the
toggle, so no commit is started by a reset.

Sizing parameter
----------------

``RELEASE_QUEUE_DEPTH`` sets the release queue between 8 and 32 entries. It is
the one parameter that moves the cell count without changing throughput.
