// Rate update

module ccp_rate (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        nrm_valid,
  input  logic [9:0]  nrm_flow,
  input  logic [15:0] nrm_seg_len,
  input  logic        nrm_first,
  input  logic [1:0]  nrm_region,
  input  logic        nrm_grad_pos,
  input  logic [2:0]  nrm_neg_count,
  input  logic [15:0] nrm_term,
  input  logic [15:0] cfg_beta,
  input  logic [15:0] cfg_add_step,
  input  logic [3:0]  cfg_hai_factor,
  input  logic [2:0]  cfg_hai_run,
  input  logic [19:0] cfg_min_rate,
  input  logic [19:0] cfg_max_rate,
  input  logic [19:0] cfg_init_rate,
  input  logic [19:0] held_rate,
  output logic        div_valid,
  output logic [15:0] div_seg_len,
  output logic [19:0] div_rate,
  output logic        ns_valid,
  output logic [9:0]  ns_flow,
  output logic [19:0] ns_rate,
  output logic        ns_first
);

  localparam logic [1:0] REGION_LOW  = 2'b00;
  localparam logic [1:0] REGION_MID  = 2'b01;
  localparam logic [1:0] REGION_HIGH = 2'b10;

  // Side stages, stage s valid in X + 14 + s
  logic        side_valid [0:8];
  logic [9:0]  side_flow  [0:8];
  logic [19:0] side_rate  [0:8];
  logic        side_first [0:8];

  // Reduce a x b + extra x a to two rows
  // Full adders only, so the caller decides where the carry chains go.
  function automatic logic [71:0] csa_multiply(
    input logic [19:0] a,
    input logic [15:0] b,
    input logic        extra
  );
    logic [35:0] row [0:16];
    logic [35:0] x;
    logic [35:0] y;
    logic [35:0] z;
    int count;
    int next;

    for (int i = 0; i < 16; i++) begin
      row[i] = b[i] ? 36'(a) << i : 36'd0;
    end
    row[16] = extra ? 36'(a) : 36'd0;

    count = 17;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i < count; i += 3) begin
        if (i + 2 < count) begin
          x = row[i];
          y = row[i + 1];
          z = row[i + 2];
          row[next] = x ^ y ^ z;
          row[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
          next += 2;
        end else begin
          for (int j = i; j < count; j++) begin
            row[next] = row[j];
            next++;
          end
        end
      end
      count = next;
    end

    return {row[1], row[0]};
  endfunction

  // Decode the region, cycle X + 9
  // HIGH needs BETA x (2^16 - m), which is BETA x ~m + BETA.
  logic        x9_high;
  logic        x9_decrease;
  logic [15:0] x9_multiplier;
  logic [35:0] x9_row_a;
  logic [35:0] x9_row_b;
  logic        x9_low_carry;

  assign x9_high = nrm_region == REGION_HIGH;
  assign x9_decrease = x9_high || (nrm_region == REGION_MID && nrm_grad_pos);
  assign x9_multiplier = x9_high ? ~nrm_term : nrm_term;

  // Start multiply 2
  assign {x9_row_b, x9_row_a} = csa_multiply({4'b0, cfg_beta}, x9_multiplier, x9_high);
  assign x9_low_carry = 1'(({1'b0, x9_row_a[15:0]} + {1'b0, x9_row_b[15:0]}) >> 16);

  logic        x10_valid;
  logic        x10_gclk;
  logic [9:0]  x10_flow;
  logic [15:0] x10_seg_len;
  logic        x10_first;
  logic        x10_low;
  logic        x10_decrease;
  logic [2:0]  x10_neg_count;
  logic [19:0] x10_upper_a;
  logic [19:0] x10_upper_b;
  logic        x10_low_carry;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      x10_valid <= 1'b0;
    end else begin
      x10_valid <= nrm_valid;
    end
  end

  ccp_clock_gate u_gate_x10 (
    .clk     (clk),
    .enable  (nrm_valid),
    .scan_en (scan_en),
    .gclk    (x10_gclk)
  );

  always_ff @(posedge x10_gclk) begin
    x10_flow <= nrm_flow;
    x10_seg_len <= nrm_seg_len;
    x10_first <= nrm_first;
    x10_low <= nrm_region == REGION_LOW;
    x10_decrease <= x9_decrease;
    x10_neg_count <= nrm_neg_count;
    x10_upper_a <= x9_row_a[35:16];
    x10_upper_b <= x9_row_b[35:16];
    x10_low_carry <= x9_low_carry;
  end

  // Add the upper rows for d, cycle X + 10
  // The product is below 2^32, so d is its bits 31:16.
  logic [15:0] x10_term;

  assign x10_term = 16'(x10_upper_a + x10_upper_b + {19'b0, x10_low_carry});

  // Compare with the side stages, cycle X + 10
  // The predecessors 4, 6, 8 and 10 cycles ahead sit one stage before the one
  // they hold in X + 11, so the compare and the rate select are made here and
  // registered. DIV never stalls, so this equals taking them in X + 11.
  logic [3:0]  x10_hit;
  logic [19:0] x10_bypass_rate;

  for (genvar i = 0; i < 4; i++) begin : gen_hit
    assign x10_hit[i] = side_valid[2 * i] && side_flow[2 * i] == x10_flow;
  end

  assign x10_bypass_rate = x10_hit[0] ? side_rate[0] :
                           x10_hit[1] ? side_rate[2] :
                           x10_hit[2] ? side_rate[4] :
                                        side_rate[6];

  logic        x11_valid;
  logic        x11_gclk;
  logic [9:0]  x11_flow;
  logic [15:0] x11_seg_len;
  logic        x11_first;
  logic        x11_low;
  logic        x11_decrease;
  logic [2:0]  x11_neg_count;
  logic [15:0] x11_term;
  logic        x11_use_bypass;
  logic        x11_use_held;
  logic [19:0] x11_bypass_rate;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      x11_valid <= 1'b0;
    end else begin
      x11_valid <= x10_valid;
    end
  end

  ccp_clock_gate u_gate_x11 (
    .clk     (clk),
    .enable  (x10_valid),
    .scan_en (scan_en),
    .gclk    (x11_gclk)
  );

  always_ff @(posedge x11_gclk) begin
    x11_flow <= x10_flow;
    x11_seg_len <= x10_seg_len;
    x11_first <= x10_first;
    x11_low <= x10_low;
    x11_decrease <= x10_decrease;
    x11_neg_count <= x10_neg_count;
    x11_term <= x10_term;
    x11_use_bypass <= !x10_first && x10_hit != 4'b0;
    x11_use_held <= !x10_first && x10_hit == 4'b0;
    x11_bypass_rate <= x10_bypass_rate;
  end

  // Select the starting rate, cycle X + 11
  logic [19:0] x11_start;

  assign x11_start = (cfg_init_rate & {20{x11_first}}) |
                     (x11_bypass_rate & {20{x11_use_bypass}}) |
                     (held_rate & {20{x11_use_held}});

  // Form the increase step
  // A first completion adds a zero step to INIT_RATE, so it passes the clamp
  // like every other result.
  logic        x11_hyper;
  logic [19:0] x11_step;

  assign x11_hyper = !x11_low && x11_neg_count >= cfg_hai_run;
  assign x11_step = x11_first ? 20'd0 :
                    x11_hyper ? 20'(cfg_add_step) * 20'(cfg_hai_factor) :
                                20'(cfg_add_step);

  // Form the lower clamp bound
  // Raising to MIN_RATE and then lowering to MAX_RATE equals clamping to
  // [min(MIN_RATE, MAX_RATE), MAX_RATE], and MAX_RATE already holds the
  // 2^20 - 1 limit.
  logic [19:0] x11_floor;

  assign x11_floor = cfg_min_rate < cfg_max_rate ? cfg_min_rate : cfg_max_rate;

  logic        x12_valid;
  logic        x12_gclk;
  logic [9:0]  x12_flow;
  logic [15:0] x12_seg_len;
  logic        x12_first;
  logic        x12_decrease;
  logic [19:0] x12_start;
  logic [19:0] x12_step;
  logic [19:0] x12_upper_a;
  logic [19:0] x12_upper_b;
  logic        x12_low_carry;
  logic [19:0] x12_floor;
  logic [19:0] x12_ceiling;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      x12_valid <= 1'b0;
    end else begin
      x12_valid <= x11_valid;
    end
  end

  ccp_clock_gate u_gate_x12 (
    .clk     (clk),
    .enable  (x11_valid),
    .scan_en (scan_en),
    .gclk    (x12_gclk)
  );

  // Start multiply 3, rate x ~d + rate
  logic [35:0] x11_row_a;
  logic [35:0] x11_row_b;
  logic        x11_low_carry;

  assign {x11_row_b, x11_row_a} = csa_multiply(x11_start, ~x11_term, 1'b1);
  assign x11_low_carry = 1'(({1'b0, x11_row_a[15:0]} + {1'b0, x11_row_b[15:0]}) >> 16);

  always_ff @(posedge x12_gclk) begin
    x12_flow <= x11_flow;
    x12_seg_len <= x11_seg_len;
    x12_first <= x11_first;
    x12_decrease <= x11_decrease && !x11_first;
    x12_start <= x11_start;
    x12_step <= x11_step;
    x12_upper_a <= x11_row_a[35:16];
    x12_upper_b <= x11_row_b[35:16];
    x12_low_carry <= x11_low_carry;
    x12_floor <= x11_floor;
    x12_ceiling <= cfg_max_rate;
  end

  // Finish the new rate, cycle X + 12
  logic [19:0] x12_reduced;
  logic [20:0] x12_raised;

  assign x12_reduced = x12_upper_a + x12_upper_b + {19'b0, x12_low_carry};
  assign x12_raised = {1'b0, x12_start} + {1'b0, x12_step};

  logic        x13_valid;
  logic        x13_gclk;
  logic [9:0]  x13_flow;
  logic [15:0] x13_seg_len;
  logic        x13_first;
  logic [20:0] x13_raw;
  logic [19:0] x13_floor;
  logic [19:0] x13_ceiling;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      x13_valid <= 1'b0;
    end else begin
      x13_valid <= x12_valid;
    end
  end

  ccp_clock_gate u_gate_x13 (
    .clk     (clk),
    .enable  (x12_valid),
    .scan_en (scan_en),
    .gclk    (x13_gclk)
  );

  always_ff @(posedge x13_gclk) begin
    x13_flow <= x12_flow;
    x13_seg_len <= x12_seg_len;
    x13_first <= x12_first;
    x13_raw <= x12_decrease ? {1'b0, x12_reduced} : x12_raised;
    x13_floor <= x12_floor;
    x13_ceiling <= x12_ceiling;
  end

  // Clamp the rate, cycle X + 13
  logic [19:0] x13_rate;

  assign x13_rate = x13_raw < {1'b0, x13_floor}   ? x13_floor :
                    x13_raw > {1'b0, x13_ceiling} ? x13_ceiling :
                                                    x13_raw[19:0];

  // Register the divider input
  logic       div_gclk;
  logic [9:0] div_flow;
  logic       div_first;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      div_valid <= 1'b0;
    end else begin
      div_valid <= x13_valid;
    end
  end

  ccp_clock_gate u_gate_div (
    .clk     (clk),
    .enable  (x13_valid),
    .scan_en (scan_en),
    .gclk    (div_gclk)
  );

  always_ff @(posedge div_gclk) begin
    div_seg_len <= x13_seg_len;
    div_rate <= x13_rate;
    div_flow <= x13_flow;
    div_first <= x13_first;
  end

  assign side_valid[0] = div_valid;
  assign side_flow[0] = div_flow;
  assign side_rate[0] = div_rate;
  assign side_first[0] = div_first;

  // Shift the side pipeline
  for (genvar s = 1; s <= 8; s++) begin : gen_side
    logic        valid;
    logic        gclk;
    logic [9:0]  flow;
    logic [19:0] rate;
    logic        first;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= side_valid[s - 1];
      end
    end

    ccp_clock_gate u_gate (
      .clk     (clk),
      .enable  (side_valid[s - 1]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      flow <= side_flow[s - 1];
      rate <= side_rate[s - 1];
      first <= side_first[s - 1];
    end

    assign side_valid[s] = valid;
    assign side_flow[s] = flow;
    assign side_rate[s] = rate;
    assign side_first[s] = first;
  end

  assign ns_valid = side_valid[8];
  assign ns_flow = side_flow[8];
  assign ns_rate = side_rate[8];
  assign ns_first = side_first[8];

  // Check the input spacing and region
  always_ff @(posedge clk) begin
    if (!core_rst && nrm_valid) begin
      assert (!x10_valid)
        else $error("ccp_rate: completions in consecutive cycles");
      assert (nrm_region != 2'b11)
        else $error("ccp_rate: undefined region");
    end
  end

  // Check the bypassed rate is final
  always_ff @(posedge clk) begin
    if (!core_rst && x10_valid) begin
      assert (!(x11_valid && x11_flow == x10_flow) &&
              !(x12_valid && x12_flow == x10_flow) &&
              !(x13_valid && x13_flow == x10_flow))
        else $error("ccp_rate: flow %0d repeats closer than four cycles", x10_flow);
    end
  end

  // Check the clamp bounds and the result
  always_ff @(posedge clk) begin
    if (!core_rst && x11_valid) begin
      assert (cfg_min_rate != 20'd0 && cfg_max_rate != 20'd0)
        else $error("ccp_rate: zero MIN_RATE or MAX_RATE");
    end
    if (!core_rst && div_valid) begin
      assert (div_rate != 20'd0)
        else $error("ccp_rate: zero rate");
    end
  end

endmodule
