// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 16384;
  localparam MARKER_BITS = 24;
  localparam PERIOD = 10.0;

  reg clk = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // Drive shift mode with both clock ports on one clock and the resets low
  foglia_ccp dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b0),
    .axi_rst_n     (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmp_valid     (1'b0),
    .cmp_data      (128'd0),
    .cmp_ready     (),
    .desc_valid    (),
    .desc_ready    (1'b1),
    .desc_data     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  always #(PERIOD / 2) clk = ~clk;

  integer chains;
  integer length [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  reg stream_in [0:CHAINS*MAX_CYCLES-1];
  reg stream_out [0:CHAINS*MAX_CYCLES-1];
  integer cycles, longest, seed, value;
  integer chain, cycle, lag, bit_index, matched;
  integer errors, unknown, failed, first_error, marker_lag;
  integer run;
  reg parity, expected, level;

  initial begin
    // Read the chain lengths and parities
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan-sim: FAIL expected +chains=%0d from the chain file", CHAINS);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "scan-sim: FAIL no length for chain %0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value))
        $fatal(1, "scan-sim: FAIL no inversions for chain %0d", chain);
      inversions[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = 2 * longest + 2 * MARKER_BITS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan-sim: FAIL chains of %0d flip-flops need more than %0d cycles", longest, MAX_CYCLES);

    // Build each chain's pattern, a marker and then runs of random length
    // Runs of 1 to 16 equal bits toggle the flip-flops about a quarter as
    // often as random bits, which keeps the run time down, and the random run
    // lengths leave no period that a reordered chain could match.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      run = 0;
      level = 1'b0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (cycle < MARKER_BITS) begin
          stream_in[chain * MAX_CYCLES + cycle] = ((24'hE2A5C7 ^ (chain * 24'h111111)) >> cycle) & 1;
        end else begin
          if (run == 0) begin
            run = 1 + ($random(seed) & 15);
            level = ~level;
          end
          stream_in[chain * MAX_CYCLES + cycle] = level;
          run = run - 1;
        end
      end
    end
    $display("scan-sim: shifting %0d cycles into %0d chains, longest %0d flip-flops", cycles, CHAINS, longest);

    // Shift, taking scan_out before each new scan_in
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        stream_out[chain * MAX_CYCLES + cycle] = scan_out[chain];
        scan_in[chain] = stream_in[chain * MAX_CYCLES + cycle];
      end
      if (cycle % 500 == 0) $display("scan-sim: cycle %0d", cycle);
    end

    // Compare each chain's output with its input
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      parity = inversions[chain] % 2;
      errors = 0;
      unknown = 0;
      first_error = -1;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        expected = stream_in[chain * MAX_CYCLES + cycle - length[chain]] ^ parity;
        if (stream_out[chain * MAX_CYCLES + cycle] !== expected) begin
          errors = errors + 1;
          if (stream_out[chain * MAX_CYCLES + cycle] !== 1'b0 && stream_out[chain * MAX_CYCLES + cycle] !== 1'b1)
            unknown = unknown + 1;
          if (first_error < 0) first_error = cycle;
        end
      end

      // Find where the marker comes out, to report the chain's real length
      marker_lag = -1;
      for (lag = 0; lag + MARKER_BITS <= cycles && marker_lag < 0; lag = lag + 1) begin
        matched = 1;
        for (bit_index = 0; bit_index < MARKER_BITS && matched; bit_index = bit_index + 1)
          if (stream_out[chain * MAX_CYCLES + lag + bit_index] !== (stream_in[chain * MAX_CYCLES + bit_index] ^ parity))
            matched = 0;
        if (matched) marker_lag = lag;
      end

      if (errors == 0) begin
        $display("scan-sim: chain %0d: %0d flip-flops, parity %0d, %0d bits checked, marker after %0d cycles, pass",
                 chain, length[chain], parity, cycles - length[chain], marker_lag);
      end else begin
        failed = failed + 1;
        if (marker_lag < 0)
          $display("scan-sim: FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), first at cycle %0d, marker never seen",
                   chain, errors, cycles - length[chain], unknown, first_error);
        else
          $display("scan-sim: FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), first at cycle %0d, marker after %0d cycles against %0d",
                   chain, errors, cycles - length[chain], unknown, first_error, marker_lag, length[chain]);
      end
    end

    if (failed) $fatal(1, "scan-sim: FAIL in %0d of %0d chains", failed, CHAINS);
    $display("scan-sim: PASS, %0d chains", CHAINS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $fatal(1, "scan-sim: FAIL time-out in simulation");
  end

endmodule
