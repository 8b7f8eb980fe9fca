Foglia-CCP verification
=======================

The top-level testbench ``foglia_ccp_tb`` drives ``foglia_ccp`` only at its
ports and checks every descriptor, register read and counter against a
reference model written from Foglia-CCP ports and registers and the Foglia-CCP
design specification. The model is the package ``ccp_model_pkg``. It takes each
accepted completion with its accepting edge and returns the expected
descriptors and counters. The bench has no hierarchical reference into the
design, overrides no parameter and does not depend on ``RELEASE_QUEUE_DEPTH``.

Testbench
---------

``clk`` runs at ``+period_ns``. ``axi_clk`` is toggled on every rising edge of
``clk``, so it rises on even core edges. The bench counts core cycles on the
falling edge of ``clk``, so every process reads one cycle number throughout a
rising edge. Inputs driven from tasks change 0.1 ns after an edge.
``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is 0 except in
the last phase of ``reset_both``.

The completion driver offers a queue of completion words. Each word can wait
for an absolute cycle, a distance from the previous acceptance or a distance
from the previous acceptance of its flow. A load generator keeps the queue
filled at full rate or at one completion every two cycles. It never places one
flow within four queue positions of itself and keeps each flow's gap under
1,500 cycles at its present rate, so that every run drains. It can also be
restricted to every fourth flow, which puts every flow word in one set B bank
(bank 0). The descriptor monitor drives ``desc_ready`` high, low or random,
and an AXI4-Lite master runs one write engine and one read engine.

Model
~~~~~

For each completion the model computes, bit for bit, the RTT, the filter word,
the region, the terms m and d with the reciprocal table, the rate with its
clamps, the gap and the next-send time of Foglia-CCP design specification,
Filter arithmetic, Rate arithmetic and Gap and next-send time. A completion
that finds 127 segments of its flow not yet released is counted as dropped,
and its rate becomes the expected rate of the flow's next descriptor.

The next-send time depends on ``now`` in the NS cycle, 22 cycles after
admission, and neither the frame phase nor ``now`` is visible at the ports.
After every core reset the bench therefore sends two first completions of
fresh flows, accepted an odd number of cycles apart on an idle intake, and
takes ``now`` at NS as ``next_send`` minus the gap of each. One of them is
admitted in its accepting cycle and the other one cycle later, which gives the
phase and the offset of the time count. Each later completion is admitted in
the first phase-0 cycle that is at or after its accepting edge and at least
two cycles after the previous admission, or four cycles when both are of one
flow (a hold). The room rule of the table of held flow words (``cal_room``)
can hold the intake back for a few cycles, which the ports do not show. Where
a run drives that case, the model carries an interval of admission cycles and
checks ``next_send`` against the range it gives. The interval is 16 cycles
from the steady phase of ``workload`` on, in the backlog rounds of
``drop_scrub``, in ``reinsertion`` and in ``entry_pressure``, and 64 cycles in
``single_bank``. Every other admission is checked exactly.

A flow's descriptors must split its undropped completions into consecutive
groups in acceptance order. For each descriptor the bench checks:

- the count is 1 to 127 and no larger than the flow's unreleased segments,
- the rate equals the rate of the group's last completion, or of a completion
  dropped after it,
- ``next_send`` equals that completion's next-send time, or is later but no
  later than ``now`` when the descriptor is shown (a time raised by the scrub),
- no descriptor is shown more than 2^``slot_shift`` cycles before the
  next-send time of its first segment, the time computed by the completion
  that inserted the flow,
- a count of 1 is not shown before ``next_send`` - 2^``slot_shift``,
- in phases where ``desc_ready`` is high and the engine keeps up, a
  descriptor of any count is shown no later than its ``next_send`` + 2 x
  2^``slot_shift`` + 16, its ``next_send`` being that of its last segment,
- no descriptor appears for a flow with no pending segments.

After a run drains, ``CMP_COUNT``, ``DESC_COUNT`` and ``DROP_COUNT`` must equal
the model's counts, ``MERGE_COUNT`` must equal the sum of count - 1 over the
descriptors, and ``HOLD_COUNT`` must equal the predicted holds.
``STATUS.empty`` must read 1.

Ports and resets
~~~~~~~~~~~~~~~~

The descriptor monitor checks that ``desc_valid`` stays high and ``desc_data``
stays unchanged until each transfer. The AXI monitor checks that
``s_axi_awready`` and ``s_axi_wready`` stay low from their transfer until the
response is taken, that ``s_axi_arready`` stays low until the read data is
taken, that ``s_axi_rvalid`` is high one cycle after the read address, that
``s_axi_bvalid`` is high within two cycles of the write and that responses do
not change before they are taken.

The reset windows follow from a two-stage synchronizer and one register. The
bench counts them from the cycle in which the port changes:

