// Registers and configuration

module ccp_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        sweep,
  output logic        commit_req,
  input  logic        marker_admit,
  input  logic        cal_empty,
  input  logic [31:0] now,

  output logic        cfg_enable,
  output logic [2:0]  cfg_ewma_shift,
  output logic [19:0] cfg_t_low,
  output logic [19:0] cfg_t_high,
  output logic [15:0] cfg_beta,
  output logic [15:0] cfg_add_step,
  output logic [3:0]  cfg_hai_factor,
  output logic [2:0]  cfg_hai_run,
  output logic [19:0] cfg_min_rate,
  output logic [19:0] cfg_max_rate,
  output logic [19:0] cfg_init_rate,
  output logic [3:0]  cfg_scrub_shift,
  output logic [3:0]  cfg_slot_shift,
  output logic        cfg_slot_shift_load,

  input  logic        ev_cmp,
  input  logic        ev_hold,
  input  logic        ev_desc,
  input  logic        ev_merge,
  input  logic        ev_drop
);

  typedef struct packed {
    logic        enable;
    logic [2:0]  ewma_shift;
    logic [19:0] t_low;
    logic [19:0] t_high;
    logic [15:0] beta;
    logic [15:0] add_step;
    logic [3:0]  hai_factor;
    logic [2:0]  hai_run;
    logic [19:0] min_rate;
    logic [19:0] max_rate;
    logic [19:0] init_rate;
    logic [3:0]  slot_shift;
    logic [3:0]  scrub_shift;
  } settings_t;

  // Reset values
  localparam logic        RESET_ENABLE       = 1'b1;
  localparam logic [2:0]  RESET_EWMA_SHIFT   = 3'd3;
  localparam logic [19:0] RESET_T_LOW        = 20'd50000;
  localparam logic [19:0] RESET_T_HIGH       = 20'd500000;
  localparam logic [15:0] RESET_BETA         = 16'd52429;
  localparam logic [15:0] RESET_ADD_STEP     = 16'd25;
  localparam logic [3:0]  RESET_HAI_FACTOR   = 4'd5;
  localparam logic [2:0]  RESET_HAI_RUN      = 3'd5;
  localparam logic [19:0] RESET_MIN_RATE     = 20'd25;
  localparam logic [19:0] RESET_MAX_RATE     = 20'd986900;
  localparam logic [19:0] RESET_INIT_RATE    = 20'd986900;
  localparam logic [3:0]  RESET_SLOT_SHIFT   = 4'd4;
  localparam logic [3:0]  RESET_SCRUB_SHIFT  = 4'd12;

  localparam settings_t RESET_SETTINGS = {
    RESET_ENABLE,
    RESET_EWMA_SHIFT,
    RESET_T_LOW,
    RESET_T_HIGH,
    RESET_BETA,
    RESET_ADD_STEP,
    RESET_HAI_FACTOR,
    RESET_HAI_RUN,
    RESET_MIN_RATE,
    RESET_MAX_RATE,
    RESET_INIT_RATE,
    RESET_SLOT_SHIFT,
    RESET_SCRUB_SHIFT
  };

  // Word index, address bits 6:2
  localparam logic [4:0] CTRL        = 5'd0;
  localparam logic [4:0] COMMIT      = 5'd1;
  localparam logic [4:0] STATUS      = 5'd2;
  localparam logic [4:0] T_LOW       = 5'd4;
  localparam logic [4:0] T_HIGH      = 5'd5;
  localparam logic [4:0] EWMA_SHIFT  = 5'd6;
  localparam logic [4:0] BETA        = 5'd7;
  localparam logic [4:0] ADD_STEP    = 5'd8;
  localparam logic [4:0] HAI         = 5'd9;
  localparam logic [4:0] MIN_RATE    = 5'd10;
  localparam logic [4:0] MAX_RATE    = 5'd11;
  localparam logic [4:0] INIT_RATE   = 5'd12;
  localparam logic [4:0] SLOT_SHIFT  = 5'd13;
  localparam logic [4:0] SCRUB_SHIFT = 5'd14;
  localparam logic [4:0] CMP_COUNT   = 5'd16;
  localparam logic [4:0] TIME        = 5'd21;

  // Mapped words 0-2, 4-14, 16-21
  localparam logic [31:0] MAPPED = 32'h003F_7FF7;

  // Load cycle after the marker
  localparam logic [4:0] FILTER_STAGE   = 5'd4;
  localparam logic [4:0] REGION_STAGE   = 5'd6;
  localparam logic [4:0] BETA_STAGE     = 5'd9;
  localparam logic [4:0] RATE_STAGE     = 5'd11;
  localparam logic [4:0] CALENDAR_STAGE = 5'd22;

  function automatic logic [31:0] merge_lanes(
    input logic [31:0] old_word,
    input logic [31:0] new_word,
    input logic [3:0]  strobe
  );
    for (int lane = 0; lane < 4; lane++) begin
      merge_lanes[8*lane +: 8] = strobe[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    end
  endfunction

  logic        axi_rst_n_sync;
  logic        axi_rst_n_select;
  logic        axi_rst;
  logic        ready_clear;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_full;
  logic        w_full;
  logic        write_fire;
  logic [9:0]  aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [4:0]  write_index;
  logic        write_mapped;
  logic        commit_write;
  logic        write_error;
  logic        write_slverr;
  logic [4:0]  read_index;
  logic        read_mapped;
  logic        read_slverr;

  logic        wdata_clk;
  logic        settings_clk;
  logic        rdata_clk;

  settings_t   axi_settings;
  settings_t   written;
  logic [31:0] register_word [32];
  logic        axi_toggle;

  logic        core_toggle;
  logic        commit_take;
  logic        commit_busy;
  logic        commit_clk;
  settings_t   committed;
  logic [4:0]  marker_age;
  logic        threshold_clk;
  logic        beta_clk;
  logic        rate_clk;
  logic        shift_pending;
  logic [3:0]  shift_target;
  logic        shift_apply;

  logic [4:0]  events;
  logic [4:0][31:0] event_count;

  // Synchronize the AXI reset
  ccp_sync u_axi_rst_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sync)
  );

  assign axi_rst_n_select = test_mode ? axi_rst_n : axi_rst_n_sync;

  always_ff @(posedge axi_clk) begin
    axi_rst <= !axi_rst_n_select;
  end

  // Drop the readies one cycle before the AXI side enters reset
  assign ready_clear = !axi_rst_n_select || axi_rst;

  // Take write address and data
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign write_fire = aw_full && w_full;

  always_ff @(posedge axi_clk) begin
    if (ready_clear) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awready ? !s_axi_awvalid : !aw_full && (!s_axi_bvalid || s_axi_bready);
      s_axi_wready <= s_axi_wready ? !s_axi_wvalid : !w_full && (!s_axi_bvalid || s_axi_bready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_fire || (aw_full && !write_fire);
      w_full <= w_fire || (w_full && !write_fire);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_address <= s_axi_awaddr[11:2];
    end
  end

  ccp_clock_gate u_wdata_gate (
    .clk     (axi_clk),
    .enable  (w_fire),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  // Decode the write
  assign write_index = aw_address[4:0];
  assign write_mapped = aw_address[9:5] == '0 && MAPPED[write_index];
  assign commit_write = aw_address == 10'(COMMIT) && w_strb[0] && w_data[0];
  assign write_error = !write_mapped || (commit_write && commit_busy);

  // Return the write response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_fire || (s_axi_bvalid && !s_axi_bready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      write_slverr <= write_error;
    end
  end

  // Tie bit 0 low, as only OKAY and SLVERR are returned
  assign s_axi_bresp = {write_slverr, 1'b0};

  // Merge byte lanes and saturate
  always_comb begin
    written.enable = 1'(merge_lanes(register_word[CTRL], w_data, w_strb));
    written.ewma_shift = 3'(merge_lanes(register_word[EWMA_SHIFT], w_data, w_strb));
    written.t_low = 20'(merge_lanes(register_word[T_LOW], w_data, w_strb));
    written.t_high = 20'(merge_lanes(register_word[T_HIGH], w_data, w_strb));
    written.beta = 16'(merge_lanes(register_word[BETA], w_data, w_strb));
    written.add_step = 16'(merge_lanes(register_word[ADD_STEP], w_data, w_strb));
    written.hai_factor = 4'(merge_lanes(register_word[HAI], w_data, w_strb));
    written.hai_run = 3'(merge_lanes(register_word[HAI], w_data, w_strb) >> 8);
    written.min_rate = 20'(merge_lanes(register_word[MIN_RATE], w_data, w_strb));
    written.max_rate = 20'(merge_lanes(register_word[MAX_RATE], w_data, w_strb));
    written.init_rate = 20'(merge_lanes(register_word[INIT_RATE], w_data, w_strb));
    written.slot_shift = 4'(merge_lanes(register_word[SLOT_SHIFT], w_data, w_strb));
    written.scrub_shift = 4'(merge_lanes(register_word[SCRUB_SHIFT], w_data, w_strb));

    if (written.ewma_shift > 3'd4) begin
      written.ewma_shift = 3'd4;
    end
    if (written.hai_run == '0) begin
      written.hai_run = 3'd1;
    end
    if (written.min_rate == '0) begin
      written.min_rate = 20'd1;
    end
    if (written.max_rate == '0) begin
      written.max_rate = 20'd1;
    end
    if (written.scrub_shift == '0) begin
      written.scrub_shift = 4'd1;
    end else if (written.scrub_shift > 4'd14) begin
      written.scrub_shift = 4'd14;
    end
  end

  // Write the configuration registers
  // The gate opens only on a write or a reset, so the address alone selects
  // the register.
  ccp_clock_gate u_settings_gate (
    .clk     (axi_clk),
    .enable  (write_fire || axi_rst),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (axi_rst) begin
      axi_settings <= RESET_SETTINGS;
    end else if (aw_address[9:5] == '0) begin
      case (write_index)
        CTRL:        axi_settings.enable <= written.enable;
        T_LOW:       axi_settings.t_low <= written.t_low;
        T_HIGH:      axi_settings.t_high <= written.t_high;
        EWMA_SHIFT:  axi_settings.ewma_shift <= written.ewma_shift;
        BETA:        axi_settings.beta <= written.beta;
        ADD_STEP:    axi_settings.add_step <= written.add_step;
        HAI: begin
          axi_settings.hai_factor <= written.hai_factor;
          axi_settings.hai_run <= written.hai_run;
        end
        MIN_RATE:    axi_settings.min_rate <= written.min_rate;
        MAX_RATE:    axi_settings.max_rate <= written.max_rate;
        INIT_RATE:   axi_settings.init_rate <= written.init_rate;
        SLOT_SHIFT:  axi_settings.slot_shift <= written.slot_shift;
        SCRUB_SHIFT: axi_settings.scrub_shift <= written.scrub_shift;
        default: ;
      endcase
    end
  end

  // Flip the commit toggle
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      axi_toggle <= 1'b0;
    end else if (write_fire && commit_write && !commit_busy) begin
      axi_toggle <= !axi_toggle;
    end
  end

  // Assemble the read words
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      register_word[index] = '0;
    end
    register_word[CTRL] = 32'(axi_settings.enable);
    register_word[COMMIT] = 32'(commit_busy);
    register_word[STATUS] = {20'b0, cfg_slot_shift, 4'b0, core_rst || sweep, shift_pending, cal_empty, cfg_enable};
    register_word[T_LOW] = 32'(axi_settings.t_low);
    register_word[T_HIGH] = 32'(axi_settings.t_high);
    register_word[EWMA_SHIFT] = 32'(axi_settings.ewma_shift);
    register_word[BETA] = 32'(axi_settings.beta);
    register_word[ADD_STEP] = 32'(axi_settings.add_step);
    register_word[HAI] = {21'b0, axi_settings.hai_run, 4'b0, axi_settings.hai_factor};
    register_word[MIN_RATE] = 32'(axi_settings.min_rate);
    register_word[MAX_RATE] = 32'(axi_settings.max_rate);
    register_word[INIT_RATE] = 32'(axi_settings.init_rate);
    register_word[SLOT_SHIFT] = 32'(axi_settings.slot_shift);
    register_word[SCRUB_SHIFT] = 32'(axi_settings.scrub_shift);
    for (int counter = 0; counter < 5; counter++) begin
      register_word[CMP_COUNT + 5'(counter)] = event_count[counter];
    end
    register_word[TIME] = now;
  end

  // Answer reads
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign read_index = s_axi_araddr[6:2];
  assign read_mapped = s_axi_araddr[11:7] == '0 && MAPPED[read_index];

  always_ff @(posedge axi_clk) begin
    if (ready_clear) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= s_axi_arready ? !s_axi_arvalid : !s_axi_rvalid || s_axi_rready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= ar_fire || (s_axi_rvalid && !s_axi_rready);
    end
  end

  ccp_clock_gate u_rdata_gate (
    .clk     (axi_clk),
    .enable  (ar_fire),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axi_rdata <= read_mapped ? register_word[read_index] : '0;
    read_slverr <= !read_mapped;
  end

  assign s_axi_rresp = {read_slverr, 1'b0};

  // Take a commit
  // The core copy follows the AXI toggle in every cycle, and a difference is
  // taken at once. Neither reset can start a commit, because the AXI reset
  // blocks the take and a core reset clears what it would load. A commit that
  // arrives while the core is in reset or clearing its memories is dropped.
  always_ff @(posedge clk) begin
    core_toggle <= axi_toggle;
  end

  assign commit_take = axi_toggle != core_toggle && !axi_rst && !sweep;
  assign commit_busy = axi_toggle != core_toggle || commit_req || marker_age != '0;

  ccp_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit_take || core_rst),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed <= core_rst ? RESET_SETTINGS : axi_settings;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_req <= 1'b0;
    end else if (commit_take) begin
      commit_req <= 1'b1;
    end else if (marker_admit) begin
      commit_req <= 1'b0;
    end
  end

  // Count cycles after the marker
  always_ff @(posedge clk) begin
    if (core_rst) begin
      marker_age <= '0;
    end else if (marker_admit) begin
      marker_age <= 5'd1;
    end else if (marker_age == CALENDAR_STAGE) begin
      marker_age <= '0;
    end else if (marker_age != '0) begin
      marker_age <= marker_age + 5'd1;
    end
  end

  // Load the active copy as the marker passes each stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_enable <= RESET_ENABLE;
      cfg_ewma_shift <= RESET_EWMA_SHIFT;
      cfg_scrub_shift <= RESET_SCRUB_SHIFT;
    end else begin
      if (marker_admit) begin
        cfg_enable <= committed.enable;
      end
      if (marker_age == FILTER_STAGE) begin
        cfg_ewma_shift <= committed.ewma_shift;
      end
      if (marker_age == CALENDAR_STAGE) begin
        cfg_scrub_shift <= committed.scrub_shift;
      end
    end
  end

  ccp_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (marker_age == REGION_STAGE || core_rst),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    cfg_t_low <= core_rst ? RESET_T_LOW : committed.t_low;
    cfg_t_high <= core_rst ? RESET_T_HIGH : committed.t_high;
  end

  ccp_clock_gate u_beta_gate (
    .clk     (clk),
    .enable  (marker_age == BETA_STAGE || core_rst),
    .scan_en (scan_en),
    .gclk    (beta_clk)
  );

  always_ff @(posedge beta_clk) begin
    cfg_beta <= core_rst ? RESET_BETA : committed.beta;
  end

  ccp_clock_gate u_rate_gate (
    .clk     (clk),
    .enable  (marker_age == RATE_STAGE || core_rst),
    .scan_en (scan_en),
    .gclk    (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    cfg_add_step <= core_rst ? RESET_ADD_STEP : committed.add_step;
    cfg_hai_factor <= core_rst ? RESET_HAI_FACTOR : committed.hai_factor;
    cfg_hai_run <= core_rst ? RESET_HAI_RUN : committed.hai_run;
    cfg_min_rate <= core_rst ? RESET_MIN_RATE : committed.min_rate;
    cfg_max_rate <= core_rst ? RESET_MAX_RATE : committed.max_rate;
    cfg_init_rate <= core_rst ? RESET_INIT_RATE : committed.init_rate;
  end

  // Hold and apply the slot shift
  // A new value is not applied on the edge that sets it, so the comparison
  // with the active value holds.
  assign shift_apply = shift_pending && !cfg_enable && cal_empty && marker_age != CALENDAR_STAGE;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      shift_pending <= 1'b0;
    end else if (marker_age == CALENDAR_STAGE) begin
      shift_pending <= committed.slot_shift != cfg_slot_shift;
    end else if (shift_apply) begin
      shift_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_age == CALENDAR_STAGE) begin
      shift_target <= committed.slot_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_slot_shift <= RESET_SLOT_SHIFT;
      cfg_slot_shift_load <= 1'b0;
    end else begin
      if (shift_apply) begin
        cfg_slot_shift <= shift_target;
      end
      cfg_slot_shift_load <= shift_apply;
    end
  end

  // Count events
  assign events = {ev_hold, ev_drop, ev_merge, ev_desc, ev_cmp};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 5; counter++) begin
      if (core_rst) begin
        event_count[counter] <= '0;
      end else if (events[counter]) begin
        event_count[counter] <= event_count[counter] + 32'd1;
      end
    end
  end

  // Check invariants
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      if (commit_take) begin
        assert (!commit_req && marker_age == '0)
          else $error("commit taken while a marker is in flight");
      end
      if (marker_admit) begin
        assert (commit_req)
          else $error("marker admitted without a commit request");
      end
      if (cfg_slot_shift_load) begin
        assert (cal_empty)
          else $error("slot shift loaded while the calendar is not empty");
      end
    end
  end

endmodule
