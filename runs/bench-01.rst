bench-01: first bench run on the whole RTL
==========================================

The testbench, written from the specification, ran against the complete RTL
through ``signoff run signoff/foglia_ccp.toml --only lock,design,bench``. The
first attempt failed every run at 1 ns::

   %Error: ccp_calendar.sv:1267: Assertion failed in
   foglia_ccp_tb.dut.u_calendar.a_free_count

The calendar's invariant checks were armed before the first reset, while the
state was still arbitrary. They now wait for the first core reset. Two design
faults showed with the checks switched off:

- ``reset_core`` at offset -4: a commit that reached the core while it cleared
  its memories was carried out after the clear, where the interface says a
  commit written during a core reset is lost. The register unit now drops a
  commit that arrives while ``STATUS.core_reset`` reads 1, and the interface
  says so.
- ``drop_scrub``: linked, overdue flows kept their old next-send time through a
  long ``desc_ready`` stall (second-review case S2). The calendar's final
  version scrubs linked flows through the ordered port, and the run passes.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (c3711a2)
     - after (cc5a3c6)
   * - ``bench_completion_interval``
     - 2.0
     - 2.000
     - 2.000
   * - ``bench_descriptor_interval``
     - 2.0
     - 1.123
     - 1.133
   * - ``bench_same_flow_interval``
     - 4.0
     - 4.0
     - 4.0
   * - ``bench_link_latency``
     - 28
     - 26
     - 26

Both columns come from ``signoff run`` with ``--only bench``: "before" at
commit c3711a2 (queue depth 16), "after" from ``make test`` on the content of
cc5a3c6 in a fresh clone (queue depth 8, registered descriptor event, eleven
runs). ``slow_pending`` (second-review case S1) fails as expected
and runs as the variant ``foglia_ccp-s1``, open. The first mutant draw (c3711a2) caught
22 of 30 over all modules (at least 26 needed) and 18 of 20 in control logic.
With the runs narrow_slots, reinsertion and entry_pressure and the new reads
in reset_core, ``make test`` on cc5a3c6 caught 27 of 30 and 19 of 20, and
passed. The four survivors are explained in the verification document.

The run model_cases then added the seven counterexamples of the protocol
models as checks. ``make test`` with it, in a fresh clone, passed 16 of 16
bench items with the same four figures and again caught 27 of 30 and 19 of 20
mutants.
