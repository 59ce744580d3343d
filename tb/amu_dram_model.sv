`timescale 1ns/1ps

module amu_dram_model (
  input  logic         clk,
  input  logic         judge,
  input  logic         hold,
  input  logic         hold_stale,
  input  logic         quiet,
  input  int           epoch,
  input  int           restart,
  input  logic         restart_discard,
  input  int           latency_min,
  input  int           latency_max,
  input  int           mrq_ready_percent,
  input  int           mwr_ready_percent,
  input  int           ready_stretch,
  input  logic         inject,
  input  logic [4:0]   inject_entry,
  input  logic [2:0]   inject_generation_step,
  output int           reads_pending,

  input  logic         mrq_valid,
  output logic         mrq_ready,
  input  logic [33:0]  mrq_addr,
  input  logic [7:0]   mrq_id,

  output logic         mrd_valid,
  output logic [255:0] mrd_data,
  output logic [7:0]   mrd_id,
  output logic         mrd_half,
  output logic         mrd_stale,

  input  logic         mwr_valid,
  output logic         mwr_ready,
  input  logic [33:0]  mwr_addr,
  input  logic [255:0] mwr_data,
  input  logic         mwr_half,
  input  logic         mwr_last
);

  import amu_tb_pkg::*;

  typedef struct {
    logic [7:0]   id;
    logic [33:0]  addr;
    logic         half;
    logic [255:0] data;
    longint       due;
    int           epoch;
    bit           before_restart;
  } read_beat_t;

  read_beat_t      waiting [$];
  longint unsigned random_state;
  longint          cycle;
  int              seen_epoch;
  int              seen_restart;

  // ready back-pressure
  logic            mrq_grant;
  logic            mwr_grant;
  logic            next_mrq_grant;
  logic            next_mwr_grant;
  int              mrq_stretch;
  int              mwr_stretch;

  // generation of mrq_id, per core reset
  logic [2:0]      generation;
  bit              generation_known;
  logic [2:0]      previous_generation;
  bit              previous_known;
  bit              restart_expected;

  // read data for the next cycle
  logic            next_valid;
  logic [255:0]    next_data;
  logic [7:0]      next_id;
  logic            next_half;
  logic            next_stale;

  // write in progress
  logic            write_open;
  logic [33:0]     write_addr;
  logic [255:0]    write_low;

  // last cycle's offers, for the hold rule
  logic            mrq_held;
  logic [33:0]     mrq_held_addr;
  logic [7:0]      mrq_held_id;
  logic            mwr_held;
  logic [33:0]     mwr_held_addr;
  logic [255:0]    mwr_held_data;
  logic            mwr_held_half;
  logic            mwr_held_last;

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state        = seed_state(seed, 32'hd7a3);
    cycle               = 0;
    seen_epoch          = 0;
    seen_restart        = 0;
    mrq_grant           = 1'b0;
    mwr_grant           = 1'b0;
    next_mrq_grant      = 1'b0;
    next_mwr_grant      = 1'b0;
    next_valid          = 1'b0;
    next_data           = '0;
    next_id             = '0;
    next_half           = 1'b0;
    next_stale          = 1'b0;
    mrq_stretch         = 0;
    mwr_stretch         = 0;
    generation          = '0;
    generation_known    = 1'b0;
    previous_generation = '0;
    previous_known      = 1'b0;
    restart_expected    = 1'b0;
    write_open          = 1'b0;
    write_addr          = '0;
    write_low           = '0;
    mrq_held            = 1'b0;
    mrq_held_addr       = '0;
    mrq_held_id         = '0;
    mwr_held            = 1'b0;
    mwr_held_addr       = '0;
    mwr_held_data       = '0;
    mwr_held_half       = 1'b0;
    mwr_held_last       = 1'b0;
    mrd_valid           = 1'b0;
    mrd_data            = '0;
    mrd_id              = '0;
    mrd_half            = 1'b0;
    mrd_stale           = 1'b0;
    reads_pending       = 0;
  end

  assign mrq_ready = mrq_grant && !quiet;
  assign mwr_ready = mwr_grant && !quiet;

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  function automatic logic next_ready(inout int stretch, input logic current, input int percent);
    if (stretch > 0) begin
      stretch = stretch - 1;
      return current;
    end
    stretch = (ready_stretch > 1) ? pick(0, ready_stretch - 1) : 0;
    return pick(0, 99) < percent;
  endfunction

  function automatic bit deliverable(read_beat_t beat);
    return !hold && beat.due <= cycle && !(hold_stale && beat.epoch != epoch);
  endfunction

  always @(posedge clk) begin
    read_beat_t beat;
    logic [511:0] line;
    int ready_count;
    int choice;
    int found;

    cycle = cycle + 1;

    // ports are quiet around a core reset, which loses a half-accepted line write
    if (quiet) begin
      mrq_held = 1'b0;
      mwr_held = 1'b0;
    end
    if (epoch != seen_epoch) begin
      seen_epoch = epoch;
      if (generation_known) begin
        previous_generation = generation;
        previous_known      = 1'b1;
      end
      generation_known = 1'b0;
      write_open = 1'b0;
      mrq_held   = 1'b0;
      mwr_held   = 1'b0;
    end

    // resets of both domains. reads kept past them are the case that the interface forbids, so their ids
    // may be reused
    if (restart != seen_restart) begin
      seen_restart = restart;
      if (restart_discard)
        waiting.delete();
      foreach (waiting[i])
        waiting[i].before_restart = 1'b1;
      generation_known = 1'b0;
      previous_known   = 1'b0;
      restart_expected = 1'b1;
    end

    // offers must hold until taken
    if (judge && mrq_held && !(mrq_valid && mrq_addr == mrq_held_addr && mrq_id == mrq_held_id))
      bench_fail($sformatf("mrq offer for line %h id %h withdrawn or changed before it was taken",
                           mrq_held_addr, mrq_held_id));
    if (judge && mwr_held && !(mwr_valid && mwr_addr == mwr_held_addr && mwr_data == mwr_held_data &&
                               mwr_half == mwr_held_half && mwr_last == mwr_held_last))
      bench_fail($sformatf("mwr offer for line %h withdrawn or changed before it was taken", mwr_held_addr));
    mrq_held      = judge && mrq_valid && !mrq_ready;
    mrq_held_addr = mrq_addr;
    mrq_held_id   = mrq_id;
    mwr_held      = judge && mwr_valid && !mwr_ready;
    mwr_held_addr = mwr_addr;
    mwr_held_data = mwr_data;
    mwr_held_half = mwr_half;
    mwr_held_last = mwr_last;

    // read requests
    if (judge && mrq_valid && mrq_ready) begin
      foreach (waiting[i]) begin
        if (waiting[i].id == mrq_id && !waiting[i].before_restart)
          bench_fail($sformatf("mrq id %h reused while a read of that id is outstanding", mrq_id));
        if (waiting[i].addr == mrq_addr && waiting[i].epoch == epoch)
          bench_fail($sformatf("second mrq for line %h while its first read is outstanding", mrq_addr));
      end
      // one generation between core resets, and a new one after each
      if (generation_known && mrq_id[7:5] != generation)
        bench_fail($sformatf("mrq_id generation %0d after %0d with no core reset between", mrq_id[7:5], generation));
      if (!generation_known && previous_known && mrq_id[7:5] == previous_generation)
        bench_fail($sformatf("mrq_id generation %0d did not advance over a core reset", mrq_id[7:5]));
      if (restart_expected && mrq_id[7:5] != 3'd1)
        bench_fail($sformatf("mrq_id generation %0d after resets of both domains, 1 expected", mrq_id[7:5]));
      restart_expected = 1'b0;
      generation       = mrq_id[7:5];
      generation_known = 1'b1;

      dram_read_log.push_back(mrq_addr);
      line = dram_read(mrq_addr);
      for (int h = 0; h < 2; h++) begin
        beat.id    = mrq_id;
        beat.addr  = mrq_addr;
        beat.half  = h[0];
        beat.data  = line[256*h +: 256];
        beat.due   = cycle + longint'(pick(latency_min, latency_max));
        beat.epoch = epoch;
        beat.before_restart = 1'b0;
        waiting.push_back(beat);
      end
    end

    // line writes, applied once both beats are taken
    if (judge && mwr_valid && mwr_ready) begin
      if (!write_open) begin
        if (mwr_half != 1'b0 || mwr_last != 1'b0)
          bench_fail($sformatf("mwr for line %h starts with half %0d last %0d", mwr_addr, mwr_half, mwr_last));
        write_open = 1'b1;
        write_addr = mwr_addr;
        write_low  = mwr_data;
      end else begin
        if (mwr_half != 1'b1 || mwr_last != 1'b1 || mwr_addr != write_addr)
          bench_fail($sformatf("mwr second beat for line %h has line %h half %0d last %0d",
                               write_addr, mwr_addr, mwr_half, mwr_last));
        dram_write(write_addr, {mwr_data, write_low});
        dram_write_log.push_back(write_addr);
        write_open = 1'b0;
      end
    end

    // read data, any due beat, one a cycle
    ready_count = 0;
    foreach (waiting[i])
      if (deliverable(waiting[i]))
        ready_count++;
    if (inject) begin
      next_valid = 1'b1;
      next_data  = random_words(random_state);
      next_id    = {generation + inject_generation_step, inject_entry};
      next_half  = 1'(next_random(random_state));
      next_stale = 1'b1;
    end else if (dram_read_order.size() > 0) begin
      found = -1;
      foreach (waiting[i])
        if (found < 0 && waiting[i].addr == dram_read_order[0].addr && waiting[i].half == dram_read_order[0].half &&
            waiting[i].epoch == epoch)
          found = i;
      if (found < 0)
        bench_fail($sformatf("read data ordered for line %h half %0d, which has no read outstanding",
                             dram_read_order[0].addr, dram_read_order[0].half));
      void'(dram_read_order.pop_front());
      beat = waiting[found];
      waiting.delete(found);
      next_valid = 1'b1;
      next_data  = beat.data;
      next_id    = beat.id;
      next_half  = beat.half;
      next_stale = 1'b0;
    end else if (ready_count > 0) begin
      choice = pick(0, ready_count - 1);
      found  = 0;
      for (int i = 0; i < waiting.size(); i++) begin
        if (deliverable(waiting[i])) begin
          if (choice == 0) begin
            found = i;
            break;
          end
          choice--;
        end
      end
      beat = waiting[found];
      waiting.delete(found);
      next_valid = 1'b1;
      next_data  = beat.data;
      next_id    = beat.id;
      next_half  = beat.half;
      next_stale = (beat.epoch != epoch);
    end else begin
      next_valid = 1'b0;
      next_data  = random_words(random_state);
      next_id    = 8'(next_random(random_state));
      next_half  = 1'(next_random(random_state));
      next_stale = 1'b0;
    end
    reads_pending = waiting.size();

    next_mrq_grant = next_ready(mrq_stretch, next_mrq_grant, mrq_ready_percent);
    next_mwr_grant = next_ready(mwr_stretch, next_mwr_grant, mwr_ready_percent);
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    mrd_valid = next_valid;
    mrd_data  = next_data;
    mrd_id    = next_id;
    mrd_half  = next_half;
    mrd_stale = next_stale;
    mrq_grant = next_mrq_grant;
    mwr_grant = next_mwr_grant;
  end

endmodule