.. list-table::
   :header-rows: 1

   * - reset
     - port falls in cycle c, rises in cycle j
     - checked
   * - ``rst_n``
     - no completion accepted on edges c + 4 to j + 259
     - ``desc_valid`` low on edges c + 5 to j + 4, ``cmp_ready`` high by
       j + 276, ``COMMIT.busy`` 0 and ``STATUS.core_reset`` 1 in reads taken
       on edges j + 5 to j + 7 (``reset_core``)
   * - ``axi_rst_n``
     - with E and R the first ``axi_clk`` edges after the changes, every AXI
       ready low on edges E + 6 to R + 4
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` low on edges E + 8 to R + 4

With ``test_mode`` high the synchronizers are bypassed (Foglia-CCP design
specification, Reset, phase and sweep, and Resets), and the bench moves every
``rst_n`` window two cycles earlier and every ``axi_rst_n`` window two
``axi_clk`` cycles earlier.

A core reset resets the model and clears its counts on edge c + 4, and the
traffic after it is checked once a new calibration has fixed the time base.
An AXI reset returns the bench's copy of the registers to the reset values and
leaves the model's active configuration.

The commit marker is taken at the first low ``cmp_ready`` after the commit
write. Completions accepted before it use the old configuration at every
stage, and later ones the new. This needs a completion buffer that never fills
for other reasons, so commits are made only while completions are paced at one
every two cycles (the full rate of the port) or while the port is idle.

Running
-------

The sign-off command builds the bench with ``verilator --binary --timing`` and
its own models of ``ICGx1_ASAP7_75t_L``, ``fakeram_256x64`` and
``fakeram7_256x32``, and runs each plusargs entry of ``design.json``. You run
it with::

    signoff run signoff/foglia_ccp.toml --only design,bench

``+test`` takes one run or a comma-separated list. The runs of a list follow
one another in one simulation, and every run after the first starts with both
resets, so that the sign-off command's limit of twelve entries holds every run.
``reset_both`` starts from random inputs and must come first in its list. The
entries are:

.. list-table::
   :header-rows: 1

   * - entry
     - runs
   * - ``+test=workload``
     - ``workload``
   * - ``+test=same_flow``
     - ``same_flow``
   * - ``+test=commit``
     - ``commit``
   * - ``+test=drop_scrub,scrub_visit``
     - ``drop_scrub``, then ``scrub_visit``
   * - ``+test=axi,model_cases``
     - ``axi``, then ``model_cases``
   * - ``+test=reset_core,reset_axi``
     - ``reset_core``, then ``reset_axi``
   * - ``+test=reset_both``
     - ``reset_both``
   * - ``+test=narrow_slots,reinsertion``
     - ``narrow_slots``, then ``reinsertion``
   * - ``+test=entry_pressure``
     - ``entry_pressure``
   * - ``+test=slow_pending``
     - ``slow_pending``
   * - ``+test=single_bank``
     - ``single_bank``

``time_wrap`` deposits the core's time count, and the sign-off command's
design check rejects a bench that reaches inside the design. Its deposit is
therefore compiled only where the bench define ``TIME_DEPOSIT`` is set, which
the variant ``designs/foglia_ccp_wrap.json`` does, and without it the run
fails. You run it with ``make bench-wrap``, which calls::

    signoff run signoff/foglia_ccp.toml -D variant=-wrap \
        -D design=designs/foglia_ccp_wrap.json --only bench

CI runs it beside ``make test``, and ``make signoff`` runs it too.

The bench also takes ``+seed=N``, ``+watchdog=N`` (cycles from the start of
each run, 200,000 by default, 400,000 in ``slow_pending`` and 60,000 in
``model_cases``), ``+verbose`` for every model result and descriptor, and
``+trace_axi`` for every AXI cycle. Every run prints its steps as it goes and
ends with a summary, and the simulation prints ``BENCH PASS`` or
``BENCH FAIL`` last.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - drives
     - checks
   * - ``workload``
     - Slot width 0 and two gap-0 completions, one per frame phase. Then
       12,000 cycles of completions offered every cycle over flows 0 to 255
       (``MIN_RATE`` 100,000, ``ADD_STEP`` 4,000, RTTs in all regions and
       saturated). Then 512 flows due at once with ``desc_ready`` low, and
       release under full load on flows 768 to 1,023. At slot widths of 1
       and 16 cycles, two lone flows due in consecutive slots on an idle
       calendar.
     - Every result, exactly before the steady phase, the late bound in the
       steady phase, a first ``desc_valid`` 31 and 32 cycles after the
       accepting edge, the figures below, the counters. Each lone flow is
       first seen with ``desc_valid`` high when ``now`` is its slot's start
       + 6, and the second exactly one slot after the first. The trials end
       before ``now`` 1,100, and scrub visits start at multiples of
       2^``scrub_shift`` cycles of ``now`` (as ``scrub_visit`` measures), so
       at the reset ``SCRUB_SHIFT`` of 12 no visit takes the engine's edge
       during them.
   * - ``same_flow``
     - Flow 5 in 15 series, each of five completions at a distance of 4, 10,
       18, 19 or 22 cycles with other flows every two cycles between and RTTs
       that move the rate every time. Flow 7 with 10 falling RTTs, then 26 at
       a constant RTT. Pairs of one flow at distances 2 to 4 from both phases.
     - Every result exactly, at least six pairs at each distance, rate steps
       of exactly ``ADD_STEP`` for the last 8 completions of flow 7 after
       hyperactive steps, the ``HOLD_COUNT`` step of every pair.
   * - ``commit``
     - 14 commits under paced load with RTTs around ``T_HIGH``, changing every
       threshold, gain and limit, with ``T_HIGH`` and ``BETA`` together and
       registers rewritten right after each response. ``SLOT_SHIFT`` committed
       while enabled, then disabled with slow flows linked, a second
       ``SLOT_SHIFT`` while the first waits, enabled again. Then slot width 4
       cycles with eight flows whose gaps (4,259 to 5,120 cycles) exceed the
       4,096-cycle span.
     - Every result with the configuration of the marker rule,
       ``STATUS.shift_pending``, ``STATUS.empty``, the active slot width, no
       acceptance while disabled, both release bounds.
   * - ``drop_scrub``
     - ``SCRUB_SHIFT`` 1 (a pass every 2,048 cycles), rates fixed at 200,000.
       Flow 40 idle for 2,600 cycles. Flows 41 to 48 due 4,900 cycles ahead.
       64 overdue flows and 300 completions to flow 200 every four cycles
       while ``desc_ready`` is low for 4,300 cycles. Then four rounds of 300
       due flows with ``desc_ready`` low, walked under full load on flows 700
       to 1,023, so that scrub reads wait until they are urgent.
     - Flow 40 takes ``now``, the future times are not raised, flow 200
       gives one descriptor of 127 with the 127th completion's next-send
       time, ``DROP_COUNT`` is 173, the 64 flows are released within 600
       cycles of ``desc_ready`` rising, and those after the 40th descriptor
       carry a time raised by the scrub. Every result and descriptor of the
       backlog rounds.
   * - ``scrub_visit``
     - Rates fixed at 16,384 (a gap of ``seg_len`` cycles), a scrub visit
       every 64 cycles. Flows 8 to 87 due with ``desc_ready`` low for 5,600
       cycles, whose raised times give the visit schedule. Then 48 due flows
       hold the pointer, flow 160 of bank 0 is given a ``next_send`` 8 cycles
       after the start of the 64-cycle window of its visit, and flows 160 and
       164 take a completion every 4 cycles each, 127 merges and then drops,
       so that the scrub waits for the bank while drops of flow 160 reach NS.
     - The 80 flows' raised times lie on one 64-cycle grid in flow order.
       Flow 160 is released with 127 segments and a ``next_send`` raised by
       the scrub, every result and descriptor, the counters.
   * - ``slow_pending``
     - Slot width 16 cycles, ``INIT_RATE`` 9,830 (a gap of 100,000 cycles
       for 60,000 bytes). Flow 9 with two completions of 60,000 bytes, flow
       10 with one, flow 12 with three (30,000, 30,000 and 600 bytes), all
       due beyond the 1,023-slot span, and flow 11 with 6,000 bytes (625
       slots ahead) followed by 60,000.
     - One descriptor per flow with all its segments. Flows 9, 10 and 12
       are not shown before their last segment's due time less one slot, nor
       later than the late bound. Flow 11 is shown within 2 x 16 + 16 cycles
       of its first segment's due time. No release is early for the first
       segment.
   * - ``axi``
     - Every register's reset value, address before data, data before
       address, both together, back-to-back accesses, ``bready`` and
       ``rready`` held low, byte strobes, saturation of written fields,
       unmapped and read-only addresses, address bits 1:0, a read and a
       write of ``T_HIGH`` on one edge, a commit while ``COMMIT.busy`` is 1,
       then traffic.
     - Responses, read data, ``TIME`` within -2 to +4 cycles of the time
       base, and that the commit refused with SLVERR was not taken
       (``T_LOW`` 150,000 stays active with 10,000 written).
   * - ``reset_core``
     - ``rst_n`` low for 3 cycles under full load with a completion held
       valid and ``desc_ready`` random, AXI accesses during the reset, then
       38 trials with ``rst_n`` falling -4 to +33 cycles from a ``COMMIT``
       write and a ``CMP_COUNT`` read taken on the same edge. In each trial
       ``COMMIT`` and ``STATUS`` are read as soon as the core has left reset
       and the commit response has been taken.
     - The reset windows, the AXI registers kept, ``COMMIT.busy`` 0 from the
       first read after the reset (a marker in flight when the reset took
       hold is gone), counters 0 and ``STATUS.core_reset`` 1 during the
       clear, the reset configuration active, the read giving the count or
       0.
   * - ``reset_axi``
     - ``axi_rst_n`` low for 3 ``axi_clk`` cycles under full load with a
       write and a read held valid through it, 40 trials with ``axi_rst_n``
       falling -6 to +33 cycles from a ``COMMIT`` write, one with no commit,
       11 trials around a ``CMP_COUNT`` read.
     - The reset windows, the held accesses taken within four ``axi_clk``
       cycles of the end, the AXI registers at their reset values, the active
       configuration kept (the commit completes when the reset falls at or
       after the write), and the count kept.
   * - ``reset_both``
     - Random inputs for 48 cycles with no reset, then both resets for 3
       ``axi_clk`` cycles. Both under paced load with ``cmp_valid`` withdrawn
       in a quarter of the cycles, ``rst_n`` inside ``axi_rst_n``,
       ``axi_rst_n`` during the memory clear, ``rst_n`` falling as
       ``axi_rst_n`` rises. Last, both resets with ``test_mode`` high.
     - Reset values after a random start, a write held through both resets,
       every result after each reset with a reset model, the windows of
       both resets with the synchronizers bypassed.
   * - ``narrow_slots``
     - Slot width 1 cycle. 400 first completions one every two cycles with
       gaps of 100 to 1,000 cycles, every other flow with a second completion
       8 cycles after its first, so that flows are linked into slots up to
       900 apart at once. Then 40 due flows and ``desc_ready`` low for 2,600
       cycles, which holds the release pointer until its lag saturates at
       2,047 slots, with 20 flows inserted while the lag is above 1,023. Last,
       at slot width 16 cycles and ``MAX_RATE`` 32, four flows with
       ``seg_len`` 1 (a gap of 512 cycles), each followed by one with
       ``seg_len`` 32,767, 32,768, 65,535 and 65,535.
     - Every release, including the due time of its first segment, and every
       result and descriptor of the stall. For the saturated gap, one
       descriptor of 2 segments per flow within 3,000 cycles, whose
       ``next_send`` the model gives exactly. It is 2^24 - 512 cycles after
       the first time for 32,767, and ``now`` + 2^24 of the second
       completion for the other three, because the saturated gap of 2^24 - 1
       added to a base 512 cycles ahead passes the clamp.
   * - ``reinsertion``
     - Rates 100,000 to 200,000, slot width 2 cycles. Four rounds of 64 flows
       whose gaps (3,300 to 5,300 cycles) exceed the 2,048-cycle span, each
       round with 3,000 cycles of full load on flows 0 to 255. Every other
       slow flow takes a second completion 4 cycles after its first, a merge
       whose word is loaded before the insertion is placed. The slow flows
       are deferred and reinserted in bursts, which fill the table of held
       flow words.
     - Every result within the admission interval, every release against the
       early bound, the counters.
   * - ``entry_pressure``
     - Rates fixed at 100,000 and every flow in set B bank 0. 32 pairs linked
       into shared slots, the second flow at the head. Six times a backlog
       of 100 due flows with ``desc_ready`` low, then 60 units, each of one
       head flow twice at a distance of 4 cycles with a merge of a partner
       flow between, and two due flows. Write-backs wait behind the walk of
       the backlog, which fills the entry table up to its top entries.
     - Every result within the admission interval, every descriptor, the
       counters.
   * - ``model_cases``
     - The seven bench tests of the protocol models, one after the other,
       with a watchdog of 60,000 cycles. Flows 1 and 5 and flow 9 twice at a
       distance of 24 cycles. Two gap-0 flows 2 cycles apart at each of the 8
       frame offsets of a 16-cycle slot. One flow at a HIGH and then a LOW
       RTT at distances of 4 to 24 cycles. At slot width 1 cycle, one gap-0
       flow twice at distances 4 and 6 from both frame phases, and one lone
       completion from both phases. Rates pinned at 2^14 and ``SCRUB_SHIFT``
       1, every flow idle, then one completion with a gap of 1,000 cycles to
       flow ``n`` in cycle 4 ``n``.
     - Every result exactly, and for each case a line ``model case N`` that
       reads pass or FAIL. The checks are listed below.
   * - ``single_bank``
     - Full load on flows 0 to 1,020 in steps of 4, all in set B bank 0, for
       4,000 cycles, then ``desc_ready`` low for 400 cycles and high again
       under the same load for 3,000 cycles.
       Then, with rates fixed at 100,000, one completion every 8 cycles on
       the same flows with ``seg_len`` 600 (a gap of 98 cycles), twice over.
     - Over cycles 500 to 3,500 of the load, the mean completion interval
       (figure ``single_bank_interval``) at most (2 + r) / (1 -
       2^-(``scrub_shift`` + 1)) + 0.005, where r is the number of
       descriptors per completion in that window. No flow is deferred there,
       so each pop is a release, and 0.005 covers the window's edges. In the
       paced phase no slot holds more than two flows, so every release must
       keep the late bound. Every result and descriptor, the counters.
   * - ``time_wrap``
     - A bench-only deposit, which the hardware cannot do. Right after the
       memory clear the bench adds 2^26 - 2^14 to the core's time count
       (``now`` and its copy ``time_next`` in ``u_calendar``), so the 26-bit
       stored times wrap about 16,000 cycles later. Rates fixed at 100,000,
       a scrub visit every 2 cycles. 64 flows released and left idle 7,000
       cycles before the wrap, 64 flows linked with two segments due from
       about 2,200 before to 2,200 after it, full load on flows 0 to 255, then 64
       overdue flows with ``desc_ready`` low from 1,800 cycles before to
       1,800 after the wrap. After it, the 64 idle flows again and 2,000
       cycles of full load.
     - Every result and descriptor exactly against the model across the
       wrap, the late bound outside the stall, the overdue flows after the
       first 40 descriptors raised by the scrub, ``TIME`` within -2 to +4
       cycles of the time base on both sides of the wrap, the counters.

Review findings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - finding
     - covered by
   * - R1
     - ``same_flow``, where next-send times must advance by every gap at
       distances of 4 to 22 cycles.
   * - R2
     - ``workload``, at full rate on all banks, where every filter result
       reaches a checked rate.
   * - R3
     - ``drop_scrub``, with 300 completions to one linked flow.
   * - R4
     - ``workload``, through ``descriptor_interval``.
   * - R5
     - ``commit`` (gaps beyond the span) and the stalled phases of
       ``workload`` and ``drop_scrub`` (early bound on every release).
   * - R6
     - ``drop_scrub``, with flow 40 and flows 41 to 48, and ``time_wrap``
       (variant), with 64 flows idle across the 26-bit wrap.
   * - R7
     - ``workload``, through ``link_latency``. Descriptors are matched by
       flow and never by their order.
   * - R8
     - ``commit``, ``reset_axi``.
   * - R9
     - ``reset_core``, ``reset_axi``, ``reset_both``.
   * - R10, R11
     - Not bench items. The flow's floorplan and clock-tree checks and
       sign-off timing cover them.
   * - R12
     - ``same_flow``, with flow 7.
   * - Second review, case 1 (S1)
     - ``slow_pending``, and every release of every run through the model's
       check of the first segment's due time.
   * - Second review, case 2
     - ``drop_scrub``, with the 64 overdue flows, and ``time_wrap``
       (variant), with 64 overdue flows raised across the wrap.
   * - D6
     - ``single_bank``.
   * - Second review, cases 3 and 4
     - ``commit``.

Model cases
~~~~~~~~~~~

The run ``model_cases`` holds the bench tests of the calendar's protocol
models. Each case prints its number as it starts and as it ends.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - checked
   * - 1
     - The acceptance distance is 24 cycles, and flow 9's ``next_send`` after
       the pair equals the first completion's time plus the second's gap. The
       RTL assertions ``a_b_port`` and ``a_c_port`` watch the macro ports in
       this case and the next.
   * - 2
     - Both flows are released once, with count 1, and shown less than one
       slot (16 cycles) apart, in either order.
   * - 3
     - Exactly one descriptor with a count of 2 and no step of
       ``DROP_COUNT``.
   * - 4
     - 2 segments in total and no step of ``DROP_COUNT``. Two descriptors
       must be 6 cycles apart. The RTL gives one descriptor with a count of
       2, shown 31 or 32 cycles after the first acceptance, which the ports
       allow.
   * - 5
     - ``desc_valid`` rises 31 or 32 cycles after the accepting edge, as in
       ``workload``.
   * - 6
     - 1,024 descriptors, none with a ``next_send`` below the completion's
       unless raised by the scrub, and none shown more than one slot before
       its ``next_send``.
   * - 7
     - The HIGH completion lowers the rate, and the descriptor shows the LOW
       completion's rate built on it, at distances 4, 6, 10, 12, 14, 16 and
       24 cycles.

A bench copy that built case 7's expected rate on the rate before the HIGH
completion failed at every distance (``model case 7: FAIL, 7 errors``), and
``+watchdog=5000`` stops the run with ``BENCH FAIL``.

Results
-------

These are the results of the bench check in the CI run of commit a332101
(``make test``), on the RTL with the S1, D6 and D7 changes of commit c8d6fd3,
built with Verilator 5.046, assertions enabled and ``+verilator+seed+1``.
``time_wrap`` comes from the variant ``designs/foglia_ccp_wrap.json``
(``-D variant=-wrap -D design=designs/foglia_ccp_wrap.json --only bench``),
which the same CI run checks on the same RTL. The design check of that
variant fails on the deposit. The CI log gives the result of every run and
the figures of the second table, ``single_bank_interval`` rounded to 2.96.
The cycles, the wall times and the single-bank figures to four places come
from an earlier run of the bench check on the same RTL and testbench, made
in the work tree before the testbench was committed in e72a0fa (``signoff
run signoff/foglia_ccp.toml --only lock,design,bench -j 3``). Cycles of a run
in a list count from the end of the run before it and include its resets.
Wall times are Verilator's, for each simulation. No assertion fired in any
run.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - wall time (s)
     - result
   * - ``workload``
     - 19,824
     - 0.28
     - pass
   * - ``same_flow``
     - 12,712
     - 0.15
     - pass
   * - ``commit``
     - 10,584
     - 0.17
     - pass
   * - ``drop_scrub``
     - 77,980
     - 1.15
     - pass
   * - ``scrub_visit``
     - 11,524
     - one simulation with ``drop_scrub``
     - pass
   * - ``axi``
     - 3,822
     - 0.22
     - pass
   * - ``model_cases``
     - 13,424
     - one simulation with ``axi``
     - pass
   * - ``reset_core``
     - 18,718
     - 0.58
     - pass
   * - ``reset_axi``
     - 19,156
     - one simulation with ``reset_core``
     - pass
   * - ``reset_both``
     - 9,596
     - 0.16
     - pass
   * - ``narrow_slots``
     - 7,414
     - 0.30
     - pass
   * - ``reinsertion``
     - 16,816
     - one simulation with ``narrow_slots``
     - pass
   * - ``entry_pressure``
     - 8,974
     - 0.17
     - pass
   * - ``slow_pending``
     - 200,384
     - 2.64
     - pass
   * - ``single_bank``
     - 38,196
     - 0.52
     - pass
   * - ``time_wrap``
     - 21,400
     - 0.32
     - pass

The eleven simulations of the sign-off list took 6.3 s together.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - ``completion_interval``
     - 2.000
     - at most 2.0
   * - ``descriptor_interval``
     - 1.135
     - at most 2.0, and 1.82 for 0.55 descriptors a cycle
   * - ``link_latency``
     - 26
     - at most 28
   * - ``link_latency_second_cycle``
     - 27
     - acceptance in phase 1, for information
   * - ``same_flow_interval``
     - 4.0
     - at most 4.0
   * - ``single_bank_interval``
     - 2.9605, with r = 0.9605 (973 descriptors for 1,013 completions)
     - at most (2 + r) / (1 - 2^-13) + 0.005 = 2.9659

These lines of the runs show the S1 and D6 cases:

.. code-block:: text

    slow_pending: flow 9, 2 segments, first due at 100386, last due at 200136
    slow_pending: flow 11 released 2 segments at now 10390
    slow_pending: flow 10 released 1 segments at now 100390
    slow_pending: flow 12 released 3 segments at now 101270
    slow_pending: flow 9 released 2 segments at now 200134
    single_bank: completion interval 2.9605, 1013 completions, 973 descriptors, r 0.9605, bound 2.9609
    single_bank: 392 descriptors in the 1,000 cycles after desc_ready rose
    single_bank: latest release 5 cycles after next_send

Before the change, flow 9 left with both segments at ``now`` 16,742, and with
every flow in bank 0 the port took one completion every 2.90 cycles and no
descriptor was released for 3,000 cycles after the stall. No run of the list
fails now.

``single_bank`` was also run by hand from a local build of the same sources
with ``+verilator+seed+N +seed=N`` for N = 1 to 4, and it passed each time.
The interval came within 0.0006 of the bound, above it with seeds 1 and 3
(2.9693 against 2.9687, and 2.9625 against 2.9619), and the latest release of
the paced phase was 8 cycles after ``next_send``. An earlier form of the run,
written to an earlier statement of Foglia-CCP ports and registers, checked a
late bound of 3 x 2^``slot_shift`` + 16 during the full single-bank load and
failed with seeds 2 and 4 by 2 and 1 cycles. That document now gives no late
bound while a slot holds more than two flows of one bank, so the check moved
to the paced phase, where its condition holds.

The admission interval of ``workload`` was added because a run on an
earlier state of the same change showed a completion held for one frame in
the steady phase (the next-send times of later completions 2 cycles late),
which the room rule of Foglia-CCP ports and registers, Completion port,
allows. ``completion_interval`` is still checked against 2.0 there.

Mutants
~~~~~~~

On the RTL before the S1, D6 and D7 changes, the mutant check of the sign-off
command caught 27 of the 30 mutants of its draw over all modules (26 are
needed) and 19 of the 20 in control logic (14 are needed), in 324 s with
``-j 6``. On the RTL with the changes, with the runs of the results above,
``signoff run signoff/foglia_ccp.toml --only mutants -j 3`` caught 28 of the
30 mutants over all modules (one more proved equivalent and one set aside by
rule) and 20 of the 20 in control logic, in 441 s. Its draw holds the
``walk_start`` mutant, caught by ``workload``, and the ``hit_place`` mutant,
caught by ``reinsertion``, but not the scrub mutant. The runs added for the
check catch these mutants:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - mutant caught
   * - ``narrow_slots``
     - the gap saturation flag stuck at 0, and a set C address bit of bank 0
       stuck at 1
   * - ``reinsertion``
     - the slotted flag of an entry inverted, so that an insertion is written
       back before its link is known, and the placement update of entry 8
       (``hit_place``) stuck at 0, so that a merge writes back a word without
       the deferred flag
   * - ``entry_pressure``
     - the link update of a held flow word taken without a slot write, in a
       high entry of the table
   * - ``reset_core``
     - the marker age kept through a core reset
   * - ``scrub_visit``
     - bit 5 of the scrub's held ``next_send`` set by a dropped completion
   * - ``workload``, the release trials
     - ``walk_start`` inverted in the drained term

A drop writes only the rate, so a scrub write that waits for its bank while
drops of its flow reach NS must still raise a passed ``next_send`` to now. The
first mutant moves the held time 32 cycles later, which skips the write when
the time is less than 32 cycles behind now and its bit 5 is 0. ``scrub_visit``
times the visits from raised descriptors and sets that case up exactly. The
second mutant leaves a slot that held one flow a cycle late, which the release
trial at slot width 1 cycle sees as two cycles between the lone flows. The
third lets a merge of a deferred flow write back ``deferred`` = 0, so the flow
is released at its placed slot, before its first segment is due. The three
were tried by hand on copies of ``ccp_calendar.sv`` in the build folder with
the change made, and ``scrub_visit``, ``workload`` and ``reinsertion`` failed
with these lines:

.. code-block:: text

    ERROR cycle 11287: flow 160 kept next_send 10632 through the scrub visit that found it passed
    ERROR cycle 807: cycles between lone flows in consecutive slots, slot width 1, expected 1 (0x1), got 2 (0x2)
    ERROR cycle 2566 flow 516: released before its first segment is due (count 2), expected now 5442 or later, got now 2556

Two mutants survive in each draw, and no run can catch them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why it survives
   * - ``writeback_rr`` wraps to 20 instead of 0 after entry 19 (earlier
       draw), or compares with 23 instead of 19 at its wrap (this draw)
     - A round-robin start of 20 to 23 masks no request, so the pick is the
       lowest request, exactly as from a start of 0. No output changes.
   * - ``slot_read_entry`` also loaded in phase-0 cycles
     - Its readers are ``slot_write_entry``, which samples it on the same
       phase-0 edge, and the write-back request, which uses it only with
       ``slot_read_valid``, and that is high only in phase-0 cycles. No
       output changes.

Coverage
--------

Line and branch coverage is measured by the sign-off command's coverage check
on the RTL, over every entry of ``design.json`` together. You run it with::

    make coverage

which calls ``signoff run --only coverage`` into ``build/signoff/coverage``,
where ``coverage/uncovered.txt`` lists every point that no run reaches. The
specification's bar is 90% of the lines and 90% of the branches (both arms of
every ``if`` and ``?:``, every ``case`` item). The check leaves out code in
constant functions and code that constants switch off, and no exclusion is
listed. CI runs it with the other function checks.

Figures
~~~~~~~

Measured with ``signoff run signoff/foglia_ccp.toml --only coverage -j 3`` on
the eleven entries of the sign-off list (fifteen runs), on the same RTL as
the results above:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - bar
   * - lines
     - 951 of 951 (100%)
     - 90%
   * - branches
     - 460 of 461 (99.78%)
     - 90%

The check reports no figures for each module. The one branch not reached is
the ``else`` arm of ``if (walk_wait != 6'd63) walk_wait <= walk_wait + 6'd1;``
(``ccp_calendar.sv`` line 1382), the saturation of the walk's wait count at
63. The assertion ``a_walk_wait`` holds the wait to at most 3 cycles in a
row, or 2k + 5 cycles with k insertions into the slot still open, while the
entry table and the release queue have room, and no run reached the
saturation otherwise. A coverage run on an earlier state of the change also
missed a placement at or past the pointer's limit, which the present RTL
reaches.

The earlier branches that runs were extended for are still reached:

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - branch
     - behaviour
     - run
   * - ``ccp_calendar``, the clamp arms of ``ns_later_time`` and
       ``ns_later_offset``
     - a next-send time beyond ``now`` + 2^24, clamped there
     - ``narrow_slots``, flows 501 to 503
   * - ``ccp_calendar``, the saturated arms of ``lag_up``, ``limit_now`` and
       ``limit_down``
     - a release pointer 1,023, 1,024 and 2,047 slots behind
     - ``narrow_slots``, the stall
   * - ``ccp_calendar``, the scrub in ``SCRUB_READ`` while urgent and not
       granted
     - an urgent scrub read that meets a completion read of its bank
     - ``drop_scrub``, the backlog rounds, and ``scrub_visit``
   * - ``ccp_intake`` and ``ccp_regs``, the ``test_mode`` arm of the reset
       select
     - both resets with the synchronizers bypassed
     - ``reset_both``, the last phase

Physical checks of the project
------------------------------

The sign-off command judges placement, routing, timing slack, IR drop, DRC and
LVS. A few targets of the physical design lie outside its checks, and the
scripts in ``scripts/checks`` measure them on the layout once it is built. You
run all of them with::

    make own-checks

or one of them by its target name. Each check prints its figures as it runs
and ends with ``PASS`` or ``FAIL`` and the target name, followed for a failure
by the reason, and it exits non-zero when it fails. A missing database,
report or setting, an unparsed line, a tool error and a time-out are failures.
The checks read ``build/flow/final/foglia_ccp.odb`` unless you name another
database with ``CHECK_FINAL``, and keep their logs in ``build/checks/logs``.
OpenROAD runs with two threads (``CHECK_THREADS``) and one session at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - target
     - source of the target
   * - ``check-slvt``
     - SLVT cells (``*_ASAP7_75t_SL``) are at most 28% of the placed
       standard cells.
     - ``slvt_limit`` in the flow settings
   * - ``check-utilization``
     - Standard cells and macros cover 54% of the core area, within one
       point, in the floorplan database (``CHECK_START``, which holds no tap
       cells yet). Cells, taps and macros cover at most
       ``utilization_end_limit`` in the final database. Fill and decap cells
       are left out of both.
     - Foglia-CCP design specification, Floorplan, and the flow settings
   * - ``check-instances``
     - The placed instances are within 15% of 82,000 and below the
       specification's ceiling ``cells``.
     - Foglia-CCP design specification, Sizing parameter and sizes, and the
       specification's limits
   * - ``check-clocks``
     - The mean insertion delays of ``core_clk`` and ``axi_clk`` at their
       registers differ by at most 20 ps at SS and FF in both modes. Each
       macro clock pin is driven by a buffer of its own on the register
       tree. Each clock has a clock-path maximum transition in the
       constraints, and no pin of its tree, buffers, gates and clock pins
       alike, is over it at SS, TT or FF in either mode.
     - Foglia-CCP design specification, Clock trees and scan, and the mode
       constraints
   * - ``check-stage-margins``
     - The setup WNS that each stage loses to the next is at most that
       stage's ``margin(STAGE)``.
     - flow settings

Fill means the filler and decap cells, which are of LEF class CORE SPACER in
the kit. ``check-slvt`` counts the placed standard cells, so macros, tap
cells and fill are left out. ``check-instances`` counts every placed instance
except fill, so tap cells and macros are counted, as they are in the planned
size. ``check-utilization`` leaves out fill only and counts every instance,
because the cells of the floorplan database are not placed yet.

``check-clocks`` runs one OpenROAD session for each corner (SS, TT and FF)
and mode (func and shift), because a session with several corners mixes
their latencies. Clocks are propagated, and parasitics are read from the
corner's ``foglia_ccp_CORNER.spef`` in ``build/flow/final`` or,
where they are not there, in ``build/views``. A SPEF older than the database
is a failure. Where neither folder holds the files, parasitics are estimated
from placement with the clock wires on ``tree_layer``, as in the clock tree
stage, and the output says so. Each tree is traced from its port through
buffers, inverters and clock gates. The insertion delay of a clock pin is the
arrival of the rising edge there, less the time of its source edge, taken
midway between the early and the late arrival so that the derates cancel. The
script prints the minimum, mean and maximum at the register clock pins and,
separately, at the twelve macro clock pins, the skew (maximum less minimum at
the registers), and the offset between the two trees' register means. The
worst slew over every pin of each tree is printed and compared with the
clock-path maximum transition that the constraints set, as read back from
the timer. A clock without one is a failure. In the shift mode the
constraints hold the clock gates' SE pins low, so that the clock reaches the
registers behind them (Foglia-CCP integration, Timing the block at the top).

``check-stage-margins`` reads the setup WNS lines of the stage reports in
``build/flow/reports`` for synth, floorplan, place, cts, groute and route, and
prints the loss between each pair of neighbours beside the margin. The route
report is written by the repair stage on its first extraction of the routed
block, before any threshold-voltage swap, because the swaps repair setup to
global route's slack less its margin and would pass that loss by
construction. The final report (``make final-report``) times the final block
on the SPEFs of the views at SS and FF, and the check prints the swaps' gain
from the route report to it. A missing report is a failure.

You can see each check fail with::

    make own-checks-detects

It writes bad inputs into ``build/checks/cases`` and passes only where every
check fails with the expected reason:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - bad input
     - expected failure
   * - ``check-slvt``
     - a copy of the final block with every other standard cell swapped to
       its SLVT twin and 25,000 LVT buffers added
     - above the limit of 28%
   * - ``check-instances``
     - the same copy
     - off the planned size, and not below the ceiling
   * - ``check-utilization``
     - the same copy as the start database, and settings with an end limit
       of 50%
     - both the start and the end figure
   * - ``check-clocks``
     - a copy whose macro ``u_bank_a0`` is clocked from the net of
       ``u_bank_a1``, and constraints with a clock-path maximum transition of
       10 ps and 60 ps of source latency on ``axi_clk``, at SS in func; then
       a copy with both root buffers swapped to BUFx2, on the project's
       constraints at every corner and mode
     - shared macro clock net, slew over the limit, and the offset; then
       slew over the 60 ps limit
   * - ``check-stage-margins``
     - generated reports and settings with ``margin(synth)`` set to 5 ps,
       then reports with a malformed setup line
     - the synthesis loss, then the unparsed line

Two more targets judge the hand-off views against the routed block.
``make views-compare`` times the block and each delivered timing model in the
same frame, one corner a session, and fails if an input, or the check that an
output's arc is fitted for, is more than 2 ps optimistic on hold or 5 ps on
setup, if a port is missing from either side, or if a table cannot be read.
``make views-compare-detects`` passes only where it fails on a model with its
hold arcs lowered by 20 ps, one with output arcs made 20 ps later, one
without a pin, and a cut table. ``make clock-window`` turns the worst slack
between the two clocks at each corner into the skew that the clock pins can
take, and fails if that window leaves out aligned clocks or if a database or
SPEF is missing (seen with a missing SPEF folder). Both run in
``make signoff``, and the figures on ``route-05``'s views are given in
Foglia-CCP integration, Known limits.

The repair stage routes the nets that it changes with every other net's
wiring held, and it stops unless the DEF text of every held net, and of the
special nets, is the same before and after the ECO route.
``make eco-route-detects`` runs that comparison on a DEF of the routed block
three times: after clearing a net that is listed as changed, after writing a
held net again from its own text, and after moving the first point of that
held net by 36 nm. It passes only where the first two pass and the third
fails. It runs in ``make signoff``.

The repair stage also checks each spliced reroute with OpenROAD's
``check_drc`` on the 10 um tiles that the new wiring touches, since the
scratch router does not apply every rule against special wiring (finding
L12). The same tiles of the DEF before the first attempt give the markers
that were already there, and a marker found only after the splice sends its
nets into another attempt. ``make eco-route-detects`` then copies another
routed net's first segment onto the held net and expects the tiled check to
report the new marker. On ``route-09``'s routed block it reported the short
between ``_000001_`` and ``_000002_`` on M3 from 3 tiles, and on ``route-09``'s
DEFs before and after its repair round it found the 7 corner-spacing markers
that sign-off's DRC had found there, and no other new marker.

Gate-level simulations
----------------------

Two simulations of the project's own run on the block's netlist in Icarus
Verilog 13: a scan shift through every chain and a four-state reset. Both read
the netlist named by the make variable ``GATE_NETLIST``, which is the flow's
final netlist by default. While that netlist does not exist you can point the
variable at ``build/flow/stitch.v`` or ``build/flow/synth.v``. A missing
netlist, chain file or kit model, a compile error, a time-out (``GATE_TIMEOUT``,
1,800 s by default) or a run without its closing ``PASS`` line fails the target.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - runs
   * - ``make scan-sim``
     - the chain trace and the shift simulation
   * - ``make scan-sim-detects``
     - ``scan-sim`` on a copy of the netlist with two broken chains, which
       must fail with the expected messages
   * - ``make xsim``
     - the reset simulation
   * - ``make xsim-detects``
     - ``xsim`` on a copy of the netlist whose core reset synchronizer gives
       X, which must fail with the expected messages

The kit has Verilog models for its RVT cells only, so a wrapper generated at
build time maps each LVT and SLVT cell of the netlist onto the RVT model of
the same function. The SRAM macros are replaced by stubs with their LEF pins. A
stub's write replaces the word, its read shows the word from before the edge,
and its read data is unknown after an edge with ``ce_in`` low. Every gate has
zero delay, except that flip-flop, latch and macro outputs change 20 ps after
the clock edge. The delay keeps a register on a deeper branch of the clock
tree from taking data launched on the same edge, whatever order the simulator
evaluates events in. No timing check is run, since setup and hold are left to
static timing analysis.

Scan shift
~~~~~~~~~~

When the flow stitches the chains it writes a chain file, which lists each
chain's flip-flops and lock-up latches in shift order with its length in
flip-flops and its number of inversions. Before the simulation, a trace
follows each ``scan_out`` back through buffers, inverters, the ``SI`` pins of
the scan flip-flops and the ``D`` pins of the lock-up latches to an input
port. It compares the result with the chain file (the ``scan_in`` port, the
number of flip-flops, the parity of the inversions and the order of the cells)
and fails if a scan flip-flop is on no chain.

The simulation holds ``scan_en`` and ``test_mode`` high, drives ``clk`` and
``axi_clk`` from one clock and keeps both resets low. It shifts 2L + 48 cycles
into the eight ``scan_in`` inputs, where L is the longest chain: a 24-bit
marker, different for each chain, then runs of 1 to 16 equal bits of random
length. The runs toggle the flip-flops about a quarter as often as random
bits, which cut the simulation of the stitched netlist from 11 minutes to
under 4, and their random lengths leave no period that a reordered chain
could match. From cycle L of a chain of L flip-flops on, ``scan_out`` must
equal the input of L cycles earlier, inverted when the chain has an odd
number of inversions. An unknown output counts as wrong. Each chain's line
gives the bits checked and the cycle in which the marker came out, which is
the chain's length as simulated.

Four-state reset
~~~~~~~~~~~~~~~~

Every flip-flop, latch and macro word starts unknown. ``scan_en``,
``test_mode`` and every valid input are low, and ``desc_ready``,
``s_axi_bready`` and ``s_axi_rready`` are high. Both resets are held low for 16
``clk`` cycles (8 ``axi_clk`` cycles, against the minimum of 4 in Foglia-CCP
ports and registers, Resets) and released together. The run goes on for 400
cycles, past the 256-cycle memory clear, then writes ``T_LOW`` with its reset
value and reads ``STATUS``. The outputs are sampled on every falling edge of
``clk`` from the release to the end.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - output
     - must be 0 or 1
   * - ``cmp_ready``, ``desc_valid``, ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - in every cycle
   * - ``s_axi_bresp``
     - while ``s_axi_bvalid`` is high
   * - ``s_axi_rresp``, ``s_axi_rdata``
     - while ``s_axi_rvalid`` is high
   * - ``desc_data``
     - while ``desc_valid`` is high

``scan_out`` and data outside its valid are not checked, because pipeline data
registers have no reset. ``cmp_ready`` must also have risen by the end. The run
prints for each control output the first cycle in which it is known and the
first in which it is high.

Gate-level results
~~~~~~~~~~~~~~~~~~

These runs were made on netlists of ``route-01`` (commit 14c44df, the RTL
before commit c8d6fd3), whose chains were stitched before the clock tree.
That run made no final netlist, so ``GATE_NETLIST`` named three earlier
netlists of the flow: the synthesized one, the stitched one, and one written
with ``write_verilog`` from the clock-tree database, which has the clock
buffers and the buffers added by repair. Times are wall times of the make
target on the shared machine, with Icarus Verilog 13.0.

The final netlist of ``route-04``, also of the RTL before commit c8d6fd3,
passed ``scan-sim`` (8 chains of 945 flip-flops) and ``xsim`` in
``rebuild-01``. The final netlist of ``route-05``, the block of release 1.0,
passed ``scan-sim`` (six chains of 964 and two of 963 flip-flops, each
marker after its length) and ``xsim`` (every control output known from
cycle 16 to cycle 428) in ``make signoff`` at commit 47090bd, and the
sign-off run's gate-level bench passed 22 of 22 items on it in
``signoff-06``. The final netlist of ``route-11``, the block of release
1.1, passed ``scan-sim`` (the same chain lengths, each marker after its
length) and ``xsim`` (every control output known from cycle 16 to cycle 428)
in ``signoff-07``, and the sign-off run's gate-level bench passed 22 of 22
items on it there.

.. list-table::
   :header-rows: 1

   * - netlist
     - instances
     - target
     - wall time
     - result
   * - stitched
     - 81,682
     - ``scan-sim``
     - 4 min 17 s
     - pass
   * - stitched
     - 81,682
     - ``xsim``
     - 47 s
     - pass
   * - after the clock tree
     - 88,582
     - ``scan-sim``
     - 4 min 7 s to 5 min 2 s
     - pass
   * - after the clock tree
     - 88,582
     - ``xsim``
     - 43 s to 45 s
     - pass
   * - synthesized
     - 77,579
     - ``xsim``
     - 43 s
     - pass

Every chain's marker came out after exactly its length in the chain file
(946 or 945 cycles), and 994 or 995 bits were checked on each. After the clock
tree the trace passes 281 to 611 buffers on each chain and no inverter. A run
on the same netlist with the 20 ps output delay left out also passed.

The reset run gave the same cycles on all three netlists. Cycles are counted on
the falling edges of ``clk`` from 0, and the resets are released in cycle 16.

.. list-table::
   :header-rows: 1

   * - output
     - known from cycle
     - first high in cycle
   * - ``cmp_ready``
     - 2
     - 274
   * - ``desc_valid``
     - 3
     - never
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 4
     - 22
   * - ``s_axi_bvalid``
     - 6
     - 420, the write
   * - ``s_axi_rvalid``
     - 0
     - 426, the read

``cmp_ready`` rises 258 cycles after the release, after the memory clear. The
write returned OKAY and ``STATUS`` read 0x403 (``enable`` 1, ``empty`` 1,
``slot_shift`` 4) with OKAY.

Both checks were seen to fail. For ``scan-sim-detects`` the generator swaps
the ``SI`` pins of flip-flops 100 and 400 of chain 2 and ties the ``SI`` pin
of flip-flop 300 of chain 5 to 0. The trace reports chain 2 with 646
flip-flops against 946 and chain 5 as tied to a constant. In the simulation,
chain 2 has 441 of 994 bits wrong with its marker after 646 cycles, chain 5 has
464 of 995 bits wrong and no marker, and the other six chains pass. For
``xsim-detects`` the generator ties the ``D`` pin of the core reset
synchronizer's output flip-flop to X. ``cmp_ready`` and ``desc_valid`` are
then X in every cycle from the release, ``STATUS`` reads 0x00000x0x, and the
run ends with 827 errors. A missing netlist or chain file and a
``GATE_TIMEOUT`` shorter than the compile or the run each failed the target
with its own message.

What is not covered
-------------------

- The saturated gap is seen only through a descriptor of two segments whose
  first segment is due 512 cycles ahead, because a flow due 2^24 cycles
  ahead is deferred and would be released only after 2^24 cycles.
- The 26-bit wrap is reached only in ``time_wrap``, through a deposit of the
  time count that the sign-off list cannot hold, so it runs outside the
  sign-off bench check and outside its coverage, gate-level and mutant runs.
  No flow is idle for 2^25 cycles in any run, so R6 and the second-review
  case 2 are checked through what the scrub writes within a run.
- With every flow in one bank, the late bound is checked only while no slot
  holds more than two flows, because Foglia-CCP ports and registers gives no
  bound beyond that.
- The late release bound is checked at slot widths of 4 and 16 cycles. At
  2-cycle slots under one completion every two cycles, releases were seen up
  to 42 cycles late, and at 1-cycle slots the release pointer fell further
  behind even at one completion every eight cycles. Foglia-CCP ports and
  registers, Observable rules, gives the late bound only while the engine
  keeps up and gives no release rate for these widths.
- Commits are not made while completions are offered every cycle, because the
  marker is found from ``cmp_ready``.
- The model gives a descriptor the rate of a completion dropped after its
  group, but the drop runs keep rates fixed, so that rule is not exercised.
- The second-review case 2 check assumes at most 40 descriptors already
  formed when ``desc_ready`` falls, which holds for any release queue of 8 to
  32 entries.
- ``TIME`` is checked within a window because the cycle in which the AXI side
  samples it is not specified.
- The bench runs do not exercise scan shift or ``scan_out``, and
  ``test_mode`` only through its reset bypass. The runs are functional and
  Verilator simulates two states, so scan shift and unknown values after
  reset are left to the gate-level simulations above and to the gate-level
  runs of the sign-off command.
