Foglia-CCP ports and registers
==============================

Foglia-CCP takes completions of acknowledged segments on its west edge, runs the
TIMELY rate computation for each completion's flow and releases paced flows as
segment descriptors on its east edge. Software sets the thresholds and gains
through an AXI4-Lite slave on the north edge. Everything needed to verify the
block from its ports and registers is given below, and the internal design is
in the Foglia-CCP design specification.

All times are in core clock cycles unless a unit is given. "The core" is the
logic on ``clk``, "the AXI side" the logic on ``axi_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 830.08 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by 2 outside the block, rising edges aligned
       with every other rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``cmp_valid``
     - in
     - 1
     - core
     - completion valid
   * - ``cmp_ready``
     - out
     - 1
     - core
     - completion ready, from a flip-flop
   * - ``cmp_data``
     - in
     - 128
     - core
     - completion word
   * - ``desc_valid``
     - out
     - 1
     - core
     - descriptor valid, from a flip-flop
   * - ``desc_ready``
     - in
     - 1
     - core
     - descriptor ready
   * - ``desc_data``
     - out
     - 64
     - core
     - descriptor word, from flip-flops
   * - ``s_axi_*``
     - 
     - 
     - AXI
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, held low in the RTL until the chains are stitched

A transfer on ``cmp`` or ``desc`` takes place on a rising edge of ``clk`` at
which both valid and ready are high. Once ``desc_valid`` is high, it stays high
and ``desc_data`` stays unchanged until the transfer. ``cmp_ready`` can fall
while ``cmp_valid`` is high, and the block never depends on ``cmp_valid``
staying high.

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:80
     - ``ack_ts``
     - time of the acknowledgement, ns, wraps at 2^48
   * - 79:32
     - ``send_ts``
     - send time of the segment, ns, wraps at 2^48
   * - 31:16
     - ``seg_len``
     - segment length in bytes
   * - 15:10
     - reserved
     - ignored
   * - 9:0
     - ``flow_id``
     - flow, 0 to 1,023

Descriptor word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:54
     - ``flow_id``
     - flow that is released
   * - 53:46
     - ``count``
     - number of segments released, 1 to 127
   * - 45:26
     - ``rate``
     - the flow's rate, in bytes per 2^14 core cycles
   * - 25:0
     - ``next_send``
     - the flow's next-send time, core cycles modulo 2^26

The TX scheduler sends the ``count`` segments of one descriptor spaced at
``rate``. ``next_send`` is the time at which the last of them was due by the
rate computation.

Flow processing
---------------

Each accepted completion is processed in the order of acceptance. For its flow
the block computes the values below, bit for bit as they are defined in
Foglia-CCP design specification, Filter arithmetic, Rate arithmetic, and Gap
and next-send time:

1. RTT = ``ack_ts`` - ``send_ts`` modulo 2^48, saturated to 2^20 - 1 ns.
2. The filter update (previous RTT, EWMA of the RTT difference, minimum RTT and
   the count of negative gradients in a row).
3. The new rate from the region of the RTT against ``T_LOW`` and ``T_HIGH``.
4. The gap, ``(seg_len << 14) / rate`` cycles, truncated and saturated at
   2^24 - 1.
5. The next-send time, ``max(stored, now) + gap``, at most 2^24 cycles ahead of
   now.

The first completion of a flow after a core reset starts its filter and takes
the rate ``INIT_RATE``, limited to ``MIN_RATE`` and ``MAX_RATE`` like every
other rate, and its next-send time is ``now + gap``.

A flow that is not in the calendar is inserted with one pending segment. A
completion of a flow that is already in the calendar adds one pending segment
(a merge) and advances the next-send time. A completion that finds 127 pending
segments is dropped and counted in ``DROP_COUNT``. Its filter and rate updates
still take effect, but its next-send time does not move and no segment is added.

