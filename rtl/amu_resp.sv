module amu_resp
  import amu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         push_valid,
  input  logic [255:0] push_data,
  input  logic [3:0]   push_host,
  input  logic [7:0]   push_tag,
  input  logic         push_last,

  output logic         refuse_room,
  input  logic         refuse_enable,
  input  logic [2:0]   refuse_status,
  input  logic [3:0]   refuse_host,
  input  logic [7:0]   refuse_tag,
  input  logic         refuse_last,

  input  logic         pick_valid,
  output logic         credit_ok,

  input  logic         rsp_ready,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [3:0]   rsp_host,
  output logic [7:0]   rsp_tag,
  output logic [2:0]   rsp_status,
  output logic         rsp_last
);

  localparam int DEPTH   = 8;
  localparam int POINTER = 3;

  logic [DEPTH-1:0][255:0] queue_data;
  logic [DEPTH-1:0][3:0]   queue_host;
  logic [DEPTH-1:0][7:0]   queue_tag;
  logic [DEPTH-1:0]        queue_last;
  logic [DEPTH-1:0]        queue_clock;
  logic [POINTER-1:0]      queue_head;
  logic [POINTER-1:0]      queue_tail;
  logic [POINTER:0]        queue_count;
  logic                    queue_pop;
  logic [POINTER:0]        credit;

  logic [3:0][2:0]         refuse_status_queue;
  logic [3:0][3:0]         refuse_host_queue;
  logic [3:0][7:0]         refuse_tag_queue;
  logic [3:0]              refuse_last_queue;
  logic [1:0]              refuse_head;
  logic [1:0]              refuse_tail;
  logic [2:0]              refuse_count;
  logic                    refuse_pop;

  logic                    take;
  logic                    load;
  logic                    select_ok;
  logic                    prefer_ok;

  // operation responses, in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (POINTER+1)'(push_valid) - (POINTER+1)'(queue_pop);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic         write;
    logic [255:0] data;
    logic [3:0]   host;
    logic [7:0]   tag;
    logic         last;

    assign write = push_valid && (queue_tail == k);

    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[k])
    );

    always_ff @(posedge queue_clock[k]) begin
      data <= push_data;
      host <= push_host;
      tag  <= push_tag;
      last <= push_last;
    end

    assign queue_data[k] = data;
    assign queue_host[k] = host;
    assign queue_tag[k]  = tag;
    assign queue_last[k] = last;
  end

  // a credit is a queue place, taken when an operation issues
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= (POINTER+1)'(DEPTH);
    else
      credit <= credit - (POINTER+1)'(pick_valid) + (POINTER+1)'(queue_pop);
  end

  assign credit_ok = credit != '0;

  // refused beats, in acceptance order
  assign refuse_room = refuse_count != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_head  <= '0;
      refuse_tail  <= '0;
      refuse_count <= '0;
    end else begin
      if (refuse_enable)
        refuse_tail <= refuse_tail + 1'b1;
      if (refuse_pop)
        refuse_head <= refuse_head + 1'b1;
      refuse_count <= refuse_count + 3'(refuse_enable) - 3'(refuse_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (refuse_enable) begin
      refuse_status_queue[refuse_tail] <= refuse_status;
      refuse_host_queue[refuse_tail]   <= refuse_host;
      refuse_tag_queue[refuse_tail]    <= refuse_tag;
      refuse_last_queue[refuse_tail]   <= refuse_last;
    end
  end

  // port register, loaded by the unregistered rsp_ready so that a beat can leave every cycle
  assign take      = rsp_valid && rsp_ready && port_open;
  assign load      = !rsp_valid || take;
  assign select_ok = (queue_count != '0) && ((refuse_count == '0) || prefer_ok);
  assign queue_pop  = load && select_ok;
  assign refuse_pop = load && !select_ok && (refuse_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      prefer_ok <= 1'b0;
    end else if (load) begin
      rsp_valid <= (queue_count != '0) || (refuse_count != '0);
      if ((queue_count != '0) && (refuse_count != '0))
        prefer_ok <= !select_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (select_ok) begin
        rsp_data   <= queue_data[queue_head];
        rsp_host   <= queue_host[queue_head];
        rsp_tag    <= queue_tag[queue_head];
        rsp_status <= STATUS_OK;
        rsp_last   <= queue_last[queue_head];
      end else begin
        rsp_data   <= '0;
        rsp_host   <= refuse_host_queue[refuse_head];
        rsp_tag    <= refuse_tag_queue[refuse_head];
        rsp_status <= refuse_status_queue[refuse_head];
        rsp_last   <= refuse_last_queue[refuse_head];
      end
    end
  end

endmodule
