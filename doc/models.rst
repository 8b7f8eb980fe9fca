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
-mcx16``, and runs it on 4 threads with a time-out of 300 s. You can set
``MODEL_BUILD`` and ``MODEL_THREADS`` on the command line, for example ``make
model MODEL_BUILD=$PWD/build/mine MODEL_THREADS=2``. A model passes only when
its checker exits with 0, reports no error and prints its state count. A
missing tool, a failed build, an error trace, a cover that was never hit, a
liveness failure or a time-out fails it. The run ends with the line ``model: N
passed, N failed``, and the checker's output, with any error trace, is left in
``NAME.log`` in the build folder.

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
     - The flow word and the linked flag are fetched ahead of NS.
   * -
     - NS decides on the linked flag as it is at NS and writes the result into
       every copy of the flow word. It inserts (pending 1, the new next-send
       time, linked flag set), merges (pending + 1 and the new next-send time)
       or drops at the saturation count (the flow word is written with only
       its rate changed). Only an insertion goes on.
   * -
     - The insertion places the flow against the pointer of this step and
       writes the deferred bit into every copy. With ``d`` the unclamped slot
       distance from the pointer ``P``, the flow goes to ``P`` + max(``d``, 1)
       with deferred 0, or to the last slot ``P`` + 2 with deferred 1 when
       ``d`` is above 2. It reads that slot word.
   * -
     - The insertion writes the slot word with the flow at its head and the
       flow word with the link to the old head.
   * - release engine
     - The pointer moves to ``P`` + 1 once slot ``P`` is drained and now has
       reached slot ``P`` + 1. It takes the slot word that was read ahead, and
       the next slot word is read ahead.
   * -
     - The walk of slot ``P`` starts once no insertion or reinsertion placed in
       ``P`` is still open.
   * -
     - For each flow from the head to the tail, the engine reads the flow word
       and takes its link at the read. In the next step it decides on the
       merged copy. A flow with deferred 1 and a next-send time more than a
       slot after now is placed again by the rule above, and the deferred bit
       of the new place is written at once. Every other flow is released
       (descriptor, linked flag cleared). After the tail the engine writes the
       slot word empty.
   * - reinsertion
     - It reads the slot word of its place, then writes it with the flow at its
       head and writes the flow word with the link. The linked flag stays set
       throughout.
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
     - the placement has a choice of 1 or 2 slots ahead, and ``P`` + 2 stands
       for ``P`` + 1023
   * - pending saturation
     - 2
     - stands for 127, so a third completion of a linked flow is dropped
   * - next-send time
     - -1 .. 3
     - slots after now, beyond the span of 2 slots, and -1 for every passed
       time
   * - gap
     - 0 .. 2
     - slots
   * - pointer lag
     - 0 .. 1
     - the pointer can fall behind now, so ``d`` reaches 4
   * - slot width
     - 1 cycle
     - ``slot_shift`` = 0, so a slot is a cycle

Times are kept relative to now, and all passed times are one value, because
the next-send rule max(stored, now) and the slot placement treat every passed
time alike. A time beyond 3 slots is held at 3. At most one completion of a
flow is between its fetch and its head write, because completions of one flow
are at least 4 cycles apart and the head write follows NS by 3.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - ownership
     - A flow is in the part of one chain that the engine has not yet walked,
       in the reinsertion queue, in the engine's decision or between its
       insertion at NS and its head write exactly when its linked flag is set.
       Every chain reaches the tail of its slot word.
   * - data
     - Every copy held in a port equals the stored word. A next-send time that
       lies in the future never moves back.
   * - order
     - A descriptor's count equals the completions counted since the flow's
       previous descriptor.
   * - early release
     - No descriptor is released more than a slot before the next-send time of
       its first segment, which is the time of the completion that inserted
       the flow (a ghost time kept from that insertion).
   * - conservation
     - For each flow, the completions accepted less those released and
       dropped equal the completions between fetch and NS plus the pending
       count, an invariant on ghost counters.
   * - deadlock
     - No state is without a successor other than itself, and from every state
       a state can be reached in which no flow is linked and no completion is
       under way.
   * - unexpected
     - An insertion into a slot whose walk has started, a merge into an
       unlinked flow, the engine reaching an unlinked flow, a chain that ends
       before its tail and a linked flow without pending segments are errors.

