module amu_data_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // one 64-bit column slice per macro
  for (genvar column = 0; column < 4; column++) begin : g_column
    fakeram_256x64 u_macro (
      .rd_out  (read_data[64*column +: 64]),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data[64*column +: 64]),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule
