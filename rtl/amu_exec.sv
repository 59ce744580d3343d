module amu_exec
  import amu_pkg::WINDOW_SLOTS, amu_pkg::FIELD_BITS, amu_pkg::FIELD_MASK, amu_pkg::FIELD_OP, amu_pkg::FIELD_TYPE,
         amu_pkg::FIELD_HOST, amu_pkg::FIELD_TAG, amu_pkg::FIELD_LAST, amu_pkg::TYPE_INT64, amu_pkg::TYPE_FP32,
         amu_pkg::TYPE_BF16, amu_pkg::OP_VADD;
#(
  parameter int LANES = amu_pkg::LANES
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic [1:0]                               bank_enable,
  input  logic [1:0]                               bank_write,
  input  logic [1:0][7:0]                          bank_address,
  input  logic [1:0]                               bank_fill_select,
  input  logic [255:0]                             fill_data,
  output logic [1:0][255:0]                        bank_read_data,

  input  logic                                     x0_valid,
  input  logic                                     x0_way,
  input  logic                                     x0_forward,
  input  logic                                     x0_from_store,
  input  logic [1:0]                               x0_slot,

  input  logic [WINDOW_SLOTS-1:0][255:0]           slot_data,
  input  logic [WINDOW_SLOTS-1:0][FIELD_BITS-1:0]  slot_fields,
  input  logic [255:0]                             store_data,
  input  logic [FIELD_BITS-1:0]                    store_fields,

  output logic                                     response_valid,
  output logic [255:0]                             response_data,
  output logic [3:0]                               response_host,
  output logic [7:0]                               response_tag,
  output logic                                     response_last
);

  logic [255:0]          result_row;
  logic [1:0][255:0]     bank_write_data;

  logic [255:0]          x0_old;
  logic [255:0]          x0_data;
  logic [FIELD_BITS-1:0] x0_fields;
  logic [31:0]           x0_mask;
  logic [3:0]            x0_op;
  logic [2:0]            x0_type;
  logic [2:0]            x0_lane_type;
  logic [7:0]            x0_active;
  logic [255:0]          x0_operand;

  logic                  x1_valid;
  logic                  x1_clock;
  logic [255:0]          x1_old;
  logic [255:0]          x1_operand;
  logic [7:0]            x1_active;
  logic [3:0]            x1_op;
  logic [2:0]            x1_type;
  logic [3:0]            x1_host;
  logic [7:0]            x1_tag;
  logic                  x1_last;
  logic [255:0]          x1_byte_mask;

  logic [7:0][3:0]       pair_out;

  // line buffer, one bank per way
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write_data[b] = bank_fill_select[b] ? fill_data : result_row;

    amu_data_bank u_bank (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // X0: way and forward select, operand from the window or the request store
  assign x0_old    = x0_forward ? result_row : (x0_way ? bank_read_data[1] : bank_read_data[0]);
  assign x0_data   = x0_from_store ? store_data : slot_data[x0_slot];
  assign x0_fields = x0_from_store ? store_fields : slot_fields[x0_slot];
  assign x0_mask   = x0_fields[FIELD_MASK +: 32];
  assign x0_op     = x0_fields[FIELD_OP +: 4];
  assign x0_type   = x0_fields[FIELD_TYPE +: 3];

  assign x0_lane_type = (x0_type == TYPE_BF16) ? TYPE_FP32 : x0_type;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (x0_type == TYPE_INT64)
        x0_active[i] = &x0_mask[8*(i/2) +: 8];
      else
        x0_active[i] = &x0_mask[4*i +: 4];
      if (x0_type == TYPE_BF16)
        x0_operand[32*i +: 32] = {x0_data[16*i +: 16], 16'h0000};
      else
        x0_operand[32*i +: 32] = x0_data[32*i +: 32];
    end
  end

  // X1 operand register
  always_ff @(posedge clk) begin
    if (!rst_n)
      x1_valid <= 1'b0;
    else
      x1_valid <= x0_valid;
  end

  amu_clock_gate u_x1_gate (
    .clk         (clk),
    .enable      (x0_valid),
    .test_enable (scan_en),
    .gated_clk   (x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_old     <= x0_old;
    x1_operand <= x0_operand;
    x1_active  <= x0_active;
    x1_op      <= x0_op;
    x1_type    <= x0_lane_type;
    x1_host    <= x0_fields[FIELD_HOST +: 4];
    x1_tag     <= x0_fields[FIELD_TAG +: 8];
    x1_last    <= x0_fields[FIELD_LAST];
  end

  // the row datapath takes one 256-bit row a cycle, which needs all eight lanes
  if (LANES != 8) begin : g_lane_count
    $error("amu_exec: LANES is %0d, but only eight lanes are built", LANES);
  end

  // lanes; the compare-swap new value is the operand of the lane 128 bits away
  for (genvar i = 0; i < 8; i++) begin : g_lane
    if (i < LANES) begin : g_alu
      amu_lane #(
        .UPPER (i % 2 == 1)
      ) u_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .x1_valid      (x1_valid),
        .x1_op         (x1_op),
        .x1_type       (x1_type),
        .x1_active     (x1_active[i]),
        .x1_old        (x1_old[32*i +: 32]),
        .x1_operand    (x1_operand[32*i +: 32]),
        .x1_swap_value (x1_operand[32*(i ^ 4) +: 32]),
        .x2_pair_out   (pair_out[i]),
        .x2_pair_in    (pair_out[i ^ 1]),
        .x3_result     (result_row[32*i +: 32])
      );
    end else begin : g_pass
      logic [31:0] old_x2;
      logic [31:0] old_x3;

      assign pair_out[i] = '0;

      always_ff @(posedge clk) begin
        old_x2                 <= x1_old[32*i +: 32];
        old_x3                 <= old_x2;
        result_row[32*i +: 32] <= old_x3;
      end
    end
  end

  // response beat: old values of the active elements
  for (genvar i = 0; i < 8; i++) begin : g_byte_mask
    assign x1_byte_mask[32*i +: 32] = {32{x1_active[i]}};
  end

  assign response_valid = x1_valid;
  assign response_data  = (x1_op == OP_VADD) ? '0 : (x1_old & x1_byte_mask);
  assign response_host  = x1_host;
  assign response_tag   = x1_tag;
  assign response_last  = x1_last;

endmodule
