Foglia-CCP design review
========================

The first design of Foglia-CCP was reviewed before design work by reading it
against the requirements and working concrete cases through it. Each finding
below has a failing case, and the design was changed as its fix says. A second
reading added the cases S1 to S4, and the findings D1 to D7 came up while the
specification was written and the block was laid out.

The RTL change after the first layout pass (the fixes of S1, D6 and D7) was
reviewed in the same way, from the requirements and the changed specification
alone. Its findings are E1 to E6. L1 to L17 came up in the layout flow's own
results. Each row names the testbench run (``+test=``) or the flow check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A flow with completions every 4 cycles, gap 100 and a stored next-send
       time of 10,000. Each follower reads the flow word before its
       predecessor writes it back at LNK, so all compute 10,100 and ten
       segments advance the time by two gaps.
     - The gap travels down the pipeline and NS adds it to the newest flow
       word, which the ordered B port holds and merges.
     - ``same_flow`` (distances 4, 10, 18, 19 and 22 cycles against the
       model)
   * - R2
     - high
     - Flows 1 and 5 share bank A1. Admitted 4 cycles apart, the read of one
       and the write-back of the other fall on one edge of a single-port
       macro.
     - Admission in phase 0 only, reads and write-backs in fixed, opposite
       phases, and a hold for a flow admitted in the previous frame.
     - ``workload`` (every filter result checked) and the RTL assertions on
       every bank
   * - R3
     - high
     - A 4-bit pending count at a slot width of 128 cycles and one completion
       every 4 cycles loses 17 of 32 segments a visit, while the next-send
       time still advances for all of them.
     - Pending is 8 bits. A completion at 255 is dropped, counted, and leaves
       the next-send time alone.
     - ``drop_scrub`` (more than 255 completions to one linked flow)
   * - R4
     - high
     - Pops once every two cycles plus a two-cycle slot read give 0.485
       descriptors a cycle at a slot width of 64, below the 0.5 needed.
     - The engine walks a chain at up to one flow a cycle and reads the next
       slot word ahead.
     - ``workload`` (``descriptor_interval`` under backlog)
   * - R5
     - high
     - Only the gap was clamped. Five merges take the next-send time
       100,000 cycles ahead, beyond the calendar span of 65,536, and the flow
       lands in a slot a whole span early.
     - Slots are placed relative to the release pointer within 1 to 1,023
       slots, and a popped flow with one pending segment that is not yet due
       is inserted again.
     - ``commit`` (gaps beyond the span at 16-cycle slots) and ``workload``
       (a long ``desc_ready`` stall)
   * - R6
     - high
     - A 30-bit next-send time wraps after 1.29 s, so a flow idle for 1.0 s
       sees its old time as 0.29 s ahead.
     - 26-bit times compared as signed differences, clamped to 2^24 ahead,
       and a scrub that raises every passed time.
     - ``drop_scrub`` (a flow idle past a full scrub pass). The 2^25-cycle
       wrap itself is too long to simulate.
   * - R7
     - high
     - Linking at the old tail needs a read-modify-write without a write
       mask, and up to 30% of links land after cycle 28.
     - Insertion at the slot head, with the link carried in the new flow's own
       write. Order within a slot is free.
     - ``workload`` (``link_latency``)
   * - R8
     - high
     - The core read the AXI registers directly. An AXI reset alone changes
       ``slot_shift`` under a running calendar, and a threshold written
       between NRM and BETA mixes two settings.
     - The core works from its own copy, loaded by a core reset and by a
       commit. An AXI reset leaves it.
     - ``commit``, ``reset_axi``
   * - R9
     - medium
     - A registered ready output still shows 1 on the edge at which its logic
       is reset, so a transfer is accepted and lost.
     - Ready outputs fall one cycle before the logic enters reset.
     - ``reset_core``, ``reset_axi`` and ``reset_both`` (each reset at its
       minimum length with valid held high)
   * - R10
     - high
     - 7,500 scan flip-flops alone take 2,734 um2, so the planned core would
       sit at 60 to 62% utilization, not 54%.
     - The outline is derived from the area measured at synthesis.
     - the floorplan check in CI
   * - R11
     - high
     - A north-row macro at R0 has its clock pin 42 um from the band, with
       about 100 ps of clock slew and 90 ps of hold padding on each input.
     - The north row is mirrored about the x axis, and every macro clock pin
       hangs on the register tree with its own buffer.
     - the floorplan check in CI, and the clock-slew script and sign-off
       timing once routed
   * - R12
     - medium
     - An RTT difference in integer nanoseconds with a shift of 3 has a fixed
       point at -1 on a flat RTT, so hyperactive increase runs on every
       completion.
     - Fraction bits in the EWMA, and see D3.
     - ``same_flow`` (a constant RTT settles to additive increase)
   * - S1
     - high
     - At a slot shift of 4, a flow with a gap of about 100,000 cycles takes
       two completions 4 cycles apart. It is placed at the limit and popped at
       about cycle 16,368 with two pending segments, so both are released
       about 84,000 cycles early.
     - Pending narrows to 7 bits (up to 127 segments, enough for R3 up to a
       slot width of 508 cycles), and bit 7 of the flow word becomes
       ``deferred``. A flow whose slot distance is above 1,023 is placed at
       P + 1023 with ``deferred`` set, and the walk reinserts a deferred flow
       that is more than a slot from due, whatever its count. Fixed in the RTL
       after the first layout pass.
     - ``slow_pending``, a run of the main testbench
   * - S2
     - high
     - A linked flow due at N while ``desc_ready`` is low for 50 ms (41.5
       million cycles) is skipped by a scrub of unlinked flows, so its time
       wraps and it is reinserted for about 31 ms instead of released.
     - The scrub visits every flow, linked or not, through the ordered B
       port, also while the descriptor port is stalled.
     - ``drop_scrub`` (a full scrub pass under a stall). The wrap itself is
       too long to simulate.
   * - S3
     - high
     - Once taken, ``enable`` can never be cleared, because it was taken only
       while the pacer was disabled, so ``slot_shift`` can never change again.
     - ``enable`` is taken at every commit. Only ``slot_shift`` waits for a
       disabled, empty pacer.
     - ``commit``
   * - S4
     - high
     - A commit loaded every field at one frame boundary, so a completion past
       NRM read the old ``T_HIGH`` and the new beta.
     - The commit is a marker frame in the pipeline, and each stage loads its
       fields as the marker passes.
     - ``commit``
   * - D1
     - high
     - A marker admitted while completions wait in the intake buffer would
       overtake them, and a disabling commit would then strand them.
     - The intake lowers ``cmp_ready`` and admits the buffer before the
       marker.
     - ``commit``
   * - D2
     - medium
     - A completion dropped at 255 pending segments still passed its rate to
       a close follower through the pipeline bypass, while the stored rate
       stayed old, so the rate depended on the distance.
     - A dropped completion writes its rate. Only the segment is lost.
     - ``drop_scrub`` (the burst of R3 checks every rate)
   * - D3
     - medium
     - With 4 fraction bits and an arithmetic shift, the EWMA of a flat RTT
       still settles at -1 to -(2^shift - 1) units, which is negative.
     - The gradient is zero inside a dead band of 1 ns, wider than the
       shift's rounding error for shifts up to 4.
     - ``same_flow`` (the constant-RTT flow of R12)
   * - D4
     - low
     - A transfer accepted on the edge before a reset takes hold enters the
       pipeline and is then cleared.
     - Stated in Foglia-CCP ports and registers as a transfer discarded with
       the logic.
     - ``reset_core``, ``reset_axi``, ``reset_both``
   * - D5
     - medium
     - A commit written while the core is in reset could be seen by the core
       as soon as it leaves reset, or an AXI reset could flip the request
       toggle and start a commit of the reset values.
     - While either domain is in reset the core's copy of the toggle follows
       the AXI side, so a reset starts no commit.
     - ``reset_core``, ``reset_axi``, ``reset_both``
   * - D6
     - high
     - Every flow in one set B bank at one completion every two cycles. Each
       completion takes a read and a write-back in that bank, admissions take
       the last free entry of the in-flight table while the release walk waits
       for two, so the walk does not restart while the load lasts. The port
       takes one completion every 2.9 cycles, and after a 400-cycle stall
       single-segment flows leave up to about 3,000 cycles late.
     - The in-flight table has a 21st entry, and admission keeps two entries
       beyond the walk's reservations, the two that a walk read needs. So the
       walk waits for an entry only while admission waits too. The walk waits
       at most 3 cycles in a row for a read, and at most 2k + 5 cycles from the
       pointer's arrival with k open insertions into the slot (assertion
       ``a_walk_wait``). Fixed in the RTL after the first layout pass.
     - ``single_bank``, a run of the main testbench (the completion period
       and the lateness that Foglia-CCP ports and registers states for one
       bank)
   * - D7
     - low
     - The first design's port rule has every input go straight into a
       flip-flop, but ``desc_ready`` also decides the release queue's pop and
       count in the cycle it is sampled. Under the valid and ready rule a descriptor is
       taken on each edge where both are high, so the output register must
       load the next descriptor on that same edge, and ``desc_ready`` has to
       steer it. A flip-flop on ``desc_ready`` alone would show the last
       descriptor twice.
     - A two-entry output stage, the descriptor register and a spare behind
       it. The queue refills the stage from registered state, and
       ``desc_ready`` only steers the two registers' enables and valid bits.
       The rate of one descriptor a cycle and every latency at the ports are
       unchanged. Fixed in the RTL after the first layout pass.
     - ``workload`` (release under full load with ``desc_ready`` toggling),
       the port budgets in the sign-off timing
   * - E1
     - medium
     - The walk's wait bound and the release cycle T + 5 left out the wait for
       an open insertion's flow write-back, which ranks below walk reads. At
       ``slot_shift`` 0, with seven deferred flows of bank 0 walked just
       before T, an insertion accepted 32 cycles before T was written back at
       T + 1, and ``desc_valid`` rose at T + 6 or later with every stated
       condition met.
     - The walk of a slot starts once the head writes into it are taken, and
       W1 takes the link from the held flow word. Slot reads into the slot at
       the pointer go first. T + 5 is stated as the earliest edge, with the
       waits that can follow it.
     - ``workload`` (the release trials against the pointer) and the
       assertion ``a_walk_wait`` in every run
   * - E2
     - medium
     - The one-bank completion period left out the scrub, which takes a read
       and a write of the bank every 4 x 2^scrub_shift cycles, and counted a
       reinsertion as one access (it is a read and a write). At
       ``scrub_shift`` 4 the port falls to one completion every 4.27 cycles
       during a catch-up, against the stated floor of 4.
     - The period is (2 + r_release + 2 r_reinsert) / (1 - 2^-(scrub_shift +
       1)) cycles, and the floor of 4 cycles is dropped.
     - ``single_bank``
   * - E3
     - medium
     - The lateness bound of a deferred flow was false with a lagging pointer.
       After a 20,000-cycle ``desc_ready`` stall at ``slot_shift`` 4 (lag
       1,250 slots), a flow due 10 cycles ahead is deferred and leaves at
       least 1,018 cycles late with a count of 1, against a bound of 0.
     - Deferral counts slots. The bound is the last segment's time less the
       first's, plus the count-1 lateness, while the pointer lags by at most
       one slot. A flow deferred by the lag can leave 1,023 slots late or
       more.
     - ``slow_pending`` without lag. The lagging case is checked by the
       message model (no early release), and its lateness is not simulated.
   * - E4
     - low
     - With 127 pending segments, a due flow that takes a completion every 4
       cycles through a 600-cycle ``desc_ready`` stall drops about 23
       completions, while the port description said that a stall loses
       nothing.
     - The port description says that no descriptor is lost, and that a
       completion that finds 127 pending segments is dropped and counted.
     - ``drop_scrub`` (127 pending and ``DROP_COUNT``)
   * - E5
     - low
     - The placement rule, the walk's decision and the one-bank figures were
       stated twice, and one sentence disagreed with the decision at
       ``next_send`` - ``now`` = 2^slot_shift exactly.
     - Each rule is stated once, and the disagreeing sentence is gone.
     - none needed, since the rules are checked by the runs above
   * - E6
     - low
     - The freeze paragraph named no commit after the change.
     - The specification names the commit of the change.
     - none needed
   * - L1
     - medium
     - The worst clock-pin slew of ``signoff-04`` was 59.6 ps at TT against
       the sign-off limit of 60 ps, and 67.7 ps at SS, at
       ``u_regs.axi_rst_n_sync`` on an AXI leaf whose BUFx12 drove 13 loads
       spread over 147 um.
     - The tree stage upsizes or splits every leaf whose register or clock
       gate pins exceed 45 ps at SS on the placement estimate, which aims at
       54 ps at TT after routing, a tenth under the limit.
     - the sign-off clock slew check at TT (43.7 ps on ``signoff-06``), and
       ``make check-clocks``
   * - L2
     - medium
     - The layer RC fit of ``rcfit-03`` fitted per-net capacitance while the
       check is on path delay, and 12 of the 500 worst paths were estimated
       5% to 9% high after global route.
     - ``rcfit-04`` fits capacitance on the global-route wire, weighted to the
       nets of the worst paths, and the check gives the global-routed cells
       the routed block's masters. Ten paths over M6 above ``u_bank_b0``
       still miss.
     - ``make rc-check`` on the sign-off run, which fails on ``signoff-06``
       with 30 of 500 (open). The per-cut via fit of ``rcfit-06`` is not
       in the release flow.
   * - L3
     - medium
     - The global-route stage's margin of 30 ps was less than the estimate
       error that the RC check allows (5% of a path of about 1.17 ns), and
       ``route-04`` lost 33.6 ps there.
     - Each margin of the release is the loss that ``route-04`` measured
       with a quarter added, or the bound of its cause where that is larger
       (commit a332101): 25 ps after synthesis, 215 ps after the floorplan,
       75 ps after placement, 60 ps after the clock tree and 60 ps after
       global route. ``route-05`` then lost 68.7 ps after the clock tree.
       The margins of ``route-06``, derived from both runs, missed after
       placement, where the tree clocks the entry gates ahead of their
       launching registers. Timing that lead before the tree is not in the
       release flow.
     - ``make check-stage-margins`` on the sign-off run, which fails on
       ``signoff-06`` (open)
   * - L4
     - high
     - On ``route-08``, ``scan_in[6]`` into ``u_calendar.entry_flow[143]``,
       the head of chain 6, had +20.6 ps of hold at SS after global route
       and -18.5 ps on the extracted block. The global-route estimate
       clocks every pin 36 to 47 ps late at SS, because it overestimates
       the clock nets' wire capacitance (the nets with the tree's
       non-default rule extract at 0.615 of it), and the error differs
       between the port budgets' reference register and a chain head.
     - Hold is repaired by path class after the tree and at global route:
       shift paths within one leaf to 16 ps, every other path to 25 ps and
       the scan inputs to 50 ps, each 10 ps plus the loss that 99% of the
       class showed (``hold-01``). The repair stage keeps its hold
       insertion as a fallback. The estimate itself is not corrected.
     - the repair stage's hold count and ``signoff run`` hold at every
       corner on the sign-off run; ``hold-01``
   * - L5
     - high
     - The repair stage's reroute of the 17 nets of 9 hold buffers on
       ``route-08`` sent the router over the whole block (559 violations
       after a 34 min first pass), as ``route-06``'s guide-clearing reroute
       had done, so a metal ECO took hours.
     - Changed nets are routed in a scratch session from the block's DEF
       in which every other net is special wiring, and their wiring is
       spliced back. Every held net's wiring is compared before and after.
       ``eco-01`` routed the 17 nets with no violation in 316.6 s.
     - ``make eco-route-detects`` (a moved wire on one held net fails the
       comparison), and ``eco-01``
   * - L6
     - medium
     - Detailed routing took 3 h 53 min on ``route-08`` beside CI and other
       runs, against 1 h 30 min on an idle machine for release 1.0's
       commit. Passes 5 to 7 spent 49 min on the same 12 to 13 spacing and
       short markers on M2 to M6, which only the stubborn-tiles pass
       cleared.
     - Detailed routing runs alone on the machine, and the route stage
       writes each pass's markers, so that their place is recorded. The
       cause of the stubborn markers is not yet removed.
     - the route stage's record of the sign-off run
   * - L7
     - medium
     - Global route charges M6 over the set B macros the layer's full
       capacitance, and about half of it extracts there, so 11 of the 500
       worst paths of ``route-08`` missed the 5% RC check on that layer
       alone.
     - Global route puts M6 obstructions over ``u_bank_b0`` to
       ``u_bank_b3``, which detailed routing keeps (``rcfit-07``: no
       overflow, 0.6 ps of setup after repair). Moving the set B pins
       would have put macro pins into the gap that the floorplan keeps
       free between sets A and B.
     - ``make rc-check`` on the sign-off run
   * - L8
     - medium
     - The margins of release 1.0 were derived from ``route-04`` and
       ``route-05``, before the gate lead was timed. On ``route-07`` the
       floorplan stage gained 40.1 ps against a margin of 195 ps, and the
       repair stage repaired setup to global route's slack less its margin,
       so the last loss passed by construction.
     - The margins are derived from ``route-08``'s losses (420 ps in all,
       then 405 ps), and the check reads the routed block on the repair
       stage's first extraction, before any swap, with the swaps' gain
       beside it.
     - ``make check-stage-margins`` on the sign-off run
   * - L9
     - high
     - Global route wrote the layer fit's per-cut via resistance into the
       database's technology (V3 at 61.4 ohm against the kit's 17.2), and
       OpenRCX reads via resistance from there, so every block after
       ``rcfit-06`` was extracted with 2.4 to 5.5 times the kit's values on
       V2 to V6. ``route-08`` read +10.0 ps of setup at SS where the kit's
       values give +70.0 ps.
     - Global route puts the platform's values back before it saves, and
       the repair stage's and the views' extractions set them again.
     - ``rcfit-07``, and the views' extraction on the sign-off run
   * - L10
     - medium
     - The trunk of the clock trees read 90.7 ps of slew at SS on the input
       of ``u_bank_a0``'s clock buffer, 85.3 ps on ``clkbuf_0_axi_clk/A``
       and 82.3 ps at FF on a branch of ``u_calendar.fetch_gclk`` in release
       1.0, against the 60 ps that sign-off allows at the clock pins at TT.
       The tree stage held only register and gate clock pins to a target,
       and the long nets above the leaves set the slew (the FF figure is
       the net's, the same SPEF at every corner).
     - The constraints set a clock-path limit of 60 ps, and the tree stage
       repairs every tree net to 38 ps on trunk pins and 45 ps on sinks on
       the placement estimate, with repeaters on each port's wire to its
       root (``clock-01``: 2 of 51 pins left over 60 ps at SS on the
       estimate, for 113 ps more core insertion).
     - ``make check-clocks`` at SS, TT and FF in both modes on the sign-off
       run
   * - L11
     - high
     - On ``route-09``'s extracted block, ``tree_level_18473_split_1/A`` had
       81.1 ps of clock slew at SS and 75.6 ps at TT, against the 60 ps
       limit. The tree stage had left its net, 83 um from a BUFx12 to its
       one load, at 44.4 ps on the placement estimate, over the 38 ps
       target, because a net with one load could be neither split nor given
       a level, and the stage only reported it.
     - A net over its target with one load more than 30 um away
       (``tree_cut_length``) is cut at its middle by a repeater. On
       ``route-10``'s placement the stage cut two such nets (77.2 and
       83.0 um) and left every trunk pin within 38 ps on the estimate.
     - ``make check-clocks`` at SS, TT and FF in both modes on ``route-10``
   * - L12
     - high
     - ``route-09``'s sign-off run failed routing and DRC on 7 corner-spacing
       markers on M2 and M3 (M2.S.6, M3.S.6). Each is between a net that
       the repair stage had rerouted in its scratch session and a held
       net. The scratch router sees the held nets as special wiring and
       did not report these markers. OpenROAD's ``check_drc`` on the
       repaired block finds all 7 (17 corner-spacing markers in a 35 x 45 um
       box, against 10 before the repair).
     - Every spliced round is checked by ``check_drc`` on the 10 um tiles
       that the rerouted wiring touches, in two sessions for each DEF, against
       the same tiles of the block before the first round; a new marker adds
       its nets to the rerouted ones, up to three attempts. One check of the
       whole box had taken 9.7 GB for 35 x 45 um, and 45 GB (killed) for the
       box of the 20 rerouted nets; a 10 um tile takes 1.8 GB. On
       ``route-09``'s DEFs before and after its repair the tiled check found
       exactly the 7 markers (37 tiles, 216 markers before, 223 after, 510 s).
     - the tiled check on ``route-09``'s DEFs, and the sign-off run's routing
       and DRC on ``route-10``
   * - L13
     - medium
     - On ``route-09`` all 38 markers that detailed routing left after 9
       passes lay within 1.5 um of the set B pin edges, and passes 6 to 8
       took 68 min. The M6 obstruction over the set B macros (L7) reached
       the pin edge, so the pins' nets had to leave the 6.5 um channel
       between two macros on M4 and M5, past the macros' supply strips.
     - Each obstruction stops 2.16 um short of the macro's pin edge, the
       side of its clock pin. On ``route-10`` detailed routing then left 2
       markers after 9 passes (2 h 6 min), both M6 wires at an obstruction's
       new edge. The obstructions draw no shape, so the repair stage removes
       them and drops the markers that name only an obstruction and one net.
     - the route stage's record of ``route-10``
   * - L14
     - medium
     - ``rc-check`` on ``route-09`` with the layer RC of ``rcfit-07`` left 3
       of 500 paths beyond 5%, all low (mean -1.94%), where the same file
       read route-08 high (mean +1.02%). The fit was made on a block whose
       M6 crossed the set B macros, and ``route-09`` has none there.
     - ``rcfit-08`` is fitted on ``route-09`` (in-sample: 2 of 500 beyond
       5%, mean -0.21%) and is the flow's layer RC for ``route-10``.
     - ``make rc-check`` on ``route-10``, a block that the fit did not see
   * - L15
     - high
     - ``route-10``'s sign-off run failed the port registers' clock arrival
       at SS: 30 of the 329 ``core_clk`` port registers clocked up to
       63.7 ps before their mean, against 60.2 ps (5% of the period). They
       hang on the four leaves under ``clkbuf_0_u_intake.tail_clk_split``, a
       buffer that the tree stage had split off the tail gate's root net,
       which clock 10 to 20 ps before the gate's other leaves. No stage
       measures the port registers' spread.
     - The repair stage puts a BUFx2 in front of that buffer
       (``eco_skew.tcl``), placed with every other cell locked and routed
       with every other wire held; on ``route-10``'s extraction it delays
       the four leaves by 17.9 ps at SS. The tree stage itself still does
       not hold the port registers to the window.
     - the sign-off run's clocks check on ``route-11`` (``signoff-07``:
       59.4 ps at SS, 0 of 329 over)
   * - L16
     - medium
     - ``rebuild-02`` ran ``make signoff`` at the release 1.1 commit from an
       empty build folder. Every database to the stitched block had the
       hash of release 1.1's, but the cts stage's database differed in the
       orientation of four buffers: ``optimize_mirroring`` had mirrored the
       other buffer of two pairs of split tree buffers stacked in adjacent
       rows on one net, where either gains the same wirelength. Global
       route and every stage after it then differed from ``route-10``'s.
       A third run of the same stage on the same input repeated release
       1.1's database. Within a stage that has run the multithreaded
       repairs, the tool breaks such ties in an order that changes from run
       to run; ``rebuild-01`` (release 1.0's flow, without split buffers)
       had repeated to the bit.
     - Placement and the cts stage mirror in a child OpenROAD session that
       only reads the stage's block (``mirror.tcl``), and take each cell's
       orientation from its list. Two runs of the changed cts stage wrote
       the same database, and ``route-12``, from an empty build folder on
       another machine, wrote the same placement and cts databases again.
       Release 1.1 does not carry the change.
     - ``mirror-01``, ``route-12``
   * - L17
     - high
     - In ``rebuild-02`` detailed routing left 6 markers on 3 signal nets.
       The repair stage rerouted them cleanly in its scratch session, but
       each splice gave new corner-spacing markers with held nets (3, then
       8, then 30), and the stage stopped after 3 rounds with 3 markers on
       62 nets. ``route-10``'s first repair stage showed the same cascade.
       A block whose detailed route leaves real markers does not reach a
       GDS.
     - The scratch session held each other net as special boxes of shape
       type NONE, which the router reads as wires running half their width
       further at both ends, so a held wire's real corner lay inside its
       phantom end and the corner-spacing rule never saw it; after the
       splice the tiled check saw the real corners. The held boxes are now
       of type STRIPE, which the router reads as drawn
       (``flow/scripts/eco_route.tcl``). ``make eco-hold-corner`` holds one
       of two M3 wires on adjacent tracks whose corners are 18.1 nm apart
       and expects ``check_drc`` to report the corner spacing: it fails
       with type NONE and passes with STRIPE. On ``route-12`` the repair
       stage rerouted 9 markers on 6 signal nets in one round, and the
       tiled check found no new marker.
     - ``rebuild-02`` (fails), ``make eco-hold-corner``, ``route-12``
