Calendar protocol models
========================

The calendar keeps the state of each flow in a flow word of set B and the chain
of each slot in a slot word of set C. Completions, the release engine and the
scrub all read these words and write them back some cycles later. Every access
passes the ordered port of its set, which holds each word that was read until
it is written back and merges every later update of that word into it. Two
Murphi models check this protocol at the smallest size at which the requests
collide. The message model, ``model/ccp_messages.m``, lets the reads and writes
of all agents interleave in any order. The pipeline model,
``model/ccp_pipeline.m``, runs the completion pipeline from the state reads to
LNK cycle by cycle, with the release engine and the scrub beside it.

Running the models
------------------

You need rumur, which Debian packages (``apt-get install rumur``). ``make
model`` generates each checker into ``build/model``, compiles it with ``-O2
-mcx16``, and runs it on 4 threads with a time-out of 300 s. A model passes only
when its checker exits with 0, reports no error and prints its state count. A
missing tool, a failed build, an error trace, a cover that was never hit, a
liveness failure or a time-out fails it. The run ends with the line ``model: N
passed, N failed``, and the checker's output, with any error trace, is left in
``build/model/NAME.log``.

``make model-selftest`` sets each fault listed under Results in a copy of its
model and expects the checker to fail with the named error, so you can see
that every check is able to fail. Neither target runs in CI.

Message model
-------------

Each row below is one step, and any step of another agent can fall between two
rows. A read takes a copy of the word into the port, where it stays until the
agent writes the word or drops it. Every write is merged into all copies of
that word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - agent
     - steps
   * - completion
     - NS and SRD read the flow word, compute the next-send time and the slot
       ``P`` + ``d`` with ``d`` limited to 1 .. ``SLOTS`` - 1, and read that
       slot word.
   * -
     - LNK decides on the linked flag as it is at LNK. It inserts (slot word
       with the flow at its head, flow word with the link to the old head and
       pending 1, linked flag set), merges (pending + 1 and the new next-send
       time) or drops at the saturation count (the flow word is written with
       only its rate changed).
   * - release engine
     - The pointer moves to ``P`` + 1 once slot ``P`` is drained and now has
       reached slot ``P`` + 1. It takes the slot word that was read ahead, and
       the next slot word is read ahead.
   * -
     - For each flow from the head to the tail, the engine reads the flow word
       and takes its link at the read. In the next step it decides on the
       merged copy. It either releases the flow (descriptor, linked flag
       cleared) or, with pending 1 and a next-send time more than a slot after
       now, queues a reinsertion. After the tail it writes the slot word empty.
   * - reinsertion
     - It reads the slot word of ``P`` + ``d``, then writes it with the flow at
       its head and writes the flow word with the link. The linked flag stays
       set throughout.
   * - scrub
     - It reads the next flow word in flow order. It then raises a passed
       next-send time to now, testing the merged copy at the write.
   * - time
     - Now moves to the next slot while the pointer lags by less than
       ``LAG_MAX``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - size
     - value
     - reason
   * - flows
     - 2
     - the fewest that share a slot, a chain and the engine
   * - slots
     - 3
     - the placement has a choice of 1 or 2 slots ahead, and a flow can be
       placed at the limit
   * - pending saturation
     - 2
     - a third completion of a linked flow is dropped
   * - next-send time
     - -1 .. 3
     - slots after now, beyond the span of 2 slots, and -1 for every passed
       time
   * - gap
     - 0 .. 2
     - slots
   * - pointer lag
     - 0 .. 1
     - the pointer can fall behind now
   * - slot width
     - 1 cycle
     - ``slot_shift`` = 0, so a slot is a cycle

Times are kept relative to now, and all passed times are one value, because
the next-send rule max(stored, now) and the slot placement treat every passed
time alike. At most one completion of a flow is between NS and LNK, because
completions of one flow are at least 4 cycles apart and LNK follows NS by 3.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - ownership
     - A flow is in the part of one chain that the engine has not yet walked,
       in the reinsertion queue or in the engine's decision exactly when its
       linked flag is set. Every chain reaches the tail of its slot word.
   * - data
     - Every copy held in a port equals the stored word. A next-send time that
       lies in the future never moves back.
   * - order
     - A descriptor's count equals the completions counted since the flow's
       previous descriptor. A count of 1 is never released more than a slot
       before its next-send time.
   * - conservation
     - For each flow, the completions accepted less those released and
       dropped equal the completions between NS and LNK plus the pending
       count, an invariant on ghost counters.
   * - deadlock
     - No state is without a successor other than itself, and from every state
       a state can be reached in which no flow is linked and no completion is
       between NS and LNK.
   * - unexpected
     - An insertion into the slot being drained, a merge into an unlinked
       flow, the engine reaching an unlinked flow, a chain that ends before its
       tail and a linked flow without pending segments are errors.

