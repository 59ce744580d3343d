module amu_csr (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        core_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [5:0]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tree_rst_n,
  output logic        cfg_valid,
  output logic        cfg_busy,
  output logic        cfg_enable,
  output logic [5:0]  cfg_chain_limit,
  output logic [2:0]  cfg_generation,
  output logic        flush_command,
  input  logic        flush_busy,
  input  logic        count_retry,
  input  logic        count_error,
  input  logic        count_disabled,
  input  logic        count_drop
);

  localparam logic [5:0] ADDR_CONTROL     = 6'h00;
  localparam logic [5:0] ADDR_CHAIN_LIMIT = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_FLUSH       = 6'h03;
  localparam logic [5:0] ADDR_COUNTERS    = 6'h04;

  localparam logic       ENABLE_RESET      = 1'b1;
  localparam logic [5:0] CHAIN_LIMIT_RESET = 6'd16;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_WAIT,
    SNAPSHOT_START,
    SNAPSHOT_WAIT,
    FLUSH_START,
    FLUSH_WAIT,
    ACKNOWLEDGE,
    CLEAR_START,
    CLEAR_WAIT
  } state_t;

  // port registers
  logic        port_req;
  logic        port_we;
  logic [5:0]  port_addr;
  logic [5:0]  port_wdata;

  always_ff @(posedge csr_clk) begin
    port_req   <= csr_req;
    port_we    <= csr_we;
    port_addr  <= csr_addr;
    port_wdata <= csr_wdata[5:0];
  end

  // synchronizers into the register domain
  logic copy_seen;
  logic snapshot_seen;
  logic copy_ack_sync;
  logic snapshot_ack_sync;
  logic core_running;
  logic core_configured;

  amu_sync #(
    .WIDTH (3)
  ) u_sync_to_csr (
    .clk      (csr_clk),
    .async_in ({cfg_valid, snapshot_seen, copy_seen}),
    .sync_out ({core_configured, snapshot_ack_sync, copy_ack_sync})
  );

  // every decision on this side reads this one synchronized copy of the core reset pin. a pulse
  // that holds no csr_clk edge is not seen here, and need not be: each handshake with the core
  // is answered by registers that the core reset leaves alone.
  amu_sync #(
    .WIDTH (1)
  ) u_core_reset_to_csr (
    .clk      (csr_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // access decode
  state_t      state;
  logic        enable;
  logic [5:0]  chain_limit;
  logic        copy_toggle;
  logic        copy_needed;
  logic        snapshot_toggle;
  logic        copy_idle;
  logic        snapshot_idle;
  logic        copy_pending;
  logic        access_start;
  logic        write_config;
  logic        counter_address;
  logic        write_flush;
  logic        write_clear;
  logic        flush_taken_sync;
  logic        clear_taken_sync;
  logic        flush_busy_sync;
  logic [31:0] register_value;

  assign copy_idle       = copy_toggle == copy_ack_sync;
  assign snapshot_idle   = snapshot_toggle == snapshot_ack_sync;
  assign copy_pending    = core_running && (copy_needed || !copy_idle || !core_configured);
  assign access_start    = state == IDLE && port_req;
  assign write_config    = access_start && port_we && (port_addr == ADDR_CONTROL || port_addr == ADDR_CHAIN_LIMIT);
  assign counter_address = port_addr[5:2] == ADDR_COUNTERS[5:2];
  assign write_flush     = access_start && port_we && port_addr == ADDR_FLUSH && port_wdata[0];
  assign write_clear     = access_start && port_we && counter_address;

  always_comb begin
    case (port_addr)
      ADDR_CONTROL:     register_value = {31'd0, enable};
      ADDR_CHAIN_LIMIT: register_value = {26'd0, chain_limit};
      ADDR_STATUS:      register_value = {30'd0, copy_pending, !core_running};
      ADDR_FLUSH:       register_value = {31'd0, core_running && flush_busy_sync};
      default:          register_value = '0;
    endcase
  end

  // configuration registers
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      enable      <= ENABLE_RESET;
      chain_limit <= CHAIN_LIMIT_RESET;
    end else if (write_config && port_addr == ADDR_CONTROL) begin
      enable <= port_wdata[0];
    end else if (write_config) begin
      chain_limit <= port_wdata[5:0];
    end
  end

  // access sequence
  logic [31:0] snapshot_value;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      state   <= IDLE;
      csr_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_config) begin
            state <= WRITE_WAIT;
          end else if (access_start && !port_we && counter_address) begin
            state <= SNAPSHOT_START;
          end else if (write_flush) begin
            state <= FLUSH_START;
          end else if (write_clear) begin
            state <= CLEAR_START;
          end else if (access_start) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        WRITE_WAIT: begin
          if (!core_running || (!copy_needed && copy_idle)) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        SNAPSHOT_START: begin
          if (!core_running) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end else if (snapshot_idle) begin
            state <= SNAPSHOT_WAIT;
          end
        end
        SNAPSHOT_WAIT: begin
          if (!core_running || snapshot_idle) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        FLUSH_START: begin
          if (!core_running) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end else if (!flush_taken_sync) begin
            state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!core_running || flush_taken_sync) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        CLEAR_START: begin
          if (!core_running) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end else if (!clear_taken_sync) begin
            state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (!core_running || clear_taken_sync) begin
            state   <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!port_req) begin
            state   <= IDLE;
            csr_ack <= 1'b0;
          end
        end
        default: begin
          state   <= IDLE;
          csr_ack <= 1'b0;
        end
      endcase
    end
  end

  // the counter snapshot is sampled only after its toggle has come back, when it is stable
  always_ff @(posedge csr_clk) begin
    if (access_start && port_we) begin
      csr_rdata <= '0;
    end else if (access_start && !counter_address) begin
      csr_rdata <= register_value;
    end else if ((state == SNAPSHOT_START || state == SNAPSHOT_WAIT) && !core_running) begin
      csr_rdata <= '0;
    end else if (state == SNAPSHOT_WAIT && snapshot_idle) begin
      csr_rdata <= snapshot_value;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      snapshot_toggle <= 1'b0;
    end else if (state == SNAPSHOT_START && core_running && snapshot_idle) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  // configuration copy towards the core
  logic       copy_launch;
  logic       copy_busy;
  logic       copy_enable;
  logic [5:0] copy_chain_limit;
  logic       copy_restart;
  logic       generation_restart;

  // a copy leaves one cycle after copy_busy rises, so that the core stops taking beats before
  // the new values arrive
  assign copy_launch = copy_idle && copy_busy && (copy_needed || !core_configured);

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      copy_toggle <= 1'b0;
      copy_needed <= 1'b1;
      copy_busy   <= 1'b0;
    end else begin
      copy_busy <= copy_needed || !core_configured;
      if (copy_launch) begin
        copy_toggle <= !copy_toggle;
      end
      if (write_config) begin
        copy_needed <= 1'b1;
      end else if (copy_launch) begin
        copy_needed <= 1'b0;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (copy_launch) begin
      copy_enable      <= enable;
      copy_chain_limit <= chain_limit;
      copy_restart     <= generation_restart;
    end
  end

  // generation restart
  // the core keeps the read generation through resets of either domain. Only a register reset that
  // meets a core reset, as at power-on, restarts it, because then no state is known on either side.
  // The flag is set while the register side is in reset, so it is defined after power-on.
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      generation_restart <= generation_restart || !core_running;
    end else if (core_configured) begin
      generation_restart <= 1'b0;
    end
  end

  // synchronizers into the core domain
  logic copy_toggle_sync;
  logic snapshot_toggle_sync;

  amu_sync #(
    .WIDTH (3)
  ) u_sync_to_core (
    .clk      (clk),
    .async_in ({copy_busy, snapshot_toggle, copy_toggle}),
    .sync_out ({cfg_busy, snapshot_toggle_sync, copy_toggle_sync})
  );

  // the seen flags are not reset and keep following their synchronizers in a core reset, so a copy
  // or snapshot request that meets the reset is still answered and the register side never hangs
  logic copy_arrived;
  logic snapshot_arrived;

  always_ff @(posedge clk) begin
    copy_seen     <= copy_toggle_sync;
    snapshot_seen <= snapshot_toggle_sync;
  end

  assign copy_arrived     = copy_toggle_sync != copy_seen;
  assign snapshot_arrived = snapshot_toggle_sync != snapshot_seen;

  // core copy of the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (copy_arrived) begin
      cfg_valid <= 1'b1;
    end
  end

  logic cfg_restart;

  always_ff @(posedge clk) begin
    if (copy_arrived) begin
      cfg_enable      <= copy_enable;
      cfg_chain_limit <= copy_chain_limit;
      cfg_restart     <= copy_restart;
    end
  end

  // only the first copy after a core reset moves the generation, because reads in flight under the
  // current one must keep finding their entries. cfg_valid clears at the synchronizer's
  // asynchronous assertion, so the generation reads it one register later and takes its reset
  // from the tree, and none of its registers samples that assertion.
  logic cfg_valid_seen;
  logic generation_due;

  always_ff @(posedge clk) begin
    cfg_valid_seen <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (!tree_rst_n) begin
      generation_due <= 1'b1;
    end else if (cfg_valid_seen) begin
      generation_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_rst_n && generation_due && cfg_valid_seen) begin
      cfg_generation <= cfg_restart ? 3'd1 : cfg_generation + 3'd1;
    end
  end

  // counter clear, a four-phase handshake of levels as for the flush command. a
  // toggle would give the core one extra request after a register reset, and
  // here that would clear a counter.
  logic [1:0] clear_select;
  logic       clear_request;
  logic       clear_request_sync;
  logic       clear_taken;
  logic       clear_command;

  always_ff @(posedge csr_clk) begin
    if (write_clear) begin
      clear_select <= port_addr[1:0];
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n)
      clear_request <= 1'b0;
    else if (state == CLEAR_START && core_running && !clear_taken_sync)
      clear_request <= 1'b1;
    else if (state == CLEAR_WAIT && (!core_running || clear_taken_sync))
      clear_request <= 1'b0;
  end

  amu_sync #(
    .WIDTH (1)
  ) u_clear_to_core (
    .clk      (clk),
    .async_in (clear_request),
    .sync_out (clear_request_sync)
  );

  always_ff @(posedge clk)
    clear_taken <= clear_request_sync;

  assign clear_command = clear_request_sync && !clear_taken;

  amu_sync #(
    .WIDTH (1)
  ) u_clear_to_csr (
    .clk      (csr_clk),
    .async_in (clear_taken),
    .sync_out (clear_taken_sync)
  );

  // counters
  // an event at the clearing edge is counted after the clear
  logic [15:0] retry_count;
  logic [15:0] error_count;
  logic [15:0] disabled_count;
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_count    <= '0;
      error_count    <= '0;
      disabled_count <= '0;
      drop_count     <= '0;
    end else begin
      if (clear_command && clear_select == 2'd0) begin
        retry_count <= {15'd0, count_retry};
      end else if (count_retry && retry_count != 16'hFFFF) begin
        retry_count <= retry_count + 16'd1;
      end
      if (clear_command && clear_select == 2'd1) begin
        error_count <= {15'd0, count_error};
      end else if (count_error && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end
      if (clear_command && clear_select == 2'd2) begin
        disabled_count <= {15'd0, count_disabled};
      end else if (count_disabled && disabled_count != 16'hFFFF) begin
        disabled_count <= disabled_count + 16'd1;
      end
      if (clear_command && clear_select == 2'd3) begin
        drop_count <= {15'd0, count_drop};
      end else if (count_drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // counter snapshot, in address order
  logic [15:0] retry_snapshot;
  logic [15:0] error_snapshot;
  logic [15:0] disabled_snapshot;
  logic [15:0] drop_snapshot;

  always_ff @(posedge clk) begin
    if (snapshot_arrived) begin
      retry_snapshot    <= retry_count;
      error_snapshot    <= error_count;
      disabled_snapshot <= disabled_count;
      drop_snapshot     <= drop_count;
    end
  end

  always_comb begin
    case (port_addr[1:0])
      2'd0:    snapshot_value = {16'd0, retry_snapshot};
      2'd1:    snapshot_value = {16'd0, error_snapshot};
      2'd2:    snapshot_value = {16'd0, disabled_snapshot};
      default: snapshot_value = {16'd0, drop_snapshot};
    endcase
  end

  // flush command, a four-phase handshake of levels. the request and its answer return to zero,
  // so a reset of either side alone cannot raise a command.
  logic flush_request;
  logic flush_request_sync;
  logic flush_taken;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n)
      flush_request <= 1'b0;
    else if (state == FLUSH_START && core_running && !flush_taken_sync)
      flush_request <= 1'b1;
    else if (state == FLUSH_WAIT && (!core_running || flush_taken_sync))
      flush_request <= 1'b0;
  end

  amu_sync #(
    .WIDTH (1)
  ) u_flush_to_core (
    .clk      (clk),
    .async_in (flush_request),
    .sync_out (flush_request_sync)
  );

  // the answer is not reset and follows the request, as the seen flags do
  always_ff @(posedge clk)
    flush_taken <= flush_request_sync;

  assign flush_command = flush_request_sync && !flush_taken;

  // BUSY rises at the edge that takes the command, with the answer. a read follows the
  // acknowledge by at least three csr_clk edges, so BUSY has crossed by then.
  amu_sync #(
    .WIDTH (2)
  ) u_flush_to_csr (
    .clk      (csr_clk),
    .async_in ({flush_busy, flush_taken}),
    .sync_out ({flush_busy_sync, flush_taken_sync})
  );

endmodule
