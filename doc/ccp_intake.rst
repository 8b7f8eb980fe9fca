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
26 edges before its link write. One accepted at the end of a phase-0 cycle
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
