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
     - before (d0938e0's parent)
     - after (d0938e0)
   * - ``bench_completion_interval``
     - 2.0
     - 2.000
     - 2.000
   * - ``bench_descriptor_interval``
     - 2.0
     - 1.123
     - 1.150
   * - ``bench_same_flow_interval``
     - 4.0
     - 4.0
     - 4.0
   * - ``bench_link_latency``
     - 28
     - 26
     - 26

The "after" column is the release queue depth of 8 with the registered
descriptor event. ``slow_pending`` (second-review case S1) fails as expected
and runs as the variant ``foglia_ccp-s1``, open. The first mutant draw caught
22 of 30 over all modules (at least 26 needed) and passed the control draw.
