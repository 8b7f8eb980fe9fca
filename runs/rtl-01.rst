rtl-01: the rtl check on the synthesized netlist of the new synthesis
=====================================================================

The full sign-off run of ``route-03`` (``signoff-02``) failed the rtl check:
2,398 of 7,582 registers and 308 of 772 macro inputs differed from the RTL,
while equiv of the same netlist against the synthesized one passed. Its notes
named 117 registers of the RTL and 31 of the netlist without a partner. Two
causes were read from the synthesis log and the register names:

- The memory passes widened the calendar's frame pipeline, twelve 5-bit
  entries (``frame_entry[0]`` to ``[11]``), into three 20-bit words by a
  factor of 4. The netlist's ``frame_entry[0][0..19]`` then held entries 0 to
  3, and its names ``frame_entry[0][0..4]`` met the RTL's entry 0 but
  ``frame_entry[1][0..4]`` met the RTL's entry 1 with entry 4's bits.
- The FSM pass recoded five state machines one-hot (``walk_state``,
  ``scrub_state``, ``writeback_rr``, ``writeback_entry``, ``entry_free``), so
  that registers of the RTL's names held other encodings.

Synthesis (commit f4f9980) now maps register arrays to flip-flops right
after elaboration (``memory_collect``, ``memory_map``) and keeps the RTL's
encodings (``-nofsm``). The synthesized netlist was linked into a database
and judged alone by ``signoff run --only rtl`` with a scratch configuration
that names it as the final netlist (not committed)::

   FAIL  rtl          7 of 9 items passed, 413 s
           fail pending/registers: nothing fails under the pending row foglia_ccp:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row foglia_ccp:rtl:macros: remove the row
           note: not a full proof: 60 of 23704 compare points rest on 20000 random cycles (u_filter.product[6], ...)

The only failures are the two pending rows that no longer have a miss under
them. The new synthesis gives 15,801 um2 of cells against 15,852 um2 before.
The final netlist of the next layout (``route-04``) is judged by the full
sign-off run.
