// SRAM macro stubs
`timescale 1ns/1ps

// Read data follows the edge by the same 20 ps as a flip-flop output. A
// write replaces the word and the read shows the word from before the edge.
// An edge with ce_in low, or with an unknown enable or address, leaves the
// read data unknown, and an unknown write corrupts the whole array.

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #0.02 64'bx;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      rd_out <= #0.02 64'bx;
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1) memory[word] = 64'bx;
    end else begin
      rd_out <= #0.02 memory[addr_in];
      if (we_in) memory[addr_in] = wd_in;
    end
  end
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;

  reg [31:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #0.02 32'bx;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      rd_out <= #0.02 32'bx;
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1) memory[word] = 32'bx;
    end else begin
      rd_out <= #0.02 memory[addr_in];
      if (we_in) memory[addr_in] = wd_in;
    end
  end
endmodule