The model fails unless it reaches each of these cases:

- an NS that finds its flow released since the fetch,
- an NS merge into a flow on which the engine decides,
- a drop at the saturation count,
- an insertion placed in the slot read ahead,
- the walk waiting for an insertion into its slot,
- a reinsertion and an insertion placed in one slot,
- a scrub holding a word that NS writes,
- two flows in one slot,
- a flow placed beyond the span,
- a deferred flow with 2 pending segments placed again,
- the release of a deferred flow.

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
       the entry table has no room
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
completions and pending saturates at 2.

The entry table has 4 entries. A completion holds one from admission until its
flow write and a reinsertion from its decision until its write. Admission and
the walk read both need two free entries beyond the pops that may become
reinsertions. This is the rule for case D6 of the Foglia-CCP design review, as
given in Foglia-CCP design specification, Calendar unit, Held flow words. The
walk's bound of at most 3 cycles in a row for a read, or 2k + 5 cycles with
k open insertions into the slot (Calendar unit, Release engine), rests on the
21 entries of the design against the 13 completions in flight at full load,
which is beyond the size of this model. The model checks instead that the
walk never waits for an entry in a cycle in which admission takes one, and the
deadlock property shows that it never waits for ever.

The flow word also carries the deferred bit. Placement is abstracted too, so
flow 0 is always placed beyond the span (deferred 1) and flow 1 within it, and
a reinsertion is always placed within the span and clears the bit on every
held word at its link. A choice of the placement at each link ran past the
time-out. The engine may place a deferred flow again in any decision, which
stands for a next-send time more than a slot after now.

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
   * - entries
     - The walk never waits for an entry in a cycle in which a completion is
       admitted, and every reinsertion finds a free entry.
   * - ownership
     - A flow is linked exactly when it holds unreleased completions, its
       pending count equals them, and a queued reinsertion is of a linked flow.
   * - data
     - Every macro write carries the newest word, and a word that the port does
       not hold is the newest in the macro. The walk decides on the deferred
       bit that the flow's last placement wrote.
   * - conservation
     - For each flow, the completions admitted less those released and dropped
       equal those before LNK plus the pending count. A descriptor carries
       the newest rate and the next-send time of its last counted completion.
   * - deadlock
     - As in the message model, with all 4 completions admitted.

The model fails unless it reaches each of these cases:

- two completions of one flow at every even distance from 4 to 24 cycles,
- three completions of one flow in flight,
- a release decided in the cycle of the same flow's LNK,
- a drop,
- a reinsertion in its frame,
- a scrub holding a word that LNK writes,
- a flow placed beyond the span,
- a deferred flow with 2 pending segments placed again,
- the walk waiting for an entry.

A distance of 26 or more leaves the first completion out of the pipeline, and
the second then reads the macro.

Decisions
---------

