// Gap divider

module ccp_gap (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_seg_len,
  input  logic [19:0] in_rate,
  output logic        out_valid,
  output logic [23:0] out_gap
);

  // Stage inputs, stage s valid in X + 14 + s
  logic        load_valid    [1:8];
  logic        load_sat      [1:8];
  logic [19:0] load_rem      [1:8];
  logic [23:0] load_quot     [1:8];
  logic [20:0] load_dividend [1:8];
  logic [19:0] load_rate1    [1:8];
  logic [21:0] load_rate3    [1:8];
  logic [22:0] load_rate5    [1:8];
  logic [22:0] load_rate7    [1:8];

  // Form the rate multiples, cycle X + 14
  logic [21:0] entry_rate3;
  logic [22:0] entry_rate5;
  logic [22:0] entry_rate7;

  assign entry_rate3 = {2'b0, in_rate} + {1'b0, in_rate, 1'b0};
  assign entry_rate5 = {3'b0, in_rate} + {1'b0, in_rate, 2'b0};
  assign entry_rate7 = {in_rate, 3'b0} - {3'b0, in_rate};

  // Flag saturation
  logic entry_sat;

  assign entry_sat = {14'b0, in_seg_len[15:10]} >= in_rate;

  // Find digit 7 from seg_len[15:7]
  // Without saturation seg_len[15:10] < rate, so the top partial remainder is
  // only 9 bits wide. A rate of 512 or more gives a zero digit, and below that
  // every multiple fits in 12 bits, which keeps this cycle short.
  logic        narrow;
  logic [11:0] top_multiple [1:7];
  logic [12:0] top_diff     [0:7];
  logic [7:0]  top_fits;
  logic [7:0]  top_pick;
  logic [2:0]  top_digit;
  logic [8:0]  top_rem;

  assign narrow = in_rate[19:9] == 11'b0;

  assign top_multiple[1] = in_rate[11:0];
  assign top_multiple[2] = {in_rate[10:0], 1'b0};
  assign top_multiple[3] = entry_rate3[11:0];
  assign top_multiple[4] = {in_rate[9:0], 2'b0};
  assign top_multiple[5] = entry_rate5[11:0];
  assign top_multiple[6] = {entry_rate3[10:0], 1'b0};
  assign top_multiple[7] = entry_rate7[11:0];

  assign top_diff[0] = {4'b0, in_seg_len[15:7]};
  assign top_fits[0] = 1'b1;

  for (genvar t = 1; t <= 7; t++) begin : gen_top
    assign top_diff[t] = {4'b0, in_seg_len[15:7]} - {1'b0, top_multiple[t]};
    assign top_fits[t] = narrow && !top_diff[t][12];
  end

  // Pick the largest multiple that fits
  assign top_pick = top_fits & ~{1'b0, top_fits[7:1]};

  always_comb begin
    top_digit = 3'd0;
    top_rem = 9'd0;
    for (int t = 0; t <= 7; t++) begin
      top_digit = top_digit | (3'(t) & {3{top_pick[t]}});
      top_rem = top_rem | (top_diff[t][8:0] & {9{top_pick[t]}});
    end
  end

  assign load_valid[1] = in_valid;
  assign load_sat[1] = entry_sat;
  assign load_rem[1] = {11'b0, top_rem};
  assign load_quot[1] = {21'b0, top_digit};
  assign load_dividend[1] = {in_seg_len[6:0], 14'b0};
  assign load_rate1[1] = in_rate;
  assign load_rate3[1] = entry_rate3;
  assign load_rate5[1] = entry_rate5;
  assign load_rate7[1] = entry_rate7;

  // Find digits 6 to 0, one per stage
  for (genvar s = 1; s <= 7; s++) begin : gen_stage
    logic        valid;
    logic        gclk;
    logic        sat;
    logic [19:0] rem;
    logic [20:0] quot;
    logic [20:0] dividend;
    logic [19:0] rate1;
    logic [21:0] rate3;
    logic [22:0] rate5;
    logic [22:0] rate7;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= load_valid[s];
      end
    end

    ccp_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_valid[s]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      sat <= load_sat[s];
      rem <= load_rem[s];
      quot <= load_quot[s][20:0];
      dividend <= load_dividend[s];
      rate1 <= load_rate1[s];
      rate3 <= load_rate3[s];
      rate5 <= load_rate5[s];
      rate7 <= load_rate7[s];
    end

    // Compare against every multiple at once
    logic [22:0] partial;
    logic [23:0] diff [0:7];
    logic [7:0]  fits;
    logic [7:0]  pick;
    logic [2:0]  digit;
    logic [19:0] next_rem;

    assign partial = {rem, dividend[20:18]};

    assign diff[0] = {1'b0, partial};
    assign diff[1] = {1'b0, partial} - {4'b0, rate1};
    assign diff[2] = {1'b0, partial} - {3'b0, rate1, 1'b0};
    assign diff[3] = {1'b0, partial} - {2'b0, rate3};
    assign diff[4] = {1'b0, partial} - {2'b0, rate1, 2'b0};
    assign diff[5] = {1'b0, partial} - {1'b0, rate5};
    assign diff[6] = {1'b0, partial} - {1'b0, rate3, 1'b0};
    assign diff[7] = {1'b0, partial} - {1'b0, rate7};

    for (genvar t = 0; t <= 7; t++) begin : gen_fits
      assign fits[t] = !diff[t][23];
    end

    // Select the largest fitting multiple
    // The fit flags form a thermometer code, so exactly one pick bit is set.
    assign pick = fits & ~{1'b0, fits[7:1]};

    always_comb begin
      digit = 3'd0;
      next_rem = 20'd0;
      for (int t = 0; t <= 7; t++) begin
        digit = digit | (3'(t) & {3{pick[t]}});
        next_rem = next_rem | (diff[t][19:0] & {20{pick[t]}});
      end
    end

    assign load_valid[s + 1] = valid;
    assign load_sat[s + 1] = sat;
    assign load_rem[s + 1] = next_rem;
    assign load_quot[s + 1] = {quot[20:0], digit};
    assign load_dividend[s + 1] = {dividend[17:0], 3'b0};
    assign load_rate1[s + 1] = rate1;
    assign load_rate3[s + 1] = rate3;
    assign load_rate5[s + 1] = rate5;
    assign load_rate7[s + 1] = rate7;

    // Check the remainder stays below the rate
    always_ff @(posedge clk) begin
      if (!core_rst && valid && !sat) begin
        assert (rem < rate1)
          else $error("ccp_gap: stage %0d remainder %0d not below rate %0d", s, rem, rate1);
      end
    end
  end

  // Register the gap
  logic gclk_out;

  ccp_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (load_valid[8]),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_valid[8];
    end
  end

  always_ff @(posedge gclk_out) begin
    out_gap <= load_sat[8] ? 24'hFF_FFFF : load_quot[8];
  end

  // Check the rate is never zero
  always_ff @(posedge clk) begin
    if (!core_rst && in_valid) begin
      assert (in_rate != 20'd0)
        else $error("ccp_gap: zero rate at the divider input");
    end
  end

endmodule
