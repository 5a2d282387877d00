`timescale 1ns/1ps
module dsc_lane_tb;

  import dsc_model_pkg::*;

  // CLOCK, RESET AND PORTS
  logic         clk;
  logic         rst_n;
  longint       cycle;

  logic         uop_valid;
  logic [63:0]  uop_data;
  logic         uop_credit;
  logic         uop_done;
  logic         fab_req_valid;
  logic         fab_req_write;
  logic [1:0]   fab_req_stream;
  logic [33:0]  fab_req_line;
  logic         fab_req_credit;
  logic         fab_wd_valid;
  logic [127:0] fab_wd_data;
  logic         fab_wd_credit;
  logic         fab_rd_valid;
  logic [1:0]   fab_rd_stream;
  logic [127:0] fab_rd_data;
  logic         fab_rd_error;
  logic         fab_wr_done;
  logic [1:0]   fab_wr_stream;
  logic         fab_wr_error;
  logic         cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  dsc_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .uop_valid      (uop_valid),
    .uop_data       (uop_data),
    .uop_credit     (uop_credit),
    .uop_done       (uop_done),
    .fab_req_valid  (fab_req_valid),
    .fab_req_write  (fab_req_write),
    .fab_req_stream (fab_req_stream),
    .fab_req_line   (fab_req_line),
    .fab_req_credit (fab_req_credit),
    .fab_wd_valid   (fab_wd_valid),
    .fab_wd_data    (fab_wd_data),
    .fab_wd_credit  (fab_wd_credit),
    .fab_rd_valid   (fab_rd_valid),
    .fab_rd_stream  (fab_rd_stream),
    .fab_rd_data    (fab_rd_data),
    .fab_rd_error   (fab_rd_error),
    .fab_wr_done    (fab_wr_done),
    .fab_wr_stream  (fab_wr_stream),
    .fab_wr_error   (fab_wr_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  dsc_lane_fabric_agent u_fabric (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .fab_req_valid  (fab_req_valid),
    .fab_req_write  (fab_req_write),
    .fab_req_stream (fab_req_stream),
    .fab_req_line   (fab_req_line),
    .fab_req_credit (fab_req_credit),
    .fab_wd_valid   (fab_wd_valid),
    .fab_wd_data    (fab_wd_data),
    .fab_wd_credit  (fab_wd_credit),
    .fab_rd_valid   (fab_rd_valid),
    .fab_rd_stream  (fab_rd_stream),
    .fab_rd_data    (fab_rd_data),
    .fab_rd_error   (fab_rd_error),
    .fab_wr_done    (fab_wr_done),
    .fab_wr_stream  (fab_wr_stream),
    .fab_wr_error   (fab_wr_error)
  );

  // BENCH STATE
  dsc_model model;
  string    test_name;
  int       errors;
  real      period_ns;
  longint   watchdog_ns;
  int       kernels_run;

  localparam bit [39:0] READ_REGION  = 40'h10_0000_0000;
  localparam bit [39:0] WRITE_REGION = 40'h30_0000_0000;
  localparam bit [63:0] BEGIN_UOP    = {4'hE, 60'd0};
  localparam bit [63:0] END_UOP      = {4'hF, 60'd0};
  bit [39:0] write_cursor;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors;
  endfunction

  // CLOCK
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // MICRO-OP DRIVER
  // The spine's eight credits are modelled here. An entry waits until its cycle has come.
  typedef struct {
    bit [63:0] word;
    longint    not_before;
  } uop_entry_t;

  uop_entry_t uop_queue [$];
  int         uop_credits;
  longint     uops_sent;
  longint     credits_seen;
  longint     uop_pin_cycle [$];                   // pin cycle of every micro-op sent
  longint     done_cycle [$];                      // pin cycle of every uop_done

  always @(posedge clk) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
      uop_data <= '0;
      uop_credits = 8;
      uops_sent = 0;
      credits_seen = 0;
      uop_queue.delete();
      uop_pin_cycle.delete();
      done_cycle.delete();
    end else begin
      if (uop_credit) begin
        uop_credits++;
        credits_seen++;
        if (credits_seen > uops_sent) fail("uop_credit for a micro-op that was never sent");
      end
      if (uop_done) done_cycle.push_back(cycle);
      if (uop_queue.size() > 0 && uop_credits > 0 && cycle >= uop_queue[0].not_before) begin
        uop_valid <= 1'b1;
        uop_data <= uop_queue[0].word;
        uop_credits--;
        uops_sent++;
        uop_pin_cycle.push_back(cycle + 1);
        void'(uop_queue.pop_front());
      end else begin
        uop_valid <= 1'b0;
      end
    end
  end

  function automatic void push_uop(bit [63:0] word, longint not_before = 0);
    uop_queue.push_back('{word: word, not_before: not_before});
  endfunction

  // Number of the next micro-op to be pushed, counted from reset.
  function automatic longint next_uop_number();
    return uops_sent + longint'(uop_queue.size());
  endfunction

  task automatic wait_uops_sent();
    while (uop_queue.size() > 0) @(posedge clk);
  endtask

  // A micro-op's credit comes back one edge after it entered the decode register.
  task automatic wait_decoded(input longint number);
    while (credits_seen <= number) @(posedge clk);
  endtask

  task automatic wait_done(input int count, input longint limit, input string what);
    longint start = cycle;
    while (done_cycle.size() < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no uop_done within %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // REGISTER ACCESS
  // One access a cycle. Read data must come back exactly three cycles after cfg_valid.
  typedef struct {
    bit        write;
    bit [5:0]  address;
    bit [31:0] data;
  } cfg_entry_t;

  typedef struct {
    longint due;
    bit     poll;
  } cfg_pending_t;

  typedef struct {
    longint    pin_cycle;
    bit [31:0] value;
  } moved_sample_t;

  cfg_entry_t    cfg_queue [$];
  cfg_pending_t  cfg_pending [$];
  bit [31:0]     cfg_values [$];
  int            moved_poll;                       // stream whose MOVED is read every free cycle, -1 for none
  moved_sample_t moved_samples [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_queue.delete();
      cfg_pending.delete();
      cfg_values.delete();
    end else begin
      if (cfg_pending.size() > 0 && cfg_pending[0].due == cycle) begin
        if (!cfg_rvalid) begin
          fail("cfg_rvalid missing three cycles after a read");
        end else if (cfg_pending[0].poll) begin
          moved_samples.push_back('{pin_cycle: cycle, value: cfg_rdata});
        end else begin
          cfg_values.push_back(cfg_rdata);
        end
        void'(cfg_pending.pop_front());
      end else if (cfg_rvalid) begin
        fail("cfg_rvalid without a read");
      end
      if (cfg_queue.size() > 0) begin
        cfg_valid <= 1'b1;
        cfg_write <= cfg_queue[0].write;
        cfg_addr <= cfg_queue[0].address;
        cfg_wdata <= cfg_queue[0].data;
        if (!cfg_queue[0].write) cfg_pending.push_back('{due: cycle + 4, poll: 1'b0});
        void'(cfg_queue.pop_front());
      end else if (moved_poll >= 0) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b0;
        cfg_addr <= 6'(8 * moved_poll + REG_MOVED);
        cfg_pending.push_back('{due: cycle + 4, poll: 1'b1});
      end else begin
        cfg_valid <= 1'b0;
      end
    end
  end

  // The model holds four lanes and runs them together, so every lane gets the same registers.
  function automatic void register_write(int address, bit [31:0] value);
    cfg_queue.push_back('{write: 1'b1, address: 6'(address), data: value});
    for (int l = 0; l < LANES; l++) model.write_register(l, address, value);
  endfunction

  task automatic register_read(input int address, output bit [31:0] value);
    int index = cfg_values.size();
    cfg_queue.push_back('{write: 1'b0, address: 6'(address), data: 32'h0});
    while (cfg_values.size() <= index) @(posedge clk);
    value = cfg_values[index];
  endtask

  task automatic wait_registers_written();
    while (cfg_queue.size() > 0) @(posedge clk);
  endtask

  // DESCRIPTORS
  function automatic descriptor_t off_stream();
    return '{default: 0};
  endfunction

  function automatic descriptor_t resident_read(int base, int stride0, int count0, int stride1 = 0,
                                                int count1 = 1);
    return make_descriptor(make_ctrl(MODE_RESIDENT, 1'b0), 40'(base), stride0, count0, 32'(stride1), count1);
  endfunction

  function automatic descriptor_t resident_write(int out_queue, int base, int stride0, int count0,
                                                 int stride1 = 0, int count1 = 1);
    return make_descriptor(make_ctrl(MODE_RESIDENT, 1'b1, out_queue), 40'(base), stride0, count0,
                           32'(stride1), count1);
  endfunction

  function automatic descriptor_t memory_read(bit [39:0] base, int lines);
    return make_descriptor(make_ctrl(MODE_STRIDED, 1'b0), base, 0, lines, 0, 1);
  endfunction

  function automatic descriptor_t memory_write(int out_queue, bit [39:0] base, int lines);
    return make_descriptor(make_ctrl(MODE_STRIDED, 1'b1, out_queue), base, 0, lines, 0, 1);
  endfunction

  function automatic bit [39:0] next_write_region(int lines);
    bit [39:0] base = write_cursor;
    write_cursor += 40'((lines * 64 + 4095) / 4096 * 4096 + 4096);
    return base;
  endfunction

  // Only fields that differ from the shadow registers are written.
  function automatic void set_descriptor(int s, descriptor_t d);
    for (int r = 0; r < 7; r++) begin
      bit [31:0] value = model.descriptor_field(d, r) & DESCRIPTOR_MASK[r];
      if (r > 0 && d.ctrl[1:0] == 2'd0) break;
      if (model.descriptor_field(model.shadow[0][s], r) != value) register_write(8 * s + r, value);
    end
  endfunction

  function automatic void set_streams(descriptor_t d0, descriptor_t d1, descriptor_t d2, descriptor_t d3);
    set_descriptor(0, d0);
    set_descriptor(1, d1);
    set_descriptor(2, d2);
    set_descriptor(3, d3);
  endfunction

  // MICRO-OPS
  function automatic bit [63:0] pass_uop(int source, int target);
    return make_uop(OP_PASS, 3'(source), SRC_ZERO, SRC_ZERO, 3'(target), 1'b1, 1'b0, 1'b0, 4'd0, 16'h0);
  endfunction

  function automatic bit [63:0] immediate_uop(int target, bit [15:0] value);
    return make_uop(OP_PASS, SRC_IMM, SRC_ZERO, SRC_ZERO, 3'(target), 1'b0, 1'b0, 1'b0, 4'd0, value);
  endfunction

  function automatic bit [63:0] add_uop(int source_a, int source_b, int target);
    return make_uop(OP_ADD, 3'(source_a), 3'(source_b), SRC_ZERO, 3'(target), 1'b1, 1'b1, 1'b0, 4'd0, 16'h0);
  endfunction

  // KERNELS
  // The model runs the kernel from the store, so the body is loaded there first. Returns 0 when
  // the model finds that the lane waits for ever.
  function automatic bit model_kernel(bit [63:0] body [$], int iterations, bit may_wait = 1'b0);
    bit finished;
    model.load(0, body);
    finished = model.run_kernel(0, body.size() - 1, 32'(iterations));
    if (!finished && !(may_wait && model.failure.len() > 0))
      fail($sformatf("the model cannot run kernel %0d: %s", kernels_run, model.failure));
    kernels_run++;
    return finished;
  endfunction

  function automatic void push_kernel(bit [63:0] body [$], int iterations);
    push_uop(BEGIN_UOP);
    for (int i = 0; i < iterations; i++)
      foreach (body[k]) push_uop(body[k]);
    push_uop(END_UOP);
  endfunction

  task automatic run_kernel(input bit [63:0] body [$], input int iterations, input string what);
    int done_before = done_cycle.size();
    u_fabric.clear_logs();
    wait_registers_written();
    void'(model_kernel(body, iterations));
    push_kernel(body, iterations);
    wait_done(done_before + 1, 40 * longint'(iterations) * longint'(body.size()) + 2000, what);
    check_traffic(what);
    check_counters(what);
  endtask

  // CHECKS
  function automatic bit count_mismatch(ref int mismatches, input int limit);
    mismatches++;
    return mismatches <= limit;
  endfunction

  // Line requests follow the model's line order, and every word written equals the model's.
  function automatic void check_traffic(string what, int write_lines_seen = -1);
    int mismatches = 0;
    if (u_fabric.lines_pending() != 0)
      fail($sformatf("%s: the kernel ended with %0d read lines still to fill", what, u_fabric.lines_pending()));
    for (int s = 0; s < STREAMS; s++) begin
      if (model.is_memory_read(0, s)) begin
        longint needed = model.lines_needed(0, s);
        longint allowed = model.line_count(0, s);
        if (u_fabric.ar_log[s].size() < needed || u_fabric.ar_log[s].size() > allowed)
          fail($sformatf("%s: stream %0d read %0d lines, expected %0d to %0d", what, s,
                         u_fabric.ar_log[s].size(), needed, allowed));
        for (int n = 0; n < u_fabric.ar_log[s].size() && n < allowed; n++)
          if (u_fabric.ar_log[s][n] != model.line_address(0, s, n) >> 6 && count_mismatch(mismatches, 4))
            fail($sformatf("%s: stream %0d line %0d read at 0x%0h, expected 0x%0h", what, s, n,
                           {u_fabric.ar_log[s][n], 6'h0}, model.line_address(0, s, n)));
      end
      if (model.is_memory_write(0, s)) begin
        longint expected = (write_lines_seen >= 0) ? longint'(write_lines_seen) : model.line_count(0, s);
        if (u_fabric.aw_log[s].size() != expected)
          fail($sformatf("%s: stream %0d wrote %0d lines, expected %0d", what, s, u_fabric.aw_log[s].size(),
                         expected));
        for (int n = 0; n < u_fabric.aw_log[s].size(); n++)
          if (u_fabric.aw_log[s][n] != model.line_address(0, s, n) >> 6 && count_mismatch(mismatches, 4))
            fail($sformatf("%s: stream %0d line %0d written at 0x%0h, expected 0x%0h", what, s, n,
                           {u_fabric.aw_log[s][n], 6'h0}, model.line_address(0, s, n)));
      end else if (u_fabric.aw_log[s].size() > 0) begin
        fail($sformatf("%s: %0d write lines from stream %0d, which writes no memory", what,
                       u_fabric.aw_log[s].size(), s));
      end
    end
    foreach (model.written_words[k]) begin
      bit [36:0] word = model.written_words[k];
      if (write_lines_seen >= 0 && !u_fabric.written(word)) continue;
      if (u_fabric.peek(word) !== model.read_memory(word) && count_mismatch(mismatches, 8))
        fail($sformatf("%s: memory word at 0x%0h is 0x%016h, expected 0x%016h", what, {word, 3'b000},
                       u_fabric.peek(word), model.read_memory(word)));
    end
  endfunction

  // MOVED, RETIRED and LANE_STATUS where the model knows them exactly.
  task automatic check_counters(input string what);
    for (int s = 0; s < STREAMS; s++) check_register(8 * s + REG_MOVED, what);
    check_register(REG_RETIRED, what);
    check_register(REG_LANE_STATUS, what);
  endtask

  task automatic check_register(input int address, input string what);
    bit exact;
    bit [31:0] expected = model.lane_register(0, address, exact);
    bit [31:0] value;
    register_read(address, value);
    if (exact && value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // The kernel has stalled on write credits once the lane's eight are spent, and no micro-op
  // credit, line request or read beat has moved for the given number of cycles.
  task automatic wait_stalled(input int quiet_cycles, input longint limit, input string what);
    longint start = cycle;
    int quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (u_fabric.write_beats >= 8 + u_fabric.write_credits_returned && uop_credits == 0 && !uop_credit
          && cycle - u_fabric.last_request_cycle > 1 && u_fabric.lines_pending() == 0)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: the kernel did not stall within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // TESTS
  `include "dsc_lane_tb_tests.svh"

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    kernels_run = 0;
    moved_poll = -1;
    write_cursor = WRITE_REGION;
    rst_n = 1'b0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "fill_against_refill";

    wait_cycles(16);
    rst_n <= 1'b1;
    wait_cycles(8);

    case (test_name)
      "fill_against_refill":   test_fill_against_refill();
      "reservation":           test_reservation();
      "short_write":           test_short_write();
      "resident_after_commit": test_commit_race("resident_after_commit", 11, 9, 1'b0);
      "odd_neighbor":          test_commit_race("odd_neighbor", 10, 8, 1'b0);
      "reads_against_commits": test_commit_race("reads_against_commits", 11, 9, 1'b1);
      "commits_wait_drain":    test_commits_wait_drain();
      default:                 fail($sformatf("no test named %s", test_name));
    endcase

    // every credit back and the fabric idle, except where the lane must hang
    wait_cycles(20);
    if (test_name != "short_write") begin
      if (uop_credits != 8) fail($sformatf("%0d micro-op credits at the end, 8 were wanted", uop_credits));
      if (!u_fabric.write_idle() || u_fabric.lines_pending() != 0) fail("the fabric is not idle at the end");
    end
    $display("%s: %0d kernels, %0d cycles, %0d micro-ops, %0d read beats, %0d write beats, %0d write responses",
             test_name, kernels_run, cycle, uops_sent, u_fabric.read_beats, u_fabric.write_beats,
             u_fabric.write_responses);
    if (total_errors() > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 50_000;
    #(real'(watchdog_ns));
    $display("BENCH FAIL %s: watchdog expired at %0t", test_name, $realtime);
    $fatal(1, "watchdog");
  end

  always @(posedge clk) begin
    if (total_errors() >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      $fatal(1, "too many errors");
    end
  end

endmodule
