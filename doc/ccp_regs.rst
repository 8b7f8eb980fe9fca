Registers and configuration
---------------------------

``ccp_regs`` holds the AXI4-Lite slave and the configuration registers on
``axi_clk``, and the committed copy, the active copy and the event counters on
``clk``. The two sides share no synchronizer for data. The core samples the AXI
registers and the commit toggle directly, and the read path samples the core's
state directly. Every path between them is timed as a single-cycle path of
``clk``.

Below, an edge is named by the core cycle that it ends. The edge that ends
cycle ``w`` is the AXI edge on which a write is performed, and ``M`` is the
cycle in which the intake admits the marker.

Flip-flops
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 14 28

   * - group
     - bits
     - clock
     - reset
     - loaded
   * - AXI reset register
     - 1
     - ``axi_clk``
     - none
     - every cycle, from ``u_axi_rst_sync``
   * - ``awready``, ``wready``, ``arready``
     - 3
     - ``axi_clk``
     - see Resets
     - every cycle
   * - ``bvalid``, ``rvalid``, address held, data held
     - 4
     - ``axi_clk``
     - AXI
     - every cycle
   * - write address, bits 11:2
     - 10
     - ``axi_clk``
     - none
     - AW handshake
   * - write data and strobes
     - 36
     - ``u_wdata_gate``
     - none
     - W handshake
   * - write response bit 1
     - 1
     - ``axi_clk``
     - none
     - write
   * - read data and response bit 1
     - 33
     - ``u_rdata_gate``
     - none
     - AR handshake
   * - configuration registers
     - 151
     - ``u_settings_gate``
     - AXI
     - write or AXI reset
   * - commit toggle
     - 1
     - ``axi_clk``
     - AXI
     - accepted commit write
   * - core copy of the toggle
     - 1
     - ``clk``
     - none
     - every cycle
   * - committed copy
     - 151
     - ``u_commit_gate``
     - core
     - take or core reset
   * - ``commit_req``, marker age
     - 6
     - ``clk``
     - core
     - every cycle
   * - active ``enable``, ``EWMA_SHIFT``, ``SCRUB_SHIFT``, ``SLOT_SHIFT``
     - 12
     - ``clk``
     - core
     - M, M + 4, M + 22, shift load
   * - active ``T_LOW``, ``T_HIGH``
     - 40
     - ``u_threshold_gate``
     - core
     - M + 6
   * - active ``BETA``
     - 16
     - ``u_beta_gate``
     - core
     - M + 9
   * - active ``ADD_STEP``, ``HAI``, ``MIN_RATE``, ``MAX_RATE``, ``INIT_RATE``
     - 83
     - ``u_rate_gate``
     - core
     - M + 11
   * - waiting ``slot_shift``
     - 4
     - ``clk``
     - none
     - M + 22
   * - ``shift_pending``, ``cfg_slot_shift_load``
     - 2
     - ``clk``
     - core
     - every cycle
   * - five event counters
     - 160
     - ``clk``
     - core
     - their event

Each clock gate is a ``ccp_clock_gate`` with ``scan_en`` on its test enable.
A gate's enable is the load condition of its registers together with the reset
that clears them, and the registers behind it need no hold multiplexer.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The write address and the write data are taken into holding registers
independently. In the cycle after both are held the write is performed, and
``s_axi_bvalid`` rises on the same edge. ``s_axi_awready`` and
``s_axi_wready`` fall on their own handshake and rise again on the edge of the
response handshake. A read address is decoded straight from ``s_axi_araddr``,
and the read data, the response and ``s_axi_rvalid`` are loaded on the edge
that takes it. ``s_axi_arready`` rises again on the edge of the read data
handshake.

A write merges ``s_axi_wstrb`` byte lanes into the register's value first and
saturates the merged value second. For example, a write of 0 to byte 0 of
``MIN_RATE`` holding 25 leaves 1, and a write of 0 to byte 1 leaves 25.

