module amu_req_store
  import amu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  output logic                  full,
  output logic [5:0]            free_index,
  output logic [6:0]            free_count,
  output logic                  buffer_room,
  input  logic                  alloc_enable,
  input  logic [4:0]            alloc_entry,
  input  logic                  alloc_half,
  input  logic [255:0]          alloc_data,
  input  logic [FIELD_BITS-1:0] alloc_fields,
  input  logic                  link_enable,
  input  logic [5:0]            link_tail,

  input  logic                  read_enable,
  input  logic [5:0]            read_index,
  output logic [255:0]          read_data,
  output logic [FIELD_BITS-1:0] read_fields,

  output logic                  written_enable,
  output logic [4:0]            written_entry,

  input  logic                  release_enable,
  input  logic [5:0]            release_index,
  output logic [5:0]            release_next,
  output logic                  release_next_half
);

  logic [STORE_ENTRIES-1:0]      entry_used;
  logic [STORE_ENTRIES-1:0][5:0] next_index;
  logic [STORE_ENTRIES-1:0]      beat_half;

  logic [1:0][255:0]    buffer_data;
  logic [1:0][FIELD_BITS-1:0] buffer_fields;
  logic [1:0][5:0]      buffer_index;
  logic [1:0][4:0]      buffer_entry;
  logic [1:0]           buffer_count;
  logic                 buffer_head;
  logic                 buffer_tail;
  logic                 buffer_pop;
  logic [1:0]           buffer_clock;

  logic [255:0]         fields_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]         fields_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]           macro_address;

  // free list
  always_comb begin
    free_index = '0;
    for (int i = STORE_ENTRIES - 1; i >= 0; i--)
      if (!entry_used[i])
        free_index = 6'(i);
  end

  assign full = &entry_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= '0;
      free_count <= 7'(STORE_ENTRIES);
    end else begin
      free_count <= free_count - 7'(alloc_enable) + 7'(release_enable);
      if (release_enable)
        entry_used[release_index] <= 1'b0;
      if (alloc_enable)
        entry_used[free_index] <= 1'b1;
    end
  end

  // chain links and halves
  always_ff @(posedge clk) begin
    if (alloc_enable)
      beat_half[free_index] <= alloc_half;
    if (link_enable)
      next_index[link_tail] <= free_index;
  end

  assign release_next      = next_index[release_index];
  assign release_next_half = beat_half[release_next];

  // append buffer, written to the macros in cycles without a chain read
  assign buffer_room    = buffer_count != 2'd2;
  assign buffer_pop     = (buffer_count != 2'd0) && !read_enable;
  assign written_enable = buffer_pop;
  assign written_entry  = buffer_entry[buffer_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(alloc_enable) - 2'(buffer_pop);
      if (alloc_enable)
        buffer_tail <= !buffer_tail;
      if (buffer_pop)
        buffer_head <= !buffer_head;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic                  load;
    logic [255:0]          data;
    logic [FIELD_BITS-1:0] fields;
    logic [5:0]            index;
    logic [4:0]            entry;

    assign load = alloc_enable && (buffer_tail == slot);

    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[slot])
    );

    always_ff @(posedge buffer_clock[slot]) begin
      data   <= alloc_data;
      fields <= alloc_fields;
      index  <= free_index;
      entry  <= alloc_entry;
    end

    assign buffer_data[slot]   = data;
    assign buffer_fields[slot] = fields;
    assign buffer_index[slot]  = index;
    assign buffer_entry[slot]  = entry;
  end

  // beat data and field macros
  assign macro_address = read_enable ? read_index : buffer_index[buffer_head];
  assign fields_write  = {{(256-FIELD_BITS){1'b0}}, buffer_fields[buffer_head]};

  fakeram7_64x256 u_data (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (buffer_pop),
    .wd_in   (buffer_data[buffer_head]),
    .clk     (clk),
    .ce_in   (read_enable | buffer_pop)
  );

  fakeram7_64x256 u_fields (
    .rd_out  (fields_read),
    .addr_in (macro_address),
    .we_in   (buffer_pop),
    .wd_in   (fields_write),
    .clk     (clk),
    .ce_in   (read_enable | buffer_pop)
  );

  assign read_fields = fields_read[FIELD_BITS-1:0];

endmodule
