// Completion intake

module ccp_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [127:0] cmp_data,

  output logic         core_rst,
  output logic         phase,
  output logic         sweep,
  output logic [7:0]   sweep_addr,

  input  logic         cfg_enable,
  input  logic         commit_req,
  output logic         marker_admit,
  input  logic         cal_room,

  output logic         adm_valid,
  output logic [9:0]   adm_flow,
  output logic [19:0]  adm_rtt,
  output logic [15:0]  adm_seg_len,

  output logic         ev_cmp,
  output logic         ev_hold
);

  typedef struct packed {
    logic [47:0] ack_ts;
    logic [47:0] send_ts;
    logic [15:0] seg_len;
    logic [9:0]  flow;
  } entry_t;

  // Synchronize the core reset
  logic rst_sync_n;
  logic rst_sel_n;

  ccp_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign rst_sel_n = test_mode ? rst_n : rst_sync_n;

  always_ff @(posedge clk) begin
    core_rst <= !rst_sel_n;
  end

  // Count frames and sweep the memories
  logic sweep_next;

  assign sweep_next = sweep && sweep_addr != 8'hFF;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= 1'b0;
      sweep <= 1'b1;
      sweep_addr <= 8'd0;
    end else begin
      phase <= !phase;
      sweep <= sweep_next;
      if (sweep) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
    end
  end

  // Split the completion word
  entry_t incoming;

  assign incoming = '{
    ack_ts:  cmp_data[127:80],
    send_ts: cmp_data[79:32],
    seg_len: cmp_data[31:16],
    flow:    cmp_data[9:0]
  };

  // Decide admission in phase 0
  logic       head_valid;
  logic       tail_valid;
  entry_t     head;
  entry_t     tail;
  logic       last_valid;
  logic [9:0] last_flow;
  logic       same_flow;
  logic       push;
  logic       pop;

  assign push = cmp_valid && cmp_ready;
  assign same_flow = last_valid && head.flow == last_flow;
  assign pop = !phase && head_valid && !same_flow && cal_room && cfg_enable;

  // Form the RTT at IN
  // The subtract follows the buffer, because the port budget leaves no room for it.
  logic [47:0] rtt_full;

  assign rtt_full = head.ack_ts - head.send_ts;

  assign adm_valid = pop;
  assign adm_flow = head.flow;
  assign adm_rtt = rtt_full[47:20] != '0 ? 20'hFFFFF : rtt_full[19:0];
  assign adm_seg_len = head.seg_len;
  assign ev_hold = !phase && head_valid && same_flow;

  // Admit the marker once the buffer is empty and cmp_ready has fallen
  // Waiting for cmp_ready keeps a completion accepted on the marker's own edge
  // from overtaking it.
  assign marker_admit = !phase && commit_req && !head_valid && !cmp_ready && !sweep;

  // Remember the flow of the previous frame
  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_valid <= 1'b0;
    end else if (!phase) begin
      last_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      last_flow <= head.flow;
    end
  end

  // Track buffer occupancy
  logic head_valid_next;
  logic tail_valid_next;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_valid_next = pop ? tail_valid || push : head_valid || push;
  assign tail_valid_next = !pop && (tail_valid || (head_valid && push));
  assign head_load = pop ? tail_valid || push : !head_valid && push;
  assign tail_load = push && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Drop ready one cycle ahead of the reset register
  always_ff @(posedge clk) begin
    if (core_rst || !rst_sel_n) begin
      cmp_ready <= 1'b0;
    end else begin
      cmp_ready <= !sweep_next && cfg_enable && !commit_req && !tail_valid_next;
    end
  end

  // Register the accept event
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_cmp <= 1'b0;
    end else begin
      ev_cmp <= push;
    end
  end

  // Gate and load the buffer entries
  ccp_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  ccp_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  // Check buffer and marker rules
  assert property (@(posedge clk) disable iff (core_rst) !(push && tail_valid))
    else $error("completion accepted into a full buffer");

  assert property (@(posedge clk) disable iff (core_rst) !(marker_admit && push))
    else $error("completion accepted on the marker edge");

  // The registers unit must clear the request on the marker edge, or a second
  // marker would follow.
  assert property (@(posedge clk) disable iff (core_rst) !($past(marker_admit) && commit_req))
    else $error("commit request still high after its marker");

endmodule
