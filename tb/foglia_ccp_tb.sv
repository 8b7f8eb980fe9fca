// Foglia-CCP top-level testbench

`timescale 1ns/1ps

module foglia_ccp_tb;
  import ccp_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_COMMIT      = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_T_LOW       = 12'h010;
  localparam logic [11:0] REG_T_HIGH      = 12'h014;
  localparam logic [11:0] REG_EWMA_SHIFT  = 12'h018;
  localparam logic [11:0] REG_BETA        = 12'h01C;
  localparam logic [11:0] REG_ADD_STEP    = 12'h020;
  localparam logic [11:0] REG_HAI         = 12'h024;
  localparam logic [11:0] REG_MIN_RATE    = 12'h028;
  localparam logic [11:0] REG_MAX_RATE    = 12'h02C;
  localparam logic [11:0] REG_INIT_RATE   = 12'h030;
  localparam logic [11:0] REG_SLOT_SHIFT  = 12'h034;
  localparam logic [11:0] REG_SCRUB_SHIFT = 12'h038;
  localparam logic [11:0] REG_CMP_COUNT   = 12'h040;
  localparam logic [11:0] REG_DESC_COUNT  = 12'h044;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h048;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h04C;
  localparam logic [11:0] REG_HOLD_COUNT  = 12'h050;
  localparam logic [11:0] REG_TIME        = 12'h054;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Inputs driven from tasks change shortly after the edge, so that every
  // simulator samples them on the next edge
  localparam real DRIVE        = 0.1;
  localparam int  CLEAR_CYCLES = 256;

  // Clocks
  real    period_ns = 1.2047;
  logic   clk       = 1'b0;
  logic   axi_clk   = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // A blocking toggle puts the axi_clk edge in the same evaluation as the clk
  // edge, so flops of both domains sample the values from before the edge.
  always @(posedge clk) axi_clk = ~axi_clk;

  // Count on the falling edge, so that every process reads the same cycle
  // number throughout the time step of a rising edge
  always @(negedge clk) cycle <= cycle + 1;

  // Ports
  logic         rst_n         = 1'b0;
  logic         axi_rst_n     = 1'b0;
  logic         cmp_valid     = 1'b0;
  logic         cmp_ready;
  logic [127:0] cmp_data      = '0;
  logic         desc_valid;
  logic         desc_ready    = 1'b0;
  logic [63:0]  desc_data;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  foglia_ccp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cmp_valid     (cmp_valid),
    .cmp_ready     (cmp_ready),
    .cmp_data      (cmp_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string     test_name   = "workload";
  int        errors      = 0;
  longint    watchdog    = 200000;
  string     run_list [$];
  int        run_turn    = 0;
  longint    run_start   = 0;
  event      turn_done;
  bit        verbose     = 0;
  bit        trace_axi   = 0;
  ccp_model  model       = new();

  // Only the first 200 errors are printed, every one is counted
  function automatic void fail(string what);
    errors++;
    if (errors <= 200) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic void check_value(string what, longint expected, longint got);
    if (expected != got)
      fail($sformatf("%s, expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, got, got));
  endfunction

  function automatic void note(string what);
    $display("[%0d] %s", cycle, what);
  endfunction

  // Completion word
  function automatic logic [127:0] make_cmp(int flow, int seg_len, longint rtt);
    logic [47:0] send_ts;
    logic [47:0] ack_ts;
    send_ts = {$urandom, $urandom};
    ack_ts  = send_ts + rtt[47:0];
    return {ack_ts, send_ts, seg_len[15:0], 6'($urandom), flow[9:0]};
  endfunction

  //--------------------------------------------------------------------------
  // Completion driver

  typedef struct {
    logic [127:0] data;
    longint       not_before;
    int           after_item;
    int           after_flow;
  } item_t;

  item_t  cmp_items [$];
  longint last_accept      = -1000;
  longint flow_accept [FLOWS];
  bit     flow_used   [FLOWS];
  int     offer_percent    = 100;   // below 100, cmp_valid also falls before a transfer
  bit     random_inputs    = 0;

  initial foreach (flow_accept[f]) flow_accept[f] = -1000;
  initial foreach (flow_used[f]) flow_used[f] = 0;

  function automatic void push(logic [127:0] d, longint not_before = 0, int after_item = -1, int after_flow = -1);
    item_t it;
    it.data       = d;
    it.not_before = not_before;
    it.after_item = after_item;
    it.after_flow = after_flow;
    flow_used[flow_of(d)] = 1;
    cmp_items.push_back(it);
  endfunction

  function automatic longint item_due(item_t it);
    longint t;
    t = it.not_before;
    if (it.after_item >= 0 && last_accept + it.after_item > t) t = last_accept + it.after_item;
    if (it.after_flow >= 0 && flow_accept[flow_of(it.data)] + it.after_flow > t) t = flow_accept[flow_of(it.data)] + it.after_flow;
    return t;
  endfunction

  function automatic int fresh_flow();
    for (int f = FLOWS - 1; f >= 0; f--)
      if (!flow_used[f]) begin
        flow_used[f] = 1;
        return f;
      end
    fail("no unused flow left");
    return FLOWS - 1;
  endfunction

  //--------------------------------------------------------------------------
  // Reset windows, in core cycles

  bit     checking        = 0;
  bit     axi_checking    = 0;
  longint core_hold       = NEVER;
  longint core_rise       = NEVER;
  longint cmp_block_from  = NEVER;
  longint cmp_block_to    = NEVER;
  longint desc_block_from = NEVER;
  longint desc_block_to   = NEVER;
  longint ready_due       = NEVER;
  bit     ready_seen      = 0;
  int     core_resets     = 0;

  longint axi_hold        = NEVER;
  longint axi_block_from  = NEVER;
  longint axi_block_to    = NEVER;
  longint axi_vblock_from = NEVER;
  longint axi_vblock_to   = NEVER;
  int     axi_resets      = 0;

  // Synchronizer stages on each reset path, none while test_mode bypasses them
  int     sync_stages     = 2;

  function automatic longint next_axi_edge(longint c);
    return (c % 2 == 0) ? c + 2 : c + 1;
  endfunction

  // Pulse rst_n low for length cycles
  task automatic core_reset_at(longint fall_at, int length);
    do @(posedge clk); while (cycle < fall_at);
    rst_n           <= #(DRIVE) 1'b0;
    core_hold       = cycle + 2 + sync_stages;
    cmp_block_from  = cycle + 2 + sync_stages;
    cmp_block_to    = NEVER;
    desc_block_from = cycle + 3 + sync_stages;
    desc_block_to   = NEVER;
    ready_due       = NEVER;
    note($sformatf("rst_n low for %0d cycles", length));
    repeat (length) @(posedge clk);
    rst_n         <= #(DRIVE) 1'b1;
    core_rise     = cycle;
    cmp_block_to  = cycle + 1 + sync_stages + CLEAR_CYCLES;
    desc_block_to = cycle + 2 + sync_stages;
    ready_due     = cycle + 2 + sync_stages + CLEAR_CYCLES + 16;
    ready_seen    = 0;
  endtask

  // Pulse axi_rst_n low for length axi_clk cycles
  task automatic axi_reset_at(longint fall_at, int length);
    longint first_edge;
    do @(posedge clk); while (cycle < fall_at);
    axi_rst_n       <= #(DRIVE) 1'b0;
    first_edge      = next_axi_edge(cycle);
    axi_hold        = first_edge + 2 + 2 * sync_stages;
    axi_block_from  = first_edge + 2 + 2 * sync_stages;
    axi_block_to    = NEVER;
    axi_vblock_from = first_edge + 4 + 2 * sync_stages;
    axi_vblock_to   = NEVER;
    note($sformatf("axi_rst_n low for %0d axi_clk cycles", length));
    repeat (2 * length) @(posedge clk);
    axi_rst_n     <= #(DRIVE) 1'b1;
    first_edge    = next_axi_edge(cycle);
    axi_block_to  = first_edge + 2 * sync_stages;
    axi_vblock_to = first_edge + 2 * sync_stages;
  endtask

  // Next rising edge of axi_clk, which rises on even core edges
  task automatic axi_tick();
    do @(posedge clk); while (cycle % 2 != 0);
  endtask

  function automatic bit in_window(longint c, longint from, longint to);
    return c >= from && c <= to;
  endfunction

  //--------------------------------------------------------------------------
  // Port monitor and drivers of the core side

  typedef struct {
    longint      shown;
    longint      taken;
    logic [63:0] data;
    bit          raised;
    longint      expected;
  } desc_rec_t;

  typedef struct {
    longint       at;
    logic [127:0] data;
  } acc_rec_t;

  desc_rec_t desc_log [$];
  int        desc_count_of [FLOWS];
  acc_rec_t  acc_log  [$];

  initial foreach (desc_count_of[f]) desc_count_of[f] = 0;

  int      desc_ready_mode  = 0;   // 0 high, 1 low, 2 random
  logic    desc_prev_valid  = 0;
  logic [63:0] desc_prev_data = '0;
  bit      desc_prev_taken  = 0;
  longint  desc_shown       = 0;

  bit      active_enable    = 1;
  bit      commit_armed     = 0;
  bit      commit_optional  = 0;
  longint  commit_from      = 0;
  config_t commit_cfg;
  longint  commit_seen_at   = 0;

  longint  ready_low_cycles = 0;
  longint  window_from      = NEVER;
  longint  window_to        = NEVER;
  longint  window_count     = 0;
  longint  window_first     = 0;
  longint  window_last      = 0;

  always @(posedge clk) begin
    // Check the descriptor port
    if (checking) begin
      if (desc_valid) begin
        if (!desc_prev_valid || desc_prev_taken)
          desc_shown = cycle - 1;
        else if (desc_data != desc_prev_data)
          fail($sformatf("desc_data changed while desc_valid was high, from 0x%016h to 0x%016h", desc_prev_data, desc_data));
      end else if (desc_prev_valid && !desc_prev_taken && cycle < desc_block_from) begin
        fail("desc_valid fell before the transfer");
      end
      if (desc_valid && in_window(cycle, desc_block_from, desc_block_to))
        fail("desc_valid high while the core is in reset");
      if (desc_valid && desc_ready) begin
        desc_count_of[desc_data[63:54]]++;
        model.descriptor(desc_data, desc_shown, cycle);
        desc_log.push_back('{shown: desc_shown, taken: cycle, data: desc_data, raised: model.last_raised,
                             expected: model.last_expected});
        if (desc_log.size() > 20000) void'(desc_log.pop_front());
        if (verbose)
          note($sformatf("descriptor flow %0d count %0d rate %0d next_send %0d shown %0d",
                         desc_data[63:54], desc_data[53:46], desc_data[45:26], desc_data[25:0], desc_shown));
      end
    end
    desc_prev_valid = desc_valid;
    desc_prev_data  = desc_data;
    desc_prev_taken = desc_valid && desc_ready;

    // Check the completion port
    if (cmp_ready && checking && cycle >= core_rise && !ready_seen) begin
      ready_seen = 1;
      note($sformatf("cmp_ready high %0d cycles after rst_n rose", cycle - core_rise));
    end
    if (checking && cycle == ready_due && !ready_seen)
      fail($sformatf("cmp_ready did not rise within %0d cycles after the core reset ended", CLEAR_CYCLES + 20));
    if (checking && cmp_valid && !cmp_ready && active_enable && !commit_armed && cycle > commit_seen_at + 8 &&
        !in_window(cycle, cmp_block_from, cmp_block_to + 1)) begin
      ready_low_cycles++;
      if (verbose) note("cmp_ready low with a completion waiting");
    end
    if (cmp_valid && cmp_ready) begin
      if (checking) begin
        if (in_window(cycle, cmp_block_from, cmp_block_to))
          fail($sformatf("completion of flow %0d accepted while the core is in reset or clearing", flow_of(cmp_data)));
        if (!active_enable)
          fail($sformatf("completion of flow %0d accepted while the active enable is 0", flow_of(cmp_data)));
        model.accept(cmp_data, cycle);
        acc_log.push_back('{at: cycle, data: cmp_data});
        if (acc_log.size() > 20000) void'(acc_log.pop_front());
        if (cycle >= window_from && cycle <= window_to) begin
          if (window_count == 0) window_first = cycle;
          window_last = cycle;
          window_count++;
        end
      end
      if (!random_inputs && cmp_items.size() > 0) void'(cmp_items.pop_front());
      last_accept = cycle;
      flow_accept[flow_of(cmp_data)] = cycle;
    end

    // Take the commit at cmp_ready falling
    if (commit_armed && in_window(commit_from, cmp_block_from, cmp_block_to))
      commit_armed = 0;
    if (commit_armed && cycle > commit_from) begin
      if (!cmp_ready) begin
        model.commit(commit_cfg);
        active_enable  = commit_cfg.enable;
        commit_armed   = 0;
        commit_seen_at = cycle;
        if (verbose) note("commit marker taken at the completion port");
      end else if (cycle > commit_from + 12) begin
        if (!commit_optional) fail("cmp_ready did not fall within 12 cycles of a commit write");
        commit_armed = 0;
      end
    end

    // Reset the model as the reset takes hold
    if (cycle == core_hold) begin
      if (!checking) note("core reset has acted, checks start");
      checking      = 1;
      model.core_reset();
      model.verbose = verbose;
      core_resets++;
      commit_armed  = 0;
      active_enable = 1;
      while (cmp_items.size() > 1) void'(cmp_items.pop_back());
      foreach (flow_used[f]) flow_used[f] = 0;
      foreach (flow_accept[f]) flow_accept[f] = -1000;
      if (cmp_items.size() > 0) flow_used[flow_of(cmp_items[0].data)] = 1;
    end

    // Drive the next inputs
    case (desc_ready_mode)
      0: desc_ready <= 1'b1;
      1: desc_ready <= 1'b0;
      default: desc_ready <= 1'($urandom);
    endcase
    if (random_inputs) begin
      cmp_valid <= 1'($urandom);
      cmp_data  <= {$urandom, $urandom, $urandom, $urandom};
    end else if (cmp_items.size() > 0 && item_due(cmp_items[0]) <= cycle + 1 &&
                 $urandom_range(99) < offer_percent) begin
      cmp_valid <= 1'b1;
      cmp_data  <= cmp_items[0].data;
    end else begin
      cmp_valid <= 1'b0;
      cmp_data  <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  //--------------------------------------------------------------------------
  // Load generator

  bit  load_on      = 0;
  int  load_lo      = 0;
  int  load_hi      = 255;
  int  load_seg_lo  = 64;
  int  load_seg_hi  = 1500;
  int  load_spacing = -1;
  int  load_mix     = 0;   // 0 all regions, 1 around T_HIGH
  int  load_stride  = 1;
  int  recent [4]   = '{-1, -1, -1, -1};
  longint flow_rtt [FLOWS];

  initial foreach (flow_rtt[f]) flow_rtt[f] = 100000 + 300 * f;

  function automatic longint next_rtt(int f, int mix);
    int pick;
    longint r;
    config_t c;
    c    = model.cfg;
    pick = $urandom_range(99);
    r    = flow_rtt[f];
    if (mix == 1) begin
      r = c.t_high - 60000 + $urandom_range(120000);
      return (r < 1) ? 1 : r;
    end
    if (pick < 60) begin
      r = r + $signed($urandom_range(8000)) - 4000;
      if (r < c.t_low + 1000) r = c.t_low + 1000;
      if (r > c.t_high - 1000) r = c.t_high - 1000;
      flow_rtt[f] = r;
      return r;
    end
    if (pick < 72) return $urandom_range(c.t_low > 1 ? c.t_low - 1 : 1);
    if (pick < 84) return c.t_high + 1 + $urandom_range(600000);
    if (pick < 90) return longint'(64'd1 << 47) + $urandom;
    if (pick < 95) return flow_rtt[f];
    r = c.t_low + $urandom_range(c.t_high - c.t_low);
    flow_rtt[f] = r;
    return r;
  endfunction

  function automatic bit recent_flow(int f);
    foreach (recent[i]) if (recent[i] == f) return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (load_on && cmp_items.size() < 4) begin
      int f;
      int seg;
      f = load_lo + load_stride * $urandom_range((load_hi - load_lo) / load_stride);
      while (recent_flow(f)) f = load_lo + load_stride * $urandom_range((load_hi - load_lo) / load_stride);
      recent[3] = recent[2];
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = f;
      seg = load_seg_lo + $urandom_range(load_seg_hi - load_seg_lo);
      if ($urandom_range(199) == 0) seg = 0;

      // Keep the gap at the flow's present rate under 1500 cycles, so that
      // every flow drains within the run
      if (model.rate[f] != 0 && seg > ((int'(model.rate[f]) * 1500) >> 14))
        seg = (int'(model.rate[f]) * 1500) >> 14;
      push(make_cmp(f, seg, next_rtt(f, load_mix)), 0, load_spacing);
    end
  end

  //--------------------------------------------------------------------------
  // AXI master and register shadow

  logic [31:0] shadow [16];
  longint      axi_last_write   = 0;
  longint      axi_last_read    = 0;

  function automatic logic [31:0] reg_reset(logic [11:0] a);
    case (a)
      REG_CTRL:        return 32'h1;
      REG_T_LOW:       return 32'd50000;
      REG_T_HIGH:      return 32'd500000;
      REG_EWMA_SHIFT:  return 32'd3;
      REG_BETA:        return 32'd52429;
      REG_ADD_STEP:    return 32'd25;
      REG_HAI:         return 32'h505;
      REG_MIN_RATE:    return 32'd25;
      REG_MAX_RATE:    return 32'd986900;
      REG_INIT_RATE:   return 32'd986900;
      REG_SLOT_SHIFT:  return 32'd4;
      REG_SCRUB_SHIFT: return 32'd12;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit reg_mapped(logic [11:0] a);
    logic [11:0] w;
    w = {a[11:2], 2'b00};
    return (w <= 12'h008) || (w >= 12'h010 && w <= 12'h038) || (w >= 12'h040 && w <= 12'h054);
  endfunction

  function automatic bit reg_config(logic [11:0] a);
    logic [11:0] w;
    w = {a[11:2], 2'b00};
    return w == REG_CTRL || (w >= 12'h010 && w <= 12'h038);
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] a);
    case ({a[11:2], 2'b00})
      REG_CTRL:        return 32'h1;
      REG_T_LOW:       return 32'hFFFFF;
      REG_T_HIGH:      return 32'hFFFFF;
      REG_EWMA_SHIFT:  return 32'h7;
      REG_BETA:        return 32'hFFFF;
      REG_ADD_STEP:    return 32'hFFFF;
      REG_HAI:         return 32'h70F;
      REG_MIN_RATE:    return 32'hFFFFF;
      REG_MAX_RATE:    return 32'hFFFFF;
      REG_INIT_RATE:   return 32'hFFFFF;
      REG_SLOT_SHIFT:  return 32'hF;
      REG_SCRUB_SHIFT: return 32'hF;
      default:         return 32'h0;
    endcase
  endfunction

  // Register value after a strobed write
  function automatic logic [31:0] reg_written(logic [11:0] a, logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    logic [31:0] v;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    v = merged & reg_mask(a);
    case ({a[11:2], 2'b00})
      REG_EWMA_SHIFT:  if (v > 4) v = 4;
      REG_HAI:         if (v[10:8] == 0) v[10:8] = 3'd1;
      REG_MIN_RATE:    if (v == 0) v = 1;
      REG_MAX_RATE:    if (v == 0) v = 1;
      REG_SCRUB_SHIFT: begin
        if (v == 0) v = 1;
        if (v > 14) v = 14;
      end
      default: ;
    endcase
    return v;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 16; i++) shadow[i] = reg_reset(12'(4 * i));
  endfunction

  initial shadow_reset();

  function automatic config_t shadow_config();
    config_t c;
    c.enable      = shadow[REG_CTRL >> 2][0];
    c.t_low       = shadow[REG_T_LOW >> 2][19:0];
    c.t_high      = shadow[REG_T_HIGH >> 2][19:0];
    c.ewma_shift  = shadow[REG_EWMA_SHIFT >> 2][2:0];
    c.beta        = shadow[REG_BETA >> 2][15:0];
    c.add_step    = shadow[REG_ADD_STEP >> 2][15:0];
    c.hai_factor  = shadow[REG_HAI >> 2][3:0];
    c.hai_run     = shadow[REG_HAI >> 2][10:8];
    c.min_rate    = shadow[REG_MIN_RATE >> 2][19:0];
    c.max_rate    = shadow[REG_MAX_RATE >> 2][19:0];
    c.init_rate   = shadow[REG_INIT_RATE >> 2][19:0];
    c.slot_shift  = shadow[REG_SLOT_SHIFT >> 2][3:0];
    c.scrub_shift = shadow[REG_SCRUB_SHIFT >> 2][3:0];
    return c;
  endfunction

  // Commit watch armed by writes
  bit      arm_commit_on_write = 0;
  bit      arm_commit_optional = 0;

  // Write with independent channel timing
  task automatic axi_write_engine(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input int b_delay, input bit hold_valid,
                                output logic [1:0] resp, output bit ok);
    bit     aw_done;
    bit     w_done;
    int     k;
    int     b_seen;
    int     resets;
    longint both_at;
    config_t armed_cfg;
    aw_done = 0;
    w_done  = 0;
    both_at = 0;
    k       = 0;
    b_seen  = 0;
    ok      = 0;
    resp    = 2'b11;
    resets  = axi_resets;
    armed_cfg = shadow_config();
    s_axi_awaddr <= #(DRIVE) addr;
    s_axi_wdata  <= #(DRIVE) data;
    s_axi_wstrb  <= #(DRIVE) strb;
    forever begin
      s_axi_awvalid <= #(DRIVE) !aw_done && k >= aw_delay;
      s_axi_wvalid  <= #(DRIVE) !w_done && k >= w_delay;
      s_axi_bready  <= #(DRIVE) (b_delay == 0) || (b_seen >= b_delay);
      axi_tick();
      k++;
      if (axi_resets != resets && !aw_done && !w_done && hold_valid) resets = axi_resets;
      if (s_axi_awvalid && s_axi_awready) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1;
      if (aw_done && w_done && both_at == 0) begin
        both_at = cycle;
        axi_last_write = cycle;
        if (arm_commit_on_write && addr[11:2] == REG_COMMIT[11:2] && data[0] && strb[0]) begin
          commit_cfg      = armed_cfg;
          commit_from     = cycle;
          commit_optional = arm_commit_optional;
          commit_armed    = 1;
        end
      end
      if (s_axi_bvalid) b_seen++;
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        ok   = 1;
        break;
      end
      if (axi_resets != resets && (aw_done || w_done || !hold_valid)) break;
      if (k > 400) begin
        fail($sformatf("AXI write to 0x%03h did not complete", addr));
        break;
      end
    end
    s_axi_awvalid <= #(DRIVE) 1'b0;
    s_axi_wvalid  <= #(DRIVE) 1'b0;
    s_axi_bready  <= #(DRIVE) 1'b0;
    if (ok && resp == RESP_OKAY && reg_config(addr))
      shadow[addr[5:2]] = reg_written(addr, shadow[addr[5:2]], data, strb);
  endtask

  task automatic axi_read_engine(input logic [11:0] addr, input int r_delay, input bit hold_valid,
                               output logic [31:0] data, output logic [1:0] resp, output bit ok);
    bit ar_done;
    int k;
    int r_seen;
    int resets;
    ar_done = 0;
    k       = 0;
    r_seen  = 0;
    ok      = 0;
    data    = '0;
    resp    = 2'b11;
    resets  = axi_resets;
    s_axi_araddr <= #(DRIVE) addr;
    forever begin
      s_axi_arvalid <= #(DRIVE) !ar_done;
      s_axi_rready  <= #(DRIVE) (r_delay == 0) || (r_seen >= r_delay);
      axi_tick();
      k++;
      if (axi_resets != resets && !ar_done && hold_valid) resets = axi_resets;
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done       = 1;
        axi_last_read = cycle;
      end
      if (s_axi_rvalid) r_seen++;
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        ok   = 1;
        break;
      end
      if (axi_resets != resets && (ar_done || !hold_valid)) break;
      if (k > 400) begin
        fail($sformatf("AXI read of 0x%03h did not complete", addr));
        break;
      end
    end
    s_axi_arvalid <= #(DRIVE) 1'b0;
    s_axi_rready  <= #(DRIVE) 1'b0;
  endtask

  // One process per channel runs its engine, so that the engine is expanded
  // once and not at every call
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    int          b_delay;
    bit          hold_valid;
  } axi_request_t;

  axi_request_t write_request;
  axi_request_t read_request;
  bit           write_go   = 0;
  bit           read_go    = 0;
  logic [1:0]   write_resp = 0;
  bit           write_ok   = 0;
  logic [31:0]  read_data  = 0;
  logic [1:0]   read_resp  = 0;
  bit           read_ok    = 0;

  initial forever begin
    wait (write_go);
    axi_write_engine(write_request.addr, write_request.data, write_request.strb, write_request.aw_delay,
                     write_request.w_delay, write_request.b_delay, write_request.hold_valid, write_resp, write_ok);
    write_go = 0;
  end

  initial forever begin
    wait (read_go);
    axi_read_engine(read_request.addr, read_request.b_delay, read_request.hold_valid, read_data, read_resp, read_ok);
    read_go = 0;
  end

  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input int b_delay, input bit hold_valid,
                                output logic [1:0] resp, output bit ok);
    write_request = '{addr: addr, data: data, strb: strb, aw_delay: aw_delay, w_delay: w_delay,
                      b_delay: b_delay, hold_valid: hold_valid};
    write_go = 1;
    wait (!write_go);
    resp = write_resp;
    ok   = write_ok;
  endtask

  task automatic axi_read_full(input logic [11:0] addr, input int r_delay, input bit hold_valid,
                               output logic [31:0] data, output logic [1:0] resp, output bit ok);
    read_request = '{addr: addr, data: 0, strb: 0, aw_delay: 0, w_delay: 0, b_delay: r_delay, hold_valid: hold_valid};
    read_go = 1;
    wait (!read_go);
    data = read_data;
    resp = read_resp;
    ok   = read_ok;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit ok;
    axi_write_full(addr, data, strb, 0, 0, 0, 0, resp, ok);
    if (ok && resp != expect_resp)
      fail($sformatf("write of 0x%08h to 0x%03h, expected response %0d, got %0d", data, addr, expect_resp, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit ok;
    axi_read_full(addr, 0, 0, data, resp, ok);
    if (ok && resp != expect_resp)
      fail($sformatf("read of 0x%03h, expected response %0d, got %0d", addr, expect_resp, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== expected)
      fail($sformatf("register 0x%03h%s, expected 0x%08h, got 0x%08h", addr, what, expected, got));
  endtask

  // Commit the shadow registers and wait until busy reads 0. The bench finds
  // the marker from the first low cmp_ready after the write, so a commit is
  // only made while completions are paced at one every two cycles or idle,
  // when the completion buffer never fills.
  task automatic commit_config(input bit check_busy = 1);
    logic [31:0] v;
    longint start;
    reg_read(REG_COMMIT, v);
    start = cycle;
    while (v[0] && cycle < start + 400) reg_read(REG_COMMIT, v);
    arm_commit_on_write = 1;
    arm_commit_optional = 0;
    reg_write(REG_COMMIT, 32'h1);
    arm_commit_on_write = 0;
    if (check_busy) begin
      reg_read(REG_COMMIT, v);
      check_value("COMMIT.busy right after the commit response", 1, v[0]);
    end
    wait_commit_done();
  endtask

  task automatic wait_commit_done();
    logic [31:0] v;
    longint start;
    start = cycle;
    v = 32'h1;
    while (v[0]) begin
      reg_read(REG_COMMIT, v);
      if (cycle > start + 400) begin
        fail("COMMIT.busy did not return to 0 within 400 cycles");
        break;
      end
    end
  endtask

  // Wait for a waiting slot_shift
  task automatic wait_slot_shift(input int expected);
    logic [31:0] v;
    longint start;
    start = cycle;
    reg_read(REG_STATUS, v);
    while (v[2]) begin
      if (cycle > start + 20000) begin
        fail("STATUS.shift_pending stayed 1");
        break;
      end
      repeat (8) @(posedge clk);
      reg_read(REG_STATUS, v);
    end
    check_value("STATUS slot_shift", expected, v[11:8]);
    model.slot_shift = v[11:8];
  endtask

  // Change the slot width on an idle calendar
  task automatic set_slot_shift(input int shift);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SLOT_SHIFT, 32'(shift));
    commit_config();
    wait_slot_shift(shift);
    reg_write(REG_CTRL, 32'h1);
    commit_config();
  endtask

  //--------------------------------------------------------------------------
  // AXI protocol monitor

  bit     aw_held    = 0;
  bit     w_held     = 0;
  bit     ar_held    = 0;
  longint ar_at      = 0;
  longint both_held_at = 0;
  bit     b_prev     = 0;
  bit     b_prev_taken = 0;
  logic [1:0] b_prev_resp = 0;
  bit     r_prev     = 0;
  bit     r_prev_taken = 0;
  logic [31:0] r_prev_data = 0;
  logic [1:0]  r_prev_resp = 0;

  always @(posedge axi_clk) begin
    if (cycle == axi_hold) begin
      if (!axi_checking) note("AXI reset has acted, AXI checks start");
      axi_checking = 1;
      aw_held      = 0;
      w_held       = 0;
      ar_held      = 0;
      b_prev       = 0;
      r_prev       = 0;
      shadow_reset();
      axi_resets++;
    end else if (axi_checking) begin
      if (trace_axi && (s_axi_awvalid || s_axi_wvalid || s_axi_bvalid || s_axi_arvalid || s_axi_rvalid))
        note($sformatf("AXI aw %b/%b 0x%03h w %b/%b 0x%08h b %b/%b %0d ar %b/%b 0x%03h r %b/%b 0x%08h %0d",
                       s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
                       s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
                       s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp));
      if (in_window(cycle, axi_block_from, axi_block_to) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready output high while the AXI side is in reset");
      if (in_window(cycle, axi_vblock_from, axi_vblock_to) && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid while the AXI side is in reset");
      if (aw_held && s_axi_awready) fail("s_axi_awready high while a write is outstanding");
      if (w_held && s_axi_wready) fail("s_axi_wready high while a write is outstanding");
      if (ar_held && s_axi_arready) fail("s_axi_arready high while a read is outstanding");
      if (s_axi_bvalid && !(aw_held && w_held)) fail("s_axi_bvalid without a complete write");
      if (s_axi_rvalid && !ar_held) fail("s_axi_rvalid without a read");
      if (b_prev && !b_prev_taken && (!s_axi_bvalid || s_axi_bresp != b_prev_resp))
        fail("write response changed before it was taken");
      if (r_prev && !r_prev_taken && (!s_axi_rvalid || s_axi_rdata != r_prev_data || s_axi_rresp != r_prev_resp))
        fail("read response changed before it was taken");
      if (ar_held && !r_prev && !s_axi_rvalid && cycle == ar_at + 2)
        fail("s_axi_rvalid not high one cycle after the read address was taken");
      if (aw_held && w_held && !s_axi_bvalid && !b_prev && cycle > both_held_at + 4)
        fail("s_axi_bvalid not high within two cycles of the write");

      if (s_axi_awvalid && s_axi_awready) aw_held = 1;
      if (s_axi_wvalid && s_axi_wready) w_held = 1;
      if (aw_held && w_held && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)))
        both_held_at = cycle;
      if (s_axi_bvalid && s_axi_bready) begin
        aw_held = 0;
        w_held  = 0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held = 1;
        ar_at   = cycle;
      end
      if (s_axi_rvalid && s_axi_rready) ar_held = 0;
      b_prev       = s_axi_bvalid;
      b_prev_taken = s_axi_bvalid && s_axi_bready;
      b_prev_resp  = s_axi_bresp;
      r_prev       = s_axi_rvalid;
      r_prev_taken = s_axi_rvalid && s_axi_rready;
      r_prev_data  = s_axi_rdata;
      r_prev_resp  = s_axi_rresp;
    end
  end

  //--------------------------------------------------------------------------
  // Common steps

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_cmp_idle();
    longint start;
    start = cycle;
    while (cmp_items.size() > 0) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        fail($sformatf("%0d completions were never accepted", cmp_items.size()));
        cmp_items.delete();
      end
    end
    wait_cycles(4);
  endtask

  task automatic stop_load();
    load_on = 0;
    wait_cmp_idle();
  endtask

  // Wait for every expected descriptor
  task automatic drain(input int limit = 40000);
    longint start;
    start = cycle;
    while (model.outstanding() > 0 || model.deferring) begin
      wait_cycles(16);
      if (cycle > start + limit) begin
        fail($sformatf("%0d segments of %0d flows still expected after %0d cycles",
                       model.outstanding(), model.outstanding_flows(), limit));
        for (int f = 0; f < FLOWS; f++)
          if (model.pending[f].size() > 0)
            $display("ERROR flow %0d: %0d segments never released, next_send %0d",
                     f, model.pending[f].size(), model.pending[f][0].ns_lo);
        for (int f = 0; f < FLOWS; f++) model.pending[f].delete();
        break;
      end
    end
  endtask

  // Find the frame phase and time offset
  task automatic calibrate();
    int      fa;
    int      fb;
    longint  a;
    longint  b;
    longint  now_a;
    longint  now_b;
    longint  x_a;
    longint  start;
    event_t  ev;
    logic [127:0] ca;
    logic [127:0] cb;
    logic [63:0]  da;
    logic [63:0]  db;
    bit      got_a;
    bit      got_b;
    int      offer;

    // Two first completions at an odd distance, clear of other traffic
    offer = offer_percent;
    offer_percent = 100;
    fa = fresh_flow();
    fb = fresh_flow();
    push(make_cmp(fa, 1000, 20000), 0, 8);
    push(make_cmp(fb, 1000, 20000), 0, 21);
    start = cycle;
    got_a = 0;
    got_b = 0;
    while (!(got_a && got_b)) begin
      @(posedge clk);
      foreach (model.deferred[i]) begin
        ev = model.deferred[i];
        if (!ev.is_desc && flow_of(ev.data) == fa) begin ca = ev.data; a = ev.edge_a; end
        if (!ev.is_desc && flow_of(ev.data) == fb) begin cb = ev.data; b = ev.edge_a; end
        if (ev.is_desc && ev.data[63:54] == fa) begin da = ev.data[63:0]; got_a = 1; end
        if (ev.is_desc && ev.data[63:54] == fb) begin db = ev.data[63:0]; got_b = 1; end
      end
      if (cycle > start + 4000) begin
        fail("calibration completions gave no descriptors");
        model.set_time_base(0, 0);
        model.resume();
        offer_percent = offer;
        return;
      end
    end
    offer_percent = offer;

    now_a = longint'(da[25:0] - 26'(compute(ca, '0, '0, model.cfg).gap));
    now_b = longint'(db[25:0] - 26'(compute(cb, '0, '0, model.cfg).gap));
    if ((b - a) % 2 == 1 && now_b - now_a == b - a + 1) x_a = a;
    else if ((b - a) % 2 == 1 && now_b - now_a == b - a - 1) x_a = a + 1;
    else begin
      fail($sformatf("calibration: completions accepted %0d cycles apart reached NS %0d cycles apart", b - a, now_b - now_a));
      x_a = a;
    end
    model.set_time_base(x_a + NS_STAGE - now_a, int'(x_a % 2));
    note($sformatf("time base: now = cycle - %0d, frames start on %s cycles", x_a + NS_STAGE - now_a,
                   (x_a % 2 == 0) ? "even" : "odd"));
    model.resume();
  endtask

  // Probe the active configuration
  task automatic probe(output logic [63:0] desc);
    int     f;
    longint start;
    bit     got;
    model.defer();
    f = fresh_flow();
    push(make_cmp(f, 1000, 20000));
    start = cycle;
    got   = 0;
    while (!got) begin
      @(posedge clk);
      foreach (model.deferred[i])
        if (model.deferred[i].is_desc && model.deferred[i].data[63:54] == f) begin
          desc = model.deferred[i].data[63:0];
          got  = 1;
        end
      if (cycle > start + 4000) begin
        fail($sformatf("probe flow %0d gave no descriptor", f));
        break;
      end
    end
    model.resume();
  endtask

  function automatic longint next_phase0_edge(longint from);
    return ((from % 2) == model.phase0) ? from : from + 1;
  endfunction

  // Drain and compare the counters
  task automatic final_checks();
    logic [31:0] v;
    stop_load();
    desc_ready_mode = 0;
    drain();
    wait_cycles(200);
    model.late_check = 0;
    note("drained, reading the counters");
    reg_read(REG_STATUS, v);
    check_value("STATUS.empty after draining", 1, v[1]);
    check_value("STATUS.core_reset after draining", 0, v[3]);
    reg_read(REG_CMP_COUNT, v);
    check_value("CMP_COUNT", model.accepted, v);
    reg_read(REG_DESC_COUNT, v);
    check_value("DESC_COUNT", model.descriptors, v);
    reg_read(REG_DROP_COUNT, v);
    check_value("DROP_COUNT", model.drops, v);
    reg_read(REG_MERGE_COUNT, v);
    check_value("MERGE_COUNT", model.merges, v);
    reg_read(REG_HOLD_COUNT, v);
    if (model.holds_min == model.holds_max)
      check_value("HOLD_COUNT", model.holds_min, v);
    else if (v < model.holds_min || v > model.holds_max)
      fail($sformatf("HOLD_COUNT, expected %0d..%0d, got %0d", model.holds_min, model.holds_max, v));
    check_value("segments released plus dropped against completions accepted",
                model.accepted, model.merges + model.descriptors + model.drops);
    $display("SUMMARY %s: cycles %0d, core resets %0d, AXI resets %0d, completions %0d, descriptors %0d, merges %0d, drops %0d, holds %0d..%0d, scrub-raised %0d, exact admissions %0d, latest release %0d cycles after next_send and %0d after its first segment's",
             test_name, cycle, core_resets, axi_resets, model.accepted, model.descriptors, model.merges,
             model.drops, model.holds_min, model.holds_max, model.raised, model.exact_admissions, model.worst_late,
             model.worst_first_late);
    $display("SUMMARY %s: cmp_ready low with a completion waiting, outside resets and commits, in %0d cycles",
             test_name, ready_low_cycles);
  endtask

  task automatic finish_run();
    int total;
    total = errors + model.errors;
    $display("SUMMARY %s: %0d bench errors, %0d model errors", test_name, errors, model.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Return the bench to its defaults and pulse both resets
  task automatic restart();
    load_on         = 0;
    random_inputs   = 0;
    cmp_items.delete();
    desc_ready_mode = 0;
    offer_percent   = 100;
    load_lo         = 0;
    load_hi         = 255;
    load_seg_lo     = 64;
    load_seg_hi     = 1500;
    load_spacing    = -1;
    load_mix        = 0;
    load_stride     = 1;
    window_from     = NEVER;
    window_to       = NEVER;
    window_count    = 0;
    ready_low_cycles = 0;
    test_mode       <= #(DRIVE) 1'b0;
    sync_stages     = 2;
    foreach (desc_count_of[f]) desc_count_of[f] = 0;
    wait_cycles(8);
    note($sformatf("%s: both resets, as the next run in the list", test_name));
    both_resets_at(cycle + 2, 3);
  endtask

  // Hold both resets from time zero
  task automatic start_run();
    if (run_turn > 0) begin
      restart();
      return;
    end
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    core_hold       = 3;
    cmp_block_from  = 3;
    desc_block_from = 4;
    axi_hold        = 6;
    axi_block_from  = 6;
    axi_vblock_from = 8;
    wait_cycles(8);
    rst_n     <= #(DRIVE) 1'b1;
    axi_rst_n <= #(DRIVE) 1'b1;
    core_rise     = cycle;
    cmp_block_to  = cycle + 3 + CLEAR_CYCLES;
    desc_block_to = cycle + 4;
    ready_due     = cycle + 4 + CLEAR_CYCLES + 16;
    axi_block_to  = next_axi_edge(cycle) + 4;
    axi_vblock_to = next_axi_edge(cycle) + 4;
    wait_cycles(2);
  endtask

  // Wait for the memory clear
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!cmp_ready) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        fail("cmp_ready never rose");
        break;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Run: workload

  // One gap-0 completion on an idle calendar at slot width 0
  task automatic link_trial(input int phase, output longint latency);
    int     f;
    longint a;
    longint shown;
    longint start;
    int     prior;
    wait_cycles(40);
    f = fresh_flow();
    prior = desc_log.size();
    push(make_cmp(f, 1, 20000), next_phase0_edge(cycle + 4) + phase);
    start = cycle;
    while (desc_log.size() == prior) begin
      @(posedge clk);
      if (cycle > start + 500) break;
    end
    if (desc_log.size() == prior) begin
      fail($sformatf("link latency: no descriptor for flow %0d", f));
      latency = 999;
      return;
    end
    a       = acc_log[acc_log.size() - 1].at;
    shown   = desc_log[desc_log.size() - 1].shown;
    latency = shown - a;
    note($sformatf("link latency: accepted in phase %0d at %0d, desc_valid high from %0d", phase, a, shown));
    check_value($sformatf("desc_valid rise after a phase-%0d acceptance", phase), 31 + phase, shown - a);
  endtask

  // Two lone flows due in consecutive slots on an idle calendar
  // The first must be seen in the cycle whose now is its slot start + 6, and the second one
  // slot later, because a slot holding one flow is left at the end of its second cycle.
  task automatic release_trial();
    int          fa;
    int          fb;
    int          seg_a;
    int          seg_b;
    longint      slot_cycles;
    longint      gap_b;
    longint      due_a;
    longint      due_b;
    longint      start_a;
    longint      shown [2];
    logic [19:0] rate;
    config_t     c;

    wait_cycles(40);
    c           = model.cfg;
    slot_cycles = 64'd1 << model.slot_shift;
    fa          = fresh_flow();
    fb          = fresh_flow();

    // Pick segment lengths for gaps of about 100 cycles and 100 + one slot - 2
    // The second completion is accepted 2 cycles after the first.
    seg_a = 6000;
    gap_b = longint'(compute(make_cmp(fa, seg_a, 20000), '0, '0, c).gap) + slot_cycles - 2;
    seg_b = 1;
    while (seg_b < 65535 && longint'(compute(make_cmp(fb, seg_b, 20000), '0, '0, c).gap) < gap_b) seg_b++;
    if (longint'(compute(make_cmp(fb, seg_b, 20000), '0, '0, c).gap) != gap_b) begin
      fail($sformatf("release trial: no segment length gives a gap of %0d cycles", gap_b));
      return;
    end
    push(make_cmp(fa, seg_a, 20000), next_phase0_edge(cycle + 4));
    push(make_cmp(fb, seg_b, 20000), 0, 2);
    wait_cmp_idle();
    due_a = model.pending[fa][0].ns_lo;
    due_b = model.pending[fb][0].ns_lo;
    if (due_b != due_a + slot_cycles || model.pending[fa][0].ns_hi != due_a) begin
      fail($sformatf("release trial: flows due at %0d and %0d, not one slot apart", due_a, due_b));
      return;
    end

    // Wait for both descriptors
    shown[0] = -1;
    shown[1] = -1;
    start_a  = cycle;
    while ((shown[0] < 0 || shown[1] < 0) && cycle < start_a + 1000) begin
      @(posedge clk);
      if (desc_log.size() > 0 && desc_log[desc_log.size() - 1].data[63:54] == fa) shown[0] = desc_log[desc_log.size() - 1].shown;
      if (desc_log.size() > 0 && desc_log[desc_log.size() - 1].data[63:54] == fb) shown[1] = desc_log[desc_log.size() - 1].shown;
    end
    start_a = due_a - (due_a % slot_cycles);
    note($sformatf("release trial at slot width %0d: slots start at now %0d and %0d, desc_valid seen at now %0d and %0d",
                   slot_cycles, start_a, start_a + slot_cycles, model.now_of(shown[0]), model.now_of(shown[1])));
    check_value($sformatf("now when the first lone flow is seen, slot width %0d", slot_cycles), start_a + 6, model.now_of(shown[0]));
    check_value($sformatf("cycles between lone flows in consecutive slots, slot width %0d", slot_cycles), slot_cycles,
                shown[1] - shown[0]);
  endtask

  task automatic measure_link_latency();
    longint latency [2];

    // Set slot width 0 on an idle calendar
    stop_load();
    drain();
    set_slot_shift(0);

    for (int phase = 0; phase < 2; phase++) link_trial(phase, latency[phase]);
    $display("FIGURE link_latency %0d", latency[0] - 5);
    $display("FIGURE link_latency_second_cycle %0d", latency[1] - 5);
    release_trial();

    // Restore the default slot width
    set_slot_shift(4);
    release_trial();
  endtask

  task automatic run_workload();
    longint resume_at;
    int     first_after;
    int     count;
    real    interval;

    start_run();
    wait_ready();
    calibrate();
    note("workload: minimum rate 100000 and step 4000 for the steady phase");
    reg_write(REG_MIN_RATE, 32'd100000);
    reg_write(REG_ADD_STEP, 32'd4000);
    commit_config();

    measure_link_latency();

    // Run full load over flows 0 to 255
    // Write-backs that wait for a bank can leave the insertion queue short of room, and the
    // intake then holds a completion for a frame, so next-send times are checked within the
    // admission interval from here on.
    note("workload: steady full load over 256 flows");
    model.late_check = 1;
    model.admit_slack = 16;
    load_lo = 0;
    load_hi = 255;
    load_seg_lo = 64;
    load_seg_hi = 1500;
    load_mix = 0;
    load_spacing = -1;
    load_on = 1;
    window_from = cycle + 1000;
    window_to   = cycle + 11000;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(1000);
      note($sformatf("workload: %0d completions, %0d descriptors, %0d segments pending",
                     model.accepted, model.descriptors, model.outstanding()));
    end
    interval = (window_count > 1) ? real'(window_last - window_first) / real'(window_count - 1) : 99.0;
    $display("FIGURE completion_interval %.3f", interval);
    if (interval > 2.0) fail($sformatf("completion interval %.4f above 2.0", interval));
    stop_load();
    drain();

    // Build a backlog of 512 due flows
    note("workload: backlog of 512 flows with desc_ready low");
    model.late_check = 0;
    desc_ready_mode = 1;
    for (int f = 256; f < 768; f++) push(make_cmp(f, 64, 1000 + $urandom_range(20000)));
    wait_cmp_idle();
    wait_cycles(200);
    load_lo = 768;
    load_hi = 1023;
    load_seg_lo = 30000;
    load_seg_hi = 60000;
    load_on = 1;
    wait_cycles(20);
    first_after = desc_log.size();
    resume_at   = cycle;
    desc_ready_mode = 0;
    while (desc_log.size() < first_after + 460 && cycle < resume_at + 3000) @(posedge clk);
    count = desc_log.size() - first_after;
    if (count < 460) begin
      fail($sformatf("backlog: only %0d descriptors in 3000 cycles", count));
      interval = 99.0;
    end else begin
      interval = real'(desc_log[first_after + 440].shown - desc_log[first_after + 40].shown) / 400.0;
    end
    $display("FIGURE descriptor_interval %.3f", interval);
    if (interval > 1.82) fail($sformatf("descriptor interval %.3f above 1.82 (0.55 a cycle)", interval));
    stop_load();
    drain();
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: same_flow

  task automatic hold_trial(input int distance, input int phase, output bit held);
    int          f;
    logic [31:0] prior;
    logic [31:0] later;
    longint      predicted;
    longint      t;
    wait_cycles(30);
    reg_read(REG_HOLD_COUNT, prior);
    predicted = model.holds_min;
    f = fresh_flow();
    t = next_phase0_edge(cycle + 6) + phase;
    push(make_cmp(f, 100, 60000), t);
    push(make_cmp(f, 100, 61000), 0, -1, distance);
    wait_cmp_idle();
    wait_cycles(40);
    reg_read(REG_HOLD_COUNT, later);
    check_value($sformatf("HOLD_COUNT step for flow %0d at distance %0d, phase %0d", f, distance, phase),
                model.holds_min - predicted, later - prior);
    held = (later != prior);
    note($sformatf("same flow at distance %0d from phase %0d: %s", distance, phase, held ? "held" : "not held"));
  endtask

  task automatic run_same_flow();
    int      flow;
    int      distances [5] = '{4, 10, 18, 19, 22};
    int      achieved [int];
    longint  rtt;
    longint  last_at;
    int      seg;
    int      prior;
    int      filler;
    int      k;
    bit      held;
    int      interval;
    int      rates [$];
    int      step;
    int      hyper_steps;
    int      plain_steps;

    start_run();
    wait_ready();
    calibrate();
    reg_write(REG_INIT_RATE, 32'd300000);
    commit_config();
    model.late_check = 1;

    // Repeat one flow at each distance
    flow   = 5;
    filler = 0;
    rtt    = 200000;
    foreach (distances[i]) begin
      for (int rep = 0; rep < 3; rep++) begin
        note($sformatf("same flow %0d at distance %0d, series %0d", flow, distances[i], rep));
        wait_cycles(20);
        prior = desc_count_of[flow];
        seg = int'((longint'(model.rate[flow] == 0 ? 300000 : model.rate[flow]) * 300) >> 14);
        if (seg > 65535) seg = 65535;
        push(make_cmp(flow, seg, rtt), next_phase0_edge(cycle + 4) + rep % 2);
        for (int j = 0; j < 4; j++) begin
          for (int g = 2; g + 2 <= distances[i]; g += 2) begin
            push(make_cmp(100 + filler % 400, 200, 100000 + $urandom_range(200000)), 0, 2);
            filler++;
          end
          rtt = rtt + $signed($urandom_range(40000)) - 20000;
          if (rtt < 60000) rtt = 60000;
          if (rtt > 480000) rtt = 480000;
          push(make_cmp(flow, 64 + $urandom_range(600), rtt), 0, -1, distances[i]);
        end
        wait_cmp_idle();
        last_at = -1;
        foreach (acc_log[j])
          if (acc_log[j].at > cycle - 200 && flow_of(acc_log[j].data) == flow) begin
            if (last_at >= 0) achieved[int'(acc_log[j].at - last_at)]++;
            last_at = acc_log[j].at;
          end
        k = 0;
        while (desc_count_of[flow] == prior && k < 3000) begin
          @(posedge clk);
          k++;
        end
        if (desc_count_of[flow] == prior)
          fail($sformatf("flow %0d: no descriptor for the series at distance %0d", flow, distances[i]));
      end
    end
    foreach (achieved[d]) note($sformatf("same-flow distance %0d: %0d pairs", d, achieved[d]));
    foreach (distances[i])
      if (!achieved.exists(distances[i]) || achieved[distances[i]] < 6)
        fail($sformatf("distance %0d reached %0d times, expected 6 or more", distances[i],
                       achieved.exists(distances[i]) ? achieved[distances[i]] : 0));

    // Settle a constant RTT after a falling one
    note("same_flow: flow 7 with a falling RTT, then a constant RTT");
    flow = 7;
    prior = desc_log.size();
    for (int i = 0; i < 37; i++) begin
      rtt = (i <= 10) ? 200000 - 10 * i : 200000 - 100;
      push(make_cmp(flow, 500, rtt), cycle + 4);
      wait_cmp_idle();
      wait_cycles(150);
    end
    for (int i = prior; i < desc_log.size(); i++)
      if (desc_log[i].data[63:54] == flow) begin
        if (desc_log[i].data[53:46] != 1) fail($sformatf("flow %0d: descriptor with count %0d", flow, desc_log[i].data[53:46]));
        rates.push_back(int'(desc_log[i].data[45:26]));
      end
    hyper_steps = 0;
    plain_steps = 0;
    for (int i = 1; i < rates.size(); i++) begin
      step = rates[i] - rates[i - 1];
      if (step > 25) hyper_steps++;
      if (i > rates.size() - 9) begin
        if (step == 25) plain_steps++;
        else fail($sformatf("flow %0d: rate step %0d at a settled constant RTT, expected 25", flow, step));
      end
    end
    if (rates.size() != 37) fail($sformatf("flow %0d: %0d descriptors, expected 37", flow, rates.size()));
    if (hyper_steps == 0) fail("flow 7: the falling RTT gave no hyperactive step");
    note($sformatf("same_flow: flow 7 took %0d hyperactive steps, then %0d additive steps", hyper_steps, plain_steps));

    // Probe the hold at short distances
    interval = 0;
    for (int d = 2; d <= 8 && interval == 0; d++) begin
      bit any_held;
      any_held = 0;
      for (int p = 0; p < 2; p++) begin
        hold_trial(d, p, held);
        any_held |= held;
      end
      if (d == 2 && !any_held) fail("same-flow completions two cycles apart were not held");
      if (!any_held) interval = d;
    end
    $display("FIGURE same_flow_interval %0d.0", interval);
    if (interval == 0 || interval > 4) fail($sformatf("same-flow interval %0d above 4", interval));
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: commit

  task automatic paced_load(input int lo, input int hi, input int mix, input int spacing = 2);
    load_lo      = lo;
    load_hi      = hi;
    load_mix     = mix;
    load_seg_lo  = 64;
    load_seg_hi  = 1500;
    load_spacing = spacing;
    push(make_cmp(lo, 100, 100000), next_phase0_edge(cycle + 2));
    load_on = 1;
  endtask

  task automatic run_commit();
    logic [31:0] v;
    start_run();
    wait_ready();
    calibrate();
    reg_write(REG_MIN_RATE, 32'd50000);
    commit_config();
    model.late_check = 1;

    // Commit in mid-traffic
    paced_load(0, 511, 1);
    wait_cycles(300);
    note("commit: new thresholds, gains and rate limits in mid-traffic");
    reg_write(REG_T_LOW, 32'd120000);
    reg_write(REG_T_HIGH, 32'd420000);
    reg_write(REG_EWMA_SHIFT, 32'd1);
    reg_write(REG_BETA, 32'd30000);
    reg_write(REG_ADD_STEP, 32'd3000);
    reg_write(REG_HAI, 32'h0302);
    reg_write(REG_MAX_RATE, 32'd900000);
    reg_write(REG_INIT_RATE, 32'd700000);
    commit_config();
    // Rewrite right after the response
    reg_write(REG_T_HIGH, 32'd300000);
    reg_write(REG_BETA, 32'd60000);
    wait_cycles(300);
    note("commit: T_HIGH and BETA together");
    commit_config();
    wait_cycles(300);
    reg_write(REG_T_HIGH, 32'd450000);
    reg_write(REG_BETA, 32'd10000);
    reg_write(REG_EWMA_SHIFT, 32'd4);
    reg_write(REG_MIN_RATE, 32'd200000);
    commit_config();
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_T_HIGH, 32'd380000 + 20000 * i);
      reg_write(REG_BETA, 32'd20000 + 7000 * i);
      reg_write(REG_T_LOW, 32'd100000 + 10000 * i);
      commit_config();
      wait_cycles(60 + 20 * i);
    end

    // Commit slot_shift while enabled
    note("commit: slot_shift 1 while enabled stays pending");
    reg_write(REG_SLOT_SHIFT, 32'd1);
    commit_config();
    wait_cycles(400);
    reg_read(REG_STATUS, v);
    check_value("STATUS.shift_pending while enabled", 1, v[2]);
    check_value("STATUS slot_shift while enabled", 4, v[11:8]);

    // Link slow flows, then disable
    load_on = 0;
    wait_cmp_idle();
    for (int f = 600; f < 616; f++) push(make_cmp(f, 60000, 10000), 0, 2);
    wait_cmp_idle();
    note("commit: disable and change slot_shift with flows in the calendar");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SLOT_SHIFT, 32'd3);
    commit_config();
    for (int f = 620; f < 624; f++) push(make_cmp(f, 100, 10000));
    wait_cycles(50);
    reg_read(REG_STATUS, v);
    check_value("STATUS.enable after disabling", 0, v[0]);
    check_value("STATUS.shift_pending while flows are linked", 1, v[2]);
    check_value("STATUS.empty while flows are linked", 0, v[1]);
    note("commit: a second slot_shift while the first waits");
    reg_write(REG_SLOT_SHIFT, 32'd2);
    commit_config();
    wait_slot_shift(2);
    reg_read(REG_STATUS, v);
    check_value("STATUS.empty when slot_shift is taken", 1, v[1]);
    if (cmp_items.size() != 4) fail($sformatf("%0d completions offered while disabled were accepted", 4 - cmp_items.size()));
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_INIT_RATE, 32'd200000);
    commit_config();
    wait_cmp_idle();
    reg_read(REG_STATUS, v);
    check_value("STATUS.enable after enabling", 1, v[0]);

    // Slot width 4 cycles: flows whose gap exceeds the 4096-cycle span
    note("commit: slot_shift 2 with slow flows beyond the calendar span");
    paced_load(0, 511, 0);
    wait_cycles(400);
    load_on = 0;
    wait_cmp_idle();
    for (int f = 700; f < 708; f++) push(make_cmp(f, 52000 + 1500 * (f - 700), 20000), 0, 6);
    paced_load(0, 511, 1);
    wait_cycles(4000);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: drop_scrub

  task automatic run_drop_scrub();
    int     flow;
    int     burst;
    longint resume_at;
    int     first_after;
    int     raised;
    int     unraised_late;
    logic [31:0] v;

    start_run();
    wait_ready();
    calibrate();
    note("drop_scrub: scrub every 2 cycles, rates fixed at 200000");
    reg_write(REG_SCRUB_SHIFT, 32'd1);
    reg_write(REG_INIT_RATE, 32'd200000);
    reg_write(REG_MAX_RATE, 32'd200000);
    commit_config();
    model.late_check = 1;

    // Idle a flow past a scrub pass
    flow = 40;
    push(make_cmp(flow, 200, 20000), cycle + 2);
    for (int f = 41; f < 49; f++) push(make_cmp(f, 60000, 20000), 0, 4);
    wait_cmp_idle();
    note("drop_scrub: flow 40 idle for 2600 cycles, flows 41 to 48 due 4900 cycles ahead");
    wait_cycles(2600);
    push(make_cmp(flow, 200, 20000), cycle + 2);
    wait_cmp_idle();
    drain();

    // Burst 300 completions while stalled
    note("drop_scrub: 64 overdue flows with desc_ready low");
    model.late_check = 0;
    desc_ready_mode = 1;
    for (int f = 100; f < 164; f++) push(make_cmp(f, 100, 20000), 0, 2);
    wait_cmp_idle();
    wait_cycles(400);
    note("drop_scrub: 300 completions to flow 200 while desc_ready is low");
    // Flow 200 has a gap of 163 cycles, so its next-send time stays ahead of
    // the release and a scrub raise cannot hide a time moved by a drop
    flow  = 200;
    burst = 300;
    for (int i = 0; i < burst; i++) begin
      push(make_cmp(flow, 2000, 10000 + $urandom_range(20000)), 0, -1, 4);
      if (i % 2 == 0) push(make_cmp(300 + (i / 2) % 32, 100, 20000), 0, 2);
    end
    wait_cmp_idle();
    wait_cycles(2600);
    first_after = desc_log.size();
    resume_at   = cycle;
    note("drop_scrub: desc_ready high again");
    desc_ready_mode = 0;
    drain(20000);
    raised = 0;
    unraised_late = 0;
    for (int i = first_after; i < desc_log.size(); i++) begin
      int f;
      f = desc_log[i].data[63:54];
      if (f >= 100 && f < 164) begin
        if (desc_log[i].raised) raised++;
        else if (i - first_after >= 40) begin
          unraised_late++;
          fail($sformatf("flow %0d released in cycle %0d: next_send after a full scrub pass with desc_ready low, expected above %0d and at most %0d, got %0d",
                         f, desc_log[i].shown, desc_log[i].expected[25:0], desc_log[i].shown - model.offset, desc_log[i].data[25:0]));
        end
        if (desc_log[i].shown > resume_at + 600)
          fail($sformatf("flow %0d released %0d cycles after desc_ready returned", f, desc_log[i].shown - resume_at));
      end
      if (f == flow)
        check_value($sformatf("flow %0d descriptor count after the burst", flow), MAX_PEND, desc_log[i].data[53:46]);
    end
    note($sformatf("drop_scrub: %0d of 64 overdue flows released with a raised next_send", raised));
    if (unraised_late != 0)
      fail($sformatf("%0d overdue flows released after the first 40 descriptors kept a stale next_send through a scrub pass", unraised_late));
    if (raised == 0) fail("no overdue flow was raised by the scrub while desc_ready was low");
    reg_read(REG_DROP_COUNT, v);
    check_value("DROP_COUNT after the burst", burst - MAX_PEND, v);
    model.late_check = 1;
    paced_load(0, 63, 0);
    wait_cycles(1500);

    // Walk a backlog under full load
    // The walk asks for set B in nearly every cycle, so scrub reads wait until they are urgent
    // and then meet completion reads of their own bank. The room rule can then hold admissions
    // back, so next-send times are checked within the admission interval.
    stop_load();
    model.late_check = 0;
    model.admit_slack = 16;
    for (int r = 0; r < 4; r++) begin
      note($sformatf("drop_scrub: round %0d, backlog of 300 flows with desc_ready low, released under full load on flows 700 to 1,023", r));
      desc_ready_mode = 1;
      for (int f = 400; f < 700; f++) push(make_cmp(f, 64, 20000));
      wait_cmp_idle();
      wait_cycles(200);
      load_lo      = 700;
      load_hi      = 1023;
      load_spacing = -1;
      load_on      = 1;
      wait_cycles(20);
      desc_ready_mode = 0;
      wait_cycles(600);
      stop_load();
      drain();
    end
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: slow_pending

  task automatic run_slow_pending();
    int     flows [4]  = '{9, 10, 11, 12};
    int     counts [4] = '{2, 1, 2, 3};
    longint first_due [4];
    longint last_due [4];
    longint slot_cycles;
    longint now_shown;
    int     found [4];
    int     prior;

    if (!$test$plusargs("watchdog=")) watchdog = 400000;
    start_run();
    wait_ready();
    calibrate();
    note("slow_pending: initial rate 9830 gives a gap near 100,000 cycles");
    reg_write(REG_INIT_RATE, 32'd9830);
    commit_config();
    model.late_check = 1;
    slot_cycles = 64'd1 << model.slot_shift;

    // Place flows beyond the span
    // Flows 9, 10 and 12 are due more than 1,023 slots ahead and are deferred. Flow 11's first
    // segment lies 625 slots ahead and its second 100,000 cycles after that.
    note("slow_pending: flow 9 with two segments, flow 10 with one, flow 12 with three, all beyond the span");
    push(make_cmp(9, 60000, 20000), next_phase0_edge(cycle + 4));
    push(make_cmp(9, 60000, 20000), 0, -1, 4);
    push(make_cmp(10, 60000, 20000), 0, 2);
    push(make_cmp(11, 6000, 20000), 0, 2);
    push(make_cmp(11, 60000, 20000), 0, -1, 4);
    push(make_cmp(12, 30000, 20000), 0, 2);
    push(make_cmp(12, 30000, 20000), 0, -1, 4);
    push(make_cmp(12, 600, 20000), 0, -1, 4);
    wait_cmp_idle();
    foreach (flows[i]) begin
      first_due[i] = model.pending[flows[i]][0].ns_lo;
      last_due[i]  = model.pending[flows[i]][model.pending[flows[i]].size() - 1].ns_hi;
      found[i]     = 0;
      note($sformatf("slow_pending: flow %0d, %0d segments, first due at %0d, last due at %0d",
                     flows[i], model.pending[flows[i]].size(), first_due[i], last_due[i]));
    end
    prior = desc_log.size();
    drain(250000);

    // Check each flow's single release
    // A deferred flow is reinserted until its last segment is less than a slot ahead. Flow 11 is
    // not deferred, so it leaves at the slot of its first segment with both segments.
    for (int k = prior; k < desc_log.size(); k++)
      foreach (flows[i])
        if (desc_log[k].data[63:54] == flows[i]) begin
          found[i]++;
          now_shown = desc_log[k].shown - model.offset;
          note($sformatf("slow_pending: flow %0d released %0d segments at now %0d", flows[i], desc_log[k].data[53:46], now_shown));
          check_value($sformatf("count of flow %0d", flows[i]), counts[i], desc_log[k].data[53:46]);
          if (flows[i] == 11 && now_shown > first_due[i] + 2 * slot_cycles + 16)
            fail($sformatf("flow 11 released at now %0d, after its first segment's slot (due %0d)", now_shown, first_due[i]));
          if (flows[i] != 11 && now_shown < last_due[i] - slot_cycles)
            fail($sformatf("deferred flow %0d released at now %0d, more than a slot before its last segment (due %0d)",
                           flows[i], now_shown, last_due[i]));
        end
    foreach (flows[i]) check_value($sformatf("descriptors of flow %0d", flows[i]), 1, found[i]);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: axi

  task automatic write_read_same_edge(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    longint aw_at;
    longint ar_at_edge;
    int k;
    aw_done = 0; w_done = 0; ar_done = 0; b_done = 0; r_done = 0;
    k = 0;
    s_axi_awaddr <= #(DRIVE) addr;
    s_axi_wdata  <= #(DRIVE) data;
    s_axi_wstrb  <= #(DRIVE) 4'hF;
    s_axi_araddr <= #(DRIVE) addr;
    while (!(b_done && r_done) && k < 100) begin
      s_axi_awvalid <= #(DRIVE) !aw_done;
      s_axi_wvalid  <= #(DRIVE) !w_done;
      s_axi_arvalid <= #(DRIVE) !ar_done;
      s_axi_bready  <= #(DRIVE) 1'b1;
      s_axi_rready  <= #(DRIVE) 1'b1;
      axi_tick();
      k++;
      if (s_axi_awvalid && s_axi_awready) begin aw_done = 1; aw_at = cycle; end
      if (s_axi_wvalid && s_axi_wready) w_done = 1;
      if (s_axi_arvalid && s_axi_arready) begin ar_done = 1; ar_at_edge = cycle; end
      if (s_axi_bvalid && s_axi_bready) b_done = 1;
      if (s_axi_rvalid && s_axi_rready) begin r_done = 1; rdata = s_axi_rdata; end
    end
    s_axi_awvalid <= #(DRIVE) 1'b0;
    s_axi_wvalid  <= #(DRIVE) 1'b0;
    s_axi_arvalid <= #(DRIVE) 1'b0;
    s_axi_bready  <= #(DRIVE) 1'b0;
    s_axi_rready  <= #(DRIVE) 1'b0;
    if (!(b_done && r_done)) fail("read and write on one edge did not complete");
    if (aw_at != ar_at_edge) fail("read and write addresses were not taken on one edge");
    shadow[addr[5:2]] = reg_written(addr, shadow[addr[5:2]], data, 4'hF);
  endtask

  task automatic check_all_registers(input string when);
    for (int a = 0; a < 12'h040; a += 4)
      if (reg_config(12'(a))) reg_expect(12'(a), shadow[a >> 2], when);
    reg_expect(REG_COMMIT, 32'h0, when);
  endtask

  task automatic run_axi();
    logic [31:0] v;
    logic [31:0] t0;
    logic [1:0]  resp;
    bit          ok;
    longint      at;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h03C, 12'h058, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [8] = '{REG_STATUS, REG_CMP_COUNT, REG_DESC_COUNT, REG_MERGE_COUNT,
                                   REG_DROP_COUNT, REG_HOLD_COUNT, REG_TIME, REG_COMMIT};

    start_run();
    wait_cycles(20);

    // Read the reset values
    note("axi: reset values");
    check_all_registers(" at reset");
    reg_read(REG_STATUS, v);
    check_value("STATUS during the memory clear, core_reset bit", 1, v[3]);
    wait_ready();
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'h403, " after the memory clear");
    for (int a = REG_CMP_COUNT; a <= REG_HOLD_COUNT; a += 4) reg_expect(12'(a), 32'h0, " at reset");
    calibrate();

    // Compare TIME with the time base
    axi_read_full(REG_TIME, 0, 0, v, resp, ok);
    at = axi_last_read - model.offset;
    if (longint'(v) < at - 2 || longint'(v) > at + 4)
      fail($sformatf("TIME, expected %0d..%0d, got %0d", at - 2, at + 4, v));

    // Write in each channel order
    note("axi: address before data, data before address, both together");
    axi_write_full(REG_T_LOW, 32'd11111, 4'hF, 0, 3, 0, 0, resp, ok);
    check_value("response of a write with the address first", RESP_OKAY, resp);
    reg_expect(REG_T_LOW, 32'd11111);
    axi_write_full(REG_T_LOW, 32'd22222, 4'hF, 3, 0, 0, 0, resp, ok);
    check_value("response of a write with the data first", RESP_OKAY, resp);
    reg_expect(REG_T_LOW, 32'd22222);
    axi_write_full(REG_T_LOW, 32'd33333, 4'hF, 1, 1, 0, 0, resp, ok);
    reg_expect(REG_T_LOW, 32'd33333);

    // Access back to back
    note("axi: back-to-back writes and reads");
    reg_write(REG_BETA, 32'd1234);
    reg_write(REG_ADD_STEP, 32'd4321);
    reg_write(REG_INIT_RATE, 32'd555555);
    reg_expect(REG_BETA, 32'd1234);
    reg_expect(REG_ADD_STEP, 32'd4321);
    reg_expect(REG_INIT_RATE, 32'd555555);

    // Hold bready and rready low
    note("axi: bready and rready held low");
    axi_write_full(REG_T_HIGH, 32'd444444, 4'hF, 0, 0, 6, 0, resp, ok);
    check_value("response of a write with bready low", RESP_OKAY, resp);
    axi_read_full(REG_T_HIGH, 7, 0, v, resp, ok);
    check_value("T_HIGH read with rready low", 444444, v);

    // Write single bytes
    note("axi: partial writes");
    reg_write(REG_T_LOW, 32'h0001_2345);
    reg_write(REG_T_LOW, 32'hFFFF_FFAB, 4'b0001);
    reg_expect(REG_T_LOW, 32'h0001_23AB, " after a byte 0 write");
    reg_write(REG_T_LOW, 32'hFFFF_CDFF, 4'b0010);
    reg_expect(REG_T_LOW, 32'h0001_CDAB, " after a byte 1 write");
    reg_write(REG_T_LOW, 32'hFFFE_FFFF, 4'b0100);
    reg_expect(REG_T_LOW, 32'h000E_CDAB, " after a byte 2 write");
    reg_write(REG_T_LOW, 32'h0000_0000, 4'b1000);
    reg_expect(REG_T_LOW, 32'h000E_CDAB, " after a byte 3 write");
    reg_write(REG_BETA, 32'h0000_BEEF, 4'b0000);
    reg_expect(REG_BETA, 32'd1234, " after a write with no strobe");
    reg_write(REG_HAI, 32'h0000_0600, 4'b0010);
    reg_expect(REG_HAI, 32'h0000_0605, " after a byte 1 write");

    // Saturate fields at write time
    note("axi: saturation of written fields");
    reg_write(REG_EWMA_SHIFT, 32'd7);
    reg_expect(REG_EWMA_SHIFT, 32'd4, " after writing 7");
    reg_write(REG_EWMA_SHIFT, 32'd5);
    reg_expect(REG_EWMA_SHIFT, 32'd4, " after writing 5");
    reg_write(REG_EWMA_SHIFT, 32'd2);
    reg_expect(REG_EWMA_SHIFT, 32'd2, " after writing 2");
    reg_write(REG_HAI, 32'h0000_0007);
    reg_expect(REG_HAI, 32'h0000_0107, " after writing run length 0");
    reg_write(REG_HAI, 32'hFFFF_FFFF);
    reg_expect(REG_HAI, 32'h0000_070F, " after writing all ones");
    reg_write(REG_MIN_RATE, 32'd0);
    reg_expect(REG_MIN_RATE, 32'd1, " after writing 0");
    reg_write(REG_MAX_RATE, 32'd0);
    reg_expect(REG_MAX_RATE, 32'd1, " after writing 0");
    reg_write(REG_MAX_RATE, 32'hFFFF_FFFF);
    reg_expect(REG_MAX_RATE, 32'h000F_FFFF, " after writing all ones");
    reg_write(REG_SCRUB_SHIFT, 32'd0);
    reg_expect(REG_SCRUB_SHIFT, 32'd1, " after writing 0");
    reg_write(REG_SCRUB_SHIFT, 32'd15);
    reg_expect(REG_SCRUB_SHIFT, 32'd14, " after writing 15");
    reg_write(REG_SLOT_SHIFT, 32'hFFFF_FFFF);
    reg_expect(REG_SLOT_SHIFT, 32'hF, " after writing all ones");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, " after writing all ones but bit 0");
    reg_write(REG_INIT_RATE, 32'd0);
    reg_expect(REG_INIT_RATE, 32'd0, " after writing 0");

    // Access unmapped and read-only addresses
    note("axi: unmapped and read-only addresses");
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], v, RESP_SLVERR);
      check_value($sformatf("read data of unmapped address 0x%03h", unmapped[i]), 0, v);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    foreach (read_only[i]) if (read_only[i] != REG_COMMIT) reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_write(REG_COMMIT, 32'hFFFF_FFFE);
    check_all_registers(" after unmapped and read-only writes");
    reg_expect(REG_CMP_COUNT, 32'(model.accepted), " after a write to it");
    reg_expect(REG_DESC_COUNT, 32'(model.descriptors), " after a write to it");
    reg_expect(12'h012, shadow[REG_T_LOW >> 2], " through address bits 1:0");
    reg_write(12'h017, 32'd123456);
    reg_expect(REG_T_HIGH, 32'd123456, " written through address bits 1:0");

    // Read and write on one edge
    note("axi: read and write of T_HIGH on one edge");
    t0 = shadow[REG_T_HIGH >> 2];
    write_read_same_edge(REG_T_HIGH, 32'd654321, v);
    check_value("read on the edge of a write returns the old value", t0, v);
    reg_expect(REG_T_HIGH, 32'd654321, " after the write on one edge");

    // Commit while busy
    note("axi: COMMIT busy and a second commit while busy");
    for (int a = 12'h010; a <= 12'h038; a += 4) reg_write(12'(a), reg_reset(12'(a)));
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_T_LOW, 32'd150000);
    reg_write(REG_MIN_RATE, 32'd100000);
    arm_commit_on_write = 1;
    reg_write(REG_COMMIT, 32'h1);
    arm_commit_on_write = 0;
    reg_read(REG_COMMIT, v);
    check_value("COMMIT.busy right after a commit", 1, v[0]);
    reg_write(REG_T_LOW, 32'd10000);
    reg_write(REG_COMMIT, 32'h1, 4'hF, RESP_SLVERR);
    wait_commit_done();
    reg_read(REG_COMMIT, v);
    check_value("COMMIT.busy after the commit completed", 0, v[0]);
    note("axi: traffic with T_LOW 150000 active and 10000 written");
    offer_percent = 75;
    load_lo = 0;
    load_hi = 127;
    load_mix = 0;
    load_seg_lo = 64;
    load_seg_hi = 1500;
    load_spacing = -1;
    load_on = 1;
    wait_cycles(2000);
    stop_load();
    drain();
    for (int i = 0; i < 128; i++) push(make_cmp(i, 500, 12000 + 1000 * i), 0, 2);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: reset_core

  task automatic run_reset_core();
    logic [31:0] v;
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          ok;
    longint      base;
    longint      count;
    int          busy_reads;
    longint      busy_near;
    longint      busy_far;

    start_run();
    wait_ready();
    calibrate();
    busy_reads = 0;
    busy_near  = NEVER;
    busy_far   = 0;
    reg_write(REG_INIT_RATE, 32'd600000);
    reg_write(REG_ADD_STEP, 32'd100);
    reg_write(REG_T_LOW, 32'd60000);
    commit_config();

    // Reset the core under load
    note("reset_core: rst_n alone for 3 cycles under full load");
    load_lo = 0;
    load_hi = 511;
    load_mix = 0;
    load_seg_lo = 64;
    load_seg_hi = 1500;
    load_spacing = -1;
    load_on = 1;
    wait_cycles(1500);
    desc_ready_mode = 2;
    wait_cycles(100);
    load_on = 0;
    fork
      core_reset_at(cycle + 1, 3);
      begin
        wait_cycles(12);
        reg_write(REG_ADD_STEP, 32'd77);
        reg_expect(REG_ADD_STEP, 32'd77, " written during the core reset");
        reg_expect(REG_CMP_COUNT, 32'h0, " during the memory clear");
        reg_expect(REG_DESC_COUNT, 32'h0, " during the memory clear");
        reg_read(REG_STATUS, v);
        check_value("STATUS.core_reset during the memory clear", 1, v[3]);
      end
    join
    desc_ready_mode = 0;
    wait_ready();
    calibrate();
    reg_read(REG_COMMIT, v);
    check_value("COMMIT.busy after the core reset", 0, v[0]);
    reg_expect(REG_INIT_RATE, 32'd600000, " after the core reset");
    reg_expect(REG_T_LOW, 32'd60000, " after the core reset");
    reg_expect(REG_ADD_STEP, 32'd77, " after the core reset");
    note("reset_core: traffic with the reset configuration active");
    load_on = 1;
    wait_cycles(1200);
    stop_load();
    drain();

    // Reset the core in each commit cycle
    for (int offset = -4; offset <= 33; offset++) begin
      bit     written;
      longint left_reset;
      count = model.accepted;
      reg_write(REG_INIT_RATE, 32'(500000 + offset));
      axi_tick();
      base = cycle + 10;
      written = 0;
      // Find the last reset cycle, three after rst_n rises
      left_reset = base + 2 + offset + 3 + 3;
      if (verbose) note($sformatf("reset_core: rst_n falls %0d cycles after the commit write", offset));
      fork
        core_reset_at(base + 2 + offset, 3);
        begin
          arm_commit_on_write = 1;
          arm_commit_optional = 1;
          while (cycle < base) @(posedge clk);
          reg_write(REG_COMMIT, 32'h1);
          arm_commit_on_write = 0;
          written = 1;
        end
        begin
          while (cycle < base) @(posedge clk);
          axi_read_full(REG_CMP_COUNT, 0, 0, rdata, resp, ok);
          if (rdata != 0 && rdata != count)
            fail($sformatf("CMP_COUNT read as rst_n fell %0d cycles after it, expected %0d or 0, got %0d", offset, count, rdata));

          // Read COMMIT as soon as the core has left reset, while it clears its memories
          wait (written);
          while (cycle <= left_reset) @(posedge clk);
          reg_read(REG_COMMIT, v);
          busy_reads++;
          if (axi_last_read - left_reset < busy_near) busy_near = axi_last_read - left_reset;
          if (axi_last_read - left_reset > busy_far) busy_far = axi_last_read - left_reset;
          check_value($sformatf("COMMIT.busy %0d cycles after the core left reset (rst_n fell %0d cycles after the commit)",
                                axi_last_read - left_reset, offset), 0, v[0]);
          reg_read(REG_STATUS, v);
          check_value($sformatf("STATUS.core_reset %0d cycles after the core left reset", axi_last_read - left_reset), 1, v[3]);
        end
      join
      wait_ready();
      reg_read(REG_COMMIT, v);
      check_value($sformatf("COMMIT.busy after a core reset %0d cycles after the commit", offset), 0, v[0]);
      reg_expect(REG_INIT_RATE, 32'(500000 + offset), " after the core reset");
      calibrate();
      drain();
    end
    note($sformatf("reset_core: 38 commit and read offsets done, COMMIT read %0d times during the clear, %0d to %0d cycles after the core left reset",
                   busy_reads, busy_near, busy_far));
    load_on = 1;
    wait_cycles(800);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: reset_axi

  task automatic run_reset_axi();
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          ok;
    longint      base;
    longint      first_edge;
    logic [63:0] desc;
    logic [19:0] expected_rate;

    start_run();
    wait_ready();
    calibrate();
    reg_write(REG_INIT_RATE, 32'd700000);
    reg_write(REG_ADD_STEP, 32'd300);
    reg_write(REG_T_HIGH, 32'd400000);
    reg_write(REG_EWMA_SHIFT, 32'd2);
    commit_config();

    // Reset the AXI side under load
    note("reset_axi: axi_rst_n alone for 3 axi_clk cycles under full load");
    load_lo = 0;
    load_hi = 511;
    load_mix = 0;
    load_seg_lo = 64;
    load_seg_hi = 1500;
    load_spacing = -1;
    load_on = 1;
    wait_cycles(1000);
    axi_tick();
    base = cycle + 2;
    fork
      axi_reset_at(base, 3);
      begin
        while (cycle < next_axi_edge(base) + 4) @(posedge clk);
        axi_write_full(REG_T_LOW, 32'd12345, 4'hF, 0, 0, 0, 1, resp, ok);
        if (!ok || resp != RESP_OKAY) fail("write held through the AXI reset did not complete");
        if (axi_last_write > axi_block_to + 8) fail("write held through the AXI reset was taken late");
      end
      begin
        while (cycle < next_axi_edge(base) + 4) @(posedge clk);
        axi_read_full(REG_MAX_RATE, 0, 1, rdata, resp, ok);
        if (!ok) fail("read held through the AXI reset did not complete");
        check_value("MAX_RATE read held through the AXI reset", 986900, rdata);
        if (axi_last_read > axi_block_to + 8) fail("read held through the AXI reset was taken late");
      end
    join
    shadow[REG_T_LOW >> 2] = 32'd12345;
    check_all_registers(" after the AXI reset");
    note("reset_axi: traffic continues with the committed configuration");
    wait_cycles(1000);
    stop_load();
    drain();

    // Reset the AXI side in each commit cycle
    for (int offset = -6; offset <= 33; offset++) begin
      reg_write(REG_INIT_RATE, 32'(400000 + 1000 * (offset + 6)));
      axi_tick();
      base = cycle + 10;
      if (verbose) note($sformatf("reset_axi: axi_rst_n falls %0d cycles after the commit write", offset));
      fork
        axi_reset_at(base + 2 + offset, 3);
        begin
          arm_commit_on_write = 1;
          arm_commit_optional = (offset < 0);
          while (cycle < base) @(posedge clk);
          axi_write_full(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, 0, resp, ok);
          arm_commit_on_write = 0;
        end
      join
      wait_cycles(60);
      probe(desc);
      wait_commit_done();
      check_all_registers(" after the AXI reset");
    end

    // Reset the AXI side without a commit
    note("reset_axi: AXI reset with no commit");
    expected_rate = model.cfg.init_rate;
    axi_reset_at(cycle + 1, 3);
    wait_cycles(20);
    probe(desc);
    check_value("rate of a first completion after an AXI reset", expected_rate, desc[45:26]);

    // Reset the AXI side in each read cycle
    for (int offset = -6; offset <= 4; offset++) begin
      longint count;
      count = model.accepted;
      axi_tick();
      base = cycle + 10;
      fork
        axi_reset_at(base + 2 + offset, 3);
        begin
          while (cycle < base) @(posedge clk);
          axi_read_full(REG_CMP_COUNT, 0, 0, rdata, resp, ok);
          if (ok && rdata != count)
            fail($sformatf("CMP_COUNT read as axi_rst_n fell %0d cycles after it, expected %0d, got %0d", offset, count, rdata));
        end
      join
      first_edge = axi_block_to;
      while (cycle < first_edge) @(posedge clk);
      axi_read_full(REG_CMP_COUNT, 0, 1, rdata, resp, ok);
      check_value($sformatf("CMP_COUNT read right after an AXI reset at offset %0d", offset), count, rdata);
    end
    note("reset_axi: 40 commit offsets and 11 read offsets done");
    load_on = 1;
    wait_cycles(800);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: reset_both

  task automatic random_axi_inputs(input int n);
    repeat (n) begin
      s_axi_awaddr  <= #(DRIVE) 12'($urandom);
      s_axi_awvalid <= #(DRIVE) 1'($urandom);
      s_axi_wdata   <= #(DRIVE) $urandom;
      s_axi_wstrb   <= #(DRIVE) 4'($urandom);
      s_axi_wvalid  <= #(DRIVE) 1'($urandom);
      s_axi_bready  <= #(DRIVE) 1'($urandom);
      s_axi_araddr  <= #(DRIVE) 12'($urandom);
      s_axi_arvalid <= #(DRIVE) 1'($urandom);
      s_axi_rready  <= #(DRIVE) 1'($urandom);
      axi_tick();
    end
    s_axi_awvalid <= #(DRIVE) 1'b0;
    s_axi_wvalid  <= #(DRIVE) 1'b0;
    s_axi_arvalid <= #(DRIVE) 1'b0;
    s_axi_bready  <= #(DRIVE) 1'b0;
    s_axi_rready  <= #(DRIVE) 1'b0;
  endtask

  task automatic both_resets_at(longint fall_at, int axi_length);
    fork
      core_reset_at(fall_at, 2 * axi_length);
      axi_reset_at(fall_at, axi_length);
    join
  endtask

  task automatic run_reset_both();
    logic [1:0]  resp;
    bit          ok;

    // Start from random inputs
    note("reset_both: random inputs before the first reset");
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    random_inputs   = 1;
    desc_ready_mode = 2;
    fork
      random_axi_inputs(24);
      wait_cycles(48);
    join
    random_inputs = 0;
    axi_tick();
    push(make_cmp(1000, 1000, 20000));
    both_resets_at(cycle + 2, 3);
    desc_ready_mode = 0;
    wait_cycles(20);
    check_all_registers(" after the first reset");
    for (int a = REG_CMP_COUNT; a <= REG_HOLD_COUNT; a += 4) reg_expect(12'(a), 32'h0, " after the first reset");
    wait_ready();
    calibrate();
    reg_expect(REG_STATUS, 32'h403, " when idle after the first reset");

    // Reset both under load
    load_lo = 0;
    load_hi = 511;
    load_mix = 0;
    load_seg_lo = 64;
    load_seg_hi = 1500;
    load_spacing = 2;
    offer_percent = 75;
    load_on = 1;
    wait_cycles(1500);
    note("reset_both: both resets together under full load");
    reg_write(REG_INIT_RATE, 32'd800000);
    load_on = 0;
    fork
      both_resets_at(cycle + 3, 3);
      begin
        wait_cycles(14);
        axi_write_full(REG_BETA, 32'd4444, 4'hF, 0, 0, 0, 1, resp, ok);
        if (!ok || resp != RESP_OKAY) fail("write held through both resets did not complete");
      end
    join
    wait_ready();
    reg_expect(REG_BETA, 32'd4444, " written right after both resets");
    reg_expect(REG_INIT_RATE, 32'd986900, " after both resets");
    calibrate();
    load_on = 1;
    wait_cycles(1000);

    // Reset the core inside an AXI reset
    note("reset_both: rst_n low inside axi_rst_n low");
    reg_write(REG_INIT_RATE, 32'd650000);
    commit_config();
    wait_cycles(300);
    load_on = 0;
    fork
      axi_reset_at(cycle + 2, 8);
      core_reset_at(cycle + 5, 4);
    join
    wait_ready();
    calibrate();
    reg_expect(REG_INIT_RATE, 32'd986900, " after both resets");
    load_on = 1;
    wait_cycles(1000);

    // Reset the AXI side during the clear
    note("reset_both: axi_rst_n during the memory clear");
    reg_write(REG_ADD_STEP, 32'd999);
    load_on = 0;
    fork
      core_reset_at(cycle + 2, 3);
      axi_reset_at(cycle + 60, 3);
    join
    wait_ready();
    calibrate();
    reg_expect(REG_ADD_STEP, 32'd25, " after the AXI reset");
    load_on = 1;
    wait_cycles(1000);

    // Reset the core as the AXI reset ends
    note("reset_both: rst_n falls as axi_rst_n rises");
    reg_write(REG_MIN_RATE, 32'd300000);
    commit_config();
    load_on = 0;
    fork
      axi_reset_at(cycle + 2, 3);
      core_reset_at(cycle + 8, 3);
    join
    wait_ready();
    calibrate();
    load_on = 1;
    wait_cycles(1000);

    // Bypass the synchronizers
    // With test_mode high each reset port drives its reset register directly, so every window
    // opens and closes two cycles of its clock earlier.
    note("reset_both: both resets with test_mode high");
    reg_write(REG_ADD_STEP, 32'd777);
    commit_config();
    wait_cycles(300);
    load_on = 0;
    test_mode <= #(DRIVE) 1'b1;
    sync_stages = 0;
    wait_cycles(4);
    both_resets_at(cycle + 3, 3);
    wait_ready();
    reg_expect(REG_ADD_STEP, 32'd25, " after both resets with test_mode high");
    calibrate();
    load_on = 1;
    wait_cycles(1000);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: narrow_slots

  task automatic run_narrow_slots();
    int          flows [4] = '{500, 501, 502, 503};
    int          lengths [4] = '{32767, 32768, 65535, 65535};
    int          found;
    longint      start;
    int          prior;

    start_run();
    wait_ready();
    calibrate();
    note("narrow_slots: slot width 1 cycle");
    set_slot_shift(0);

    // Spread flows over most of the span, every other one with a second segment
    note("narrow_slots: 400 flows with gaps of 100 to 1,000 cycles, 200 of them with a second completion");
    for (int f = 0; f < 402; f++) begin
      if (f < 400) push(make_cmp(f, 6000 + $urandom_range(54000), 20000), 0, 2);
      if (f >= 2 && f % 2 == 0) push(make_cmp(f - 2, 600, 20000), 0, 2);
    end
    wait_cmp_idle();
    drain();
    note($sformatf("narrow_slots: %0d descriptors, latest release %0d cycles after next_send",
                   model.descriptors, model.worst_late));

    // Hold the pointer until its lag saturates
    // With desc_ready low the walk stops in the first slot that it cannot empty, so at 1-cycle
    // slots the lag passes 1,023 and then saturates at 2,047. Flows inserted after 1,023 are
    // deferred at the limit, one slot behind the pointer.
    note("narrow_slots: 40 flows due at once, then desc_ready low for 2,600 cycles");
    desc_ready_mode = 1;
    for (int f = 600; f < 640; f++) push(make_cmp(f, 0, 20000), 0, 2);
    wait_cmp_idle();
    wait_cycles(1300);
    note("narrow_slots: 20 flows inserted with the lag above 1,023 slots");
    for (int f = 640; f < 660; f++) push(make_cmp(f, 2000, 20000), 0, 2);
    wait_cmp_idle();
    wait_cycles(1300);
    desc_ready_mode = 0;
    drain();
    note($sformatf("narrow_slots: %0d descriptors after the stall", model.descriptors));

    // Saturate the gap at rate 32
    // At rate 32 a seg_len of 1 gives a gap of 512 cycles, 32767 gives 2^24 - 512, 32768 gives
    // exactly 2^24 and 65535 nearly twice that, so the last two are cut to 2^24 - 1. Each flow
    // starts with seg_len 1, so it is placed 32 slots ahead and not deferred, and the saturated
    // second gap, added to a base 512 cycles ahead, passes now + 2^24 for 32768 and 65535 and is
    // clamped there.
    note("narrow_slots: slot width 16 cycles, MAX_RATE 32, seg_len 1 and then 32767, 32768, 65535 and 65535");
    set_slot_shift(4);
    reg_write(REG_MAX_RATE, 32'd32);
    commit_config();
    prior = desc_log.size();
    foreach (flows[i]) push(make_cmp(flows[i], 1, 20000), 0, 2);
    foreach (flows[i]) push(make_cmp(flows[i], lengths[i], 20000), 0, 2);
    wait_cmp_idle();
    reg_write(REG_MAX_RATE, 32'd986900);
    commit_config();

    // Wait for the releases, each with both segments at the slot of its first
    start = cycle;
    found = 0;
    while (found < 4 && cycle < start + 3000) begin
      @(posedge clk);
      found = 0;
      for (int i = prior; i < desc_log.size(); i++)
        if (desc_log[i].data[63:54] inside {flows}) found++;
    end
    for (int i = prior; i < desc_log.size(); i++)
      if (desc_log[i].data[63:54] inside {flows}) begin
        note($sformatf("narrow_slots: flow %0d count %0d rate %0d next_send %0d, %0d cycles ahead",
                       desc_log[i].data[63:54], desc_log[i].data[53:46], desc_log[i].data[45:26],
                       desc_log[i].data[25:0], 26'(desc_log[i].data[25:0] - 26'(desc_log[i].shown - model.offset))));
        check_value($sformatf("count of flow %0d after two completions", desc_log[i].data[63:54]), 2,
                    desc_log[i].data[53:46]);
      end
    check_value("descriptors of the saturated flows within 3,000 cycles", 4, found);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: reinsertion

  task automatic run_reinsertion();
    start_run();
    wait_ready();
    calibrate();
    // The room rule of the insertion queue can hold admissions back, so the
    // admission cycle, and with it now at NS, is known only within a window.
    model.admit_slack = 16;
    note("reinsertion: rates 100,000 to 200,000, slot width 2 cycles");
    reg_write(REG_INIT_RATE, 32'd200000);
    reg_write(REG_MAX_RATE, 32'd200000);
    reg_write(REG_MIN_RATE, 32'd100000);
    commit_config();
    set_slot_shift(1);

    // Place slow flows at the limit under full load
    for (int r = 0; r < 4; r++) begin
      note($sformatf("reinsertion: round %0d, 64 flows with gaps of 3,300 to 5,300 cycles and full load on flows 0 to 255", r));
      // Follow every other slow flow by a second completion 4 cycles later
      // The merge loads its word before the insertion is placed, so it must take the deferred
      // flag from the placement while it waits for its write-back.
      for (int i = 0; i < 64; i++) begin
        push(make_cmp(512 + (64 * r + i) % 500, 40000 + $urandom_range(25000), 20000), 0, 2);
        if (i % 2 == 1) push(make_cmp(512 + (64 * r + i - 1) % 500, 2000 + $urandom_range(4000), 20000), 0, 2, 4);
      end
      load_lo      = 0;
      load_hi      = 255;
      load_stride  = 1;
      load_mix     = 0;
      load_seg_lo  = 64;
      load_seg_hi  = 3000;
      load_spacing = -1;
      load_on      = 1;
      wait_cycles(3000);
      load_on = 0;
      wait_cmp_idle();
      note($sformatf("reinsertion: %0d completions, %0d descriptors, %0d segments pending",
                     model.accepted, model.descriptors, model.outstanding()));
    end
    load_on = 1;
    wait_cycles(3000);
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: entry_pressure

  task automatic run_entry_pressure();
    int due_next;
    int partner;
    int head;

    start_run();
    wait_ready();
    calibrate();
    model.admit_slack = 16;
    note("entry_pressure: rates fixed at 100,000, every flow in set B bank 0");
    reg_write(REG_INIT_RATE, 32'd100000);
    reg_write(REG_MAX_RATE, 32'd100000);
    commit_config();

    // Link 32 pairs, each into one slot with the second flow at the head
    // The second flow has a gap about 2 cycles shorter, so both are due together.
    for (int k = 0; k < 32; k++) begin
      int seg;
      seg = 30000 + $urandom_range(20000);
      push(make_cmp(400 + 8 * k, seg, 20000), 0, 2);
      push(make_cmp(404 + 8 * k, seg - 12, 20000), 0, 2);
    end
    wait_cmp_idle();

    // Merge heads at distance 4 while the engine walks a backlog of the same bank
    // Write-backs then wait behind the walk, which fills the entry table to its top entries.
    due_next = 0;
    partner  = 0;
    for (int s = 0; s < 6; s++) begin
      note($sformatf("entry_pressure: stall %0d, 100 due flows, then 60 head pairs at distance 4", s));
      desc_ready_mode = 1;
      for (int i = 0; i < 100; i++) push(make_cmp(4 * i, 64, 20000), 0, 2);
      wait_cmp_idle();
      wait_cycles(50);
      desc_ready_mode = 0;
      for (int u = 0; u < 60; u++) begin
        head = 404 + 8 * $urandom_range(31);
        push(make_cmp(head, 0, 20000), 0, 2 + $urandom_range(4));
        push(make_cmp(400 + 8 * (partner++ % 32), 0, 20000), 0, 2);
        push(make_cmp(head, 0, 20000), 0, 2, 4);
        for (int d = 0; d < 2; d++) push(make_cmp(4 * (due_next++ % 100), 64, 20000), 0, 2);
      end
      wait_cmp_idle();
      wait_cycles(300);
    end
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: model_cases

  int case_errors_from;

  task automatic case_begin(input int number, input string what);
    case_errors_from = errors + model.errors;
    note($sformatf("model case %0d: %s", number, what));
  endtask

  task automatic case_end(input int number);
    int found;
    found = errors + model.errors - case_errors_from;
    if (found == 0) note($sformatf("model case %0d: pass", number));
    else note($sformatf("model case %0d: FAIL, %0d errors", number, found));
  endtask

  // Wait until flow f has shown at least total descriptors
  task automatic wait_flow_descriptors(input int f, input int total, input int limit);
    longint start;
    start = cycle;
    while (desc_count_of[f] < total && cycle < start + limit) @(posedge clk);
  endtask

  // Index of the latest descriptor of flow f after index from, or -1
  function automatic int last_descriptor(int f, int from);
    int found;
    found = -1;
    for (int i = from; i < desc_log.size(); i++)
      if (desc_log[i].data[63:54] == f) found = i;
    return found;
  endfunction

  function automatic longint last_accept_distance();
    return acc_log[acc_log.size() - 1].at - acc_log[acc_log.size() - 2].at;
  endfunction

  task automatic run_model_cases();
    int          f;
    int          fa;
    int          fb;
    int          prior;
    int          index;
    int          segments;
    int          shown [$];
    longint      x;
    longint      slot_cycles;
    longint      first_ns;
    longint      expected_ns;
    longint      first_accept;
    string       slots;
    longint      latency;
    longint      now_shown;
    int          early;
    int          stale;
    int          distances [7] = '{12, 14, 4, 6, 10, 16, 24};
    logic [19:0] base_rate;
    logic [127:0] high_word;
    logic [127:0] low_word;
    result_t     high;
    result_t     low;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    if (!$test$plusargs("watchdog=")) watchdog = 60000;
    start_run();
    wait_ready();
    calibrate();
    model.late_check = 1;

    // Case 1
    case_begin(1, "flow write and flow read of one set B bank 24 cycles apart");
    for (int round = 0; round < 2; round++) begin
      push(make_cmp(1, 60000, 20000), next_phase0_edge(cycle + 6));
      push(make_cmp(5, 60000, 20000), 0, 24);
      wait_cmp_idle();
      check_value("model case 1: distance of flows 1 and 5", 24, last_accept_distance());
    end
    f = 9;
    push(make_cmp(f, 60000, 20000), next_phase0_edge(cycle + 6));
    wait_cmp_idle();
    prior = desc_log.size();
    push(make_cmp(f, 60000, 20000), next_phase0_edge(cycle + 6));
    push(make_cmp(f, 61000, 20000), 0, -1, 24);
    wait_cmp_idle();
    check_value("model case 1: distance of flow 9 to itself", 24, last_accept_distance());
    first_ns    = model.pending[f][model.pending[f].size() - 2].ns_lo;
    expected_ns = model.pending[f][model.pending[f].size() - 1].ns_lo;
    drain();
    index = last_descriptor(f, prior);
    if (index < 0) fail("model case 1: no descriptor for flow 9");
    else begin
      check_value("model case 1: next_send of flow 9 after the second completion", expected_ns[25:0],
                  desc_log[index].data[25:0]);
      note($sformatf("model case 1: flow %0d next_send %0d, the first completion's %0d plus a gap of %0d", f,
                     desc_log[index].data[25:0], first_ns[25:0], expected_ns - first_ns));
    end
    case_end(1);

    // Case 2
    case_begin(2, "slot write and slot read of two gap-0 flows 2 cycles apart");
    slot_cycles = 64'd1 << model.slot_shift;
    for (int k = 0; k < slot_cycles / 2; k++) begin
      fa = fresh_flow();
      fb = fresh_flow();
      x = next_phase0_edge(cycle + 6);
      while (((((x + NS_STAGE - model.offset) % slot_cycles) + slot_cycles) % slot_cycles) / 2 != k) x += 2;
      push(make_cmp(fa, 1, 20000), x);
      push(make_cmp(fb, 1, 20000), 0, 2);
      wait_cmp_idle();
      check_value("model case 2: distance of the two flows", 2, last_accept_distance());
      wait_flow_descriptors(fa, 1, 300);
      wait_flow_descriptors(fb, 1, 300);
      if (desc_count_of[fa] != 1 || desc_count_of[fb] != 1) begin
        fail($sformatf("model case 2: frame offset %0d, flows %0d and %0d gave %0d and %0d descriptors", k, fa, fb,
                       desc_count_of[fa], desc_count_of[fb]));
        continue;
      end
      fa = last_descriptor(fa, 0);
      fb = last_descriptor(fb, 0);
      slots = (k < slot_cycles / 2 - 1) ? "one slot" : "adjacent slots";
      note($sformatf("model case 2: frame offset %0d, NS in %s, descriptors shown at %0d and %0d", k, slots,
                     desc_log[fa].shown, desc_log[fb].shown));

      // Flows of one slot may come out in either order
      if (desc_log[fb].shown - desc_log[fa].shown >= slot_cycles || desc_log[fa].shown - desc_log[fb].shown >= slot_cycles)
        fail($sformatf("model case 2: frame offset %0d, flows shown %0d cycles apart, expected under %0d", k,
                       desc_log[fb].shown - desc_log[fa].shown, slot_cycles));
    end
    case_end(2);

    // Case 7
    case_begin(7, "rate of a LOW completion right after a HIGH one");
    foreach (distances[i]) begin
      f = fresh_flow();
      push(make_cmp(f, 100, 200000), next_phase0_edge(cycle + 6));
      wait_cmp_idle();
      wait_cycles(60);
      base_rate = model.rate[f];
      high_word = make_cmp(f, 100, 700000);
      low_word  = make_cmp(f, 100, 30000);
      high = compute(high_word, model.filter[f], base_rate, model.cfg);
      low  = compute(low_word, high.filter, high.rate, model.cfg);
      if (high.region != REGION_HIGH || low.region != REGION_LOW || high.rate >= base_rate)
        fail($sformatf("model case 7: RTTs give regions %0d and %0d and rate %0d from %0d", high.region, low.region,
                       high.rate, base_rate));
      prior = desc_log.size();
      push(high_word, next_phase0_edge(cycle + 6));
      push(low_word, 0, -1, distances[i]);
      wait_cmp_idle();
      check_value($sformatf("model case 7: distance of flow %0d to itself", f), distances[i], last_accept_distance());
      drain();
      index = last_descriptor(f, prior);
      if (index < 0) fail($sformatf("model case 7: no descriptor for flow %0d", f));
      else begin
        check_value($sformatf("model case 7: rate at distance %0d", distances[i]), low.rate, desc_log[index].data[45:26]);
        note($sformatf("model case 7: distance %0d, rate %0d, then %0d in HIGH, then %0d in LOW, descriptor rate %0d",
                       distances[i], base_rate, high.rate, low.rate, desc_log[index].data[45:26]));
      end
    end
    case_end(7);

    // Cases 3 to 5 at slot width 0
    set_slot_shift(0);
    for (int c = 3; c <= 4; c++) begin
      case_begin(c, (c == 3) ? "release in the cycle of a merge, second completion 4 cycles behind"
                             : "release between NS and LNK, second completion 6 cycles behind");
      for (int phase = 0; phase < 2; phase++) begin
        wait_cycles(40);
        reg_read(REG_DROP_COUNT, drops_before);
        f = fresh_flow();
        prior = desc_log.size();
        push(make_cmp(f, 1, 20000), next_phase0_edge(cycle + 6) + phase);
        push(make_cmp(f, 1, 20000), 0, -1, (c == 3) ? 4 : 6);
        wait_cmp_idle();
        check_value($sformatf("model case %0d: distance of flow %0d to itself", c, f), (c == 3) ? 4 : 6,
                    last_accept_distance());
        first_accept = acc_log[acc_log.size() - 2].at;
        wait_cycles(100);
        reg_read(REG_DROP_COUNT, drops_after);
        check_value($sformatf("model case %0d: DROP_COUNT step", c), 0, drops_after - drops_before);
        segments = 0;
        shown.delete();
        for (int i = prior; i < desc_log.size(); i++)
          if (desc_log[i].data[63:54] == f) begin
            segments += desc_log[i].data[53:46];
            shown.push_back(int'(desc_log[i].shown - first_accept));
          end
        check_value($sformatf("model case %0d: segments released for flow %0d", c, f), 2, segments);
        if (c == 3) begin
          check_value($sformatf("model case 3: descriptors for flow %0d", f), 1, shown.size());
          note($sformatf("model case 3: phase %0d, flow %0d, %0d descriptor with %0d segments, shown %0d cycles after the first acceptance",
                         phase, f, shown.size(), segments, (shown.size() > 0) ? shown[0] : -1));
        end else begin
          if (shown.size() == 2) begin
            check_value("model case 4: distance of the two descriptors", 6, shown[1] - shown[0]);
            note($sformatf("model case 4: phase %0d, flow %0d, two descriptors shown %0d and %0d cycles after the first acceptance",
                           phase, f, shown[0], shown[1]));
          end else begin
            note($sformatf("model case 4: phase %0d, flow %0d, %0d descriptor with %0d segments, shown %0d cycles after the first acceptance",
                           phase, f, shown.size(), segments, (shown.size() > 0) ? shown[0] : -1));
          end
        end
      end
      case_end(c);
    end

    case_begin(5, "pointer against an insertion on an idle calendar");
    for (int phase = 0; phase < 2; phase++) link_trial(phase, latency);
    case_end(5);
    set_slot_shift(4);

    // Case 6
    // A gap of 1,000 cycles needs a rate of 2^14 at seg_len 1,000, so the
    // rate is pinned there for the rest of the run.
    case_begin(6, "scrub against a completion, one flow every 4 cycles with a gap of 1,000");
    reg_write(REG_INIT_RATE, 32'd16384);
    reg_write(REG_MAX_RATE, 32'd16384);
    reg_write(REG_SCRUB_SHIFT, 32'd1);
    commit_config();
    for (int n = 0; n < FLOWS; n++) push(make_cmp(n, 1, 20000), 0, 2);
    wait_cmp_idle();
    drain();
    wait_cycles(2100);
    prior = desc_log.size();
    x = next_phase0_edge(cycle + 8);
    for (int n = 0; n < FLOWS; n++) push(make_cmp(n, 1000, 20000), x + 4 * n);
    wait_cmp_idle();
    drain();
    slot_cycles = 64'd1 << model.slot_shift;
    early = 0;
    stale = 0;
    for (int i = prior; i < desc_log.size(); i++) begin
      now_shown = desc_log[i].shown - model.offset;
      if (desc_log[i].data[25:0] != desc_log[i].expected[25:0] && !desc_log[i].raised) stale++;
      if (now_shown < desc_log[i].expected - slot_cycles) early++;
    end
    check_value("model case 6: descriptors", FLOWS, desc_log.size() - prior);
    check_value("model case 6: next_send below the completion's", 0, stale);
    check_value("model case 6: flows released more than one slot early", 0, early);
    note($sformatf("model case 6: %0d flows released, %0d early, %0d with a stale next_send", desc_log.size() - prior,
                   early, stale));
    case_end(6);

    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: single_bank

  task automatic run_single_bank();
    real    interval;
    real    pops;
    real    bound;
    int     released;
    int     prior;

    start_run();
    wait_ready();
    calibrate();
    model.admit_slack = 64;

    // Load one set B bank at the full rate of the port
    // Every flow is due within the span, so no flow is deferred and each pop is a release.
    note("single_bank: full load on flows 0 to 1,020 in steps of 4, all in set B bank 0");
    load_lo      = 0;
    load_hi      = 1020;
    load_stride  = 4;
    load_mix     = 0;
    load_seg_lo  = 64;
    load_seg_hi  = 1500;
    load_spacing = -1;
    load_on      = 1;
    window_from  = cycle + 500;
    window_to    = cycle + 3500;
    wait_cycles(4000);
    released = 0;
    foreach (desc_log[i])
      if (desc_log[i].shown >= window_first && desc_log[i].shown <= window_last) released++;
    interval = (window_count > 1) ? real'(window_last - window_first) / real'(window_count - 1) : 99.0;
    pops     = (window_count > 0) ? real'(released) / real'(window_count) : 0.0;
    bound    = (2.0 + pops) / (1.0 - 1.0 / real'(64'd1 << (model.cfg.scrub_shift + 1)));
    note($sformatf("single_bank: completion interval %.4f, %0d completions, %0d descriptors, r %.4f, bound %.4f",
                   interval, window_count, released, pops, bound));
    $display("FIGURE single_bank_interval %.3f", interval);
    if (interval > bound + 0.005)
      fail($sformatf("completion interval %.4f above (2 + r) / (1 - 2^-(scrub_shift + 1)) = %.4f with every flow in one bank",
                     interval, bound));

    // Stall the port and walk the backlog under the same load
    note("single_bank: desc_ready low for 400 cycles");
    desc_ready_mode = 1;
    wait_cycles(400);
    desc_ready_mode = 0;
    prior = desc_log.size();
    wait_cycles(1000);
    note($sformatf("single_bank: %0d descriptors in the 1,000 cycles after desc_ready rose", desc_log.size() - prior));
    prior = desc_log.size();
    wait_cycles(2000);
    note($sformatf("single_bank: %0d descriptors in the next 2,000 cycles, %0d segments pending",
                   desc_log.size() - prior, model.outstanding()));
    stop_load();
    drain();

    // Pace two due flows a slot in bank 0
    // With the rates fixed and one segment length every gap is 98 cycles, so next-send times lie
    // 8 cycles apart, no slot holds more than two flows and the late bound must hold.
    note("single_bank: rates fixed at 100,000, one completion every 8 cycles on flows 0 to 1,020 in steps of 4, twice");
    reg_write(REG_INIT_RATE, 32'd100000);
    reg_write(REG_MAX_RATE, 32'd100000);
    reg_write(REG_MIN_RATE, 32'd100000);
    commit_config();
    model.late_check = 1;
    model.worst_late = 0;
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 256; k++) push(make_cmp(4 * k, 600, 20000), 0, 8);
    wait_cmp_idle();
    drain();
    note($sformatf("single_bank: latest release %0d cycles after next_send", model.worst_late));
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: scrub_visit

  // A drop of a flow reaches NS while the scrub's write of that flow waits for its bank. The
  // flow's next_send has just passed, so the write must still raise it to now.
  task automatic run_scrub_visit();
    int     flow_a = 160;
    int     flow_b = 164;
    int     prior;
    int     seen;
    longint t;
    longint base_lo;
    longint base_hi;
    longint idle_write;
    longint due;
    longint at;
    longint gap;
    bit     found;

    start_run();
    wait_ready();
    calibrate();
    note("scrub_visit: rates fixed at 16,384, so that a gap equals seg_len, and a scrub visit every 64 cycles");
    reg_write(REG_INIT_RATE, 32'd16384);
    reg_write(REG_MAX_RATE, 32'd16384);
    reg_write(REG_MIN_RATE, 32'd16384);
    reg_write(REG_SCRUB_SHIFT, 32'd6);
    commit_config();

    // Time the visits of flows 8 to 87
    // The walk stops once the release queue is full, so the flows that stay linked are raised
    // to now at their visit, and the raised times give the visit of every later flow.
    note("scrub_visit: flows 8 to 87 due at once with desc_ready low for 5,600 cycles");
    prior = desc_log.size();
    desc_ready_mode = 1;
    for (int f = 8; f < 88; f++) push(make_cmp(f, 0, 20000), 0, 2);
    wait_cmp_idle();
    wait_cycles(5600);
    desc_ready_mode = 0;
    drain();
    base_lo = NEVER;
    base_hi = -NEVER;
    seen    = 0;
    for (int i = prior; i < desc_log.size(); i++)
      if (desc_log[i].raised) begin
        t = unwrap26(desc_log[i].data[25:0], desc_log[i].shown - model.offset) - 64 * longint'(desc_log[i].data[63:54]);
        base_lo = min_time(base_lo, t);
        base_hi = max_time(base_hi, t);
        seen++;
      end
    note($sformatf("scrub_visit: %0d flows raised, write of flow f at now %0d + 64 f (spread %0d)", seen, base_lo, base_hi - base_lo));
    if (seen < 10 || base_hi - base_lo > 2) begin
      fail($sformatf("scrub visits are not one every 64 cycles in flow order (%0d raised, spread %0d)", seen, base_hi - base_lo));
      final_checks();
      return;
    end
    idle_write = base_lo + 64 * flow_a;
    if (idle_write % 64 > 8) begin
      fail($sformatf("scrub_visit: the idle write of flow %0d falls %0d cycles into its 64-cycle window, past 8", flow_a, idle_write % 64));
      final_checks();
      return;
    end

    // Hold the pointer behind 48 due flows
    due = idle_write - (idle_write % 64) + 8;
    note($sformatf("scrub_visit: flow %0d visited near now %0d when idle, its next_send set to %0d", flow_a, idle_write, due));
    desc_ready_mode = 1;
    for (int f = 200; f < 248; f++) push(make_cmp(f, 0, 20000), 0, 2);
    wait_cmp_idle();

    // Insert flow A with next_send at the chosen time
    wait_until_now(due - 2100);
    at  = next_phase0_edge(cycle + 4);
    gap = due - model.now_of(at + NS_STAGE);
    push(make_cmp(flow_a, int'(gap), 20000), at);
    wait_cmp_idle();
    if (model.pending[flow_a].size() != 1 || model.pending[flow_a][0].ns_lo != due) begin
      fail($sformatf("scrub_visit: flow %0d was not placed with next_send %0d", flow_a, due));
      final_checks();
      return;
    end

    // Fill flows A and B of bank 0 and keep dropping through the visit
    // The merges add gaps of 0, so A keeps its time. Every second cycle a completion of bank 0
    // takes its read and write-back, so the scrub waits for the bank while drops of A reach NS.
    note($sformatf("scrub_visit: flows %0d and %0d of bank 0 every 4 cycles each, 127 merges and then drops", flow_a, flow_b));
    for (int i = 0; i < 600; i++) begin
      push(make_cmp(flow_b, 0, 20000), 0, 2);
      push(make_cmp(flow_a, 0, 20000), 0, 2, 4);
    end
    wait_cmp_idle();
    wait_until_now(due + 300);
    prior = desc_log.size();
    desc_ready_mode = 0;
    drain();
    found = 0;
    for (int i = prior; i < desc_log.size(); i++)
      if (desc_log[i].data[63:54] == flow_a) begin
        found = 1;
        note($sformatf("scrub_visit: flow %0d released %0d segments with next_send %0d, %0d after the computed time",
                       flow_a, desc_log[i].data[53:46], desc_log[i].data[25:0],
                       26'(desc_log[i].data[25:0] - 26'(due))));
        check_value($sformatf("count of flow %0d", flow_a), MAX_PEND, desc_log[i].data[53:46]);
        if (!desc_log[i].raised)
          fail($sformatf("flow %0d kept next_send %0d through the scrub visit that found it passed", flow_a, desc_log[i].data[25:0]));
      end
    if (!found) fail($sformatf("no descriptor of flow %0d", flow_a));
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Run: time_wrap

  // Wait until the core's time reaches t
  task automatic wait_until_now(input longint t);
    while (model.now_of(cycle) < t) @(posedge clk);
  endtask

  task automatic run_time_wrap();
    localparam longint WRAP = 64'd1 << 26;
    logic [31:0] v;
    logic [1:0]  resp;
    bit          ok;
    longint      at;
    longint      resume_at;
    int          first_after;
    int          raised;
    int          stale;

    start_run();
    wait_ready();

    // Move the time count to about 16,000 cycles before the 26-bit wrap
    // The hardware has no way to do this, so the bench deposits the count (now and its copy
    // time_next) once, on an empty calendar right after the memory clear. The step is a
    // multiple of 2^14, so the frame phase, the slot phase and the scrub phase stay as the
    // reset left them.
    // The sign-off list keeps the bench at the ports, so the deposit is built only where the
    // variant's bench defines TIME_DEPOSIT, and the run fails without it.
    @(negedge clk);
`ifdef TIME_DEPOSIT
    dut.u_calendar.now       = dut.u_calendar.now + 32'(WRAP - (64'd1 << 14));
    dut.u_calendar.time_next = dut.u_calendar.time_next + 26'(WRAP - (64'd1 << 14));
    note("time_wrap: time count moved forward by 2^26 - 2^14 cycles");
