module amu_line_table
  import amu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [33:0]                   lookup_addr,
  output logic [LINE_ENTRIES-1:0]       lookup_match,
  output logic [1:0]                    lookup_held_ways,
  input  logic [6:0]                    held_set,
  output logic [1:0]                    held_ways,
  input  logic [LINE_ENTRIES-1:0]       pending_match,
  output logic [LINE_ENTRIES-1:0]       entry_free,

  input  logic                          alloc_enable,
  input  logic [4:0]                    alloc_entry,
  input  logic [33:0]                   alloc_addr,
  input  logic                          alloc_way,
  input  logic                          alloc_resident,

  input  logic                          append_enable,
  input  logic [4:0]                    append_entry,
  input  logic [5:0]                    append_index,
  input  logic                          append_half,
  output logic                          link_enable,
  output logic [5:0]                    link_tail,

  input  logic                          written_enable,
  input  logic [4:0]                    written_entry,

  input  logic                          issue_enable,
  input  logic [4:0]                    issue_entry,
  input  logic                          issue_from_store,
  input  logic [5:0]                    issue_next_index,
  input  logic                          issue_next_half,

  input  logic                          filled_enable,
  input  logic [4:0]                    filled_entry,
  input  logic                          filled_half,

  input  logic [LINE_ENTRIES-1:0]       in_flight,

  output logic [LINE_ENTRIES-1:0]       entry_valid,
  output logic [LINE_ENTRIES-1:0][6:0]  entry_set,
  output logic [LINE_ENTRIES-1:0]       entry_way,
  output logic [LINE_ENTRIES-1:0]       entry_resident,
  output logic [LINE_ENTRIES-1:0]       entry_window,
  output logic [LINE_ENTRIES-1:0][5:0]  entry_count,
  output logic [LINE_ENTRIES-1:0]       entry_ready,
  output logic [LINE_ENTRIES-1:0][5:0]  entry_head,
  output logic [LINE_ENTRIES-1:0]       entry_head_half,
  output logic                          free_found,
  output logic [4:0]                    free_entry,
  output logic [5:0]                    free_count
);

  logic [LINE_ENTRIES-1:0][1:0] entry_filled;
  logic [LINE_ENTRIES-1:0][5:0] store_count;
  logic [LINE_ENTRIES-1:0][5:0] ready_count;
  logic [LINE_ENTRIES-1:0][5:0] entry_tail;
  logic [LINE_ENTRIES-1:0]      entry_clock;
  logic [LINE_ENTRIES-1:0][33:0] entry_addr;

  // lookups
  always_comb begin
    held_ways        = '0;
    lookup_held_ways = '0;
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      lookup_match[e] = entry_valid[e] && (entry_addr[e] == lookup_addr);
      if (entry_valid[e] && (entry_set[e] == lookup_addr[6:0]))
        lookup_held_ways[entry_way[e]] = 1'b1;
      if (entry_valid[e] && (entry_set[e] == held_set))
        held_ways[entry_way[e]] = 1'b1;
    end
  end

  always_comb begin
    free_count = '0;
    for (int e = 0; e < LINE_ENTRIES; e++)
      free_count = free_count + 6'(!entry_valid[e]);
  end

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int e = LINE_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_found = 1'b1;
        free_entry = 5'(e);
      end
    end
  end

  assign link_enable = append_enable && !(alloc_enable && (alloc_entry == append_entry)) && (store_count[append_entry] != 6'd0);
  assign link_tail   = entry_tail[append_entry];

  // entries
  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_entry
    logic       allocate;
    logic       append;
    logic       written;
    logic       issue_store;
    logic       issue_window;
    logic       filled;
    logic [5:0] store_base;
    logic [5:0] store_next;
    logic [5:0] ready_next;

    assign allocate     = alloc_enable && (alloc_entry == e);
    assign append       = append_enable && (append_entry == e);
    assign written      = written_enable && (written_entry == e);
    assign issue_store  = issue_enable && (issue_entry == e) && issue_from_store;
    assign issue_window = issue_enable && (issue_entry == e) && !issue_from_store;
    assign filled       = filled_enable && (filled_entry == e);
    assign store_base   = allocate ? 6'd0 : store_count[e];

    // the increment and decrement are formed from registers, and the late append and write
    // enables only select among them
    always_comb begin
      if (allocate)
        store_next = 6'(append);
      else if (append && !issue_store)
        store_next = store_count[e] + 6'd1;
      else if (!append && issue_store)
        store_next = store_count[e] - 6'd1;
      else
        store_next = store_count[e];

      if (allocate)
        ready_next = 6'd0;
      else if (written && !issue_store)
        ready_next = ready_count[e] + 6'd1;
      else if (!written && issue_store)
        ready_next = ready_count[e] - 6'd1;
      else
        ready_next = ready_count[e];
    end

    assign entry_resident[e] = &entry_filled[e];
    assign entry_count[e]    = store_count[e] + 6'(entry_window[e]);
    assign entry_ready[e]    = ready_count[e] != 6'd0;

    // an entry is kept while the beat in I2 matches it
    assign entry_free[e] = entry_valid[e] && (store_count[e] == 6'd0) && !entry_window[e] &&
                           entry_resident[e] && !in_flight[e] && !pending_match[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e]  <= 1'b0;
        entry_window[e] <= 1'b0;
        entry_filled[e] <= '0;
        store_count[e]  <= '0;
        ready_count[e]  <= '0;
      end else begin
        if (allocate)
          entry_valid[e] <= 1'b1;
        else if (entry_free[e])
          entry_valid[e] <= 1'b0;

        if (allocate)
          entry_window[e] <= alloc_resident;
        else if (issue_window)
          entry_window[e] <= 1'b0;

        if (allocate)
          entry_filled[e] <= {2{alloc_resident}};
        else if (filled)
          entry_filled[e][filled_half] <= 1'b1;

        store_count[e] <= store_next;
        ready_count[e] <= ready_next;
      end
    end

    // chain pointers
    always_ff @(posedge clk) begin
      if (append && ((store_base == 6'd0) || ((store_base == 6'd1) && issue_store))) begin
        entry_head[e]      <= append_index;
        entry_head_half[e] <= append_half;
      end else if (issue_store) begin
        entry_head[e]      <= issue_next_index;
        entry_head_half[e] <= issue_next_half;
      end
      if (append)
        entry_tail[e] <= append_index;
    end

    // a free entry loads every cycle, so the late I2 decision stays off the gate enable
    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!entry_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [33:0] addr;
    logic        way;

    always_ff @(posedge entry_clock[e]) begin
      addr <= alloc_addr;
      way  <= alloc_way;
    end

    assign entry_addr[e] = addr;
    assign entry_set[e]  = addr[6:0];
    assign entry_way[e]  = way;
  end

endmodule