The model must reach each of these cases, or it fails: a completion at LNK
whose flow was released after its NS, an engine decision while the same flow
waits at LNK, a drop at the saturation count, an insertion into the slot read
ahead, the pointer waiting for an insertion, a reinsertion and a completion
aimed at one slot, a scrub holding a word that LNK writes, and two flows in one
slot.

Pipeline model
--------------

A completion admitted in cycle ``X`` does the following work in cycle ``X`` +
``k``. An access in the table is taken on the edge that ends that cycle. Both
flows share one bank of set A and of set B, and every slot one bank of set C,
so any two accesses of a set on one edge collide.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - k
     - stage
     - work in the model
   * - 0
     - IN
     - admission in phase 0 only, held while the same flow is at ``k`` = 2 or
       the insertion queue has no room
   * - 1
     - RD
     - set A read and set B read, after which the port holds the flow word
   * - 3
     - BYP
     - filter word from the completion of the same flow at ``k`` = 7, else
       the set A read
   * - 6
     - FLT
     - set A write-back
   * - 11
     - RATE
     - rate from the nearest completion of the same flow at ``k`` = 15, 17, 19
       or 21, else the held flow word
   * - 22
     - NS
     - next-send time from the held flow word, and the new rate into the held
       flow words of the later completions of the same flow
   * - 23
     - SRD
     - set C read
   * - 25
     - LNK
     - insert, merge or drop on the linked flag, merged into every held copy
   * - 26
     -
     - the set B and set C writes of LNK reach the macros

The release engine picks any linked flow that is not queued for reinsertion.
It reads the flow word on the first set B edge that no completion or
reinsertion uses, holds the data for a cycle and decides in the cycle after
that. A reinsertion takes the set C read and the link writes of the next frame
that has no completion at SRD. The scrub reads a flow word on a free edge and
writes it back on a later one, and the engine takes a free edge first.
Arithmetic is abstracted away, so a filter word, a rate or a next-send time is
the flow sequence number of the completion that wrote it. Each run has 4
completions, pending saturates at 2 and the insertion queue has 4 entries.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - predecessor
     - At BYP the filter word, at RATE the rate and at NS the next-send time
       are those written by the flow's previous completion, or by its last
       counted one for the next-send time after a drop.
   * - banks
     - No set sees two accesses on one edge.
   * - ownership
     - A flow is linked exactly when it holds unreleased completions, its
       pending count equals them, and a queued reinsertion is of a linked flow.
   * - data
     - Every macro write carries the newest word, and a word that the port does
       not hold is the newest in the macro.
   * - conservation
     - For each flow, the completions admitted less those released and dropped
       equal those before LNK plus the pending count. A descriptor carries
       the newest rate and the next-send time of its last counted completion.
   * - deadlock
     - As in the message model, with all 4 completions admitted.

The model must reach two completions of one flow at every even distance from 4
to 24 cycles, three of one flow in flight, a release decided in the cycle of
the same flow's LNK, a drop, a reinsertion in its frame and a scrub holding a
word that LNK writes. A distance of 26 or more leaves the first completion out
of the pipeline, and the second then reads the macro.

Decisions
---------

