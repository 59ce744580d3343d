module amu_sched
  import amu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [LINE_ENTRIES-1:0]                   entry_valid,
  input  logic [LINE_ENTRIES-1:0][6:0]              entry_set,
  input  logic [LINE_ENTRIES-1:0]                   entry_way,
  input  logic [LINE_ENTRIES-1:0]                   entry_resident,
  input  logic [LINE_ENTRIES-1:0]                   entry_window,
  input  logic [LINE_ENTRIES-1:0]                   entry_ready,
  input  logic [LINE_ENTRIES-1:0][5:0]              entry_head,
  input  logic [LINE_ENTRIES-1:0]                   entry_head_half,

  input  logic [WINDOW_SLOTS-1:0]                   slot_ready,
  input  logic [WINDOW_SLOTS-1:0][4:0]              slot_entry,
  input  logic [WINDOW_SLOTS-1:0]                   slot_way,
  input  logic [WINDOW_SLOTS-1:0][6:0]              slot_set,
  input  logic [WINDOW_SLOTS-1:0]                   slot_half,
  input  logic [WINDOW_SLOTS*WINDOW_SLOTS-1:0]      slot_older,
  output logic                                      slot_issue,
  output logic [1:0]                                slot_issue_index,

  input  logic                                      credit_ok,
  output logic                                      pick_valid,

  input  logic [1:0]                                fill_hold_next,
  input  logic [1:0]                                fill_write,
  input  logic [7:0]                                fill_row,
  input  logic [1:0]                                evict_hold_next,
  input  logic [1:0]                                evict_read,
  input  logic [7:0]                                evict_row,
  output logic [1:0]                                write_busy,

  output logic                                      store_read_enable,
  output logic [5:0]                                store_read_index,

  output logic [1:0]                                bank_enable,
  output logic [1:0]                                bank_write,
  output logic [1:0][7:0]                           bank_address,
  output logic [1:0]                                bank_fill_select,

  output logic                                      x0_valid,
  output logic [4:0]                                x0_entry,
  output logic                                      x0_way,
  output logic [6:0]                                x0_set,
  output logic                                      x0_from_store,
  output logic [1:0]                                x0_slot,
  output logic [5:0]                                x0_index,
  output logic                                      x0_forward,
  output logic [LINE_ENTRIES-1:0]                   in_flight
);

  typedef struct packed {
    logic       valid;
    logic [4:0] entry;
    logic       way;
    logic [6:0] set;
    logic       half;
  } stage_t;

  typedef struct packed {
    logic       way;
    logic [6:0] set;
    logic       half;
    logic [5:0] head;
  } head_row_t;

  stage_t                  stage_x0;
  stage_t                  stage_x1;
  stage_t                  stage_x2;
  stage_t                  stage_x3;
  stage_t                  stage_w;

  logic [1:0]              bank_open;
  logic                    edge_parity;
  logic [1:0]              bank_recent;
  logic [2*LINE_ENTRIES-1:0] row_busy;
  logic [2*LINE_ENTRIES-1:0] row_pick;
  logic [LINE_ENTRIES-1:0] chain_ready;
  logic [LINE_ENTRIES-1:0] chain_upper;
  logic [LINE_ENTRIES-1:0] chain_after;
  logic [LINE_ENTRIES-1:0] chain_pick;
  logic                    chain_found;
  logic [4:0]              chain_entry;
  logic                    chain_way;
  logic [6:0]              chain_set;
  logic                    chain_half;
  logic [5:0]              chain_head;
  head_row_t [LINE_ENTRIES-1:0] head_rows;
  head_row_t               chain_row;
  logic [WINDOW_SLOTS-1:0] window_ready;
  logic                    window_found;
  logic [1:0]              window_pick;

  stage_t                  pick;
  logic                    pick_from_store;
  logic                    pick_forward;

  // a W write owns its edge, and waiting fill rows or victim reads stop new issue to their bank.
  // bank_open is registered from the next states, so the pick does not wait for the fill buffer.
  assign write_busy[0] = stage_w.valid && !stage_w.way;
  assign write_busy[1] = stage_w.valid && stage_w.way;

  // a bank read two or three edges ago is read again only on edges of its own parity. Otherwise a
  // stall can leave two reads of one bank on adjacent edges whose writes recreate the pair five edges
  // later, and a stream on alternating ways stays below one a cycle. The read four edges ago is left
  // out because its forward successor issues on its parity, whichever parity that is. An idle bank
  // takes any edge.
  always_ff @(posedge clk)
    if (!rst_n)
      edge_parity <= 1'b0;
    else
      edge_parity <= !edge_parity;

  assign bank_recent[0] = (stage_x0.valid && !stage_x0.way) || (stage_x1.valid && !stage_x1.way);
  assign bank_recent[1] = (stage_x0.valid && stage_x0.way) || (stage_x1.valid && stage_x1.way);

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_open <= 2'b11;
    else
      bank_open <= ~({stage_x3.valid && stage_x3.way, stage_x3.valid && !stage_x3.way} | fill_hold_next | evict_hold_next |
                     ({edge_parity, !edge_parity} & bank_recent));
  end

  // a row read 1 to 3 edges ago has no result yet, and at 4 edges the result is forwarded from X3.
  // the busy rows are registered from the pick, X0 and X1, so the pick does not start with a
  // decode of the stage entries.
  always_comb begin
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (chain_found)
          row_pick[LINE_ENTRIES*h + e] = chain_pick[e] && (entry_head_half[e] == 1'(h));
        else
          row_pick[LINE_ENTRIES*h + e] = window_found && (slot_entry[window_pick] == 5'(e)) && (slot_half[window_pick] == 1'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < LINE_ENTRIES; e++) begin
        if (!rst_n)
          row_busy[LINE_ENTRIES*h + e] <= 1'b0;
        else
          row_busy[LINE_ENTRIES*h + e] <= row_pick[LINE_ENTRIES*h + e] ||
            (stage_x0.valid && (stage_x0.entry == 5'(e)) && (stage_x0.half == 1'(h))) ||
            (stage_x1.valid && (stage_x1.entry == 5'(e)) && (stage_x1.half == 1'(h)));
      end
    end
  end

  // every bit above the lowest set bit, by a prefix OR of logarithmic depth
  function automatic logic [LINE_ENTRIES-1:0] above(input logic [LINE_ENTRIES-1:0] request);
    logic [LINE_ENTRIES-1:0] spread;
    spread = request << 1;
    for (int shift = 1; shift < LINE_ENTRIES; shift = shift * 2)
      spread = spread | (spread << shift);
    return spread;
  endfunction

  function automatic logic [LINE_ENTRIES-1:0] lowest(input logic [LINE_ENTRIES-1:0] request);
    return request & ~above(request);
  endfunction

  // row of the lowest requesting entry, by a tree of multiplexers
  function automatic head_row_t lowest_row(input logic [LINE_ENTRIES-1:0] request,
                                           input head_row_t [LINE_ENTRIES-1:0] rows);
    logic [LINE_ENTRIES-1:0]      found;
    head_row_t [LINE_ENTRIES-1:0] row;
    found = request;
    row   = rows;
    for (int width = LINE_ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        row[i]   = found[2*i] ? row[2*i] : row[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return row[0];
  endfunction

  // chain heads, round robin from the last pick
  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_chain
    assign chain_ready[e] = credit_ok && entry_valid[e] && entry_resident[e] && !entry_window[e] &&
                            entry_ready[e] && !row_busy[{entry_head_half[e], 5'(e)}] && bank_open[entry_way[e]];
  end

  assign chain_upper = chain_ready & chain_after;
  assign chain_found = |chain_ready;
  assign chain_pick  = (|chain_upper) ? lowest(chain_upper) : lowest(chain_ready);

  // the bank and store addresses come from multiplexer trees beside the pick, so they do not
  // wait for the one-hot pick and an AND-OR behind it
  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_head_row
    assign head_rows[e] = {entry_way[e], entry_set[e], entry_head_half[e], entry_head[e]};
  end

  assign chain_row  = (|chain_upper) ? lowest_row(chain_upper, head_rows) : lowest_row(chain_ready, head_rows);
  assign chain_way  = chain_row.way;
  assign chain_set  = chain_row.set;
  assign chain_half = chain_row.half;
  assign chain_head = chain_row.head;

  always_comb begin
    chain_entry = '0;
    for (int e = 0; e < LINE_ENTRIES; e++)
      if (chain_pick[e])
        chain_entry = chain_entry | 5'(e);
  end

  // entries above the last pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_after <= '1;
    end else if (chain_found) begin
      chain_after <= above(chain_pick);
    end
  end

  // oldest window beat whose bank is open
  for (genvar k = 0; k < WINDOW_SLOTS; k++) begin : g_window
    assign window_ready[k] = credit_ok && slot_ready[k] && bank_open[slot_way[k]];
  end

  always_comb begin
    window_found = |window_ready;
    window_pick  = '0;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      logic oldest;
      oldest = window_ready[i];
      for (int j = 0; j < WINDOW_SLOTS; j++)
        if ((j != i) && window_ready[j] && slot_older[WINDOW_SLOTS*j + i])
          oldest = 1'b0;
      if (oldest)
        window_pick = 2'(i);
    end
  end

  // pick
  assign pick_from_store = chain_found;
  assign pick_valid      = chain_found || window_found;

  always_comb begin
    pick.valid = pick_valid;
    if (chain_found) begin
      pick.entry = chain_entry;
      pick.way   = chain_way;
      pick.set   = chain_set;
      pick.half  = chain_half;
    end else begin
      pick.entry = slot_entry[window_pick];
      pick.way   = slot_way[window_pick];
      pick.set   = slot_set[window_pick];
      pick.half  = slot_half[window_pick];
    end
  end

  assign pick_forward = stage_x3.valid && (stage_x3.entry == pick.entry) && (stage_x3.half == pick.half);

  assign slot_issue        = window_found && !chain_found;
  assign slot_issue_index  = window_pick;
  assign store_read_enable = chain_found;
  assign store_read_index  = chain_head;

  // bank ports; the late pick only meets the last multiplexer before the macro pins
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       other_active;
    logic [7:0] other_address;

    assign other_active = write_busy[b] || fill_write[b] || evict_read[b];

    always_comb begin
      if (write_busy[b])
        other_address = {stage_w.set, stage_w.half};
      else if (fill_write[b])
        other_address = fill_row;
      else
        other_address = evict_row;
    end

    assign bank_address[b]     = other_active ? other_address : {pick.set, pick.half};
    assign bank_enable[b]      = other_active || (pick.valid && (pick.way == b));
    assign bank_write[b]       = write_busy[b] || fill_write[b];
    assign bank_fill_select[b] = !write_busy[b];
  end

  // operation pipeline from X0 to W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_x0.valid <= 1'b0;
      stage_x1.valid <= 1'b0;
      stage_x2.valid <= 1'b0;
      stage_x3.valid <= 1'b0;
      stage_w.valid  <= 1'b0;
    end else begin
      stage_x0.valid <= pick.valid;
      stage_x1.valid <= stage_x0.valid;
      stage_x2.valid <= stage_x1.valid;
      stage_x3.valid <= stage_x2.valid;
      stage_w.valid  <= stage_x3.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_x0.entry <= pick.entry;
    stage_x0.way   <= pick.way;
    stage_x0.set   <= pick.set;
    stage_x0.half  <= pick.half;
    x0_from_store  <= pick_from_store;
    x0_slot        <= window_pick;
    x0_index       <= store_read_index;
    x0_forward     <= pick_forward;
    stage_x1.entry <= stage_x0.entry;
    stage_x1.way   <= stage_x0.way;
    stage_x1.set   <= stage_x0.set;
    stage_x1.half  <= stage_x0.half;
    stage_x2.entry <= stage_x1.entry;
    stage_x2.way   <= stage_x1.way;
    stage_x2.set   <= stage_x1.set;
    stage_x2.half  <= stage_x1.half;
    stage_x3.entry <= stage_x2.entry;
    stage_x3.way   <= stage_x2.way;
    stage_x3.set   <= stage_x2.set;
    stage_x3.half  <= stage_x2.half;
    stage_w.entry  <= stage_x3.entry;
    stage_w.way    <= stage_x3.way;
    stage_w.set    <= stage_x3.set;
    stage_w.half   <= stage_x3.half;
  end

  assign x0_valid = stage_x0.valid;
  assign x0_entry = stage_x0.entry;
  assign x0_way   = stage_x0.way;
  assign x0_set   = stage_x0.set;

  // entries with an operation between X0 and W
  always_comb begin
    in_flight = '0;
    if (stage_x0.valid)
      in_flight[stage_x0.entry] = 1'b1;
    if (stage_x1.valid)
      in_flight[stage_x1.entry] = 1'b1;
    if (stage_x2.valid)
      in_flight[stage_x2.entry] = 1'b1;
    if (stage_x3.valid)
      in_flight[stage_x3.entry] = 1'b1;
    if (stage_w.valid)
      in_flight[stage_w.entry] = 1'b1;
  end

endmodule