Each point below has one rule, the one that ``rtl/ccp_calendar.sv`` implements,
and cites the sections of the Foglia-CCP design specification that give it.
``X`` is the admission cycle of a completion (phase 0).

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - id
     - case
     - rule
   * - M1
     - set B and set C edges of the link, which under a fixed flow write on
       the edge that ends ``X`` + 25 collide with the set B read of a
       completion 24 cycles behind (bench test 1)
     - The set C read of an insertion or a reinsertion takes a phase-0 edge
       and its head write the phase-1 edge after it, one slot read a frame, so
       no slot read meets a head write on a bank. An insertion takes the edges
       that end ``X`` + 24 and ``X`` + 25 when no other slot read waits. The
       flow word has no fixed write edge. The completion's table entry holds
       it, answers every read of the flow, and writes it back on an edge of
       its bank that no completion read, walk read or urgent scrub takes, from
       ``X`` + 23 for a merge or a drop and from the head write for an
       insertion. Frames and phases, and Calendar unit, Completion timeline,
       Held flow words and Bank schedule.
   * - M2
     - when a completion chooses between insert, merge and drop
     - At NS (``X`` + 22), on the linked flag as it is in that cycle. The flag
       is read in ``X`` + 21 and corrected for a release decided in that
       cycle. An insertion sets the flag at NS, and only an insertion reads
       its slot word. Calendar unit, Completion timeline and Next-send time.
   * - M3
     - a release decided in the cycle of the same flow's NS
     - NS goes first, because the flag is cleared only at the end of the
       decision cycle. The merge reaches the popped word as an update, so the
       descriptor counts it. If the decision was to place the flow again, the
       flow stays linked with the merge counted. Calendar unit, Where requests
       meet.
   * - M4
     - the pointer reaching a slot between an insertion's placement and its
       head write
     - An insertion is placed in ``X`` + 23 against the pointer of that cycle,
       so never at the pointer. The pointer may then move onto its slot, but
       the walk of slot ``P`` does not start until the head write of every
       insertion and reinsertion placed in ``P`` is taken. The slot reads into
       ``P`` go ahead of all other slot reads. The flow write-back can come
       later, and W1 takes the word and its link from the held entry.
       Calendar unit, Next-send time and Release engine.
   * - M5
     - the scrub's test when a completion writes between its read and write
     - The scrub's word takes every update of its flow, and the passed test is
       made on that word in the cycle of the write. A next-send time that NS
       wrote in between is raised only if it has passed. Calendar unit, Scrub.
   * - M6
     - what NS passes on
     - NS writes its result (rate, next-send time and pending, or the rate
       only for a drop) into every held word of the flow at once: the table
       entries, the walk stages W2 and W3 and the scrub. The engine and the
       scrub see a completion from its NS on, and the same-flow rate bypass
       takes the rate from the held word. Calendar unit, Next-send time and
       Held flow words.
   * - M7
     - the release setting pending to 0
     - The release clears the linked flag only and writes no flow word.
       Pending, link and deferred mean nothing while the flag is clear, and
       an insertion writes all three. Calendar unit, Release engine.
   * - M8
     - the insertion queue and its hold
     - There is no separate queue. Every admitted completion owns an entry of
       the 21-entry table from admission until its flow write-back, and a
       reinsertion takes a free entry in W3. ``cal_room`` holds the intake
       unless the free entries exceed the pops in W1 to W3 that may become
       reinsertions by at least two, and a walk read is issued only under the
       same condition (D6). Units, and Calendar unit, Held flow words.
   * - M9
     - edges for the engine and the scrub
     - On a set B bank the completion read owns its phase-1 edge, then come
       the walk read, the write-back and the scrub. A scrub that has waited 15
       cycles goes ahead of the write-back, and its read holds the walk. On a
       set C bank the slot read and head write of an insertion or a
       reinsertion own their edges, then come the clear of the walked slot and
       the read-ahead. Calendar unit, Bank schedule.
   * - M10
     - the rate of a descriptor, given in Foglia-CCP ports and registers, Flow
       processing, as that of the last completion to reach the calendar
     - A completion reaches the calendar at its NS. The descriptor carries
       the rate of the flow's last NS in or before the cycle of the release
       decision (W2), also a drop's, and the next-send time of the last
       completion counted in it, unless the scrub has raised it. Calendar
       unit, Release engine.

The message model decides at NS and places insertions and reinsertions as M2,
M3, M4 and M7 give. It takes the head write and the flow write of an insertion
in one step, so in the model no walk falls between them. The pipeline model
still runs the schedule that the specification gave before these rules, with
the decision at LNK (``X`` + 25), the set B and set C writes of LNK on the edge
that ends ``X`` + 26, the rate passed at NS only to the later completions of
the flow, and the engine and the scrub on free edges only. It therefore checks
the ordered-port merges and the predecessor rules, but not M1, M2, M6 and M9
as the RTL does them.