`else
    fail("time_wrap needs the bench define TIME_DEPOSIT for its deposit of the time count");
    return;
`endif
    calibrate();
    note($sformatf("time_wrap: now %0d, the 26-bit wrap comes in cycle %0d", model.now_of(cycle), model.offset + WRAP));
    axi_read_full(REG_TIME, 0, 0, v, resp, ok);
    at = axi_last_read - model.offset;
    if (longint'(v) < at - 2 || longint'(v) > at + 4)
      fail($sformatf("TIME before the wrap, expected %0d..%0d, got %0d", at - 2, at + 4, v));

    // Fix the rates and scrub every 2 cycles
    // At rate 100,000 a segment of n bytes gives a gap of 0.164 n cycles.
    reg_write(REG_INIT_RATE, 32'd100000);
    reg_write(REG_MAX_RATE, 32'd100000);
    reg_write(REG_MIN_RATE, 32'd100000);
    reg_write(REG_SCRUB_SHIFT, 32'd1);
    commit_config();
    model.late_check = 1;

    // Release idle flows well before the wrap
    note("time_wrap: flows 400 to 463 released and left idle before the wrap");
    wait_until_now(WRAP - 7000);
    for (int f = 400; f < 464; f++) push(make_cmp(f, 500 + $urandom_range(2000), 20000), 0, 2);
    wait_cmp_idle();

    // Link flows due on both sides of the wrap
    note("time_wrap: flows 300 to 363 linked with two segments due from about 2,200 before to 2,200 after the wrap");
    wait_until_now(WRAP - 6200);
    for (int f = 300; f < 364; f++) begin
      push(make_cmp(f, 24400 + $urandom_range(24000), 20000), 0, 2);
      push(make_cmp(f, 3000, 20000), 0, 2, 4);
    end
    wait_cmp_idle();

    // Run full load up to the stall
    note("time_wrap: full load on flows 0 to 255");
    load_lo      = 0;
    load_hi      = 255;
    load_seg_lo  = 64;
    load_seg_hi  = 1500;
    load_spacing = -1;
    load_on      = 1;
    wait_until_now(WRAP - 2000);
    stop_load();

    // Stall the port across the wrap
    // The 64 overdue flows wait through two scrub passes, so every one released after the first
    // 40 descriptors must carry a time raised by the scrub on this side of the wrap.
    note("time_wrap: desc_ready low from 1,800 cycles before to 1,800 cycles after the wrap, 64 overdue flows");
    model.late_check = 0;
    wait_until_now(WRAP - 1800);
    desc_ready_mode = 1;
    for (int f = 500; f < 564; f++) push(make_cmp(f, 200, 20000), 0, 2);
    wait_cmp_idle();
    wait_until_now(WRAP + 1800);
    first_after = desc_log.size();
    resume_at   = cycle;
    desc_ready_mode = 0;
    drain(20000);
    raised = 0;
    stale  = 0;
    for (int i = first_after; i < desc_log.size(); i++)
      if (desc_log[i].data[63:54] inside {[500:563]}) begin
        if (desc_log[i].raised) raised++;
        else if (i - first_after >= 40) stale++;
      end
    note($sformatf("time_wrap: %0d of 64 overdue flows released with a raised next_send", raised));
    if (stale != 0) fail($sformatf("%0d overdue flows kept a stale next_send through two scrub passes across the wrap", stale));
    if (raised == 0) fail("no overdue flow was raised by the scrub across the wrap");

    // Send again on the idle flows after the wrap
    // Their stored times lie about 7,000 cycles before now, on the other side of the wrap, so
    // each next-send time must start from now.
    note("time_wrap: flows 400 to 463 again, after the wrap, then full load");
    model.late_check = 1;
    for (int f = 400; f < 464; f++) push(make_cmp(f, 500 + $urandom_range(2000), 20000), 0, 2);
    wait_cmp_idle();
    load_on = 1;
    wait_cycles(2000);
    stop_load();
    drain();
    axi_read_full(REG_TIME, 0, 0, v, resp, ok);
    at = axi_last_read - model.offset;
    if (longint'(v) < at - 2 || longint'(v) > at + 4)
      fail($sformatf("TIME after the wrap, expected %0d..%0d, got %0d", at - 2, at + 4, v));
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Main

  always @(posedge clk)
    if (cycle == run_start + watchdog) begin
      $display("ERROR cycle %0d: watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

  // Runs of one plusargs entry, in list order
  // +test takes a comma-separated list. Every run after the first starts with both resets,
  // so that up to twelve entries hold every run.
  initial begin
    int    seed;
    string names;
    int    from;
    names = "workload";
    void'($value$plusargs("test=%s", names));
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        run_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    verbose = $test$plusargs("verbose");
    trace_axi = $test$plusargs("trace_axi");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("[0] foglia_ccp_tb: runs %s, clock period %.4f ns", names, period_ns);
    foreach (run_list[i])
      if (!(run_list[i] inside {"workload", "same_flow", "commit", "drop_scrub", "slow_pending", "axi",
                                "reset_core", "reset_axi", "reset_both", "narrow_slots", "reinsertion",
                                "entry_pressure", "model_cases", "single_bank", "time_wrap", "scrub_visit"})) begin
        test_name = run_list[i];
        fail($sformatf("unknown run %s", run_list[i]));
        finish_run();
      end
    foreach (run_list[i])
      if (run_list[i] == "reset_both" && i > 0) begin
        test_name = run_list[i];
        fail("reset_both starts from random inputs and must come first");
        finish_run();
      end
  end

  function automatic bit listed(string name);
    foreach (run_list[i]) if (run_list[i] == name) return 1;
    return 0;
  endfunction

  // Wait for this run's place in the list
  task automatic take_turn(string name);
    #0;
    while (run_list[run_turn] != name) @(turn_done);
    test_name = name;
    run_start = cycle;
    watchdog  = 200000;
    void'($value$plusargs("watchdog=%d", watchdog));
    $display("[%0d] foglia_ccp_tb: run %s", cycle, name);
  endtask

  task automatic end_turn();
    run_turn++;
    if (run_turn == run_list.size()) finish_run();
    -> turn_done;
  endtask

  // Runs, each in its own process to keep the generated code per process small
  initial begin #0; if (listed("workload")) begin take_turn("workload"); run_workload(); end_turn(); end end
  initial begin #0; if (listed("same_flow")) begin take_turn("same_flow"); run_same_flow(); end_turn(); end end
  initial begin #0; if (listed("commit")) begin take_turn("commit"); run_commit(); end_turn(); end end
  initial begin #0; if (listed("drop_scrub")) begin take_turn("drop_scrub"); run_drop_scrub(); end_turn(); end end
  initial begin #0; if (listed("slow_pending")) begin take_turn("slow_pending"); run_slow_pending(); end_turn(); end end
  initial begin #0; if (listed("axi")) begin take_turn("axi"); run_axi(); end_turn(); end end
  initial begin #0; if (listed("reset_core")) begin take_turn("reset_core"); run_reset_core(); end_turn(); end end
  initial begin #0; if (listed("reset_axi")) begin take_turn("reset_axi"); run_reset_axi(); end_turn(); end end
  initial begin #0; if (listed("reset_both")) begin take_turn("reset_both"); run_reset_both(); end_turn(); end end
  initial begin #0; if (listed("narrow_slots")) begin take_turn("narrow_slots"); run_narrow_slots(); end_turn(); end end
  initial begin #0; if (listed("reinsertion")) begin take_turn("reinsertion"); run_reinsertion(); end_turn(); end end
  initial begin #0; if (listed("entry_pressure")) begin take_turn("entry_pressure"); run_entry_pressure(); end_turn(); end end
  initial begin #0; if (listed("model_cases")) begin take_turn("model_cases"); run_model_cases(); end_turn(); end end
  initial begin #0; if (listed("single_bank")) begin take_turn("single_bank"); run_single_bank(); end_turn(); end end
  initial begin #0; if (listed("scrub_visit")) begin take_turn("scrub_visit"); run_scrub_visit(); end_turn(); end end
  initial begin #0; if (listed("time_wrap")) begin take_turn("time_wrap"); run_time_wrap(); end_turn(); end end

endmodule
