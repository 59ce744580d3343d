`timescale 1ns/1ps

module amu_scan_tb;

  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        csr_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        csr_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // functional inputs are left open, since every scan flop takes SI in shift
  amu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .csr_clk   (csr_clk),
    .csr_rst_n (csr_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks in phase, so chain 16 shifts with the others
  always #(PERIOD / 2) begin
    clk     = !clk;
    csr_clk = !csr_clk;
  end

  int unsigned cycles;
  logic [31:0] lfsr [0:16];

  // one line a cycle, with the bits seen at scan_out and then those applied to scan_in
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL no +cycles");
      $finish;
    end
    for (int chain = 0; chain < 17; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < 17; chain++) begin
        lfsr[chain]   = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      $display("SHIFT %0d %b %b", t, scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