One point follows from the schedule without a model. With one completion
every two cycles into one set B bank, the completion read takes the phase-1
edge of every frame, so the walk reads at most one flow a frame in that bank.

Bench tests
-----------

Each case below becomes a testbench run. ``X`` is the admission cycle of the
first completion, one cycle after its accepting edge when that edge ends phase
1. A completion has a gap of 0 when ``seg_len`` is 1 at a rate above 2^14.

1. Set B edge of the flow write. Two completions of flows in one set B bank
   (flows 1 and 5, or one flow twice) are admitted in ``X`` and ``X`` + 24. A
   flow write on the edge that ends ``X`` + 25 would meet the second's read.
   Check with the RTL assertion that no macro sees two accesses on one edge,
   and, for one flow, that the second builds on the first's next-send time.
2. Set C edges of two insertions. Two completions of different flows with a
   gap of 0 and ``slot_shift`` = 4 are admitted in ``X`` and ``X`` + 2, so both
   aim at one slot when ``X`` + 22 and ``X`` + 24 lie in one slot. The
   second's slot read (edge that ends ``X`` + 26) must see the first's head
   write (edge that ends ``X`` + 25). Repeat at each of the 8 frame offsets
   within a slot. Both flows must be released with that slot.
3. Merge before the pop. With ``slot_shift`` = 0, an empty calendar and a gap
   of 0, two completions of one flow are admitted in ``X`` and ``X`` + 4. The
   first links on the edge that ends ``X`` + 25, and the walk reads it in ``X``
   + 26 and ``X`` + 27, after the second's NS in ``X`` + 26. Exactly one
   descriptor with a count of 2 follows, and ``DROP_COUNT`` stays unchanged.
4. Release in the cycle of NS. As test 3 with the second admitted in ``X`` +
   6, so its NS and the release decision both fall in ``X`` + 28. With M3
   exactly one descriptor with a count of 2 follows. With the second admitted
   in ``X`` + 8 its NS finds the flag clear, and two descriptors with a count
   of 1 follow. A design that decides on the flag as fetched in ``X`` + 20
   merges into a released flow, where the segment is lost.
5. Walk against an open insertion. With ``slot_shift`` = 0 and the engine
   idle, one completion with a gap of 0 is admitted in ``X``. It is placed in
   ``X`` + 23 in slot ``P`` + 1, the pointer moves onto that slot at the end of
   ``X`` + 23, and the head write is taken at the end of ``X`` + 25. The
   descriptor's ``desc_valid`` must rise 31 or 32 cycles after the accepting
   edge, as Foglia-CCP ports and registers, Throughput and latency, gives. A
   walk that starts before the head write clears the slot without the flow,
   which is then released one calendar turn (1,024 slots) late.
6. Scrub against a completion. A flow is idle past its next-send time, and the
   scrub reads its flow word. A completion of the flow with a gap of 1,000
   reaches NS before the scrub writes. The stored next-send time must stay the
   completion's, so the flow is released no more than one slot before its NS
   plus 1,000 cycles. The scrub's position is not visible at the ports, so set
   ``scrub_shift`` = 1, let all 1,024 flows go idle, and send one such
   completion to flow ``n`` in cycle 4 ``n``. The NS of some flow then falls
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
   merged at NS and the set B read in the cycle of the first's head write.
8. Deferred flow with two segments (S1). Set ``slot_shift`` = 4, so the span
   is 1,023 x 16 = 16,368 cycles. A completion of an idle flow with a gap of
   20,000 cycles is placed at ``P`` + 1023 with ``deferred`` = 1. A second
   completion of the flow 4 cycles later with a gap of 0 merges. The walk
   reaches the flow about 16,368 cycles later with ``next_send`` still about
   3,600 cycles ahead and must place it again. Exactly one descriptor with a
   count of 2 follows, and ``desc_valid`` must not rise earlier than 16 cycles
   before the first completion's ``next_send``. The lag variant follows the
   model's trace for fault 5. Hold ``desc_ready`` low and let enough other
   flows fall due to fill the release queue and the output stage, with one
   more linked, so that the walk stops and the pointer lags about 100 slots
   (1,600 cycles). Then send the two completions with a gap of
   1,000 slots (16,000 cycles) for the first, so that the distance exceeds
   1,023 slots only because of the lag, and raise ``desc_ready``. The pointer
   catches up, because at ``slot_shift`` = 4 it can move a slot a cycle, and
   the rule before the fix released the count of 2 about 77 slots early.