The specification is silent or wrong on the points below, and the models check
the design as decided here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - id
     - case
     - decision
   * - M1
     - The LNK writes of sets B and C on the edge that ends ``X`` + 25 collide
       with the set B read of a completion 24 cycles behind and with the slot
       read of a completion 2 cycles behind (bench tests 1 and 2).
     - The ordered ports take the LNK writes in ``X`` + 25 and pass them to
       the macros on the edge that ends ``X`` + 26. Completion reads of sets
       A, B and C then take edges that end phase 1 and completion writes
       edges that end phase 0. A read of the word in between is answered from
       the port, so the release path and the latencies seen at the ports do
       not change.
   * - M2
     - when a completion chooses between insert, merge and drop
     - At LNK, on the linked flag as it is then. Every completion reads its
       slot word at SRD, so that it can still insert.
   * - M3
     - a release decided in the cycle of the same flow's LNK
     - LNK goes first, so the descriptor counts the merge.
   * - M4
     - the pointer reaching a slot between an insertion's NS and LNK
     - The pointer does not move onto a slot while an insertion aimed at it,
       a completion or a reinsertion, is between NS and its link.
   * - M5
     - the scrub's test when a completion writes between its read and write
     - The passed test is made on the merged copy at the write.
   * - M6
     - what NS passes on
     - The new rate goes only into the held flow words of the later
       completions of the same flow. The engine and the scrub see a
       completion from its LNK on, so a descriptor never carries the rate or
       next-send time of a completion that it does not count.
   * - M7
     - the release setting pending to 0
     - The release writes no flow word. Pending and link mean nothing while
       the linked flag is clear, and an insertion writes both.
   * - M8
     - the insertion queue and its hold
     - The queue holds reinsertions. Each completion reserves an entry from
       admission to LNK, and the intake holds while the completions in flight
       and the queued reinsertions fill the queue.
   * - M9
     - edges for the engine and the scrub
     - They take only edges on which no completion or reinsertion uses the
       bank, the engine before the scrub.
   * - M10
     - the rate of a descriptor, which Foglia-CCP ports and registers, Flow
       processing, gives as that of the last completion to reach the calendar
     - The descriptor carries the newest rate written at LNK before the
       release is decided, also by a dropped completion, and the next-send
       time of the last completion counted in it. A completion between NS and
       LNK at the release has not yet reached the calendar in this sense.

Two points follow from the schedule without a model. With one completion every
two cycles into one set B bank, the completion read and write take both edges
of every frame, so the engine and the scrub get no edge in that bank until the
load stops. The throughput stated in Foglia-CCP ports and registers,
Throughput and latency, holds only while the completions spread over the banks
or the engine's read is answered from the port. The list of hold conditions in
Foglia-CCP ports and registers, Completion port, also ends after the insertion
queue item with a comma.

Bench tests
-----------

Each counterexample below becomes a testbench run. ``X`` is the admission cycle
of the first completion, one cycle after its accepting edge when that edge
ends phase 1. A completion has a gap of 0 when ``seg_len`` is 1 at a rate above
2^14.

1. Set B edge under the specification's schedule. Two completions of flows in
   one set B bank (flows 1 and 5, or one flow twice) are admitted in ``X`` and
   ``X`` + 24. The first's flow write and the second's flow read fall on the
   edge that ends ``X`` + 25. Check with the RTL assertion that no macro sees
   two accesses on one edge, and, for one flow, that the second builds on the
   first's next-send time.
2. Set C edge under the specification's schedule. Two completions of different
   flows with a gap of 0 and ``slot_shift`` = 4 are admitted in ``X`` and ``X``
   + 2, so both aim at one slot when ``X`` + 22 and ``X`` + 24 lie in one slot.
   The first's slot write and the second's slot read fall on the edge that
   ends ``X`` + 25. Repeat at each of the 8 frame offsets within a slot. Both
   flows must be released with that slot.
3. Release in the cycle of a merge. With ``slot_shift`` = 0, an empty calendar
   and a gap of 0, two completions of one flow are admitted in ``X`` and ``X``
   + 4. The first links on the edge that ends ``X`` + 25, the engine reaches it
   in ``X`` + 26, reads it in ``X`` + 27 and ``X`` + 28 and decides in ``X`` +
   29, the second's LNK cycle. With decision M3 exactly one descriptor with a
   count of 2 follows, and ``DROP_COUNT`` stays unchanged. A design that lets
   neither side see the other loses the second completion.
4. Release between NS and LNK. As test 3 with the second admitted in ``X`` +
   6. Its NS (``X`` + 28) finds the flow linked, the release is decided in ``X``
   + 29 and its LNK is in ``X`` + 31. With decision M2 two descriptors with a
   count of 1 follow, 6 cycles apart. Foglia-CCP ports and registers also
   allows one descriptor with a count of 2, but never fewer than 2 segments in
   total. A design that chooses merge at NS and writes it at LNK adds the
   segment to a released flow, where it is lost.
