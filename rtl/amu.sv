module amu
  import amu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_mask,
  input  logic [3:0]   req_op,
  input  logic [2:0]   req_type,
  input  logic [3:0]   req_host,
  input  logic [7:0]   req_tag,
  input  logic [33:0]  req_addr,
  input  logic         req_half,
  input  logic         req_last,
  input  logic         req_first,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [3:0]   rsp_host,
  output logic [7:0]   rsp_tag,
  output logic [2:0]   rsp_status,
  output logic         rsp_last,

  output logic         mrq_valid,
  input  logic         mrq_ready,
  output logic [33:0]  mrq_addr,
  output logic [7:0]   mrq_id,

  input  logic         mrd_valid,
  input  logic [255:0] mrd_data,
  input  logic [7:0]   mrd_id,
  input  logic         mrd_half,

  output logic         mwr_valid,
  input  logic         mwr_ready,
  output logic [33:0]  mwr_addr,
  output logic [255:0] mwr_data,
  output logic         mwr_half,
  output logic         mwr_last,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // reset synchronizers and tree
  logic core_reset_sync;
  logic core_reset_tree;
  logic csr_reset_sync;
  logic rst_ingress;
  logic rst_table;
  logic rst_store;
  logic rst_tag;
  logic rst_sched;
  logic rst_exec;
  logic rst_resp;
  logic rst_dram;
  logic rst_flush;
  logic rst_csr;

  amu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_reset_sync)
  );

  amu_reset_sync u_csr_reset_sync (
    .clk         (csr_clk),
    .rst_n_async (csr_rst_n),
    .rst_n_sync  (csr_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_tree <= core_reset_sync;
    rst_ingress     <= core_reset_tree;
    rst_table       <= core_reset_tree;
    rst_store       <= core_reset_tree;
    rst_tag         <= core_reset_tree;
    rst_sched       <= core_reset_tree;
    rst_exec        <= core_reset_tree;
    rst_resp        <= core_reset_tree;
    rst_dram        <= core_reset_tree;
    rst_flush       <= core_reset_tree;
    rst_csr         <= core_reset_tree;
  end

  // port registers
  logic         ingress_ready;
  logic         rsp_valid_reg;
  logic         mrq_valid_reg;
  logic         mwr_valid_reg;

  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_mask;
  logic [3:0]   port_op;
  logic [2:0]   port_type;
  logic [3:0]   port_host;
  logic [7:0]   port_tag;
  logic [33:0]  port_addr;
  logic         port_half;
  logic         port_last;
  logic         port_first;
  logic         port_disabled;

  logic         mrd_port_valid;
  logic [255:0] mrd_port_data;
  logic [7:0]   mrd_port_id;
  logic         mrd_port_half;

  logic         cfg_valid;
  logic         cfg_busy;
  logic         cfg_enable;
  logic [5:0]   cfg_chain_limit;
  logic [2:0]   cfg_generation;

  // the asynchronously asserted reset closes every port at once. the ports open again only
  // once the units behind them have been reset, because after a pulse that holds no clk edge
  // the synchronizer releases one edge before the tree clears their valid registers.
  logic port_open;

  assign port_open = core_reset_sync && rst_resp && rst_dram;
  assign req_ready = ingress_ready && port_open;
  assign rsp_valid = rsp_valid_reg && port_open;
  assign mrq_valid = mrq_valid_reg && port_open;
  assign mwr_valid = mwr_valid_reg && port_open;

  always_ff @(posedge clk) begin
    port_valid     <= req_valid && req_ready;
    port_data      <= req_data;
    port_mask      <= req_mask;
    port_op        <= req_op;
    port_type      <= req_type;
    port_host      <= req_host;
    port_tag       <= req_tag;
    port_addr      <= req_addr;
    port_half      <= req_half;
    port_last      <= req_last;
    port_first     <= req_first;
    port_disabled  <= !cfg_enable;
    mrd_port_valid <= mrd_valid && core_reset_sync;
    mrd_port_data  <= mrd_data;
    mrd_port_id    <= mrd_id;
    mrd_port_half  <= mrd_half;
  end

  assign scan_out = '0;

  // units
  logic [LINE_ENTRIES-1:0]                   lookup_match;
  logic [33:0]                               lookup_addr;
  logic [6:0]                                lookup_set;
  logic [TAG_BITS-1:0]                       lookup_tag;
  logic [1:0]                                held_ways;
  logic [1:0]                                lookup_held_ways;
  logic [1:0]                                i2_held_ways;
  logic [LINE_ENTRIES-1:0]                   pending_match;
  logic [LINE_ENTRIES-1:0]                   entry_free;
  logic                                      free_found;
  logic [4:0]                                free_entry;
  logic [5:0]                                free_count;
  logic [6:0]                                store_free_count;
  logic                                      alloc_enable;
  logic [33:0]                               alloc_addr;
  logic                                      alloc_way;
  logic                                      alloc_resident;
  logic                                      append_enable;
  logic [4:0]                                append_entry;
  logic                                      append_half;
  logic                                      link_enable;
  logic [5:0]                                link_tail;

  logic [LINE_ENTRIES-1:0]                   entry_valid;
  logic [LINE_ENTRIES-1:0][6:0]              entry_set;
  logic [LINE_ENTRIES-1:0]                   entry_way;
  logic [LINE_ENTRIES-1:0]                   entry_resident;
  logic [LINE_ENTRIES-1:0]                   entry_window;
  logic [LINE_ENTRIES-1:0][5:0]              entry_count;
  logic [LINE_ENTRIES-1:0]                   entry_ready;
  logic [LINE_ENTRIES-1:0][5:0]              entry_head;
  logic [LINE_ENTRIES-1:0]                   entry_head_half;

  logic                                      tag_read_enable;
  logic [6:0]                                tag_read_set;
  logic                                      tag_hit;
  logic                                      tag_hit_way;
  logic                                      victim_found;
  logic                                      victim_way;
  logic                                      victim_dirty;
  logic [TAG_BITS-1:0]                       victim_tag;
  logic                                      tag_write_enable;
  logic                                      tag_touch_enable;
  logic                                      tag_touch_way;

  logic                                      store_full;
  logic [5:0]                                store_free_index;
  logic                                      store_room;
  logic [255:0]                              beat_data;
  logic [FIELD_BITS-1:0]                     beat_fields;
  logic                                      store_read_enable;
  logic [5:0]                                store_read_index;
  logic [255:0]                              store_data;
  logic [FIELD_BITS-1:0]                     store_fields;
  logic                                      written_enable;
  logic [4:0]                                written_entry;
  logic [5:0]                                release_next;
  logic                                      release_next_half;

  logic                                      miss_room;
  logic                                      miss_enable;
  logic                                      miss_evict;
  logic [TAG_BITS-1:0]                       miss_victim_tag;

  logic                                      refuse_room;
  logic                                      refuse_enable;
  logic [2:0]                                refuse_status;
  logic [3:0]                                refuse_host;
  logic [7:0]                                refuse_tag;
  logic                                      refuse_last;

  logic                                      count_retry;
  logic                                      count_error;
  logic                                      count_disabled;
  logic                                      count_drop;

  logic [WINDOW_SLOTS-1:0]                   slot_ready;
  logic [WINDOW_SLOTS-1:0][4:0]              slot_entry;
  logic [WINDOW_SLOTS-1:0]                   slot_way;
  logic [WINDOW_SLOTS-1:0][6:0]              slot_set;
  logic [WINDOW_SLOTS-1:0]                   slot_half;
  logic [WINDOW_SLOTS*WINDOW_SLOTS-1:0]      slot_older;
  logic [WINDOW_SLOTS-1:0][255:0]            slot_data;
  logic [WINDOW_SLOTS-1:0][FIELD_BITS-1:0]   slot_fields;
  logic                                      slot_issue;
  logic [1:0]                                slot_issue_index;

  logic                                      credit_ok;
  logic                                      pick_valid;
  logic [1:0]                                fill_hold_next;
  logic [1:0]                                fill_write;
  logic [7:0]                                fill_row;
  logic [255:0]                              fill_data;
  logic [1:0]                                evict_hold_next;
  logic [1:0]                                evict_read;
  logic [7:0]                                evict_row;
  logic [1:0]                                write_busy;
  logic                                      filled_enable;
  logic [4:0]                                filled_entry;
  logic                                      filled_half;

  logic [1:0]                                bank_enable;
  logic [1:0]                                bank_write;
  logic [1:0][7:0]                           bank_address;
  logic [1:0]                                bank_fill_select;
  logic [1:0][255:0]                         bank_read_data;

  logic                                      x0_valid;
  logic [4:0]                                x0_entry;
  logic                                      x0_way;
  logic [6:0]                                x0_set;
  logic                                      x0_from_store;
  logic [1:0]                                x0_slot;
  logic [5:0]                                x0_index;
  logic                                      x0_forward;
  logic [LINE_ENTRIES-1:0]                   in_flight;

  logic                                      response_valid;
  logic [255:0]                              response_data;
  logic [3:0]                                response_host;
  logic [7:0]                                response_tag;
  logic                                      response_last;

  logic                                      flush_command;
  logic                                      flush_hold;
  logic                                      flush_busy;
  logic                                      ingress_idle;
  logic                                      flush_tag_read;
  logic                                      flush_tag_clear;
  logic [6:0]                                flush_set;
  logic [1:0]                                flush_dirty;
  logic [1:0][TAG_BITS-1:0]                  flush_tags;
  logic                                      flush_writeback;
  logic                                      flush_writeback_way;
  logic [TAG_BITS-1:0]                       flush_writeback_tag;
  logic                                      flush_writeback_idle;

  amu_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_ingress),
    .scan_en            (scan_en),
    .port_valid         (port_valid),
    .port_data          (port_data),
    .port_mask          (port_mask),
    .port_op            (port_op),
    .port_type          (port_type),
    .port_host          (port_host),
    .port_tag           (port_tag),
    .port_addr          (port_addr),
    .port_half          (port_half),
    .port_last          (port_last),
    .port_first         (port_first),
    .port_disabled      (port_disabled),
    .ready              (ingress_ready),
    .cfg_valid          (cfg_valid),
    .cfg_busy           (cfg_busy || flush_hold),
    .cfg_chain_limit    (cfg_chain_limit),
    .idle               (ingress_idle),
    .lookup_addr        (lookup_addr),
    .lookup_match       (lookup_match),
    .lookup_held_ways   (lookup_held_ways),
    .lookup_set         (lookup_set),
    .held_ways          (held_ways),
    .i2_held_ways       (i2_held_ways),
    .pending_match      (pending_match),
    .entry_free         (entry_free),
    .entry_count        (entry_count),
    .entry_way          (entry_way),
    .free_found         (free_found),
    .free_entry         (free_entry),
    .free_count         (free_count),
    .store_free_count   (store_free_count),
    .alloc_enable       (alloc_enable),
    .alloc_addr         (alloc_addr),
    .alloc_way          (alloc_way),
    .alloc_resident     (alloc_resident),
    .append_enable      (append_enable),
    .append_entry       (append_entry),
    .append_half        (append_half),
    .tag_read_enable    (tag_read_enable),
    .tag_read_set       (tag_read_set),
    .lookup_tag         (lookup_tag),
    .tag_hit            (tag_hit),
    .tag_hit_way        (tag_hit_way),
    .victim_found       (victim_found),
    .victim_way         (victim_way),
    .victim_dirty       (victim_dirty),
    .victim_tag         (victim_tag),
    .tag_write_enable   (tag_write_enable),
    .tag_touch_enable   (tag_touch_enable),
    .tag_touch_way      (tag_touch_way),
    .store_full         (store_full),
    .store_room         (store_room),
    .beat_data          (beat_data),
    .beat_fields        (beat_fields),
    .miss_room          (miss_room),
    .miss_enable        (miss_enable),
    .miss_evict         (miss_evict),
    .miss_victim_tag    (miss_victim_tag),
    .refuse_room        (refuse_room),
    .refuse_enable      (refuse_enable),
    .refuse_status      (refuse_status),
    .refuse_host        (refuse_host),
    .refuse_tag         (refuse_tag),
    .refuse_last        (refuse_last),
    .count_retry        (count_retry),
    .count_error        (count_error),
    .count_disabled     (count_disabled),
    .slot_ready         (slot_ready),
    .slot_entry         (slot_entry),
    .slot_way           (slot_way),
    .slot_set           (slot_set),
    .slot_half          (slot_half),
    .slot_older         (slot_older),
    .slot_data          (slot_data),
    .slot_fields        (slot_fields),
    .slot_issue         (slot_issue),
    .slot_issue_index   (slot_issue_index),
    .slot_release       (x0_valid && !x0_from_store),
    .slot_release_index (x0_slot)
  );

  amu_line_table u_line_table (
    .clk              (clk),
    .rst_n            (rst_table),
    .scan_en          (scan_en),
    .lookup_addr      (lookup_addr),
    .lookup_match     (lookup_match),
    .lookup_held_ways (lookup_held_ways),
    .held_set         (lookup_set),
    .held_ways        (held_ways),
    .pending_match    (pending_match),
    .entry_free       (entry_free),
    .alloc_enable     (alloc_enable),
    .alloc_entry      (free_entry),
    .alloc_addr       (alloc_addr),
    .alloc_way        (alloc_way),
    .alloc_resident   (alloc_resident),
    .append_enable    (append_enable),
    .append_entry     (append_entry),
    .append_index     (store_free_index),
    .append_half      (append_half),
    .link_enable      (link_enable),
    .link_tail        (link_tail),
    .written_enable   (written_enable),
    .written_entry    (written_entry),
    .issue_enable     (x0_valid),
    .issue_entry      (x0_entry),
    .issue_from_store (x0_from_store),
    .issue_next_index (release_next),
    .issue_next_half  (release_next_half),
    .filled_enable    (filled_enable),
    .filled_entry     (filled_entry),
    .filled_half      (filled_half),
    .in_flight        (in_flight),
    .entry_valid      (entry_valid),
    .entry_set        (entry_set),
    .entry_way        (entry_way),
    .entry_resident   (entry_resident),
    .entry_window     (entry_window),
    .entry_count      (entry_count),
    .entry_ready      (entry_ready),
    .entry_head       (entry_head),
    .entry_head_half  (entry_head_half),
    .free_found       (free_found),
    .free_entry       (free_entry),
    .free_count       (free_count)
  );

  amu_tag u_tag (
    .clk             (clk),
    .rst_n           (rst_tag),
    .read_enable     (tag_read_enable),
    .read_set        (tag_read_set),
    .lookup_set      (lookup_set),
    .lookup_tag      (lookup_tag),
    .held_ways       (i2_held_ways),
    .hit             (tag_hit),
    .hit_way         (tag_hit_way),
    .victim_found    (victim_found),
    .victim_way      (victim_way),
    .victim_dirty    (victim_dirty),
    .victim_tag      (victim_tag),
    .write_enable    (tag_write_enable),
    .write_way       (victim_way),
    .touch_enable    (tag_touch_enable),
    .touch_way       (tag_touch_way),
    .flush_read      (flush_tag_read),
    .flush_clear     (flush_tag_clear),
    .flush_set       (flush_set),
    .flush_dirty     (flush_dirty),
    .flush_tags      (flush_tags),
    .dirty_enable    (x0_valid),
    .dirty_set       (x0_set),
    .dirty_way       (x0_way)
  );

  amu_req_store u_req_store (
    .clk               (clk),
    .rst_n             (rst_store),
    .scan_en           (scan_en),
    .full              (store_full),
    .free_index        (store_free_index),
    .free_count        (store_free_count),
    .buffer_room       (store_room),
    .alloc_enable      (append_enable),
    .alloc_entry       (append_entry),
    .alloc_half        (append_half),
    .alloc_data        (beat_data),
    .alloc_fields      (beat_fields),
    .link_enable       (link_enable),
    .link_tail         (link_tail),
    .read_enable       (store_read_enable),
    .read_index        (store_read_index),
    .read_data         (store_data),
    .read_fields       (store_fields),
    .written_enable    (written_enable),
    .written_entry     (written_entry),
    .release_enable    (x0_valid && x0_from_store),
    .release_index     (x0_index),
    .release_next      (release_next),
    .release_next_half (release_next_half)
  );

  amu_sched u_sched (
    .clk               (clk),
    .rst_n             (rst_sched),
    .entry_valid       (entry_valid),
    .entry_set         (entry_set),
    .entry_way         (entry_way),
    .entry_resident    (entry_resident),
    .entry_window      (entry_window),
    .entry_ready       (entry_ready),
    .entry_head        (entry_head),
    .entry_head_half   (entry_head_half),
    .slot_ready        (slot_ready),
    .slot_entry        (slot_entry),
    .slot_way          (slot_way),
    .slot_set          (slot_set),
    .slot_half         (slot_half),
    .slot_older        (slot_older),
    .slot_issue        (slot_issue),
    .slot_issue_index  (slot_issue_index),
    .credit_ok         (credit_ok),
    .pick_valid        (pick_valid),
    .fill_hold_next    (fill_hold_next),
    .fill_write        (fill_write),
    .fill_row          (fill_row),
    .evict_hold_next   (evict_hold_next),
    .evict_read        (evict_read),
    .evict_row         (evict_row),
    .write_busy        (write_busy),
    .store_read_enable (store_read_enable),
    .store_read_index  (store_read_index),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_fill_select  (bank_fill_select),
    .x0_valid          (x0_valid),
    .x0_entry          (x0_entry),
    .x0_way            (x0_way),
    .x0_set            (x0_set),
    .x0_from_store     (x0_from_store),
    .x0_slot           (x0_slot),
    .x0_index          (x0_index),
    .x0_forward        (x0_forward),
    .in_flight         (in_flight)
  );

  amu_exec u_exec (
    .clk              (clk),
    .rst_n            (rst_exec),
    .scan_en          (scan_en),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_fill_select (bank_fill_select),
    .fill_data        (fill_data),
    .bank_read_data   (bank_read_data),
    .x0_valid         (x0_valid),
    .x0_way           (x0_way),
    .x0_forward       (x0_forward),
    .x0_from_store    (x0_from_store),
    .x0_slot          (x0_slot),
    .slot_data        (slot_data),
    .slot_fields      (slot_fields),
    .store_data       (store_data),
    .store_fields     (store_fields),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_host    (response_host),
    .response_tag     (response_tag),
    .response_last    (response_last)
  );

  amu_resp u_resp (
    .clk           (clk),
    .rst_n         (rst_resp),
    .scan_en       (scan_en),
    .port_open     (port_open),
    .push_valid    (response_valid),
    .push_data     (response_data),
    .push_host     (response_host),
    .push_tag      (response_tag),
    .push_last     (response_last),
    .refuse_room   (refuse_room),
    .refuse_enable (refuse_enable),
    .refuse_status (refuse_status),
    .refuse_host   (refuse_host),
    .refuse_tag    (refuse_tag),
    .refuse_last   (refuse_last),
    .pick_valid    (pick_valid),
    .credit_ok     (credit_ok),
    .rsp_ready     (rsp_ready),
    .rsp_valid     (rsp_valid_reg),
    .rsp_data      (rsp_data),
    .rsp_host      (rsp_host),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .rsp_last      (rsp_last)
  );

  amu_dram u_dram (
    .clk             (clk),
    .rst_n           (rst_dram),
    .scan_en         (scan_en),
    .port_open       (port_open),
    .cfg_generation  (cfg_generation),
    .miss_room       (miss_room),
    .miss_enable     (miss_enable),
    .miss_entry      (free_entry),
    .miss_addr       (alloc_addr),
    .miss_way        (victim_way),
    .miss_evict      (miss_evict),
    .miss_victim_tag (miss_victim_tag),
    .flush_enable    (flush_writeback),
    .flush_set       (flush_set),
    .flush_way       (flush_writeback_way),
    .flush_tag       (flush_writeback_tag),
    .flush_idle      (flush_writeback_idle),
    .entry_way       (entry_way),
    .entry_set       (entry_set),
    .write_busy      (write_busy),
    .fill_hold_next  (fill_hold_next),
    .fill_write      (fill_write),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .evict_hold_next (evict_hold_next),
    .evict_read      (evict_read),
    .evict_row       (evict_row),
    .bank_read_data  (bank_read_data),
    .filled_enable   (filled_enable),
    .filled_entry    (filled_entry),
    .filled_half     (filled_half),
    .mrq_ready       (mrq_ready),
    .mrq_valid       (mrq_valid_reg),
    .mrq_addr        (mrq_addr),
    .mrq_id          (mrq_id),
    .mrd_valid       (mrd_port_valid),
    .mrd_data        (mrd_port_data),
    .mrd_id          (mrd_port_id),
    .mrd_half        (mrd_port_half),
    .mwr_ready       (mwr_ready),
    .mwr_valid       (mwr_valid_reg),
    .mwr_addr        (mwr_addr),
    .mwr_data        (mwr_data),
    .mwr_half        (mwr_half),
    .mwr_last        (mwr_last),
    .count_drop      (count_drop)
  );

  // flush engine
  amu_flush u_flush (
    .clk              (clk),
    .rst_n            (rst_flush),
    .command          (flush_command),
    .hold             (flush_hold),
    .busy             (flush_busy),
    .ingress_idle     (ingress_idle),
    .entry_valid      (entry_valid),
    .response_valid   (rsp_valid_reg),
    .tag_read         (flush_tag_read),
    .tag_clear        (flush_tag_clear),
    .tag_set          (flush_set),
    .tag_dirty        (flush_dirty),
    .tag_rows         (flush_tags),
    .writeback_room   (miss_room),
    .writeback_idle   (flush_writeback_idle),
    .writeback_enable (flush_writeback),
    .writeback_way    (flush_writeback_way),
    .writeback_tag    (flush_writeback_tag)
  );

  // the counters leave reset with the synchronizer, two edges before the units that raise their
  // events, so the events of a unit still in reset are not counted
  amu_csr u_csr (
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_reset_sync),
    .core_rst_n      (rst_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk             (clk),
    .rst_n           (core_reset_sync),
    .tree_rst_n      (rst_csr),
    .cfg_valid       (cfg_valid),
    .cfg_busy        (cfg_busy),
    .cfg_enable      (cfg_enable),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_generation  (cfg_generation),
    .flush_command   (flush_command),
    .flush_busy      (flush_busy),
    .count_retry     (count_retry && rst_ingress),
    .count_error     (count_error && rst_ingress),
    .count_disabled  (count_disabled && rst_ingress),
    .count_drop      (count_drop && rst_dram)
  );

endmodule