The address is mapped when bits 11:7 are zero and bits 6:2 name one of the
registers in the register table. Bits 1:0 are not read. The response bit 0 is
tied low, because only OKAY and SLVERR are returned.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``COMMIT`` bit 0 (with ``s_axi_wstrb[0]`` set) flips the commit
toggle when ``busy`` is 0 and returns SLVERR when it is 1. The core copy of the
toggle follows the AXI toggle in every cycle, and the cycle in which they
differ is the take.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - what happens on the edge that ends it
   * - ``w``
     - The commit write flips the toggle, and ``s_axi_bvalid`` rises.
   * - ``w`` + 1
     - The core copies every configuration register into the committed copy
       and raises ``commit_req``. This is the first core edge after the write
       edge, and ``commit_req`` is high from cycle ``w`` + 2.
   * - ``M``
     - ``marker_admit`` is high. ``commit_req`` falls and the active
       ``enable`` is loaded.
   * - ``M`` + 4
     - ``EWMA_SHIFT`` is loaded.
   * - ``M`` + 6
     - ``T_LOW`` and ``T_HIGH`` are loaded.
   * - ``M`` + 9
     - ``BETA`` is loaded.
   * - ``M`` + 11
     - ``ADD_STEP``, ``HAI``, ``MIN_RATE``, ``MAX_RATE`` and ``INIT_RATE`` are
       loaded.
   * - ``M`` + 22
     - ``SCRUB_SHIFT`` is loaded and the committed ``SLOT_SHIFT`` becomes the
       waiting value. The commit is complete.

``busy`` is the OR of the toggles differing, ``commit_req`` and a marker age
of 1 to 22. It reads 1 in every cycle from ``w`` + 1 to ``M`` + 22 and 0 from
``M`` + 23. Because a commit write is refused while ``busy`` is 1, a new take
cannot occur before ``M`` + 22 has passed.

A marker age counter replaces a 22-stage delay line. It is set to 1 on the
edge that ends ``M``, counts up to 22 and returns to 0.

Slot shift
~~~~~~~~~~

On the edge that ends ``M`` + 22, ``shift_pending`` is set if the committed
``SLOT_SHIFT`` differs from the active value and cleared if it equals it. So a
later commit that brings back the active value cancels a waiting value. In any
cycle in which ``shift_pending`` is 1, the active ``enable`` is 0 and
``cal_empty`` is 1, the waiting value is loaded into ``cfg_slot_shift`` and
``cfg_slot_shift_load`` is high for the next cycle. A waiting value is not
applied on the edge that ends ``M`` + 22 of another commit, because the
comparison on that edge must use the value that stays active.

Counters and status
~~~~~~~~~~~~~~~~~~~

Each counter adds 1 on every edge at which its ``ev_*`` input is high, and is
cleared only by ``core_rst``. A read returns the count, ``now`` and the
``STATUS`` fields as they are on the AXI edge that takes the read address.
``STATUS.core_reset`` is ``core_rst`` or ``sweep``, and ``STATUS.empty`` is
``cal_empty``.

Resets
~~~~~~

``axi_rst_n`` passes ``u_axi_rst_sync``, then the ``test_mode`` multiplexer,
then the AXI reset register. The ready outputs are cleared while either the
multiplexer output or the register shows reset. You can expect the edges below,
counted from the first ``axi_clk`` edge after ``axi_rst_n`` changes as edge 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - readies low after edge
     - 3
     - 1
   * - AXI state cleared on edge
     - 4
     - 2
   * - after release, AXI state runs from edge
     - 4
     - 2
   * - after release, readies high after edge
     - 4
     - 2

An AXI reset clears the configuration registers, the toggle and any transfer
in progress. While the AXI reset register is set, the core copy follows the
toggle and no take occurs. The AXI reset therefore neither starts a commit nor
stops one that the core has already taken.

A core reset loads the reset values into the committed and active copies,
clears ``commit_req``, the marker age, ``shift_pending`` and the counters. It
overrides a take in the same cycle, and a commit is lost when ``core_rst`` is
high in cycle ``w`` + 1.

Assertions
~~~~~~~~~~

The assertions are immediate assertions on ``clk`` and are disabled while
``core_rst`` is high.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assertion
     - fails when
   * - commit taken while a marker is in flight
     - a take occurs while ``commit_req`` is high or the marker age is not 0
   * - marker admitted without a commit request
     - ``marker_admit`` is high while ``commit_req`` is low
   * - slot shift loaded while the calendar is not empty
     - ``cfg_slot_shift_load`` is high while ``cal_empty`` is low
