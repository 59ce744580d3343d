module amu_flush
  import amu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          command,
  output logic                          hold,
  output logic                          busy,

  input  logic                          ingress_idle,
  input  logic [LINE_ENTRIES-1:0]       entry_valid,
  input  logic                          response_valid,

  output logic                          tag_read,
  output logic                          tag_clear,
  output logic [6:0]                    tag_set,
  input  logic [1:0]                    tag_dirty,
  input  logic [1:0][TAG_BITS-1:0]      tag_rows,

  input  logic                          writeback_room,
  input  logic                          writeback_idle,
  output logic                          writeback_enable,
  output logic                          writeback_way,
  output logic [TAG_BITS-1:0]           writeback_tag
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    READ,
    WRITE,
    FINISH
  } state_t;

  state_t     state;
  logic       quiet;
  logic       quiet_before;
  logic [1:0] written;
  logic [1:0] pending;
  logic [1:0] remaining;
  logic       set_done;

  // ready falls at the edge that takes the command
  assign hold = command || busy;

  // the response port reloads whenever it is empty, so rsp_valid low in two cycles in a row,
  // with no beat in the ingress and no line in flight, means that every response has left
  assign quiet = ingress_idle && !(|entry_valid) && !response_valid;

  // one set at a time. the tag macro holds its output while it is not enabled, so the row read
  // in READ stays until the last write-back of the set has been queued.
  assign pending          = tag_dirty & ~written;
  assign writeback_enable = (state == WRITE) && (|pending) && writeback_room;
  assign writeback_way    = !pending[0];
  assign writeback_tag    = tag_rows[writeback_way];
  assign remaining        = pending & ~({writeback_way, !writeback_way} & {2{writeback_enable}});
  assign set_done         = (state == WRITE) && (remaining == 2'b00);

  assign tag_read  = state == READ;
  assign tag_clear = set_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      busy         <= 1'b0;
      quiet_before <= 1'b0;
      tag_set      <= '0;
      written      <= '0;
    end else begin
      quiet_before <= quiet;
      case (state)
        IDLE: begin
          if (command) begin
            state   <= DRAIN;
            busy    <= 1'b1;
            tag_set <= '0;
          end
        end
        DRAIN: begin
          if (quiet && quiet_before)
            state <= READ;
        end
        READ: begin
          state   <= WRITE;
          written <= '0;
        end
        WRITE: begin
          if (writeback_enable)
            written[writeback_way] <= 1'b1;
          if (set_done) begin
            tag_set <= tag_set + 7'd1;
            if (tag_set == 7'd127)
              state <= FINISH;
            else
              state <= READ;
          end
        end
        FINISH: begin
          if (writeback_idle) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

endmodule
