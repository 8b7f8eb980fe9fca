Calendar unit
=============

``ccp_calendar`` holds sets B and C, the time count, the 1,024 linked flags, the
release engine, the scrub, the release queue and the descriptor port. Every
completion that is admitted owns an entry of a 20-entry table from its
admission until its flow word is written back. The entry holds the flow word
that the completion read and follows every later update of that flow, so the
table is the ordered B port of the Foglia-CCP design specification. The
release engine walks the slot chains in set C and set B at up to one flow a
cycle, and it waits for the insertion path only when an insertion is still open
in the slot that it is about to walk.

Completion timeline
-------------------

X is the admission cycle (phase 0). The unit keeps a frame pipeline of twelve
positions that carry the entry index of each completion, and it advances on
every phase-0 edge. The values of k are those of the design specification, and
the unit's own registers are listed for each one.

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
     - set C read of the slot word, taken on the phase-0 edge
   * - 25
     -
     - set C head write and set B flow write, both taken on the edge that ends
       X + 25 (edge 26 after the accepting edge) when nothing contends

The slot word read of the design specification (SRD, cycles 23 and 24) is
placed one cycle later here. The address is taken at the end of X + 24 and the
read data is used directly in X + 25 for the head write, the link and the flow
write. Insertion reads then always fall on phase-0 edges and head writes on
phase-1 edges, so one insertion a frame never meets its predecessor on a bank,
and every insertion read sees the write of the one before. The link latency at
the ports is unchanged.

Configuration
~~~~~~~~~~~~~

The unit reads no configuration field at a fixed k of a completion.
``cfg_slot_shift`` is taken only on ``cfg_slot_shift_load``, which the
registers unit gives only while the calendar is empty, and the active value
resets to 4. The load also moves the pointer to the slot of now. The scrub
reads ``cfg_scrub_shift`` in every cycle, and the registers unit changes it at
M + 22 as the design specification requires.

Next-send time
--------------

In X + 21 the unit forms, against now of X + 22, the base (the later of the
stored time and now), the room left below now + 2^24, and the offset of the
base from the start of the slot of now. In X + 22 it adds ``ns_gap`` to both
the first and the later case and ``ns_first`` picks one. The clamp compares the
gap with the room, so the clamp to now + 2^24 does not wait for the sum.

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
     - flag set, pending below 255
     - pending + 1, ``next_send``, ``rate``
     - ``ev_merge`` in the next cycle
   * - drop
     - flag set, pending 255
     - ``rate``
     - ``ev_drop`` in the next cycle

The slot of an insertion is

  slot = P + clamp(floor(o / 2^slot_shift) + lag, 1, 1023) mod 1024

where o is ``next_send`` less the start of the slot of now in X + 22, lag is
the distance from P to that slot of now, and P is the pointer in X + 23. While
the engine keeps up, lag is 0 and this is P + clamp(slot of ``next_send`` -
slot of now, 1, 1023). A reinsertion uses the same rule with the times of its
W2 cycle.

Held flow words
---------------

A flow word can change after a completion has read it and before it is written
back. The unit keeps the copies consistent as follows.

- Every entry, the walk stages W2 and W3 and the scrub keep their word and take
  each update of their flow. The updates are the NS result (rate, time and
  count), the link of an insertion (from the slot word read in X + 25) and a
  scrub write (time). An update that falls on the edge where a word is loaded
  or moved is merged into it.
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
may become reinsertions. At one admission every two cycles, 13 completions are
in flight (26 cycles each) and up to 3 pops hold a reservation, so the 20
entries leave room for write-backs that wait for a bank.

Release engine
--------------

The pointer P counts slots. The engine keeps one slot word for each bank of set
C, which holds the word of P and the read-ahead words of P + 1 to P + 3. An
insertion head write into one of these slots also updates the held word. The
engine walks slot P once
the slot word is held and no open insertion targets P, and it clears slot P in
set C before it moves on. Each entry keeps a flip-flop that tells whether its
target is the pointer, updated one cycle ahead.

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
       link drives the next W0 address in the same cycle, unless this flow is
       the tail that the slot word names.
   * - W2
     - decision. A flow with pending 1 whose ``next_send`` is more than
       2^slot_shift after now is reinserted. Every other flow is released,
       and its linked flag is cleared.
   * - W3
     - the descriptor {flow, pending, rate, next_send} is pushed into the
       release queue, or the flow takes a free entry as a reinsertion with its
       slot already placed.

The release queue holds ``RELEASE_QUEUE_DEPTH`` descriptors and feeds the
descriptor register. With ``slot_shift`` = 0, an empty calendar and a gap of 0,
the pointer moves onto the target slot at the end of X + 23 and the release
path takes the five cycles below, so ``desc_valid`` rises on the edge that ends
X + 30, 31 edges after the accepting edge.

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

A release clears the flag only. The count in the macro of an unlinked flow is
never read, because the next insertion writes pending 1.

Scrub
-----

A visit starts every 2^cfg_scrub_shift cycles (a late visit is not lost,
it is only delayed). The scrub reads the next flow in order 0 to 1,023 through
the same copy path as the walk. It then writes ``next_send`` = now if the held
time is before now, and the write is also an update of every held word of the
flow. An NS result for the flow in between cancels the write. A scrub that has
waited 15 cycles for a bank goes ahead of the write-back and of the walk.

Bank schedule
-------------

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
     - insertion read, k = 24
     - phase 0, fixed
     - first
   * - C
     - insertion head write, k = 25
     - phase 1, fixed
     - first
   * - C
     - clear of the walked slot
     - any
     - second
   * - C
     - read-ahead of P + 1 to P + 3
     - any
     - third

The scrub write and a write-back can go to two different banks on one edge.
The walk's bank arrives from the macro late in the cycle, so the owners of each
bank are chosen from registered state and the walk's bank only gates the
enables and the last mux level.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - handling
   * - merge at NS before the pop reads the flow
     - the pop copies the merged word from the table
   * - merge at NS on the edge of the W1 load or the W2 decision
     - the merge reaches the pop as an update and is counted in the
       descriptor. If the decision was a reinsertion, the flow stays linked
       with pending 2 and is released later.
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
     - the walk of that slot waits until the head and flow writes are taken
   * - stall at the descriptor port
     - the walk stops, the lag grows, and the scrub goes on

Assertions
----------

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
   * - ``a_at_ptr``, ``a_walked_closed``
     - the open-insertion flag of the pointer is exact, and no insertion lands
       in a slot whose walk has started
   * - ``a_loader_shared``, ``a_release_room``
     - the walk and the scrub never load on one edge, and the release queue
       never overflows
   * - ``a_shift_load_empty``
     - a new ``slot_shift`` is taken only while the calendar is empty

Storage
-------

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
     - 1,840
     - 20 entries of flow 10, word 64, target 10 and state 8
   * - release queue and port
     - 64 x depth + 65
     - descriptors and the descriptor register
   * - walk, NS and scrub registers
     - about 880
     - W1 to W3, stages 20 to 23, scrub word, slot words

Limits
------

At ``slot_shift`` = 0 the pointer moves at most one slot a cycle, which is the
rate of time. After a stall of the descriptor port under continued load it
therefore stays behind until the calendar empties, and flows placed meanwhile
go to P + 1023, so they are released up to about 1,024 cycles late. At
``slot_shift`` of 1 or more the pointer catches up. No flow is released early
in either case, because the release decision compares ``next_send`` with now.