The calendar releases each flow once its next-send time has come, within the
slot resolution of 2^``slot_shift`` cycles. A released flow leaves the calendar
with all its pending segments in one descriptor. The descriptor carries the
next-send time of the last completion counted in it, and the flow's rate at the
release, which is the rate of the last completion of the flow that reached the
calendar before the release. That is the rate of the last completion counted
in it, unless a completion dropped after it has written a newer rate.

Observable rules
~~~~~~~~~~~~~~~~

Every completion is counted in exactly one descriptor or in ``DROP_COUNT``.
The descriptors of one flow carry its completions in acceptance order, so the
``count`` fields of a flow's descriptors split its accepted, undropped
completions into consecutive groups.

A descriptor is released in the cycle in which ``desc_valid`` first shows it.
No descriptor is released earlier than 2^``slot_shift`` cycles before the
next-send time of its first segment, which is the next-send time computed by
the completion that inserted the flow.

A flow is deferred when, at its insertion, the slot of its next-send time lies
more than 1,023 slots ahead of the release pointer. This follows from a gap
longer than 1,023 slots or from a pointer that lags behind the time. A
deferred flow keeps only the next-send time of its last segment and is placed
again until that time is near.

The release engine keeps up while the release pointer lags the slot of ``now``
by at most one slot. With ``desc_ready`` high and the engine keeping up, a
descriptor is released no later than next_send(last) - next_send(first) + 2 x
2^``slot_shift`` + 16 cycles after the next-send time of its first segment,
where next_send(last) is the ``next_send`` field of the descriptor. For a flow
that was never deferred, and for ``count`` of 1, this is 2 x 2^``slot_shift``
+ 16 cycles.

With flows spread over the four banks of set B (``flow_id[1:0]``), the engine
keeps up at a ``slot_shift`` of 2 or more under full load. With every flow in
one bank it reads one flow every two cycles while completions arrive. It then
keeps up at a ``slot_shift`` of 4 or more while no flow is deferred and no slot
holds more than 2^(``slot_shift`` - 2) - 2 flows, and with more flows in one
slot the bound above can be exceeded.

At a ``slot_shift`` of 0 the pointer moves at most one slot a cycle, the rate
of time, and an insertion can delay it by up to two cycles, so at any load it
falls behind the time until the calendar empties. At a ``slot_shift`` of 1 it
can fall behind under load and after a ``desc_ready`` stall, and it catches up.
A flow that is deferred because the pointer lags is held until the pointer has
moved 1,023 slots, so it can leave 1,023 cycles late or more, also with
``count`` of 1. No flow is released early in any of these cases. Use a
``slot_shift`` of 2 or more where stalls are expected. The release bound above
needs a ``slot_shift`` of 1 or more.

A flow is released at most once while it holds pending segments, and a flow
with no pending segments is never released.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The completion port sustains one completion every two cycles when consecutive
completions of one flow are at least four cycles apart. The descriptor port
sustains one descriptor every two cycles under that load, and the release
engine can walk a slot at up to one flow a cycle while descriptors are backed
up.

The link latency is 26 cycles from the accepting edge of a completion to the
edge at which its flow is written into the calendar, without contention. At the
ports it is seen as follows. With ``slot_shift`` = 0, the calendar empty, and a
completion whose gap is 0 (``seg_len`` = 1 at a rate above 2^14), the
descriptor's ``desc_valid`` rises exactly 26 + 5 = 31 cycles after the
accepting edge when that edge ends the second cycle of a frame, so that the
completion is admitted in the cycle right after it, and 32 cycles when the edge
ends the first cycle of a frame. Frames count from the first cycle after the
core leaves reset, which is not visible at the ports, so a testbench finds the
phase from the smaller of the two. The 5 cycles are the release path, with one
cycle to reach the linked slot, two for the flow word read, one to decide and
one into the descriptor register.

