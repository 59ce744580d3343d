// reset synchronizer that has lost its asynchronous clear, so the logic behind it is never reset
module amu_reset_sync (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n_async,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
