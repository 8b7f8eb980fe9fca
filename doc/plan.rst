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
them are given in Foglia-CCP ports and registers.

The RTL was frozen at commit d0938e0 for the first full layout pass. After
that pass the RTL was changed for the bug fixes S1 and D6 of Foglia-CCP design
review, because the testbench runs ``slow_pending`` and ``single_bank`` failed
on it. The same change registers ``desc_ready`` in a two-entry output stage
(D7), and the walk of a slot now starts once the head writes into the slot
are taken instead of waiting for the flow writes. The RTL is frozen again at
commit c8d6fd3, and a change to the RTL from there on is an ECO with its own
sign-off configuration.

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
       21-entry table of held flow words, 1,024 linked flags, release engine,
       scrub, release queue and descriptor port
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
k-th cycle after it. The set A read and write-back and the set B read of a
completion have a fixed k, so their phase is fixed. The set C read of an
insertion always takes a phase-0 edge and its head write the phase-1 edge after
it. The flow word is written back to set B on an edge that the bank has free
(see Calendar unit, Held flow words and Bank schedule).

Pipeline
--------

Stages IN to DIV never stall. A completion admitted in cycle X is presented to
the calendar in cycle X + 22, where it inserts, merges or drops. An insertion
links in cycle X + 25, so its head write is taken by set C on the edge that
ends cycle X + 25, 26 edges after the edge that accepted the completion, when
no other slot read waits.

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
     - RTT difference, EWMA, minimum RTT, negative count, and the set A
       write-back taken on the edge that ends X + 6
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
     - newest flow word, next-send time, insert, merge or drop
   * - SRD
     - 2
     - 23-24
     - placement of an insertion (X + 23), slot word read in set C (address
       taken on the edge that ends X + 24)
   * - LNK
     - 1
     - 25
     - slot write of an insertion (new head), link to the old head into the
       held flow word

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

The region is decided once, in NRM: LOW if ``rtt`` < ``T_LOW``, else HIGH if
``rtt`` > ``T_HIGH``, else MID. It travels with the completion as a tag.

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
     - filter word above, bank ``flow_id[1:0]``, address ``flow_id[9:2]``
   * - B flow
     - 4
     - ``fakeram_256x64``
     - ``rate`` 63:44, ``next_send`` 43:18, ``link`` 17:8, ``deferred`` 7,
       ``pending`` 6:0, bank ``flow_id[1:0]``, address ``flow_id[9:2]``
   * - C slot
     - 4
     - ``fakeram7_256x32``
     - ``head`` 31:22, ``tail`` 21:12, ``busy`` 11, bits 10:0 zero, bank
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

A completion of a flow that is not linked inserts it at the head of a slot
between ``P`` + 1 and ``P`` + 1,023, as given in Calendar unit, Next-send time,
together with the cycle in which a completion chooses between insertion, merge
and drop. A flow whose next-send time lies more than 1,023 slots ahead of ``P``
goes into ``P`` + 1,023 with ``deferred`` = 1. This happens for a long gap or
while the pointer lags. A completion of a linked flow merges, which writes
``pending`` + 1, the new next-send time and the new rate. At ``pending`` = 127
it is dropped, and only the rate is written. A merge and a drop leave
``deferred`` as it is.

The engine walks the chain of the current slot from its head to the tail that
the slot word names, at up to one flow a cycle. It releases each popped flow
with a descriptor, except a deferred flow that is not yet due, which it places
again without a descriptor (W2 in Release engine).

A flow with ``deferred`` = 0 that has never been placed again lies in the slot
of its first segment's next-send time, or in the slot after it. The pointer
reaches that slot only once ``now`` has reached its start, so the flow is not
released more than 2^``slot_shift`` cycles before its first segment is due. A
deferred flow keeps only the next-send time of its last segment, because the
word has no room for a second time. Once it is placed again within the span it
lies in the slot of that time with ``deferred`` = 0, so its first segment can
leave late by the difference of the two times.

``pending`` has 7 bits, so at most 127 segments wait in one flow. The case that
sized it (Foglia-CCP design review, R3) is one completion every 4 cycles on a
single flow, which collects 2^``slot_shift`` / 4 completions between two visits
of the pointer, 32 at a slot width of 128 cycles. 127 covers slot widths up to
4 x 127 = 508 cycles, that is ``slot_shift`` up to 8. The descriptor's
``count`` field stays 8 bits wide and carries 1 to 127.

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

Sizing parameter and sizes
--------------------------

``RELEASE_QUEUE_DEPTH`` sets the release queue between 8 and 32 entries. It is
the one parameter that moves the cell count without changing throughput. It is
set to 8.

The first estimate was about 50,000 placed instances, 7,500 flip-flops and
6,300 um2 of cells. The run ``place-02`` measured 7,565 flip-flops, 9,391 um2
of cells and 81,689 placed instances, of which 6,396 are tap cells and 8,640
inverters. The kit's flip-flops have only an inverted output, which adds about
one inverter to each, and at a tap distance of 25 um the 548 rows of the core
need about twelve taps each. The corrected planned size is therefore about
82,000 placed instances. The macros take 7,022 um2.

Floorplan
---------

The die is fixed at 211.248 x 152.280 um with the long side west to east, a
core of 206.928 x 147.960 um (548 rows) inside a 2.16 um margin. The flow
settings set this outline directly, so the utilization of cells and macros
at the start follows the netlist (53.87% for the netlist of the first
full layout pass). The outline was first sized at the floorplan stage for 54%
utilization at 1.4:1 from the area measured after synthesis, with a width of
1.728 um plus a multiple of the 10.8 um M9 strap pitch. That width lets the
rows in the channels between the east macros meet a strap of each supply,
which a core 0.432 um narrower failed to do for VSS between C0 and C1.