The release pointer moves onto slot s at the end of the first cycle of s, if
every earlier slot has been walked by then. Let T be that first cycle, the
cycle in which ``now`` (``TIME``) equals the start of slot s. Take a flow whose
``next_send`` lies in slot s and which is the only flow there. Every completion
must have been accepted at least 32 cycles before T, no descriptor may be
waiting in the block, ``desc_ready`` must be high, and every earlier slot must
have been walked by T. The flow's ``desc_valid`` then rises on the edge that
ends cycle T + 5, so ``desc_valid`` is first seen high in the cycle in which
``now`` is T + 6. It rises one cycle later when the background scrub takes the
release engine's first edge. At a ``slot_shift`` of 0 the flow's own insertion
can delay the rise by up to 2 cycles. Flows that are placed again (see
Observable rules) can hold the insertions of the slot, and then the rise can
come up to 2 cycles for each such flow and 5 cycles more after T + 5. A slot
that holds a single flow is left at the end of T + 1 at the earliest, so with
``slot_shift`` = 0 two such flows in consecutive slots can be shown in
consecutive cycles.

When every flow lies in one bank of set B (equal ``flow_id[1:0]``), each
completion needs two accesses of that bank, each flow released one more, each
flow placed again two more, and the scrub takes up to 2^-(``scrub_shift`` + 1)
of the bank's cycles. Under full load the completion port then takes one
completion every (2 + r_release + 2 r_reinsert) / (1 - 2^-(``scrub_shift`` +
1)) cycles on average or faster, where r_release and r_reinsert are the flows
released and placed again per completion. r_release is at most 1, and
r_reinsert is 0 while no flow is deferred. While completions arrive, the engine
reads at most one flow every two cycles, so after a ``desc_ready`` stall it
catches up at that rate less the rate at which flows fall due.

Completion port
---------------

``cmp_ready`` is held low while the core is in reset, during the 256-cycle
memory clear that follows a core reset, and while the active ``enable`` is 0.
Otherwise the port accepts completions into a two-entry buffer. A completion is
admitted from the buffer into the pipeline only in the first cycle of a
two-cycle frame, at most one every two cycles. The head completion is held in
the buffer while any of these holds:

- the same flow was admitted in the previous frame (less than four cycles
  earlier),
- the calendar's table of held flow words has no room for every completion
  in flight.

A completion held by the same-flow rule is counted once in ``HOLD_COUNT``.
Completions leave the buffer in acceptance order. The buffer has room for the
next completion in every cycle in which ``cmp_ready`` is high.

Descriptor port
---------------