5. Pointer against an insertion. With ``slot_shift`` = 0 and the engine idle,
   one completion with a gap of 0 is admitted in ``X``. Its NS in ``X`` + 22
   aims at slot ``P`` + 1, the slot of ``X`` + 23, but it links in ``X`` + 25.
   The descriptor's ``desc_valid`` must rise 31 or 32 cycles after the
   accepting edge, as Foglia-CCP ports and registers, Throughput and latency,
   gives. A pointer that moves on at ``X`` + 23 leaves the flow behind it, and
   it is released one calendar turn (1,024 slots) late.
6. Scrub against a completion. A flow is idle past its next-send time, and the
   scrub reads its flow word. A completion of the flow with a gap of 1,000
   links before the scrub writes. The stored next-send time must stay the
   completion's, so the flow is released no more than one slot before its NS
   plus 1,000 cycles. The scrub's position is not visible at the ports, so set
   ``scrub_shift`` = 1, let all 1,024 flows go idle, and send one such
   completion to flow ``n`` in cycle 4 ``n``. The LNK of some flow then falls
   between the scrub's read and write of that flow. A scrub that decides at
   its read writes now over the new time, and that flow is released up to
   1,000 cycles early.
7. Rate hand-off at NS. After a first completion of a flow, two more are
   admitted 12 cycles apart, then 14, the first of them in the HIGH region and
   the second in the LOW region. The second's rate must build on the first's
   new rate, which at these distances it can only take from the held flow word
   after the first's NS, so a stale rate shows as a missing decrease. The
   distances 4, 6, 10, 16 and 24 check in the same way the filter bypass, the
   set A read after the write-back, the end of the DIV window, the first rate
   merged at LNK and the set B read in the cycle of the first's LNK.

The testbench run ``+test=model_cases`` holds these seven tests.

Results
-------

The figures come from one run of ``make model`` on 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``ccp_messages``
     - 2,527,416
     - 13,818,288
     - 76 s
     - pass
   * - ``ccp_pipeline``
     - 870,034
     - 1,662,344
     - 79 s
     - pass

.. list-table::
   :header-rows: 1
   :widths: 16 6 36 32 10

   * - model
     - fault
     - change
     - error reported
     - bench test
   * - ``ccp_messages``
     - 1
     - merge or insert chosen at NS
     - merge into an unlinked flow
     - 4
   * - ``ccp_messages``
     - 2
     - pointer moves onto a slot that an insertion aims at
     - insertion into the slot being drained
     - 5
   * - ``ccp_messages``
     - 3
     - scrub decides at its read
     - a future next-send time moved back
     - 6
   * - ``ccp_messages``
     - 4
     - ports do not merge writes into held copies
     - every held word is the newest
     - none
   * - ``ccp_pipeline``
     - 1
     - set B write of LNK on the edge that ends ``X`` + 25
     - two set B accesses on one edge
     - 1
   * - ``ccp_pipeline``
     - 7
     - set C write of LNK on the edge that ends ``X`` + 25
     - two set C accesses on one edge
     - 2
   * - ``ccp_pipeline``
     - 2
     - no filter bypass at BYP
     - filter update does not build on the predecessor's filter word
     - 7
   * - ``ccp_pipeline``
     - 3
     - no rate bypass from DIV
     - rate update does not build on the predecessor's rate
     - 7
   * - ``ccp_pipeline``
     - 4
     - NS passes no rate to the held words
     - rate update does not build on the predecessor's rate
     - 7
   * - ``ccp_pipeline``
     - 5
     - release decided before LNK in one cycle, neither seeing the other
     - merge into an unlinked flow
     - 3
   * - ``ccp_pipeline``
     - 6
     - ports do not merge LNK writes into held copies
     - scrub writes a stale flow word
     - none

Every fault failed with its error. Faults 1 and 7 of the pipeline model are
the specification's schedule. The two faults that stop the ports from merging
have no bench test of their own, because the same-flow runs of case R1 in the
Foglia-CCP design review check every next-send time, and those fail without
the merge.

Not checked
-----------

Both models leave out the arithmetic, the 26-bit wrap of stored times and the
argument that no stored time is 2^25 or more cycles from now. They also leave
out the release queue, the descriptor port, commits, a change of
``slot_shift``, resets and the memory clear. The message model has a slot width
of one cycle and no cycle timing. The pipeline model has no slot words and no
set C accesses of the engine, which take free edges like its set B reads, and
it counts a read that the port answers as a macro access. Neither model
measures throughput or release time, so case S1 of the Foglia-CCP design
review, an early release of a multi-segment descriptor, is not covered. Sizes
beyond those given above were not run.
