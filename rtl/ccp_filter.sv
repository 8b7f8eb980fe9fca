// Gradient filter and normalization

module ccp_filter (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,

  input  logic        adm_valid,
  input  logic [9:0]  adm_flow,
  input  logic [19:0] adm_rtt,
  input  logic [15:0] adm_seg_len,

  input  logic [2:0]  cfg_ewma_shift,
  input  logic [19:0] cfg_t_low,
  input  logic [19:0] cfg_t_high,

  output logic        nrm_valid,
  output logic [9:0]  nrm_flow,
  output logic [15:0] nrm_seg_len,
  output logic        nrm_first,
  output logic [1:0]  nrm_region,
  output logic        nrm_grad_pos,
  output logic [2:0]  nrm_neg_count,
  output logic [15:0] nrm_term
);

  localparam logic [1:0] REGION_LOW  = 2'b00;
  localparam logic [1:0] REGION_MID  = 2'b01;
  localparam logic [1:0] REGION_HIGH = 2'b10;

  // Find the leading one and the seven bits below it
  function automatic logic [11:0] recip_index(input logic [19:0] value);
    logic [4:0] lead;
    lead = '0;
    for (int b = 0; b < 20; b++) begin
      if (value[b]) begin
        lead = 5'(b);
      end
    end
    return {lead, 7'({value, 7'b0000000} >> lead)};
  endfunction

  // Build the reciprocal table, floor(2^23 / (128 + i))
  logic [16:0] recip_table [128];

  for (genvar i = 0; i < 128; i++) begin : gen_recip
    assign recip_table[i] = 17'((2 ** 23) / (128 + i));
  end

  // Track stage valids, index k for cycle X + k
  logic [8:1] valid;
  logic [9:1] stage_load;
  logic [9:1] stage_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
      nrm_valid <= 1'b0;
    end else begin
      valid <= {valid[7:1], adm_valid};
      nrm_valid <= valid[8];
    end
  end

  // Gate each stage on the valid entering it
  assign stage_load = {valid, adm_valid};

  for (genvar k = 1; k <= 9; k++) begin : gen_stage_gate
    ccp_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[k]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // Carry flow, length and RTT
  typedef struct packed {
    logic [9:0]  flow;
    logic [15:0] seg_len;
  } carry_t;

  carry_t      carry1;
  carry_t      carry2;
  carry_t      carry3;
  carry_t      carry4;
  carry_t      carry5;
  carry_t      carry6;
  carry_t      carry7;
  carry_t      carry8;
  logic [19:0] rtt1;
  logic [19:0] rtt2;
  logic [19:0] rtt3;
  logic [19:0] rtt4;
  logic [19:0] rtt5;

  always_ff @(posedge stage_clk[1]) begin
    carry1 <= '{flow: adm_flow, seg_len: adm_seg_len};
    rtt1 <= adm_rtt;
  end

  always_ff @(posedge stage_clk[2]) begin
    carry2 <= carry1;
    rtt2 <= rtt1;
  end

  // Access set A, reads in X + 1 and writes in X + 6
  logic        read_en;
  logic        write_en;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0]  bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [4];
  logic [63:1] write_word;
  logic [63:0] write_data;

  assign read_en = valid[1];
  assign write_en = valid[6];

  for (genvar b = 0; b < 4; b++) begin : gen_bank_select
    assign bank_read[b] = read_en && carry1.flow[1:0] == 2'(b);
    assign bank_write[b] = write_en && carry6.flow[1:0] == 2'(b);
  end

  assign bank_ce = {4{sweep}} | bank_read | bank_write;
  assign bank_we = sweep || write_en;
  assign bank_addr = ({8{sweep}} & sweep_addr)
                   | ({8{write_en}} & carry6.flow[9:2])
                   | ({8{read_en}} & carry1.flow[9:2]);
  // Mark the entry as written
  // Bit 0 of a written word is always 1 and a swept word is all zero, so the
  // mark is a constant here rather than a register.
  assign write_data = {write_word, 1'b1};
  assign bank_wdata = sweep ? '0 : write_data;

  // Place the four banks
  ccp_sram_256x64 u_bank_a0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  ccp_sram_256x64 u_bank_a1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  ccp_sram_256x64 u_bank_a2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  ccp_sram_256x64 u_bank_a3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  // Register the read word in X + 2
  logic [63:0] read_word;

  always_ff @(posedge stage_clk[3]) begin
    read_word <= bank_rdata[carry2.flow[1:0]];
    carry3 <= carry2;
    rtt3 <= rtt2;
  end

  // Select the bypass word in X + 3
  // The read missed only the write-back of the completion admitted in X - 4.
  // That word still sits in write_data, because the next completion can
  // reload it at the end of X + 3 at the earliest.
  logic        bypass_hit;
  logic [63:0] filter_word;

  assign bypass_hit = valid[7] && carry3.flow == carry7.flow;

  always_ff @(posedge stage_clk[4]) begin
    filter_word <= bypass_hit ? write_data : read_word;
    carry4 <= carry3;
    rtt4 <= rtt3;
  end

  // Split the filter word in X + 4
  logic [19:0]        old_prev;
  logic signed [19:0] old_diff;
  logic [19:0]        old_min;
  logic [2:0]         old_neg;
  logic               old_seen;
  logic signed [25:0] residual;
  logic signed [25:0] step;
  logic [19:0]        min_pick;
  logic [19:0]        min_next;
  logic [2:0]         neg_step;

  assign {old_prev, old_diff, old_min, old_neg, old_seen} = filter_word;

  // Form the EWMA step from 16 x (rtt - prev_rtt) - rtt_diff
  assign residual = $signed({2'b00, rtt4, 4'b0000})
                  - $signed({2'b00, old_prev, 4'b0000})
                  - 26'(old_diff);
  assign step = residual >>> cfg_ewma_shift;

  // Update the minimum and the count step
  assign min_pick = !old_seen || rtt4 < old_min ? rtt4 : old_min;
  assign min_next = min_pick == '0 ? 20'd1 : min_pick;
  assign neg_step = old_neg == 3'd7 ? 3'd7 : old_neg + 3'd1;

  // Zero the EWMA inputs of a first completion so that rtt_diff starts at 0
  logic signed [25:0] step5;
  logic signed [19:0] diff5;
  logic [19:0]        min5;
  logic [2:0]         neg_step5;
  logic               first5;

  always_ff @(posedge stage_clk[5]) begin
    step5 <= old_seen ? step : '0;
    diff5 <= old_seen ? old_diff : '0;
    min5 <= min_next;
    neg_step5 <= neg_step;
    first5 <= !old_seen;
    carry5 <= carry4;
    rtt5 <= rtt4;
  end

  // Add and clamp the difference in X + 5
  logic signed [26:0] diff_sum;
  logic signed [19:0] diff_next;
  logic               grad_pos;
  logic               grad_neg;
  logic [11:0]        index_rtt;
  logic [11:0]        index_min;

  assign diff_sum = 27'(diff5) + 27'(step5);

  always_comb begin
    if (diff_sum > 27'sd524287) begin
      diff_next = 20'sh7FFFF;
    end else if (diff_sum < -27'sd524288) begin
      diff_next = 20'sh80000;
    end else begin
      diff_next = diff_sum[19:0];
    end
  end

  // Decide the dead band on the unsaturated sum to keep it off the clamp path
  assign grad_pos = diff_sum > 27'sd15;
  assign grad_neg = diff_sum < -27'sd15;

  // Normalize both reciprocal inputs
  assign index_rtt = recip_index(rtt5);
  assign index_min = recip_index(min5);

  // Register the write-back word, taken by the bank at the end of X + 6
  logic       first6;
  logic       grad_pos6;
  logic [4:0] lead_rtt6;
  logic [6:0] fraction_rtt6;
  logic [4:0] shift_min6;
  logic [6:0] fraction_min6;

  always_ff @(posedge stage_clk[6]) begin
    write_word <= {rtt5, diff_next, min5, grad_neg ? neg_step5 : 3'd0};
    first6 <= first5;
    grad_pos6 <= grad_pos;
    lead_rtt6 <= index_rtt[11:7];
    fraction_rtt6 <= index_rtt[6:0];
    shift_min6 <= index_min[11:7] + 5'd4;
    fraction_min6 <= index_min[6:0];
    carry6 <= carry5;
  end

  // Decide the region in X + 6
  logic [19:0] rtt6;
  logic [19:0] diff6;
  logic [2:0]  neg6;
  logic        below_low;
  logic        above_high;
  logic        use_rtt;
  logic [1:0]  region;
  logic [19:0] factor;
  logic [16:0] recip_rtt;
  logic [16:0] recip_min;

  assign rtt6 = write_word[63:44];
  assign diff6 = write_word[43:24];
  assign neg6 = write_word[3:1];

  assign below_low = rtt6 < cfg_t_low;
  assign above_high = rtt6 > cfg_t_high;
  assign use_rtt = !below_low && above_high;

  always_comb begin
    if (below_low) begin
      region = REGION_LOW;
    end else if (above_high) begin
      region = REGION_HIGH;
    end else begin
      region = REGION_MID;
    end
  end

  // Zero the factor outside HIGH and positive MID, so that the term is 0
  always_comb begin
    if (use_rtt) begin
      factor = cfg_t_high;
    end else if (!below_low && grad_pos6) begin
      factor = diff6;
    end else begin
      factor = '0;
    end
  end

  // Look up both reciprocals beside the threshold compare, off its path
  assign recip_rtt = recip_table[fraction_rtt6];
  assign recip_min = recip_table[fraction_min6];

  logic [1:0]  region7;
  logic        grad_pos7;
  logic [2:0]  neg7;
  logic        first7;
  logic [19:0] factor7;
  logic [16:0] recip7;
  logic [4:0]  shift7;

  always_ff @(posedge stage_clk[7]) begin
    region7 <= region;
    grad_pos7 <= grad_pos6;
    neg7 <= neg6;
    first7 <= first6;
    factor7 <= factor;
    recip7 <= use_rtt ? recip_rtt : recip_min;
    shift7 <= use_rtt ? lead_rtt6 : shift_min6;
    carry7 <= carry6;
  end

  // Multiply by both halves of the reciprocal in X + 7
  // The reciprocal is at most 2^16, so its upper half is at most 128 and that
  // product fits 27 bits.
  logic [1:0]  region8;
  logic        grad_pos8;
  logic [2:0]  neg8;
  logic        first8;
  logic [4:0]  shift8;
  logic [28:0] product_low8;
  logic [26:0] product_high8;

  always_ff @(posedge stage_clk[8]) begin
    region8 <= region7;
    grad_pos8 <= grad_pos7;
    neg8 <= neg7;
    first8 <= first7;
    shift8 <= shift7;
    product_low8 <= factor7 * recip7[8:0];
    product_high8 <= factor7 * recip7[16:9];
    carry8 <= carry7;
  end

  // Sum, scale and saturate in X + 8
  logic [35:0] product;
  logic [35:0] overflow_mask;
  logic        overflow;
  logic [15:0] term;

  assign product = {product_high8, 9'b0} + 36'(product_low8);

  // Test the bits above the kept ones with a mask, beside the shifter
  assign overflow_mask = {36{1'b1}} << (6'(shift8) + 6'd16);
  assign overflow = (product & overflow_mask) != '0;
  assign term = overflow ? 16'hFFFF : 16'(product >> shift8);

  // Register the outputs for X + 9
  always_ff @(posedge stage_clk[9]) begin
    nrm_flow <= carry8.flow;
    nrm_seg_len <= carry8.seg_len;
    nrm_first <= first8;
    nrm_region <= region8;
    nrm_grad_pos <= grad_pos8;
    nrm_neg_count <= neg8;
    nrm_term <= term;
  end

  // Check bank use and admission spacing
  for (genvar b = 0; b < 4; b++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (core_rst) !(bank_read[b] && bank_write[b]))
      else $error("bank A%0d read and written on one edge", b);
  end

  assert property (@(posedge clk) disable iff (core_rst) !(sweep && (read_en || write_en)))
    else $error("set A accessed during the sweep");

  assert property (@(posedge clk) disable iff (core_rst) !(adm_valid && valid[1]))
    else $error("admissions one cycle apart");

  assert property (@(posedge clk) disable iff (core_rst) !(adm_valid && valid[2] && adm_flow == carry2.flow))
    else $error("flow admitted two cycles after its predecessor");

  assert property (@(posedge clk) disable iff (core_rst) !(valid[4] && cfg_ewma_shift > 3'd4))
    else $error("EWMA shift above 4");

endmodule