9. Walk against admission on the entries (D6). Send one completion every two
   cycles, all to flows of one set B bank, while flows fall due every few
   cycles. The assertion ``a_walk_wait`` must hold throughout, and the
   completion port must take one completion every 2 + r cycles on average as
   Foglia-CCP ports and registers, Throughput and latency, gives.

The testbench run ``+test=model_cases`` holds tests 1 to 7.

Results
-------

The figures come from one run of ``make model MODEL_THREADS=2`` on the models
of commit c8d6fd3, which recorded them and is the last commit to change the
models.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``ccp_messages``
     - 3,063,456
     - 20,802,000
     - 184 s
     - pass
   * - ``ccp_pipeline``
     - 768,294
     - 1,448,404
     - 80 s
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
     - NS decides on the linked flag as fetched
     - merge into an unlinked flow
     - 4
   * - ``ccp_messages``
     - 2
     - walk starts while an insertion into its slot is open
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
   * - ``ccp_messages``
     - 5
     - walk places a flow again on pending 1, not on the deferred bit
     - segment released more than a slot before its first pending segment is
       due
     - 8
   * - ``ccp_messages``
     - 6
     - a merge clears the deferred bit
     - segment released more than a slot before its first pending segment is
       due
     - 8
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
     - 4
   * - ``ccp_pipeline``
     - 6
     - ports do not merge LNK writes into held copies
     - scrub writes a stale flow word
     - none
   * - ``ccp_pipeline``
     - 8
     - a merge clears the deferred bit
     - walk decides on another deferred bit than the last placement wrote
     - 8
   * - ``ccp_pipeline``
     - 9
     - the walk read needs three free entries beyond the reserved ones,
       admission two
     - walk waits for an entry while admission takes one
     - 9

Every fault failed with its error in one run of ``make model-selftest
MODEL_THREADS=2`` (15 passed, 0 failed). The correct models found no
counterexample, so the bench tests come from the faults. Fault 5 of the message
model is the rule before case S1 was fixed. Its shortest trace, with the
pointer one slot behind now, inserts a flow whose first segment is due 3 slots
ahead, so the distance of 4 slots lies beyond the span of 2 and the flow is
placed at the limit. A second completion with a gap of 0 merges. The pointer
catches up, reaches the flow while its first segment is still 2 slots ahead,
and releases the count of 2. This is the lag variant of bench test 8. Faults 1
and 7 of the pipeline model are the specification's schedule before M1. The two
faults that stop the ports from merging have no bench test of their own,
because the same-flow runs of case R1 in the Foglia-CCP design review check
every next-send time, and those fail without the merge.

Not checked
-----------

Both models leave out the arithmetic, the 26-bit wrap of stored times and the
argument that no stored time is 2^25 or more cycles from now. They also leave
out the release queue and its output stage, the descriptor port, commits, a
change of ``slot_shift``, resets, the memory clear and the pointer's jump to
the slot of now while the calendar is idle. The message model has a slot width
of one cycle, no cycle timing and no entry table. It checks the early-release
rule of case S1 of the Foglia-CCP design review only at 3 slots, where a
distance of 3 or 4 slots stands for one above 1,023. The pipeline model runs
the older schedule described under Decisions, has no slot words and no set C
accesses of the engine, places flows by flow number instead of by distance,
has no urgent scrub, and counts a read that the port answers as a macro
access. Neither model measures throughput or release time, so the walk's bound
of 3 cycles in a row, or 2k + 5 cycles with k open insertions
(``a_walk_wait``), and the late release of a deferred flow's first segment
are left to the testbench. Sizes beyond those given above were not run.
