module amu_tag
  import amu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_enable,
  input  logic [6:0]          read_set,

  input  logic [6:0]          lookup_set,
  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic [1:0]          held_ways,
  output logic                hit,
  output logic                hit_way,
  output logic                victim_found,
  output logic                victim_way,
  output logic                victim_dirty,
  output logic [TAG_BITS-1:0] victim_tag,

  input  logic                write_enable,
  input  logic                write_way,
  input  logic                touch_enable,
  input  logic                touch_way,

  input  logic                flush_read,
  input  logic                flush_clear,
  input  logic [6:0]          flush_set,
  output logic [1:0]          flush_dirty,
  output logic [1:0][TAG_BITS-1:0] flush_tags,

  input  logic                dirty_enable,
  input  logic [6:0]          dirty_set,
  input  logic                dirty_way
);

  logic [63:0]         macro_read;
  logic [63:0]         macro_write;
  logic [6:0]          macro_address;
  logic [TAG_BITS-1:0] way_tag [2];

  logic [255:0]        line_valid;
  logic [255:0]        line_dirty;
  logic [127:0]        lru_way;
  logic                empty_way;

  logic [1:0]          set_valid;
  logic [1:0]          set_dirty;
  logic [1:0]          way_match;
  logic [1:0]          way_free;
  logic                empty_set;

  // tag macro, one row per set
  assign way_tag[0] = macro_read[TAG_BITS-1:0];
  assign way_tag[1] = macro_read[32 +: TAG_BITS];

  always_comb begin
    macro_write = macro_read;
    if (write_way)
      macro_write[32 +: TAG_BITS] = lookup_tag;
    else
      macro_write[TAG_BITS-1:0] = lookup_tag;
  end

  assign macro_address = write_enable ? lookup_set : flush_read ? flush_set : read_set;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_read),
    .addr_in (macro_address),
    .we_in   (write_enable),
    .wd_in   (macro_write),
    .clk     (clk),
    .ce_in   (read_enable | write_enable | flush_read)
  );

  // the valid bits of the set are taken with the tag read, because only a tag write changes them
  // and I1 never reads at a write edge
  always_ff @(posedge clk)
    if (read_enable)
      set_valid <= {line_valid[{read_set, 1'b1}], line_valid[{read_set, 1'b0}]};

  // dirty ways of the set that a flush reads
  always_ff @(posedge clk)
    if (flush_read)
      flush_dirty <= {line_valid[{flush_set, 1'b1}] & line_dirty[{flush_set, 1'b1}],
                      line_valid[{flush_set, 1'b0}] & line_dirty[{flush_set, 1'b0}]};

  assign flush_tags = {way_tag[1], way_tag[0]};

  // hit and victim of the beat in I2
  assign set_dirty = {line_dirty[{lookup_set, 1'b1}], line_dirty[{lookup_set, 1'b0}]};

  assign way_match[0] = set_valid[0] & (way_tag[0] == lookup_tag);
  assign way_match[1] = set_valid[1] & (way_tag[1] == lookup_tag);
  assign hit          = |way_match;
  assign hit_way      = way_match[1];

  assign way_free     = ~held_ways;
  assign victim_found = |way_free;
  assign empty_set    = (way_free == 2'b11) && (set_valid == 2'b00);

  // victim way, fills of empty sets taking the ways in turn
  always_comb begin
    if (way_free != 2'b11)
      victim_way = way_free[1];
    else if (empty_set)
      victim_way = empty_way;
    else if (set_valid != 2'b11)
      victim_way = set_valid[0];
    else
      victim_way = lru_way[lookup_set];
  end

  assign victim_dirty = set_dirty[victim_way];
  assign victim_tag   = way_tag[victim_way];

  // valid, dirty and replacement bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
      lru_way    <= '0;
      empty_way  <= 1'b0;
    end else begin
      if (write_enable) begin
        line_valid[{lookup_set, write_way}] <= 1'b1;
        line_dirty[{lookup_set, write_way}] <= 1'b0;
        lru_way[lookup_set]               <= !write_way;
      end else if (touch_enable) begin
        lru_way[lookup_set] <= !touch_way;
      end
      if (write_enable && empty_set)
        empty_way <= !empty_way;
      if (dirty_enable)
        line_dirty[{dirty_set, dirty_way}] <= 1'b1;
      if (flush_clear) begin
        line_valid[{flush_set, 1'b0}] <= 1'b0;
        line_valid[{flush_set, 1'b1}] <= 1'b0;
        line_dirty[{flush_set, 1'b0}] <= 1'b0;
        line_dirty[{flush_set, 1'b1}] <= 1'b0;
      end
    end
  end

endmodule