Descriptors leave in the order in which the release engine pops their flows.
``desc_valid`` is low while the core is in reset. A release queue of
``RELEASE_QUEUE_DEPTH`` descriptors and a two-entry output stage lie between
the release engine and the port. ``desc_ready`` goes only to the output stage,
which refills from the queue by its own registered state, so one descriptor a
cycle still leaves while ``desc_ready`` stays high. While the queue is full,
the release engine waits, and the calendar's release pointer falls behind the
time. It catches up at up to one flow a cycle once ``desc_ready`` returns.
Holding ``desc_ready`` low loses no descriptor and releases no flow early.
Completions that arrive meanwhile still merge into their flows, and a
completion that finds 127 pending segments is dropped and counted as usual.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time. It takes the write address
and the write data independently, in either order. It performs the write, and
raises ``s_axi_bvalid``, on the first ``axi_clk`` edge after the edge that
takes the later of the write address and the write data. ``s_axi_awready`` and
``s_axi_wready`` stay low until the response has been taken. A read returns
``s_axi_rvalid`` with its data one cycle after the read address is taken, and
``s_axi_arready`` stays low until the data has been taken. All ready and
valid outputs come from flip-flops.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
``s_axi_wstrb`` selects the bytes written. An address outside the map returns
SLVERR (``2'b10``) with read data 0 and writes nothing. All other accesses
return OKAY. Writes to read-only registers and to read-only bits are ignored.

If a read and a write of one register are taken on the same edge, the read
returns the value from before the write.

Registers
---------

The configuration registers are on the AXI side. The core works from its own
active copy, which a core reset loads with the reset values below and a commit
loads from these registers. Reading a configuration register returns the value
last written on the AXI side, not the active value.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 14 56

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``: admit completions
   * - 0x004
     - ``COMMIT``
     - RW
     - 0x0
     - write 1 to bit 0 to commit, and bit 0 reads ``busy`` (a commit was
       written and its marker has not yet passed the last stage)
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 active ``enable``, bit 1 ``empty`` (no completion in the pipeline,
       no flow in the calendar, release queue and output stage empty), bit 2
       ``shift_pending`` (the ``slot_shift`` of a completed commit is waiting),
       bit 3 ``core_reset`` (the core is in reset or clearing its memories),
       bits 11:8 active ``slot_shift``
   * - 0x010
     - ``T_LOW``
     - RW
     - 50,000
     - bits 19:0 low RTT threshold, ns
   * - 0x014
     - ``T_HIGH``
     - RW
     - 500,000
     - bits 19:0 high RTT threshold, ns
   * - 0x018
     - ``EWMA_SHIFT``
     - RW
     - 3
     - bits 2:0 EWMA gain 2^-shift, and a value above 4 is written as 4
   * - 0x01C
     - ``BETA``
     - RW
     - 52,429
     - bits 15:0 multiplicative decrease factor, unsigned, 2^-16 units (0.8)
   * - 0x020
     - ``ADD_STEP``
     - RW
     - 25
     - bits 15:0 additive increase step, rate units (about 10 Mb/s)
   * - 0x024
     - ``HAI``
     - RW
     - 0x0505
     - bits 3:0 hyperactive factor N, bits 10:8 run length, and a run length
       of 0 is written as 1
   * - 0x028
     - ``MIN_RATE``
     - RW
     - 25
     - bits 19:0 minimum rate, and a value of 0 is written as 1
   * - 0x02C
     - ``MAX_RATE``
     - RW
     - 986,900
     - bits 19:0 maximum rate (400 Gb/s), and a value of 0 is written as 1
   * - 0x030
     - ``INIT_RATE``
     - RW
     - 986,900
     - bits 19:0 rate of a flow's first completion
   * - 0x034
     - ``SLOT_SHIFT``
     - RW
     - 4
     - bits 3:0 slot width 2^``slot_shift`` cycles
   * - 0x038
     - ``SCRUB_SHIFT``
     - RW
     - 12
     - bits 3:0 the scrub visits one flow every 2^``scrub_shift`` cycles, and
       a value of 0 is written as 1 and a value above 14 as 14
   * - 0x040
     - ``CMP_COUNT``
     - RO
     - 0
     - completions accepted at the port
   * - 0x044
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors sent at the port
   * - 0x048
     - ``MERGE_COUNT``
     - RO
     - 0
     - completions that added a segment to a flow already in the calendar
   * - 0x04C
     - ``DROP_COUNT``
     - RO
     - 0
     - completions dropped at 127 pending segments
   * - 0x050
     - ``HOLD_COUNT``
     - RO
     - 0
     - completions held by the same-flow rule
   * - 0x054
     - ``TIME``
     - RO
     - 0
     - the core's free-running cycle count

The counters are 32 bits, wrap, are cleared by a core reset and are not
changed by an AXI reset. A register that takes a rate saturates a written value
in the way its row says, and reads back the value that it holds. Saturation
applies to the field after the byte merge, and bits outside the listed fields
read 0 and ignore writes.

If ``MIN_RATE`` is above ``MAX_RATE``, the rate is clamped to ``MAX_RATE`` last,
so it equals ``MAX_RATE``.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``COMMIT`` bit 0 requests a commit. ``COMMIT.busy`` reads 1 from
the write response until the commit has taken effect at every stage. A commit
write while ``busy`` is 1 returns SLVERR and is not taken.

The core takes the request within 4 cycles and copies every configuration
register. It then lowers ``cmp_ready``, admits the completions already in the
buffer, and sends a marker down the pipeline in the next admission frame
instead of a completion. ``cmp_ready`` rises again after the marker frame if
the new ``enable`` is 1. Every stage that reads a field loads it when the
marker passes. So every completion accepted before the marker is processed with
the old configuration at every stage, and every completion after it with the
new one. The register values may be changed again as soon as the write response
has been given, because the committed copy is held in the core until the marker
has passed.

``enable`` takes effect at the marker. Clearing it stops admission, while
completions already admitted and flows already in the calendar are still
processed and released. ``slot_shift`` and ``scrub_shift`` take effect at the
end of the pipeline. A new ``slot_shift`` is taken only while the active
``enable`` is 0 and ``STATUS.empty`` is 1. From the end of the commit until
then, ``STATUS.shift_pending`` reads 1, and a later commit replaces the waiting
value. To change the slot width, you write ``CTRL.enable`` = 0 and the new
``SLOT_SHIFT``, commit, wait for ``COMMIT.busy`` to read 0 and then for
``STATUS.shift_pending`` to read 0, then write ``CTRL.enable`` = 1 and commit
again.

Resets
------

Each reset is asserted asynchronously and released in any cycle. Inside the
block it passes a two-stage synchronizer and one register, so it takes hold
three cycles of its own clock after the port falls and ends three cycles after
the port rises. The ready outputs drop one cycle before the logic enters reset.
No completion and no AXI address or data is accepted on the edge at which a
reset takes hold or while the logic is in reset. A descriptor, a write response
or read data that waits at its port can still be taken on that edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum low
     - what it does
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
     - Clears the core: pipeline, calendar, release queue, counters, time
       count, and the active configuration to the reset values. Completions
       accepted before and descriptors not yet sent are lost. After release
       the core clears its memories for 256 cycles, then raises ``cmp_ready``.
       The AXI side keeps working. Its registers keep their values, a commit
       that reaches the core while ``STATUS.core_reset`` reads 1 (in reset or
       clearing its memories) is lost, and ``COMMIT.busy`` reads 0 after the
       core leaves reset.
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - Clears the AXI registers to their reset values and ends any AXI
       transfer in progress without a response. The core keeps running with
       its active configuration, and a commit already taken by the core
       completes. No commit is started by the AXI reset.
   * - both
     - the longer
     - Clears both.

With ``test_mode`` high the synchronizers are bypassed, so each reset reaches
its register directly.

What to expect where requests meet
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two completions of one flow
     - Processed in acceptance order, the second building on the first's
       filter state, rate and next-send time at any distance. Closer than four
       cycles, the second is held at the port.
   * - completion of a flow while the engine pops it
     - Either the completion is counted in the released descriptor (its rate
       and next-send time are then the descriptor's), or it inserts the flow
       again after the release. Which one depends on timing and is free.
   * - insertion into the slot that is being released
     - Never happens. A flow is placed at least one slot after the slot being
       released and at most 1,023 slots after it.
   * - insertion into the slot that the engine reads ahead
     - The flow is released with that slot.
   * - order within one slot
     - Free.
   * - scrub against a completion
     - The scrub only raises a next-send time that has passed to now, so the
       completion's result is the same in either order. A descriptor's
       ``next_send`` can then read a later value than the completion computed,
       but never later than the release.
   * - commit against completions in flight
     - Each completion sees exactly one configuration (see Configuration
       commit).
   * - AXI read and write of one register on one edge
     - The read returns the old value.
   * - reset against a transfer
     - No completion and no AXI address or data is accepted on the edge at
       which the reset takes hold. A descriptor, a write response or read data
       that waits at its port can still be taken on that edge. Transfers
       accepted earlier are discarded with the logic.