The twelve macros stand in two rows flush with the south and north core
edges. Banks 0 and 1 of each set are in the south row and banks 2 and 3 in the
north row, west to east in the order of the data flow: set A, then B, then C.
Set A is packed from the west edge with its pins facing west (R0 in the south
row, MX in the north row), and sets B and C from the east edge with their pins
facing east (MY and R180). Each macro has a 6.48 um channel of its own on its
pin edge, wide enough for rows with taps. No macro is rotated. Mirroring the
north row about the x axis brings its clock, address and enable pins to the
band between the rows, where the datapath is placed. The gap between sets A
and B holds no macro pins. In the north row it takes the AXI4-Lite pins and
the register unit, in the south row the clock, reset and test pins.

Pins are on M4 and M5 on their edges by prefix: ``cmp_`` on the west,
``desc_`` on the east, ``s_axi_`` on the north, and the clocks, resets and
scan ports on the south. Signals are routed on M2 to M7.

Power grid
----------

The standard-cell rails are followpins on M1 and M2. Straps of 1.2 um at a
10.8 um pitch run on M8 and M9, with via stacks down to the rails. The
block's supply pins are on M9. The specification allows 3% of static IR drop
per rail at SS, with 4.0 mW for each 256x64 macro and 2.5 mW for each 256x32
macro. Each rail stack has one cut a layer. Where a rail runs under an M8
strap of the other net, the strap has a hole around the rail's stack, since
the straps run along the rows.

Each macro's supply pins are 56 M4 strips a net, which run along the M8
straps. In ``route-03`` the macro grid joined them to the M8 straps only where
a strap lay over a strip, through one-cut stacks, and the drop at the macros
was 4.49% on VDD and 7.62% on VSS. The macro grid now lays M5 straps of
0.12 um at a 2.16 um pitch across each macro, from 1.02 um inside its west
edge (the last lies 0.46 um inside the east edge of a 256x64 macro and
0.74 um inside that of a 256x32 macro), with a cut at every strip they cross
and a stack of four cuts a layer up to each M8 strap above them. On the
block of ``route-03`` this grid dropped 1.37% and 0.99% (``ir-01``). The drop
of ``route-04`` is given in Foglia-CCP integration, Release figures.

Clock trees and scan
--------------------

``core_clk`` drives the twelve macro clock pins and every flip-flop and clock
gate outside the AXI side of the register unit, which ``axi_clk`` drives. The
routed netlist of ``route-05`` (commit a332101) has 7,480 flip-flops and 74
clock gates on ``core_clk``, and 230 flip-flops, 3 clock gates and the
lock-up latch on ``axi_clk``. Pipeline registers are gated by stage through
``ccp_clock_gate``, whose test enable is ``scan_en``. The trees are built from
LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with a ``BUFx12`` root, with the clock
wires estimated on M5.

The macro clock pins are taken off the clock nets before the tree is built,
because the tree builder would otherwise give the macros a tree of their own,
clocked well ahead of the registers. Afterwards each macro gets a ``BUFx12``
of its own beside its clock pin, fed from the net above the nearest ungated
leaf buffer of the register tree, so that it is clocked about when its
registers are. A macro's clock pin takes about 25 fF, which a ``BUFx4`` drove
with 85 ps of slew at SS.

The two trees are built separately, and the AXI tree, with a thirtieth of the
sinks, comes out about 105 ps shallower at SS. The flow delays its root with
``BUFx4`` buffers, one at a time, until the mean register insertion delays are
closest at SS, and the target is a match within 20 ps at SS and at FF. In
``route-02`` three buffers gave 310.1 ps for ``core_clk`` and 321.0 ps for
``axi_clk`` at SS (an offset of 10.9 ps) and 192.1 and 192.4 ps at FF, on the
placement estimate.

