`timescale 1ns/1ps

module amu_fourstate_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real CSR_PERIOD  = 10.0;

  localparam logic [5:0] CSR_CONTROL     = 6'h00;
  localparam logic [5:0] CSR_CHAIN_LIMIT = 6'h01;
  localparam logic [5:0] CSR_STATUS      = 6'h02;
  localparam logic [5:0] CSR_RETRY       = 6'h04;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         csr_clk = 1'b0;
  logic         csr_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [255:0] req_data;
  logic [31:0]  req_mask;
  logic [3:0]   req_op;
  logic [2:0]   req_type;
  logic [3:0]   req_host;
  logic [7:0]   req_tag;
  logic [33:0]  req_addr;
  logic         req_half;
  logic         req_last;
  logic         req_first;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [255:0] rsp_data;
  logic [3:0]   rsp_host;
  logic [7:0]   rsp_tag;
  logic [2:0]   rsp_status;
  logic         rsp_last;
  logic         mrq_valid;
  logic         mrq_ready;
  logic [33:0]  mrq_addr;
  logic [7:0]   mrq_id;
  logic         mrd_valid;
  logic [255:0] mrd_data;
  logic [7:0]   mrd_id;
  logic         mrd_half;
  logic         mwr_valid;
  logic         mwr_ready;
  logic [33:0]  mwr_addr;
  logic [255:0] mwr_data;
  logic         mwr_half;
  logic         mwr_last;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_we;
  logic [5:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  amu dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(CSR_PERIOD / 2) csr_clk = !csr_clk;

  // input groups
  task automatic core_inputs_unknown;
    req_valid = 1'bx;
    req_data  = 'x;
    req_mask  = 'x;
    req_op    = 'x;
    req_type  = 'x;
    req_host  = 'x;
    req_tag   = 'x;
    req_addr  = 'x;
    req_half  = 1'bx;
    req_last  = 1'bx;
    req_first = 1'bx;
    rsp_ready = 1'bx;
    mrq_ready = 1'bx;
    mrd_valid = 1'bx;
    mrd_data  = 'x;
    mrd_id    = 'x;
    mrd_half  = 1'bx;
    mwr_ready = 1'bx;
  endtask

  task automatic core_inputs_idle;
    req_valid = 1'b0;
    rsp_ready = 1'b1;
    mrq_ready = 1'b1;
    mrd_valid = 1'b0;
    mwr_ready = 1'b1;
  endtask

  task automatic csr_inputs_unknown;
    csr_req   = 1'bx;
    csr_we    = 1'bx;
    csr_addr  = 'x;
    csr_wdata = 'x;
  endtask

  task automatic csr_inputs_idle;
    csr_req = 1'b0;
  endtask

  // scan_en selects the mode and stays low, as in functional use, because
  // an unknown shift enable corrupts every scan flop of a stitched netlist
  task automatic test_inputs_unknown;
    scan_en = 1'b0;
    scan_in = 'x;
  endtask

  task automatic test_inputs_idle;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // output checks
  int  errors = 0;
  bit  core_armed = 1'b0;
  bit  csr_armed = 1'b0;
  string phase = "power-up";

  // $isunknown of a 42-bit concatenation reads 1 on known values in Icarus 13, so a reduction is used instead
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [255:0] value, input int width = 1);
    string bits;
    errors++;
    bits = $sformatf("%b", value);
    if (errors <= 20)
      $display("FOURSTATE ERROR %0t, %s: %s = %s", $realtime, phase, name, bits.substr(256 - width, 255));
  endtask

  // outputs are sampled and inputs driven at falling edges, away from the netlist's zero-delay edges
  always @(negedge clk) begin
    if (core_armed) begin
      if (unknown(req_ready))
        report_unknown("req_ready", req_ready);
      if (unknown(rsp_valid))
        report_unknown("rsp_valid", rsp_valid);
      if (unknown(mrq_valid))
        report_unknown("mrq_valid", mrq_valid);
      if (unknown(mwr_valid))
        report_unknown("mwr_valid", mwr_valid);
      if (rsp_valid === 1'b1 && unknown({rsp_status, rsp_host, rsp_tag, rsp_last}))
        report_unknown("rsp_status, rsp_host, rsp_tag, rsp_last", {rsp_status, rsp_host, rsp_tag, rsp_last}, 16);
      if (rsp_valid === 1'b1 && unknown(rsp_data))
        report_unknown("rsp_data", rsp_data, 256);
      if (mrq_valid === 1'b1 && unknown({mrq_addr, mrq_id}))
        report_unknown("mrq_addr, mrq_id", {mrq_addr, mrq_id}, 42);
      if (mwr_valid === 1'b1 && unknown({mwr_addr, mwr_half, mwr_last}))
        report_unknown("mwr_addr, mwr_half, mwr_last", {mwr_addr, mwr_half, mwr_last}, 36);
      if (mwr_valid === 1'b1 && unknown(mwr_data))
        report_unknown("mwr_data", mwr_data, 256);
    end
  end

  always @(negedge csr_clk) begin
    if (csr_armed) begin
      if (unknown(csr_ack))
        report_unknown("csr_ack", csr_ack);
      if (csr_ack === 1'b1 && unknown(csr_rdata))
        report_unknown("csr_rdata", csr_rdata, 32);
    end
  end

  // dram replies with both halves of every read, half 1 first
  logic [33:0] read_addr;
  logic [7:0]  read_id;
  bit          read_waiting = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && mrq_valid === 1'b1 && mrq_ready === 1'b1) begin
      read_addr    <= mrq_addr;
      read_id      <= mrq_id;
      read_waiting <= 1'b1;
    end
  end

  initial begin
    forever begin
      wait (read_waiting);
      repeat (4) @(negedge clk);
      for (int half = 1; half >= 0; half--) begin
        mrd_valid = 1'b1;
        mrd_id    = read_id;
        mrd_half  = half[0];
        mrd_data  = {8{read_addr[31:0] ^ {30'd0, half[1:0]}}};
        @(negedge clk);
      end
      mrd_valid    = 1'b0;
      read_waiting = 1'b0;
      @(negedge clk);
    end
  end

  // accesses
  task automatic offer_beat(input logic [33:0] addr, input logic [7:0] tag);
    req_valid = 1'b1;
    req_data  = {8{32'h0000_0001}};
    req_mask  = '1;
    req_op    = 4'd0;
    req_type  = 3'd0;
    req_host  = 4'd5;
    req_tag   = tag;
    req_addr  = addr;
    req_half  = 1'b0;
    req_last  = 1'b1;
    req_first = 1'b1;
    @(negedge clk);
    while (req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    req_data  = 'x;
    req_mask  = 'x;
    req_op    = 'x;
    req_type  = 'x;
    req_host  = 'x;
    req_tag   = 'x;
    req_addr  = 'x;
    req_half  = 1'bx;
    req_last  = 1'bx;
    req_first = 1'bx;
  endtask

  task automatic wait_response(input logic [7:0] tag);
    int cycles = 0;
    while (!(rsp_valid === 1'b1 && rsp_ready === 1'b1)) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        errors++;
        $display("FOURSTATE ERROR %s: no response to tag %h", phase, tag);
        return;
      end
    end
    $display("%t %s: response tag %h status %0d data %h", $realtime, phase, rsp_tag, rsp_status, rsp_data[31:0]);
    if (rsp_tag !== tag || rsp_status !== 3'd0) begin
      errors++;
      $display("FOURSTATE ERROR %s: response tag %h status %h, expected tag %h status 0", phase, rsp_tag, rsp_status, tag);
    end
    @(negedge clk);
  endtask

  task automatic csr_access(input logic write, input logic [5:0] addr, input logic [31:0] data);
    int cycles = 0;
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = addr;
    csr_wdata = data;
    do begin
      @(negedge csr_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 200);
    $display("%t %s: register %h %s %h", $realtime, phase, addr, write ? "written" : "read", write ? data : csr_rdata);
    csr_req   = 1'b0;
    csr_we    = 1'bx;
    csr_addr  = 'x;
    csr_wdata = 'x;
    while (csr_ack !== 1'b0 && cycles < 200) begin
      @(negedge csr_clk);
      cycles++;
    end
    if (cycles >= 200) begin
      errors++;
      $display("FOURSTATE ERROR %s: register access at %h not finished", phase, addr);
    end
  endtask

  // traffic of the first cycle after a reset, then one miss and its refill
  task automatic traffic(input logic [33:0] addr, input logic [7:0] tag);
    fork
      begin
        offer_beat(addr, tag);
        wait_response(tag);
      end
      begin
        csr_access(1'b0, CSR_STATUS, 'x);
        csr_access(1'b1, CSR_CHAIN_LIMIT, 32'd12);
        csr_access(1'b0, CSR_CHAIN_LIMIT, 'x);
        csr_access(1'b0, CSR_RETRY, 'x);
      end
    join
    repeat (16) @(negedge clk);
  endtask

  // resets are asserted and released between clock edges, with every other input unknown
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n     = 1'bx;
    csr_rst_n = 1'bx;
    core_inputs_unknown();
    csr_inputs_unknown();
    test_inputs_unknown();

    #1.3;
    rst_n     = 1'b0;
    csr_rst_n = 1'b0;
    repeat (3) @(posedge csr_clk);
    core_armed = 1'b1;
    csr_armed  = 1'b1;
    repeat (3) @(posedge csr_clk);
    #2.3;
    rst_n     = 1'b1;
    csr_rst_n = 1'b1;
    #0.3;
    core_inputs_idle();
    csr_inputs_idle();
    test_inputs_idle();
    phase = "after both resets";
    traffic(34'h0_1234_5678, 8'h11);

    phase = "core reset";
    #0.4;
    rst_n = 1'b0;
    core_inputs_unknown();
    repeat (24) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    #0.3;
    core_inputs_idle();
    phase = "after core reset";
    traffic(34'h0_0000_0a81, 8'h22);

    phase = "register reset";
    #0.4;
    csr_rst_n = 1'b0;
    csr_inputs_unknown();
    repeat (4) @(posedge csr_clk);
    #2.3;
    csr_rst_n = 1'b1;
    #0.3;
    csr_inputs_idle();
    phase = "after register reset";
    traffic(34'h0_0000_0a81, 8'h33);

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE FAIL watchdog at %0t, %s", $realtime, phase);
    $finish;
  end

endmodule
