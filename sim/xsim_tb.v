// Four-state reset testbench
`timescale 1ns/1ps

module xsim_tb;

  localparam PERIOD = 10.0;
  localparam CONTROLS = 7;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg s_axi_awvalid = 1'b0;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_arvalid = 1'b0;
  reg [11:0] s_axi_araddr = 12'd0;

  wire cmp_ready, desc_valid;
  wire [63:0] desc_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [7:0] scan_out;

  // Functional mode with idle inputs
  foglia_ccp dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .cmp_valid     (1'b0),
    .cmp_data      (128'd0),
    .cmp_ready     (cmp_ready),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_data     (desc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Clocks: axi_clk rises with every other rising edge of clk
  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD / 2);
    clk = 1'b0;
  end

  integer reset_cycles, run_cycles, release_cycle, cycle, errors, index;
  integer first_known [0:CONTROLS-1];
  integer first_high [0:CONTROLS-1];
  reg [8*16-1:0] names [0:CONTROLS-1];
  reg [31:0] status;
  wire [CONTROLS-1:0] controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                                  s_axi_awready, desc_valid, cmp_ready};

  initial begin
    names[0] = "cmp_ready";
    names[1] = "desc_valid";
    names[2] = "s_axi_awready";
    names[3] = "s_axi_wready";
    names[4] = "s_axi_bvalid";
    names[5] = "s_axi_arready";
    names[6] = "s_axi_rvalid";
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_known[index] = -1;
      first_high[index] = -1;
    end
  end

  // Check the control outputs on every falling edge of clk
  // A response field or the data counts only while its valid is high.
  initial begin
    cycle = 0;
    errors = 0;
  end
  always @(negedge clk) begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (first_known[index] < 0 && (controls[index] === 1'b0 || controls[index] === 1'b1))
        first_known[index] = cycle;
      if (first_high[index] < 0 && controls[index] === 1'b1)
        first_high[index] = cycle;
      if (release_cycle >= 0 && controls[index] !== 1'b0 && controls[index] !== 1'b1)
        report_error($sformatf("%0s is %b", names[index], controls[index]));
    end
    if (release_cycle >= 0) begin
      if (s_axi_bvalid === 1'b1 && ^s_axi_bresp === 1'bx)
        report_error($sformatf("s_axi_bresp is %b while s_axi_bvalid is high", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && ^{s_axi_rresp, s_axi_rdata} === 1'bx)
        report_error($sformatf("s_axi_rresp %b, s_axi_rdata %h while s_axi_rvalid is high", s_axi_rresp, s_axi_rdata));
      if (desc_valid === 1'b1 && ^desc_data === 1'bx)
        report_error($sformatf("desc_data is %h while desc_valid is high", desc_data));
    end
    cycle = cycle + 1;
  end

  task report_error(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("xsim: FAIL cycle %0d: %0s", cycle, text);
    end
  endtask

  // Write one AXI register and wait for the response
  task axi_write(input [11:0] address, input [31:0] data);
    integer wait_cycles;
    reg address_done, data_done;
    begin
      @(negedge clk);
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_wvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      for (wait_cycles = 0; wait_cycles < 16 && !(address_done && data_done); wait_cycles = wait_cycles + 1) begin
        @(posedge axi_clk);
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
        #1;
        if (address_done) s_axi_awvalid = 1'b0;
        if (data_done) s_axi_wvalid = 1'b0;
      end
      if (!(address_done && data_done)) report_error($sformatf("write to 0x%h not taken", address));
      for (wait_cycles = 0; wait_cycles < 16 && s_axi_bvalid !== 1'b1; wait_cycles = wait_cycles + 1)
        @(posedge axi_clk);
      if (s_axi_bvalid !== 1'b1) report_error($sformatf("no write response for 0x%h", address));
      else $display("xsim: write 0x%h to 0x%h, response %b", data, address, s_axi_bresp);
      @(posedge axi_clk);
    end
  endtask

  // Read one AXI register
  task axi_read(input [11:0] address, output [31:0] data);
    integer wait_cycles;
    reg address_done;
    begin
      @(negedge clk);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      address_done = 1'b0;
      for (wait_cycles = 0; wait_cycles < 16 && !address_done; wait_cycles = wait_cycles + 1) begin
        @(posedge axi_clk);
        if (s_axi_arready === 1'b1) address_done = 1'b1;
        #1;
        if (address_done) s_axi_arvalid = 1'b0;
      end
      if (!address_done) report_error($sformatf("read of 0x%h not taken", address));
      for (wait_cycles = 0; wait_cycles < 16 && s_axi_rvalid !== 1'b1; wait_cycles = wait_cycles + 1)
        @(posedge axi_clk);
      data = s_axi_rdata;
      if (s_axi_rvalid !== 1'b1) report_error($sformatf("no read data for 0x%h", address));
      else $display("xsim: read 0x%h from 0x%h, response %b", data, address, s_axi_rresp);
      @(posedge axi_clk);
    end
  endtask

  initial begin
    release_cycle = -1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;

    // Hold both resets, then release them together
    $display("xsim: both resets low for %0d core cycles", reset_cycles);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    $display("xsim: resets released in cycle %0d, running %0d cycles", release_cycle, run_cycles);
    repeat (run_cycles) @(negedge clk);

    // Take one write and one read through the AXI slave
    axi_write(12'h010, 32'd50000);
    axi_read(12'h008, status);

    // Report each control output
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (first_known[index] < 0)
        $display("xsim: %0s never known", names[index]);
      else if (first_high[index] >= 0)
        $display("xsim: %0s known from cycle %0d, first high in cycle %0d", names[index], first_known[index], first_high[index]);
      else
        $display("xsim: %0s known from cycle %0d, never high", names[index], first_known[index]);
    end
    if (first_high[0] < 0)
      report_error("cmp_ready never rose after the memory clear");
    if (errors) $fatal(1, "xsim: FAIL, %0d errors", errors);
    $display("xsim: PASS, every control output known from the release in cycle %0d to cycle %0d", release_cycle, cycle);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "xsim: FAIL time-out in simulation");
  end

endmodule
