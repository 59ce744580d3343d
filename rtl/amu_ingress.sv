module amu_ingress
  import amu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     port_valid,
  input  logic [255:0]                             port_data,
  input  logic [31:0]                              port_mask,
  input  logic [3:0]                               port_op,
  input  logic [2:0]                               port_type,
  input  logic [3:0]                               port_host,
  input  logic [7:0]                               port_tag,
  input  logic [33:0]                              port_addr,
  input  logic                                     port_half,
  input  logic                                     port_last,
  input  logic                                     port_first,
  input  logic                                     port_disabled,
  output logic                                     ready,

  input  logic                                     cfg_valid,
  input  logic                                     cfg_busy,
  input  logic [5:0]                               cfg_chain_limit,
  output logic                                     idle,

  output logic [33:0]                              lookup_addr,
  input  logic [LINE_ENTRIES-1:0]                  lookup_match,
  input  logic [1:0]                               lookup_held_ways,
  output logic [6:0]                               lookup_set,
  input  logic [1:0]                               held_ways,
  output logic [1:0]                               i2_held_ways,
  output logic [LINE_ENTRIES-1:0]                  pending_match,
  input  logic [LINE_ENTRIES-1:0]                  entry_free,
  input  logic [LINE_ENTRIES-1:0][5:0]             entry_count,
  input  logic [LINE_ENTRIES-1:0]                  entry_way,
  input  logic                                     free_found,
  input  logic [4:0]                               free_entry,
  input  logic [5:0]                               free_count,
  input  logic [6:0]                               store_free_count,
  output logic                                     alloc_enable,
  output logic [33:0]                              alloc_addr,
  output logic                                     alloc_way,
  output logic                                     alloc_resident,
  output logic                                     append_enable,
  output logic [4:0]                               append_entry,
  output logic                                     append_half,

  output logic                                     tag_read_enable,
  output logic [6:0]                               tag_read_set,
  output logic [TAG_BITS-1:0]                      lookup_tag,
  input  logic                                     tag_hit,
  input  logic                                     tag_hit_way,
  input  logic                                     victim_found,
  input  logic                                     victim_way,
  input  logic                                     victim_dirty,
  input  logic [TAG_BITS-1:0]                      victim_tag,
  output logic                                     tag_write_enable,
  output logic                                     tag_touch_enable,
  output logic                                     tag_touch_way,

  input  logic                                     store_full,
  input  logic                                     store_room,
  output logic [255:0]                             beat_data,
  output logic [FIELD_BITS-1:0]                    beat_fields,

  input  logic                                     miss_room,
  output logic                                     miss_enable,
  output logic                                     miss_evict,
  output logic [TAG_BITS-1:0]                      miss_victim_tag,

  input  logic                                     refuse_room,
  output logic                                     refuse_enable,
  output logic [2:0]                               refuse_status,
  output logic [3:0]                               refuse_host,
  output logic [7:0]                               refuse_tag,
  output logic                                     refuse_last,

  output logic                                     count_retry,
  output logic                                     count_error,
  output logic                                     count_disabled,

  output logic [WINDOW_SLOTS-1:0]                  slot_ready,
  output logic [WINDOW_SLOTS-1:0][4:0]             slot_entry,
  output logic [WINDOW_SLOTS-1:0]                  slot_way,
  output logic [WINDOW_SLOTS-1:0][6:0]             slot_set,
  output logic [WINDOW_SLOTS-1:0]                  slot_half,
  output logic [WINDOW_SLOTS*WINDOW_SLOTS-1:0]      slot_older,
  output logic [WINDOW_SLOTS-1:0][255:0]           slot_data,
  output logic [WINDOW_SLOTS-1:0][FIELD_BITS-1:0]  slot_fields,
  input  logic                                     slot_issue,
  input  logic [1:0]                               slot_issue_index,
  input  logic                                     slot_release,
  input  logic [1:0]                               slot_release_index
);

  typedef struct packed {
    logic                  disabled;
    logic                  invalid;
    logic                  half;
    logic [33:0]           addr;
    logic [FIELD_BITS-1:0] fields;
    logic [255:0]          data;
  } beat_t;

  logic                    resync;
  logic                    port_taken;
  beat_t                   port_beat;
  logic                    op_allowed;
  logic                    cas_split;

  beat_t                   skid_beat [2];
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    skid_head;
  logic                    skid_tail;
  logic                    skid_push;
  logic                    skid_pop;
  logic [1:0]              skid_clock;
  logic                    ready_next;
  logic [2:0]              unplaced;

  beat_t                   i1_beat;
  logic                    i1_valid;
  logic                    i1_load;
  logic                    i1_advance;
  logic [LINE_ENTRIES-1:0] i1_match;

  beat_t                   i2_beat;
  logic                    i2_valid;
  logic                    i2_go;
  logic [LINE_ENTRIES-1:0] i2_match;
  logic                    i2_matched;
  logic [4:0]              i2_match_entry;
  logic [5:0]              i2_match_count;
  logic                    i2_match_way;
  logic                    i2_retry;
  logic                    i2_refuse;
  logic                    i2_append;
  logic                    i2_new_hit;
  logic                    i2_new_miss;
  logic                    i2_allocate;

  logic [WINDOW_SLOTS-1:0] slot_valid;
  logic [WINDOW_SLOTS-1:0] slot_issued;
  logic [WINDOW_SLOTS-1:0] slot_clock;
  logic                    window_room;
  logic [1:0]              window_free;
  logic                    window_write;

  // decode at the port register
  always_comb begin
    case (port_op)
      OP_FETCH_ADD, OP_SMIN, OP_SMAX:
        op_allowed = (port_type == TYPE_INT32) || (port_type == TYPE_INT64) || (port_type == TYPE_FP32);
      OP_SWAP, OP_CAS, OP_UMIN, OP_UMAX:
        op_allowed = (port_type == TYPE_INT32) || (port_type == TYPE_INT64);
      OP_VADD:
        op_allowed = (port_type == TYPE_INT32) || (port_type == TYPE_INT64) || (port_type == TYPE_FP32) ||
                     (port_type == TYPE_BF16);
      default:
        op_allowed = 1'b0;
    endcase
  end

  assign cas_split = (port_op == OP_CAS) && (|port_mask[15:0]) && (|port_mask[31:16]);

  assign port_beat.disabled = port_disabled;
  assign port_beat.invalid  = !op_allowed || cas_split;
  assign port_beat.half     = port_half;
  assign port_beat.addr     = port_addr;
  assign port_beat.fields   = {port_last, port_tag, port_host, port_type, port_op, port_mask};
  assign port_beat.data     = port_data;

  // resynchronization after a core reset
  // the reset can cut a request after its first beat, so beats are dropped until the next first
  // beat, and the rest of the cut request never runs alone
  assign port_taken = port_valid && (port_first || !resync);

  always_ff @(posedge clk) begin
    if (!rst_n)
      resync <= 1'b1;
    else if (port_valid && port_first)
      resync <= 1'b0;
  end

  // skid buffer behind the port register
  assign i1_load   = !i1_valid || i1_advance;
  assign skid_pop  = i1_load && (skid_count != 2'd0);
  assign skid_push = port_taken && !(i1_load && (skid_count == 2'd0));

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // ready is registered, and a beat that arrives while it falls must still find room.
  // each beat before the end of I2 may need a line table entry and a store place, and must not wait inside for one.
  assign unplaced = 3'(port_valid) + 3'(skid_count) + 3'(i1_valid) + 3'(i2_valid) + 3'(ready);

  assign ready_next = cfg_valid && !cfg_busy && ((skid_count_next + 2'(ready)) <= 2'd1) &&
                      (6'(unplaced) < free_count) && (7'(unplaced) < store_free_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      ready      <= ready_next;
      skid_count <= skid_count_next;
      if (skid_push)
        skid_tail <= !skid_tail;
      if (skid_pop)
        skid_head <= !skid_head;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic  load;
    beat_t beat;

    // the tail slot takes every port beat, and a push only moves the tail. a beat that goes
    // straight to I1 leaves a copy in a free slot, and the enable comes from registers alone.
    assign load = port_valid && (skid_tail == slot);

    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[slot])
    );

    always_ff @(posedge skid_clock[slot])
      beat <= port_beat;

    assign skid_beat[slot] = beat;
  end

  // no beat between the port register and the end of I2
  assign idle = !port_valid && (skid_count == 2'd0) && !i1_valid && !i2_valid;

  // I1: line table match and tag read
  assign i1_advance = i1_valid && (!i2_valid || i2_go) && !tag_write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      i1_valid <= 1'b0;
    else if (i1_load)
      i1_valid <= (skid_count != 2'd0) || port_taken;
  end

  // i1_load comes late from the I2 decision, too late for a clock gate enable
  always_ff @(posedge clk)
    if (i1_load)
      i1_beat <= (skid_count != 2'd0) ? skid_beat[skid_head] : port_beat;

  assign lookup_addr     = i1_beat.addr;
  assign tag_read_enable = i1_advance;
  assign tag_read_set    = i1_beat.addr[6:0];

  // a line being allocated in I2 is not yet in the table
  always_comb begin
    i1_match = lookup_match;
    if (i2_allocate && (i2_beat.addr == i1_beat.addr))
      i1_match[free_entry] = 1'b1;
  end

  // only I2 holds its entry, so a beat stalled in I2 never keeps the entry it waits for.
  // I1 looks up again every cycle, and a match on an entry freed as the beat moves on is dropped.
  assign pending_match = i2_valid ? i2_match : '0;

  // I2: tag compare, allocation or append
  always_ff @(posedge clk) begin
    if (!rst_n)
      i2_valid <= 1'b0;
    else if (!i2_valid || i2_go)
      i2_valid <= i1_advance;
  end

  always_ff @(posedge clk) begin
    if (i1_advance) begin
      i2_beat  <= i1_beat;
      i2_match <= i1_match & ~entry_free;
    end
  end

  // the ways held in the set of the next I2 beat are registered. An allocation in I2 at the
  // same edge is added, and a way freed meanwhile shows one cycle late.
  always_ff @(posedge clk) begin
    if (i1_advance) begin
      i2_held_ways <= lookup_held_ways;
      if (alloc_enable && (i2_beat.addr[6:0] == i1_beat.addr[6:0]))
        i2_held_ways[alloc_way] <= 1'b1;
    end else begin
      i2_held_ways <= held_ways;
    end
  end

  // the match is one-hot, so the entry's fields are taken with an AND-OR
  always_comb begin
    i2_match_entry = '0;
    i2_match_count = '0;
    i2_match_way   = 1'b0;
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      if (i2_match[e]) begin
        i2_match_entry = i2_match_entry | 5'(e);
        i2_match_count = i2_match_count | entry_count[e];
        i2_match_way   = i2_match_way | entry_way[e];
      end
    end
  end

  assign i2_matched  = |i2_match;
  assign i2_retry    = !i2_beat.disabled && !i2_beat.invalid && i2_matched &&
                       (i2_match_count >= cfg_chain_limit);
  assign i2_refuse   = i2_beat.disabled || i2_beat.invalid || i2_retry;
  assign i2_append   = !i2_refuse && i2_matched;
  assign i2_new_hit  = !i2_refuse && !i2_matched && tag_hit;
  // a line in the table always hits, because its tag is written when its entry opens
  assign i2_new_miss = !i2_refuse && !tag_hit;

  always_comb begin
    if (i2_refuse)
      i2_go = i2_valid && refuse_room;
    else if (i2_append)
      i2_go = i2_valid && !store_full && store_room;
    else if (i2_new_hit)
      i2_go = i2_valid && free_found && window_room;
    else
      i2_go = i2_valid && free_found && victim_found && !store_full && store_room && miss_room;
  end

  assign i2_allocate = i2_go && !i2_refuse && !i2_matched;

  assign lookup_set  = i2_beat.addr[6:0];
  assign lookup_tag  = i2_beat.addr[33:7];
  assign beat_data   = i2_beat.data;
  assign beat_fields = i2_beat.fields;

  assign alloc_enable   = i2_allocate;
  assign alloc_addr     = i2_beat.addr;
  assign alloc_way      = i2_new_hit ? tag_hit_way : victim_way;
  assign alloc_resident = i2_new_hit;

  assign append_enable = i2_go && (i2_append || i2_new_miss);
  assign append_entry  = i2_append ? i2_match_entry : free_entry;
  assign append_half   = i2_beat.half;

  // every performed beat counts as a use of its line for the replacement order
  assign tag_write_enable = i2_go && i2_new_miss;
  assign tag_touch_enable = i2_go && (i2_new_hit || i2_append);
  assign tag_touch_way    = i2_new_hit ? tag_hit_way : i2_match_way;

  assign miss_enable     = i2_go && i2_new_miss;
  assign miss_evict      = victim_dirty;
  assign miss_victim_tag = victim_tag;

  assign refuse_enable = i2_go && i2_refuse;
  assign refuse_host   = i2_beat.fields[FIELD_HOST +: 4];
  assign refuse_tag    = i2_beat.fields[FIELD_TAG +: 8];
  assign refuse_last   = i2_beat.fields[FIELD_LAST];

  always_comb begin
    if (i2_beat.disabled)
      refuse_status = STATUS_DISABLED;
    else if (i2_beat.invalid)
      refuse_status = STATUS_ERROR;
    else
      refuse_status = STATUS_RETRY;
  end

  assign count_retry    = refuse_enable && i2_retry;
  assign count_error    = refuse_enable && !i2_beat.disabled && i2_beat.invalid;
  assign count_disabled = refuse_enable && i2_beat.disabled;

  // issue window of hits that opened a new entry
  assign window_room  = !(&slot_valid);
  assign window_write = i2_go && i2_new_hit;

  always_comb begin
    window_free = '0;
    for (int k = WINDOW_SLOTS - 1; k >= 0; k--)
      if (!slot_valid[k])
        window_free = 2'(k);
  end

  for (genvar k = 0; k < WINDOW_SLOTS; k++) begin : g_slot
    logic insert;

    assign insert        = window_write && (window_free == k);
    assign slot_ready[k] = slot_valid[k] && !slot_issued[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[k]  <= 1'b0;
        slot_issued[k] <= 1'b0;
      end else if (insert) begin
        slot_valid[k]  <= 1'b1;
        slot_issued[k] <= 1'b0;
      end else begin
        if (slot_issue && (slot_issue_index == k))
          slot_issued[k] <= 1'b1;
        if (slot_release && (slot_release_index == k))
          slot_valid[k] <= 1'b0;
      end
    end

    // age order: bit 4i+j is set when slot i is older than slot j
    always_ff @(posedge clk) begin
      if (insert)
        slot_older[WINDOW_SLOTS*k +: WINDOW_SLOTS] <= '0;
      else if (window_write)
        slot_older[WINDOW_SLOTS*k +: WINDOW_SLOTS] <= slot_older[WINDOW_SLOTS*k +: WINDOW_SLOTS] | (WINDOW_SLOTS'(1) << window_free);
    end

    // an empty slot loads every cycle, so the late I2 decision stays off the gate enable
    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!slot_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[k])
    );

    logic [4:0]            entry;
    logic                  way;
    logic [6:0]            set;
    logic                  half;
    logic [255:0]          data;
    logic [FIELD_BITS-1:0] fields;

    always_ff @(posedge slot_clock[k]) begin
      entry  <= free_entry;
      way    <= tag_hit_way;
      set    <= i2_beat.addr[6:0];
      half   <= i2_beat.half;
      data   <= i2_beat.data;
      fields <= i2_beat.fields;
    end

    assign slot_entry[k]  = entry;
    assign slot_way[k]    = way;
    assign slot_set[k]    = set;
    assign slot_half[k]   = half;
    assign slot_data[k]   = data;
    assign slot_fields[k] = fields;
  end

endmodule
