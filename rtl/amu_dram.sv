module amu_dram
  import amu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           port_open,
  input  logic [2:0]                     cfg_generation,

  output logic                           miss_room,
  input  logic                           miss_enable,
  input  logic [4:0]                     miss_entry,
  input  logic [33:0]                    miss_addr,
  input  logic                           miss_way,
  input  logic                           miss_evict,
  input  logic [TAG_BITS-1:0]            miss_victim_tag,

  input  logic                           flush_enable,
  input  logic [6:0]                     flush_set,
  input  logic                           flush_way,
  input  logic [TAG_BITS-1:0]            flush_tag,
  output logic                           flush_idle,

  input  logic [LINE_ENTRIES-1:0]        entry_way,
  input  logic [LINE_ENTRIES-1:0][6:0]   entry_set,

  input  logic [1:0]                     write_busy,
  output logic [1:0]                     fill_hold_next,
  output logic [1:0]                     fill_write,
  output logic [7:0]                     fill_row,
  output logic [255:0]                   fill_data,
  output logic [1:0]                     evict_hold_next,
  output logic [1:0]                     evict_read,
  output logic [7:0]                     evict_row,
  input  logic [1:0][255:0]              bank_read_data,
  output logic                           filled_enable,
  output logic [4:0]                     filled_entry,
  output logic                           filled_half,

  input  logic                           mrq_ready,
  output logic                           mrq_valid,
  output logic [33:0]                    mrq_addr,
  output logic [7:0]                     mrq_id,

  input  logic                           mrd_valid,
  input  logic [255:0]                   mrd_data,
  input  logic [7:0]                     mrd_id,
  input  logic                           mrd_half,

  input  logic                           mwr_ready,
  output logic                           mwr_valid,
  output logic [33:0]                    mwr_addr,
  output logic [255:0]                   mwr_data,
  output logic                           mwr_half,
  output logic                           mwr_last,

  output logic                           count_drop
);

  localparam int MISS_DEPTH = 4;

  localparam logic [1:0] PHASE_START   = 2'd0;
  localparam logic [1:0] PHASE_EVICT0  = 2'd1;
  localparam logic [1:0] PHASE_EVICT1  = 2'd2;
  localparam logic [1:0] PHASE_REQUEST = 2'd3;

  logic [MISS_DEPTH-1:0][4:0]          queue_entry;
  logic [MISS_DEPTH-1:0][33:0]         queue_addr;
  logic [MISS_DEPTH-1:0]               queue_way;
  logic [MISS_DEPTH-1:0]               queue_evict;
  logic [MISS_DEPTH-1:0][TAG_BITS-1:0] queue_victim_tag;
  logic [MISS_DEPTH-1:0]               queue_request;
  logic                                queue_push;
  logic [1:0]                          queue_head;
  logic [1:0]                          queue_tail;
  logic [2:0]                          queue_count;
  logic                                queue_pop;

  logic [1:0]                          phase;
  logic [1:0]                          phase_next;
  logic [1:0]                          evict_hold;
  logic [4:0]                          head_entry;
  logic [33:0]                         head_addr;
  logic                                head_way;
  logic                                evict_start;
  logic                                evicting;

  logic                                writeback_busy;
  logic                                capture_valid;
  logic                                capture_half;
  logic                                capture_way;
  logic                                hold_valid;
  logic [255:0]                        hold_data;
  logic                                hold_clock;
  logic                                mwr_take;
  logic                                mwr_load;

  logic                                mrq_free;
  logic                                mrq_hazard;
  logic                                mrq_load;
  logic                                writeback_only;

  logic [2*LINE_ENTRIES-1:0]           outstanding;
  logic [4:0]                          mrd_entry;
  logic                                mrd_accept;

  logic [FILL_SLOTS-1:0]               slot_valid;
  logic [FILL_SLOTS-1:0]               slot_way;
  logic [FILL_SLOTS-1:0][7:0]          slot_row;
  logic [FILL_SLOTS-1:0]               slot_half;
  logic [FILL_SLOTS-1:0][4:0]          slot_entry;
  logic [FILL_SLOTS-1:0][255:0]        slot_data;
  logic [FILL_SLOTS*FILL_SLOTS-1:0]    slot_older;
  logic [FILL_SLOTS-1:0]               slot_clock;
  logic [FILL_SLOTS-1:0]               slot_drainable;
  logic [FILL_SLOTS-1:0]               slot_drain;
  logic [FILL_SLOTS-1:0]               slot_insert;
  logic [FILL_SLOTS-1:0]               slot_open;

  // miss queue, which also takes the write-backs of a flush
  assign miss_room  = queue_count != 3'(MISS_DEPTH);
  assign queue_push = miss_enable || flush_enable;
  assign flush_idle = (queue_count == '0) && !writeback_busy;
  assign head_entry = queue_entry[queue_head];
  assign head_addr  = queue_addr[queue_head];
  assign head_way   = queue_way[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // a flush write-back has the victim's own line as its address and sends no mrq
  always_ff @(posedge clk) begin
    if (flush_enable) begin
      queue_entry[queue_tail]      <= miss_entry;
      queue_addr[queue_tail]       <= {flush_tag, flush_set};
      queue_way[queue_tail]        <= flush_way;
      queue_evict[queue_tail]      <= 1'b1;
      queue_victim_tag[queue_tail] <= flush_tag;
      queue_request[queue_tail]    <= 1'b0;
    end else if (miss_enable) begin
      queue_entry[queue_tail]      <= miss_entry;
      queue_addr[queue_tail]       <= miss_addr;
      queue_way[queue_tail]        <= miss_way;
      queue_evict[queue_tail]      <= miss_evict;
      queue_victim_tag[queue_tail] <= miss_victim_tag;
      queue_request[queue_tail]    <= 1'b1;
    end
  end

  // eviction of a dirty victim, then the read request
  assign evict_start = (phase == PHASE_START) && (queue_count != '0) && queue_evict[queue_head] && !writeback_busy;
  assign evicting    = (phase == PHASE_EVICT0) || (phase == PHASE_EVICT1);

  assign evict_hold[0] = evicting && !head_way;
  assign evict_hold[1] = evicting && head_way;
  assign evict_read    = evict_hold & ~write_busy & ~fill_write;
  assign evict_row     = {head_addr[6:0], phase == PHASE_EVICT1};

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_START:
        if (evict_start)
          phase_next = PHASE_EVICT0;
        else if ((queue_count != '0) && !queue_evict[queue_head])
          phase_next = PHASE_REQUEST;
      PHASE_EVICT0:
        if (|evict_read)
          phase_next = PHASE_EVICT1;
      PHASE_EVICT1:
        if (|evict_read)
          phase_next = PHASE_REQUEST;
      default:
        if (mrq_load || writeback_only)
          phase_next = PHASE_START;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= PHASE_START;
    else
      phase <= phase_next;
  end

  // the head does not move while it evicts
  assign evict_hold_next[0] = ((phase_next == PHASE_EVICT0) || (phase_next == PHASE_EVICT1)) && !head_way;
  assign evict_hold_next[1] = ((phase_next == PHASE_EVICT0) || (phase_next == PHASE_EVICT1)) && head_way;

  // write-back buffer, the mwr port register with the second half behind it
  assign mwr_take = mwr_valid && mwr_ready && port_open;
  assign mwr_load = !mwr_valid || mwr_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_busy <= 1'b0;
      capture_valid  <= 1'b0;
      hold_valid     <= 1'b0;
      mwr_valid      <= 1'b0;
    end else begin
      if (evict_start)
        writeback_busy <= 1'b1;
      else if (mwr_take && mwr_last)
        writeback_busy <= 1'b0;

      capture_valid <= |evict_read;

      if (capture_valid && !capture_half) begin
        mwr_valid <= 1'b1;
      end else if (mwr_load) begin
        mwr_valid <= hold_valid;
      end

      if (capture_valid && capture_half)
        hold_valid <= 1'b1;
      else if (mwr_load && !(capture_valid && !capture_half))
        hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    capture_half <= phase == PHASE_EVICT1;
    capture_way  <= head_way;
    if (evict_start)
      mwr_addr <= {queue_victim_tag[queue_head], head_addr[6:0]};
    if (capture_valid && !capture_half) begin
      mwr_data <= bank_read_data[capture_way];
      mwr_half <= 1'b0;
      mwr_last <= 1'b0;
    end else if (mwr_load) begin
      mwr_data <= hold_data;
      mwr_half <= 1'b1;
      mwr_last <= 1'b1;
    end
  end

  amu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture_valid && capture_half),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock)
    hold_data <= bank_read_data[capture_way];

  // read request, held while the same line waits in the write-back buffer
  assign mrq_free   = !mrq_valid || (mrq_ready && port_open);
  assign mrq_hazard = writeback_busy && (mwr_addr == head_addr);
  assign writeback_only = (phase == PHASE_REQUEST) && !queue_request[queue_head];
  assign mrq_load       = (phase == PHASE_REQUEST) && queue_request[queue_head] && mrq_free && !mrq_hazard;
  assign queue_pop      = mrq_load || writeback_only;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mrq_valid <= 1'b0;
    else if (mrq_free)
      mrq_valid <= mrq_load;
  end

  always_ff @(posedge clk) begin
    if (mrq_load) begin
      mrq_addr <= head_addr;
      mrq_id   <= {cfg_generation, head_entry};
    end
  end

  // read data of an outstanding half in this generation
  assign mrd_entry  = mrd_id[4:0];
  assign mrd_accept = mrd_valid && (mrd_id[7:5] == cfg_generation) && outstanding[{mrd_entry, mrd_half}];
  assign count_drop = mrd_valid && !mrd_accept;

  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_outstanding
    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (!rst_n)
          outstanding[2*e + h] <= 1'b0;
        else if (mrq_load && (head_entry == e))
          outstanding[2*e + h] <= 1'b1;
        else if (mrd_accept && (mrd_entry == e) && (mrd_half == h))
          outstanding[2*e + h] <= 1'b0;
      end
    end
  end

  // fill buffer
  always_comb begin
    for (int k = 0; k < FILL_SLOTS; k++)
      slot_drainable[k] = slot_valid[k] && !write_busy[slot_way[k]];
  end

  always_comb begin
    slot_drain = '0;
    for (int i = 0; i < FILL_SLOTS; i++) begin
      logic oldest;
      oldest = slot_drainable[i];
      for (int j = 0; j < FILL_SLOTS; j++)
        if ((j != i) && slot_drainable[j] && slot_older[FILL_SLOTS*j + i])
          oldest = 1'b0;
      slot_drain[i] = oldest;
    end
  end

  // a slot that drains this cycle takes the next beat
  assign slot_open = ~slot_valid | slot_drain;

  always_comb begin
    slot_insert = '0;
    for (int k = FILL_SLOTS - 1; k >= 0; k--) begin
      if (slot_open[k]) begin
        slot_insert    = '0;
        slot_insert[k] = mrd_accept;
      end
    end
  end

  always_comb begin
    fill_write    = '0;
    fill_row      = '0;
    fill_data     = '0;
    filled_entry  = '0;
    filled_half   = 1'b0;
    for (int k = 0; k < FILL_SLOTS; k++) begin
      if (slot_drain[k]) begin
        fill_write[slot_way[k]] = 1'b1;
        fill_row                = slot_row[k];
        fill_data               = slot_data[k];
        filled_entry            = slot_entry[k];
        filled_half             = slot_half[k];
      end
    end
  end

  assign filled_enable = |slot_drain;

  // banks that will hold fill rows in the next cycle
  always_comb begin
    fill_hold_next = '0;
    for (int k = 0; k < FILL_SLOTS; k++) begin
      if (slot_insert[k])
        fill_hold_next[entry_way[mrd_entry]] = 1'b1;
      else if (slot_valid[k] && !slot_drain[k])
        fill_hold_next[slot_way[k]] = 1'b1;
    end
  end

  for (genvar k = 0; k < FILL_SLOTS; k++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_valid[k] <= 1'b0;
      else if (slot_insert[k])
        slot_valid[k] <= 1'b1;
      else if (slot_drain[k])
        slot_valid[k] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (slot_insert[k])
        slot_older[FILL_SLOTS*k +: FILL_SLOTS] <= '0;
      else if (mrd_accept)
        slot_older[FILL_SLOTS*k +: FILL_SLOTS] <= slot_older[FILL_SLOTS*k +: FILL_SLOTS] | slot_insert;
    end

    // the slot loads whenever it is open, because its old row is dead after this edge either way.
    // this keeps the mrd id decode and outstanding check off the clock gate enable.
    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[k])
    );

    logic         way;
    logic [7:0]   row;
    logic [4:0]   entry;
    logic [255:0] data;

    always_ff @(posedge slot_clock[k]) begin
      way   <= entry_way[mrd_entry];
      row   <= {entry_set[mrd_entry], mrd_half};
      entry <= mrd_entry;
      data  <= mrd_data;
    end

    assign slot_way[k]   = way;
    assign slot_row[k]   = row;
    assign slot_half[k]  = row[0];
    assign slot_entry[k] = entry;
    assign slot_data[k]  = data;
  end

endmodule