Every flip-flop is swapped for the kit's scan flip-flop after synthesis
(``SDFH``, whose only output is ``QN``, so every stage inverts). The eight
chains are stitched after the clock tree, so that neighbours in a chain share
a leaf clock net wherever they can and the shift path from ``QN`` to ``SI``
sees no skew. The leaves follow serpentine columns across the core, the
registers of each leaf do too, and the order is cut into chains of equal
length, 963 or 964 flip-flops in ``route-05``. The ``axi_clk``
flip-flops come first, so exactly one chain passes from ``axi_clk`` to
``clk``, through one lock-up latch (``DLLx1``, clocked by the last
``axi_clk`` flip-flop's clock and open while it is low). The repair after
stitching may resize it, and the routed netlist of ``route-05`` has
``DLLx2`` in its place.
No chain ends on a synchronizer's first stage. The chain list is written to
``build/flow/scan_chains.json`` for the scan shift simulation. Stitching
after the tree cut the hold buffers of the post-tree repair from 5,061
(chains stitched before the tree, ``route-01``) to 1,661 (``route-02``).

Intake unit
-----------

``ccp_intake`` owns the core reset, the frame phase and the memory sweep, and
it feeds the pipeline from a two-entry completion buffer. It admits at most one
completion a frame, always in phase 0, and it places the marker frame of a
commit between the completions accepted before and after it.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - register
     - bits
     - reset
     - content
   * - ``u_rst_sync``
     - 2
     - none
     - two-stage synchronizer of ``rst_n``
   * - ``core_rst``
     - 1
     - none
     - the core reset, active high, loaded every cycle
   * - ``phase``
     - 1
     - 0
     - frame phase, toggles every cycle
   * - ``sweep``, ``sweep_addr``
     - 1, 8
     - 1, 0
     - memory clear and its address
   * - ``head``, ``tail``
     - 122 each
     - none
     - buffer entries (both timestamps, ``seg_len``, ``flow_id``), each on
       its own clock gate
   * - ``head_valid``, ``tail_valid``
     - 1 each
     - 0
     - buffer occupancy
   * - ``last_valid``, ``last_flow``
     - 1, 10
     - 0, none
     - the completion admitted in the previous frame
   * - ``cmp_ready``
     - 1
     - 0
     - port ready
   * - ``ev_cmp``
     - 1
     - 0
     - one pulse per accepting edge, a cycle after it

Reset, phase and sweep
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes ``u_rst_sync``, and with ``test_mode`` high the port itself
replaces the synchronizer output. The selected level is registered in
``core_rst``, the synchronous reset of every unit in the core. When the port
falls, the synchronizer output is low after the second edge, so the third edge
sets ``core_rst`` and clears ``cmp_ready`` together. The fourth edge is the
first at which the core is reset, and ``cmp_ready`` is already low at it.

Let C be the first cycle in which ``core_rst`` is low. Phase 0 falls on the
cycles C + 2n. ``sweep`` is high from reset through cycle C + 255, with
``sweep_addr`` counting 0 to 255 from cycle C, and every bank of the core
writes zeros at that address. Note that ``sweep`` is also high while
``core_rst`` is, so set A writes word 0 during reset. ``cmp_ready`` can first
be high in cycle C + 256, which is a phase-0 cycle.

Completion buffer
~~~~~~~~~~~~~~~~~

An accepted completion enters ``head`` if the buffer is empty or the head
leaves on the same edge, and ``tail`` otherwise. When the head leaves, the
tail moves up. The entries keep both timestamps, and the RTT is formed from
``head`` at IN. The ``cmp_data`` inputs spend 480 ps of the cycle outside the
block, which leaves too little time for a 48-bit subtract ahead of the buffer.

``cmp_ready`` for the next cycle is high when all of these hold after the edge:

- the synchronizer output and ``core_rst`` show no reset,
- the sweep has ended or ends on this edge,
- ``cfg_enable`` is 1 and ``commit_req`` is 0,
- ``tail`` is empty.

So the buffer holds at most one completion in a cycle in which ``cmp_ready`` is
high, and the accepted one always has room.

Admission
~~~~~~~~~

In a phase-0 cycle the head is admitted (``adm_valid`` high in cycle X) unless
one of these holds:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - effect
   * - the head's flow was admitted in the previous frame
     - held for one frame, ``ev_hold`` high in this cycle
   * - ``cal_room`` is 0
     - held
   * - ``cfg_enable`` is 0
     - held (the buffer is empty then, see below)

``adm_flow``, ``adm_seg_len`` and ``adm_rtt`` are driven from ``head``
whether or not ``adm_valid`` is high, and they are meaningful only with it.
``adm_rtt`` is ``ack_ts`` - ``send_ts`` modulo 2^48, set to 2^20 - 1 when any
of bits 47:20 of the difference is 1. A held completion is counted once in
``ev_hold``, because the frame that held it admitted nothing, so the rule
cannot hold it again.

With room in the calendar and no same-flow holds, one completion leaves every
two cycles and the port accepts one every two cycles without end. A completion
accepted on the edge that ends a phase-1 cycle is admitted in the next cycle,
26 edges before its head write. One accepted at the end of a phase-0 cycle
waits one cycle more.

Commit marker
~~~~~~~~~~~~~

While ``commit_req`` is high, ``cmp_ready`` is low from the next cycle on, and
the buffer drains by the normal rules. ``marker_admit`` is high in the first
phase-0 cycle in which ``commit_req`` is high, the buffer is empty,
``cmp_ready`` is low and the sweep has ended. This is cycle M, and no
completion is admitted in it. Because ``cmp_ready`` must already be low, M is
at least two cycles after ``commit_req`` rises. ``ccp_regs`` clears
``commit_req`` and loads ``cfg_enable`` on the edge that ends M, so
``cmp_ready`` rises in M + 2 when the new ``enable`` is 1. After a commit that
clears ``enable`` the buffer is empty and ``cmp_ready`` stays low, so no
completion waits in the intake while admission is stopped.

Assertions
~~~~~~~~~~

The assertions are disabled while ``core_rst`` is high. Before the first reset
reaches ``core_rst`` the state is undefined, so a testbench that starts from
random state must keep them off (``$assertoff``) until ``core_rst`` has risen.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assertion
     - meaning
   * - no acceptance while ``tail`` is full
     - the buffer never overflows
   * - no acceptance in cycle M
     - no completion can overtake the marker
   * - ``commit_req`` is low in M + 1
     - ``ccp_regs`` clears the request on the marker edge, so one commit gives
       one marker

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

Rate unit
---------

``ccp_rate`` turns the filter result of a completion into the new rate of its
flow. It takes the completion from the filter in cycle X + 9, forms the
decrease term in BETA (X + 9 and X + 10) and the new rate in RATE (X + 11 to
X + 13), and gives ``seg_len`` and the rate to the divider in X + 14. A side
pipeline of eight stages carries the flow, the new rate and the first flag
alongside the divider, so that they reach the calendar in X + 22 together with
the gap. The unit never stalls and holds no memory.

Cycles
~~~~~~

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
~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

The rate of a completion starts from the newest earlier completion of its flow.
A predecessor at distance D is admitted in X' = X - D, and its rate is final in
``div_rate`` from its own X' + 14. At distance 4 that is X + 10 of the later
completion, so the unit compares flows and selects the bypass rate in X + 10,
against the side stage that each predecessor holds then, and registers the
result. Because DIV never stalls, this takes the same value as a select in
X + 11.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - distance
     - predecessor in X + 10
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
~~~~~~~~~~

Every assertion is off while ``core_rst`` is asserted and is qualified by a
valid bit, so unknown data after reset cannot fire it. The note on random
start states in Intake unit, Assertions, applies here too.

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

Gap divider
-----------

``ccp_gap`` computes ``gap`` = min(floor(``seg_len`` x 2^14 / ``rate``),
2^24 - 1). It is a restoring radix-8 divider of eight stages. Each stage
compares the partial remainder with all seven multiples of the rate at once and
produces one quotient digit of three bits, so the 24 quotient bits take the
cycles X + 14 to X + 21. The operands are valid in X + 14, and ``out_valid``
and ``out_gap`` are valid in X + 22. The divider never stalls and can take a
new operand pair in every cycle.

Cycles
~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~~~~~~~

Both assertions are off while ``core_rst`` is asserted and are qualified by a
valid bit. The note on random start states in Intake unit, Assertions, applies
here too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - condition
   * - rate
     - ``in_rate`` is not 0 while ``in_valid`` is high.
   * - remainder
     - In every valid stage without saturation, ``rem`` is below the rate.

Calendar unit
-------------

``ccp_calendar`` holds sets B and C, the time count, the 1,024 linked flags, the
release engine, the scrub, the release queue and the descriptor port. Every
completion that is admitted owns an entry of a 21-entry table from its
admission until its flow word is written back. The entry holds the flow word
that the completion read and follows every later update of that flow, so the
table serves as the ordered port of set B. The
release engine walks the slot chains in set C and set B at up to one flow a
cycle, and it waits for the insertion path only when an insertion is still open
in the slot that it is about to walk.

Completion timeline
~~~~~~~~~~~~~~~~~~~

X is the admission cycle (phase 0). The unit keeps a frame pipeline of twelve
positions that carry the entry index of each completion, and it advances on
every phase-0 edge. The values of k are those of Pipeline, and the unit's own
registers are listed for each one.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - k
     - registers loaded at the end of the cycle
     - work
   * - 0
     - frame position 0 (valid, entry, flow), entry flow
     - lowest free entry allocated
   * - 1
     -
     - set B read of the flow word, taken on the phase-1 edge
   * - 2
     - entry word
     - word copied from a table entry of the same flow if there is one, else
       from the macro, with the updates of this edge merged in
   * - 3 to 21
     - entry word
     - the word takes every update of its flow (see Held flow words)
   * - 10
     - ``held_rate``
     - rate of the entry word, or ``ns_rate`` when the same flow is at NS in
       this cycle, so ``held_rate`` in X + 11 includes every completion of the
       flow at NS in X + 10 or earlier
   * - 20
     - stored time, stored count, flow
     - fetched from the entry. Both are final from X + 19, because the
       previous completion of the same flow is at least four cycles ahead.
   * - 21
     - room to now + 2^24, offset in the slot, base, count, linked flag
     - stored time compared with now of X + 22 (26-bit signed), flag read and
       corrected for a release decided in this cycle
   * - 22
     - entry word, slot offset, insert flag, linked flag and count
     - NS (see Next-send time), update broadcast to all held words
   * - 23
     - entry target, slot read register
     - slot placed against the pointer of X + 23
   * - 24
     - slot write register
     - set C read of the slot word, taken on the phase-0 edge when no other
       slot read waits (see Bank schedule)
   * - 25
     -
     - set C head write on the phase-1 edge after the read (edge 26 after
       the accepting edge), and the link into every held word of the flow

The read data of the slot word is used directly in the cycle of the head write
for the new head and the link. Slot reads always fall on phase-0 edges and head
writes on the phase-1 edges after them, so one slot read a frame never meets
the head write before it on a bank, and every slot read sees the head write of
the one before. The flow word has no fixed write edge (see Held flow words).

Configuration
^^^^^^^^^^^^^

The unit reads no configuration field at a fixed k of a completion.
``cfg_slot_shift`` is taken only on ``cfg_slot_shift_load``, which the
registers unit gives only while the calendar is empty, and the active value
resets to 4. The load also moves the pointer to the slot of now. The scrub
reads ``cfg_scrub_shift`` in every cycle, and the registers unit changes it at
M + 22 (see Configuration).

Next-send time
~~~~~~~~~~~~~~

In X + 21 the unit forms, against now of X + 22, the base (the later of the
stored time and now), the room left below now + 2^24, and the offset of the
base from the start of the slot of now. In X + 22 it adds ``ns_gap`` to both
the first and the later case and ``ns_first`` picks one. The clamp compares the
gap with the room, so the clamp to now + 2^24 does not wait for the sum.

A completion chooses between the three cases below in X + 22, on the linked
flag as it is in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - case
     - when
     - written into every held word of the flow
     - also
   * - insertion
     - flag clear
     - pending 1, ``next_send``, ``rate``
     - flag set, linked count + 1
   * - merge
     - flag set, pending below 127
     - pending + 1, ``next_send``, ``rate``
     - ``ev_merge`` in the next cycle
   * - drop
     - flag set, pending 127
     - ``rate``
     - ``ev_drop`` in the next cycle

The slot distance of an insertion is

  d = floor(o / 2^slot_shift) + lag

where o is ``next_send`` less the start of the slot of now in X + 22, lag is
the distance from P to that slot of now, and P is the pointer in X + 23. The
flow goes into slot P + max(d, 1) mod 1024 with ``deferred`` = 0 when d is at
most 1,023, and into slot P + 1023 mod 1024 with ``deferred`` = 1 otherwise.
While the engine keeps up, lag is 0 and d is the slot of ``next_send`` less
the slot of now. A reinsertion uses the same rule with the times of its W2
cycle and the pointer of its W3 cycle.

The slot and ``deferred`` are decided in the same cycle from the same
registers (X + 23, or W3 for a reinsertion), and ``deferred`` is written then
as an update of every held word of the flow. A merge or a drop leaves it.

Held flow words
~~~~~~~~~~~~~~~

A flow word can change after a completion has read it and before it is written
back. The unit keeps the copies consistent as follows.

- Every entry, the walk stages W2 and W3 and the scrub keep their word and take
  each update of their flow. The updates are the NS result (rate, time and
  count), the placement of an insertion in X + 23 and of a reinsertion in W3
  (``deferred``), the link of an insertion (from the slot word read, in the
  cycle of its head write) and a scrub write (time). An update that falls on
  the edge where a word is loaded or moved is merged into it.
- A read of set B copies the word of any table entry of the same flow. All held
  words of one flow are equal, so an OR of the matching entries is used. The
  macro is read only when no entry of the flow is held. The completion read
  and the walk read each have such a copy path.
- A write-back writes the whole held word. Because all held words of a flow are
  equal, write-backs of one flow may be taken in any order, and the last one
  leaves the newest word in the macro.

A merge or drop is eligible for write-back from X + 23. An insertion or a
reinsertion is eligible from its head write, and on that edge the link comes
straight from the set C read data. One write-back is chosen a cycle ahead,
round robin over the entries. It keeps its place when it loses its bank, and
the entry is freed on the edge of its write.

``cal_room`` is high while the free entries exceed the pops in W1 to W3 that
may become reinsertions by at least two. A walk read is issued only while the
free entries exceed those pops by at least two as well, one entry for its own
pop and one for an admission on the same edge. So admission never takes the
entries that the walk waits for, and the walk waits for an entry only in
cycles in which admission waits too. Then no completion read is issued, and
the write-backs, which take every edge that the completion read and the walk
leave them, free the entries. The table has one entry more than admission can
use, so admission sees the same room as in a table of 20 with no entry kept.
At one admission every two cycles, 13 completions are in flight (26 cycles
each) and up to 3 pops hold a reservation, so the 21 entries leave 4 for the
walk and for write-backs that wait for a bank.

A reinsertion takes the highest free entry, chosen one cycle ahead from the
entries that no admission or reinsertion takes in that cycle. Admission takes
the lowest free entry other than that one. The choice is made ahead because a
search of the free entries in front of the word select of every entry is the
longest path of the table.

Release engine
~~~~~~~~~~~~~~

The pointer P counts slots. The engine keeps one slot word for each bank of set
C, which holds the word of P and the read-ahead words of P + 1 to P + 3. An
insertion head write into one of these slots also updates the held word. The
engine walks slot P once the slot word is held and the head write of every
insertion and reinsertion into P is taken, and it clears slot P in set C before
it moves on. The flow write-back of such an insertion can still wait for its
bank, so W1 takes the word and its link from the held entry. Each entry keeps
a flip-flop that tells whether its target is the pointer, updated one cycle
ahead.

The lag counts slot starts that the pointer has not passed and saturates at
2,047. The pointer moves to P + 1 once slot P is drained, its clear is taken,
the lag is above 0 and the word of P + 1 is held. While no flow is linked and
no insertion is open, the pointer follows the slot of now directly (the lag is
taken back to 0).

The walk has four stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - W0
     - address of the next flow, from the link in the W1 read data, from the
       head of a new slot, or from a retry register. A read is issued only with
       room for every pop in flight, both in the release queue and among the
       free entries. It loses its edge only to the completion read of set B or
       to a scrub that has waited 15 cycles, and then retries.
   * - W1
     - read data, copied from a held entry of the flow if there is one. The
       link, taken from the held entry as well, drives the next W0 address in
       the same cycle, unless this flow is the tail that the slot word names.
   * - W2
     - decision. A flow with ``deferred`` = 1 whose ``next_send`` is more than
       2^slot_shift after now is reinserted, whatever its pending count. Every
       other flow is released, and its linked flag is cleared.
   * - W3
     - the descriptor {flow, 0, pending, rate, next_send} is pushed into the
       release queue, or the flow takes a free entry as a reinsertion with its
       slot and ``deferred`` already placed. The descriptor is taken from the
       word with every update up to the W2 cycle. Its rate is therefore that
       of the last completion of the flow at NS in or before that cycle, a
       dropped one included, and its ``next_send`` that of the last
       completion counted, unless the scrub has raised it.

The walk waits for three things, and the assertion ``a_walk_wait`` checks
their sum while the table and the release queue have room.

- Head writes. Once the pointer is on P, the slot reads of insertions into P
  go ahead of all other slot reads, one a frame. With k such insertions open
  when the pointer arrives, the first slot read is taken within 2 cycles and
  the last head write 2 cycles after its read, so the walk starts after at most
  2k + 2 cycles. Without reinsertions k is 0 or 1, because admission places at
  most one flow a frame and its slot read follows in the same frame.
- A completion read of the same bank. It takes only phase-1 edges, so it never
  blocks the walk on two edges in a row.
- A scrub that has waited 15 cycles. It holds the walk until its read is taken,
  which is on the next edge without a completion read of its bank, so for at
  most 2 edges. Its next read cannot be urgent within 15 cycles.

So the walk waits at most 3 cycles in a row for a read, and at most 2k + 5
cycles from the pointer's arrival to its first read. A wait for a free entry
is not counted. It occurs only while admission waits too, and then
the write-backs take every edge that the walk and the completion reads leave.

In one bank of set B the completion read owns the phase-1 edges, so the walk
reads at most one flow a frame while completions arrive, and the scrub takes a
read and a write of that bank every 4 x 2^scrub_shift cycles. The completion
rate at the ports follows from this count of bank edges. Each released flow
needs one read, each reinsertion a read and a flow write, and each completion
a read and a write.

A descriptor with count 1 is loaded into the descriptor register 4 cycles after
its read at the latest. While the lag stays at most 1, the pointer leaves slot
s by the start of slot s + 2, and with ``desc_ready`` high the queue and the
output stage add no wait. A flow of slot s is then released within 2 x
2^slot_shift + 4 cycles of the start of s. In one bank the lag stays at most 1
while every slot can be walked in one slot time. A slot of n flows takes at
most 2k + 5 cycles to its first read, 2 cycles for each further flow, and 2
cycles for each further urgent scrub, of which there is at most one in 17
cycles. With k at most 1 (no deferred flows) this fits into 2^slot_shift cycles
for n up to 2^(slot_shift - 2) - 2 and ``slot_shift`` of 4 or more, provided
that the walk never waits for a free entry. No single-bank lateness bound holds
for every load, because any number of flows can fall due in one slot.

The release queue holds ``RELEASE_QUEUE_DEPTH`` descriptors and feeds a
two-entry output stage, the descriptor register and a spare register behind
it. The queue pops whenever the stage has room, which is decided from
registered state (``desc_valid`` and the spare's valid bit not both set).
``desc_ready`` only steers the stage. On a transfer the descriptor register
takes the spare if it holds one, else the popped descriptor. Without a
transfer a popped descriptor goes into the descriptor register when it is
empty and into the spare otherwise. So ``desc_ready`` drives only the clock
enable of the descriptor register and the two valid bits, and the stage still
passes one descriptor a cycle. The spare is loaded whenever the queue pops
behind a valid descriptor, which needs no ``desc_ready``.

With ``slot_shift`` = 0, an empty calendar and a gap of 0, the pointer moves
onto the target slot at the end of X + 23 and the release path takes the five
cycles below, so ``desc_valid`` rises on the edge that ends X + 30, 31 edges
after the accepting edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - work
   * - X + 26
     - walk start, head address to set B
   * - X + 27
     - read data (W1)
   * - X + 28
     - decision (W2)
   * - X + 29
     - push into the release queue (W3)
   * - X + 30
     - descriptor register loaded

Without an open insertion into the slot the release path is the same five
cycles. Let T be the first cycle in which now lies in slot s. If slot s - 1 is
drained by T, the pointer moves onto s on the edge that ends T, and the walk
starts in T + 1. A slot whose walk issues its tail in the start cycle is
drained in that cycle, so a slot with one flow lets the pointer move on at the
end of T + 1, or at the end of the first cycle of s + 1 if that comes later.

A release clears the flag only. The count in the macro of an unlinked flow is
never read, because the next insertion writes pending 1.

Scrub
~~~~~

A visit is requested every 2^cfg_scrub_shift cycles, and one request is
held while the previous visit still runs. A further request merges with the
held one, so at short intervals two requests can be served by one visit. No
flow is skipped, because each visit takes the next flow in order. The scrub
reads the next flow in order 0 to 1,023 through the same copy path as the
walk. It then writes ``next_send`` = now if the held
time is before now, and the write is also an update of every held word of the
flow. The scrub's word takes every update of its flow, and the test is made on
that word in the cycle of the write, so a next-send time that NS wrote in
between is raised only if it has passed. Its order against the walk and the
write-backs is given in Bank schedule.

Bank schedule
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - set
     - access
     - edge
     - order on one bank
   * - B
     - completion read, k = 1
     - phase 1, fixed
     - first
   * - B
     - walk read
     - any
     - second
   * - B
     - write-back of an entry
     - any
     - third, after an urgent scrub
   * - B
     - scrub read and write
     - any
     - last unless urgent
   * - C
     - slot read of an insertion or a reinsertion
     - phase 0, one a frame
     - first
   * - C
     - head write of an insertion or a reinsertion
     - phase 1, after the read
     - first
   * - C
     - clear of the walked slot
     - any
     - second
   * - C
     - read-ahead of P + 1 to P + 3
     - any
     - third

A scrub is urgent once it has waited 15 cycles for a bank, and an urgent scrub
read also holds the walk until it is taken. The scrub write and a write-back
can go to two different banks on one edge. The walk's bank arrives from the
macro late in the cycle, so the owners of each bank are chosen from registered
state and the walk's bank only gates the enables and the last mux level.

Slot reads that wait are taken in round robin, after those into the slot at
the pointer (see Release engine). The insertion placed in X + 23 takes the slot
read of its frame only when no other slot read waits.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - handling
   * - merge at NS before the pop reads the flow
     - the pop copies the merged word from the table
   * - merge at NS in the cycle of the W1 load or the W2 decision
     - NS goes first, because the flag is cleared only at the end of W2. The
       merge reaches the pop as an update and is counted in the descriptor.
       If the decision was a reinsertion, the flow stays linked with the merge
       counted.
   * - merge at NS after the release
     - the flag is already clear, so the completion inserts the flow again
   * - write-back of a merge after the release
     - no effect, because the count of an unlinked flow is not read
   * - scrub against a completion
     - both update the held words. At NS the result is the same either way,
       because the scrub only raises a time that has passed.
   * - scrub on the edge of the W2 decision
     - the descriptor carries the scrubbed time, which is not later than the
       release
   * - insertion into a slot read ahead
     - the held word of the slot takes the head write, and the slot is walked
       with it
   * - insertion still open when the pointer reaches its slot
     - the walk of that slot waits for the head write (see Release engine)
   * - stall at the descriptor port
     - the walk stops, the lag grows, and the scrub goes on

Assertions
~~~~~~~~~~

The assertions are immediate assertions in the RTL, checked while
``core_rst`` is low. Synthesis must read the RTL with assertions ignored,
because Yosys otherwise keeps each check as a cell with its logic.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - assertion
     - checks that
   * - ``a_b_port``, ``a_c_port``
     - no bank of set B or set C takes two accesses on one edge, including the
       sweep
   * - ``a_ahead_copy``
     - a held slot word equals the macro word read by an insertion into it
   * - ``a_adm_phase``, ``a_adm_room``
     - admissions come in phase 0, with ``cal_room`` high and not during the
       sweep
   * - ``a_ns_valid``, ``a_ns_flow``
     - ``ns_valid`` and ``ns_flow`` arrive in X + 22 for the completion
       admitted in X
   * - ``a_alloc_free``, ``a_rein_free``, ``a_free_count``
     - every allocation takes a free entry and the free count is exact
   * - ``a_linked_count``
     - the linked count equals the number of set flags
   * - ``a_insert_unlinked``, ``a_merge_linked``, ``a_pop_merge``
     - an insertion finds the flag clear, a merge or drop finds it set, and a
       flow being popped is never inserted
   * - ``a_pop_linked``, ``a_slot_linked``
     - a popped flow and a flow written into a slot are linked, and a popped
       flow has pending above 0
   * - ``a_place_ahead``, ``a_rein_ahead``
     - no insertion is placed at the pointer
   * - ``a_place_deferred``, ``a_rein_deferred``
     - a flow with ``deferred`` = 1 is placed at P + 1023
   * - ``a_pop_due``
     - a released flow with pending 1 and ``deferred`` = 0 is due no more
       than one slot after now
   * - ``a_walk_wait``
     - the walk waits at most 3 cycles in a row for a read, or 2k + 5 cycles
       from the pointer's arrival with k insertions into P open, while the
       entry table and the release queue have room
   * - ``a_stage_order``
     - the spare register holds a descriptor only behind a valid descriptor
       register
   * - ``a_at_ptr``, ``a_walked_closed``
     - the open-insertion flag of the pointer is exact, and no insertion lands
       in a slot whose walk has started
   * - ``a_loader_shared``, ``a_release_room``
     - the walk and the scrub never load on one edge, and the release queue
       never overflows
   * - ``a_shift_load_empty``
     - a new ``slot_shift`` is taken only while the calendar is empty

Storage
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - store
     - flip-flops
     - made of
   * - linked flags
     - 1,024
     - one per flow
   * - entry table
     - 1,932
     - 21 entries of flow 10, word 64, target 10 and state 8
   * - release queue and port
     - 64 x depth + 130
     - descriptors, the descriptor register and the spare
   * - walk, NS and scrub registers
     - about 880
     - W1 to W3, stages 20 to 23, scrub word, slot words

Limits
~~~~~~

At ``slot_shift`` = 0 the pointer moves at most one slot a cycle, which is the
rate of time. An insertion whose two set C edges fall on the bank of the next
read-ahead of P + 1 to P + 3 delays the pointer by up to two cycles, since the
read-ahead is that bank's third user and the pointer needs one every cycle, so
at any load, and after a stall of the descriptor port under continued load, it
stays behind until the calendar empties. A flow placed meanwhile
with a distance plus lag above 1,023 slots goes to P + 1023 with ``deferred``
= 1. The pointer reaches it after moving 1,023 slots, which takes at least
1,023 cycles, so it leaves that late or later, also with a count of 1. At
``slot_shift`` of 1 or more the pointer catches up. No flow is released early
in either case, because a deferred flow is placed again until it is due and a
flow in its own slot is reached only after the slot has started.

Registers and configuration
---------------------------

``ccp_regs`` holds the AXI4-Lite slave and the configuration registers on
``axi_clk``, and the committed copy, the active copy and the event counters on
``clk``. The two sides share no synchronizer for data. The core samples the AXI
registers and the commit toggle directly, and the read path samples the core's
state directly. Every path between them is timed as a single-cycle path of
``clk``.

Below, an edge is named by the core cycle that it ends. The edge that ends
cycle ``w`` is the AXI edge on which a write is performed, and ``M`` is the
cycle in which the intake admits the marker.

Flip-flops
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 14 28

   * - group
     - bits
     - clock
     - reset
     - loaded
   * - AXI reset register
     - 1
     - ``axi_clk``
     - none
     - every cycle, from ``u_axi_rst_sync``
   * - ``awready``, ``wready``, ``arready``
     - 3
     - ``axi_clk``
     - see Resets
     - every cycle
   * - ``bvalid``, ``rvalid``, address held, data held
     - 4
     - ``axi_clk``
     - AXI
     - every cycle
   * - write address, bits 11:2
     - 10
     - ``axi_clk``
     - none
     - AW handshake
   * - write data and strobes
     - 36
     - ``u_wdata_gate``
     - none
     - W handshake
   * - write response bit 1
     - 1
     - ``axi_clk``
     - none
     - write
   * - read data and response bit 1
     - 33
     - ``u_rdata_gate``
     - none
     - AR handshake
   * - configuration registers
     - 151
     - ``u_settings_gate``
     - AXI
     - write or AXI reset
   * - commit toggle
     - 1
     - ``axi_clk``
     - AXI
     - accepted commit write
   * - core copy of the toggle
     - 1
     - ``clk``
     - none
     - every cycle
   * - committed copy
     - 151
     - ``u_commit_gate``
     - core
     - take or core reset
   * - ``commit_req``, marker age
     - 6
     - ``clk``
     - core
     - every cycle
   * - active ``enable``, ``EWMA_SHIFT``, ``SCRUB_SHIFT``, ``SLOT_SHIFT``
     - 12
     - ``clk``
     - core
     - M, M + 4, M + 22, shift load
   * - active ``T_LOW``, ``T_HIGH``
     - 40
     - ``u_threshold_gate``
     - core
     - M + 6
   * - active ``BETA``
     - 16
     - ``u_beta_gate``
     - core
     - M + 9
   * - active ``ADD_STEP``, ``HAI``, ``MIN_RATE``, ``MAX_RATE``, ``INIT_RATE``
     - 83
     - ``u_rate_gate``
     - core
     - M + 11
   * - waiting ``slot_shift``
     - 4
     - ``clk``
     - none
     - M + 22
   * - ``shift_pending``, ``cfg_slot_shift_load``
     - 2
     - ``clk``
     - core
     - every cycle
   * - five event counters
     - 160
     - ``clk``
     - core
     - their event

Each clock gate is a ``ccp_clock_gate`` with ``scan_en`` on its test enable.
A gate's enable is the load condition of its registers together with the reset
that clears them, and the registers behind it need no hold multiplexer.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The write address and the write data are taken into holding registers
independently. In the cycle after both are held the write is performed, and
``s_axi_bvalid`` rises on the same edge. ``s_axi_awready`` and
``s_axi_wready`` fall on their own handshake and rise again on the edge of the
response handshake. A read address is decoded straight from ``s_axi_araddr``,
and the read data, the response and ``s_axi_rvalid`` are loaded on the edge
that takes it. ``s_axi_arready`` rises again on the edge of the read data
handshake.

A write merges ``s_axi_wstrb`` byte lanes into the register's value first and
saturates the merged value second. For example, a write of 0 to byte 0 of
``MIN_RATE`` holding 25 leaves 1, and a write of 0 to byte 1 leaves 25.

The address is mapped when bits 11:7 are zero and bits 6:2 name one of the
registers in the register table. Bits 1:0 are not read. The response bit 0 is
tied low, because only OKAY and SLVERR are returned.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``COMMIT`` bit 0 (with ``s_axi_wstrb[0]`` set) flips the commit
toggle when ``busy`` is 0 and returns SLVERR when it is 1. The core copy of the
toggle follows the AXI toggle in every cycle, and the cycle in which they
differ is the take. A commit is lost when ``core_rst`` or ``sweep`` is high in
cycle ``w`` + 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - what happens on the edge that ends it
   * - ``w``
     - The commit write flips the toggle, and ``s_axi_bvalid`` rises.
   * - ``w`` + 1
     - The core copies every configuration register into the committed copy
       and raises ``commit_req``. This is the first core edge after the write
       edge, and ``commit_req`` is high from cycle ``w`` + 2.
   * - ``M``
     - ``marker_admit`` is high. ``commit_req`` falls and the active
       ``enable`` is loaded.
   * - ``M`` + 4
     - ``EWMA_SHIFT`` is loaded.
   * - ``M`` + 6
     - ``T_LOW`` and ``T_HIGH`` are loaded.
   * - ``M`` + 9
     - ``BETA`` is loaded.
   * - ``M`` + 11
     - ``ADD_STEP``, ``HAI``, ``MIN_RATE``, ``MAX_RATE`` and ``INIT_RATE`` are
       loaded.
   * - ``M`` + 22
     - ``SCRUB_SHIFT`` is loaded and the committed ``SLOT_SHIFT`` becomes the
       waiting value. The commit is complete.

``busy`` is the OR of the toggles differing, ``commit_req`` and a marker age
of 1 to 22. It reads 1 in every cycle from ``w`` + 1 to ``M`` + 22 and 0 from
``M`` + 23. Because a commit write is refused while ``busy`` is 1, a new take
cannot occur before ``M`` + 22 has passed.

A marker age counter replaces a 22-stage delay line. It is set to 1 on the
edge that ends ``M``, counts up to 22 and returns to 0.

Slot shift
~~~~~~~~~~

On the edge that ends ``M`` + 22, ``shift_pending`` is set if the committed
``SLOT_SHIFT`` differs from the active value and cleared if it equals it. So a
later commit that brings back the active value cancels a waiting value. In any
cycle in which ``shift_pending`` is 1, the active ``enable`` is 0 and
``cal_empty`` is 1, the waiting value is loaded into ``cfg_slot_shift`` and
``cfg_slot_shift_load`` is high for the next cycle. A waiting value is not
applied on the edge that ends ``M`` + 22 of another commit, because the
comparison on that edge must use the value that stays active.

Counters and status
~~~~~~~~~~~~~~~~~~~

Each counter adds 1 on every edge at which its ``ev_*`` input is high, and is
cleared only by ``core_rst``. A read returns the count, ``now`` and the
``STATUS`` fields as they are on the AXI edge that takes the read address.
``STATUS.core_reset`` is ``core_rst`` or ``sweep``, and ``STATUS.empty`` is
``cal_empty``.

Resets
~~~~~~

``axi_rst_n`` passes ``u_axi_rst_sync``, then the ``test_mode`` multiplexer,
then the AXI reset register. The ready outputs are cleared while either the
multiplexer output or the register shows reset. You can expect the edges below,
counted from the first ``axi_clk`` edge after ``axi_rst_n`` changes as edge 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - readies low after edge
     - 3
     - 1
   * - AXI state cleared on edge
     - 4
     - 2
   * - after release, AXI state runs from edge
     - 4
     - 2
   * - after release, readies high after edge
     - 4
     - 2

An AXI reset clears the configuration registers, the toggle and any transfer
in progress. While the AXI reset register is set, the core copy follows the
toggle and no take occurs. The AXI reset therefore neither starts a commit nor
stops one that the core has already taken.

A core reset loads the reset values into the committed and active copies,
clears ``commit_req``, the marker age, ``shift_pending`` and the counters. It
overrides a take in the same cycle, and a commit is lost when ``core_rst`` or
``sweep`` is high in cycle ``w`` + 1.

Assertions
~~~~~~~~~~

The assertions are immediate assertions on ``clk`` and are disabled while
``core_rst`` is high.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assertion
     - fails when
   * - commit taken while a marker is in flight
     - a take occurs while ``commit_req`` is high or the marker age is not 0
   * - marker admitted without a commit request
     - ``marker_admit`` is high while ``commit_req`` is low
   * - slot shift loaded while the calendar is not empty
     - ``cfg_slot_shift_load`` is high while ``cal_empty`` is low
