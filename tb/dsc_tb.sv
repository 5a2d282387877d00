`timescale 1ns/1ps
module dsc_tb;

  import dsc_model_pkg::*;

  // CLOCKS, RESETS AND PORTS
  logic         clk;
  logic         clk_ring;
  logic         rst_n;
  logic         rst_ring_n;
  longint       cycle;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         cmd_irq;

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  logic         pix_in_valid;
  logic         pix_in_last;
  logic [255:0] pix_in_data;
  logic         pix_out_valid;
  logic         pix_out_last;
  logic [255:0] pix_out_data;

  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  dsc_tb_clocks u_clocks (
    .clk      (clk),
    .clk_ring (clk_ring)
  );

  dsc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_irq        (cmd_irq),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pix_in_valid   (pix_in_valid),
    .pix_in_last    (pix_in_last),
    .pix_in_data    (pix_in_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_last   (pix_out_last),
    .pix_out_data   (pix_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dsc_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  dsc_axi_checker u_axi_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  dsc_cmd_driver u_command (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .cmd_irq   (cmd_irq)
  );

  dsc_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dsc_pixel_agent u_pixel (
    .clk           (clk),
    .pix_in_valid  (pix_in_valid),
    .pix_in_last   (pix_in_last),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_data  (pix_out_data)
  );

  // BENCH STATE
  dsc_model    model;
  string       test_name;
  int          seed;
  int          errors;
  longint      watchdog_ns;
  real         period_ns;

  // The kernel under construction
  bit [63:0]   kernel_body [$];
  int          kernel_first;
  bit [31:0]   kernel_iterations;
  descriptor_t kernel_plan [LANES][STREAMS];
  longint      kernel_cycles;
  int          kernels_run;

  localparam bit [39:0] READ_REGION  = 40'h10_0000_0000;
  localparam bit [39:0] INDEX_REGION = 40'h18_0000_0000;
  localparam bit [39:0] WRITE_REGION = 40'h30_0000_0000;
  bit [39:0]   write_cursor;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  always @(posedge clk) cycle <= cycle + 1;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int total_errors();
    return errors + u_axi_checker.errors + u_command.errors + u_ring.errors + u_pixel.errors;
  endfunction

  // RESETS
  // Each reset covers exactly its minimum number of rising edges, starting at a random point
  // within a cycle, so that both edges of the reset fall at varying phases of both clocks.
  task automatic core_reset(input int cycles);
    real offset = period_ns * real'($urandom_range(5, 95)) / 100.0;
    bit cut = u_command.kernel_running;
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    model.core_reset(cut);
  endtask

  task automatic ring_reset(input int cycles);
    real offset = u_clocks.ring_period_ns * real'($urandom_range(5, 95)) / 100.0;
    @(posedge clk_ring);
    #(offset);
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    #(offset);
    rst_ring_n = 1'b1;
  endtask

  task automatic both_resets();
    bit cut = u_command.kernel_running;
    fork
      begin
        rst_n = 1'b0;
        repeat (64) @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b1;
      end
      begin
        rst_ring_n = 1'b0;
        repeat (8) @(posedge clk_ring);
        #(u_clocks.ring_period_ns / 3.0);
        rst_ring_n = 1'b1;
      end
    join
    model.core_reset(cut);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // RING ACCESS
  task automatic ring_write(input int target, input int address, input bit [31:0] value);
    bit [31:0] data;
    u_ring.access(1'b1, target, address, value, data);
    model.write_register(target, address, value);
  endtask

  task automatic ring_read(input int target, input int address, output bit [31:0] value);
    u_ring.access(1'b0, target, address, 32'h0, value);
  endtask

  task automatic expect_register(input int target, input int address, input bit [31:0] expected,
                                 input string what);
    bit [31:0] value;
    ring_read(target, address, value);
    if (value !== expected)
      fail($sformatf("%s: target %0d register 0x%02h reads 0x%08h, expected 0x%08h", what, target, address,
                     value, expected));
  endtask

  // Reads a lane register and compares it with the model where the model is exact.
  task automatic check_lane_register(input int lane, input int address, input string what);
    bit exact;
    bit [31:0] expected = model.lane_register(lane, address, exact);
    bit [31:0] value;
    ring_read(lane, address, value);
    if (exact && value !== expected)
      fail($sformatf("%s: lane %0d register 0x%02h reads 0x%08h, expected 0x%08h", what, lane, address,
                     value, expected));
  endtask

  // Only the fields that differ from the shadow registers are written.
  task automatic set_descriptor(input int lane, input int s, input descriptor_t d);
    for (int r = 0; r < 7; r++) begin
      bit [31:0] value = model.descriptor_field(d, r) & DESCRIPTOR_MASK[r];
      if (r > 0 && d.ctrl[1:0] == 2'd0) break;
      if (model.descriptor_field(model.shadow[lane][s], r) != value) ring_write(lane, 8 * s + r, value);
    end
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

  function automatic descriptor_t memory_read(bit [39:0] base, int count0, bit [31:0] stride1 = 0,
                                              int count1 = 1);
    return make_descriptor(make_ctrl(MODE_STRIDED, 1'b0), base, 0, count0, stride1, count1);
  endfunction

  function automatic descriptor_t memory_write(int out_queue, bit [39:0] base, int count0,
                                               bit [31:0] stride1 = 0, int count1 = 1);
    return make_descriptor(make_ctrl(MODE_STRIDED, 1'b1, out_queue), base, 0, count0, stride1, count1);
  endfunction

  function automatic descriptor_t indirect_read(bit [39:0] base, int scale, int index_queue, int count0);
    return make_descriptor(make_ctrl(MODE_INDIRECT, 1'b0, 4, scale, index_queue), base, 0, count0, 0, 1);
  endfunction

  // A fresh region of memory for each output stream, so that no kernel reads what it writes.
  function automatic bit [39:0] next_write_region(int bytes);
    bit [39:0] base = write_cursor;
    write_cursor += 40'((bytes + 4095) / 4096 * 4096 + 4096);
    return base;
  endfunction

  function automatic void plan_all_off();
    kernel_body.delete();
    kernel_first = 0;
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < STREAMS; s++) kernel_plan[l][s] = off_stream();
  endfunction

  function automatic void plan_stream(int s, descriptor_t d);
    for (int l = 0; l < LANES; l++) kernel_plan[l][s] = d;
  endfunction

  // KERNELS
  task automatic load_program(input int first, input bit [63:0] words [$]);
    bit [63:0] remaining [$] = words;
    int address = first;
    while (remaining.size() > 0) begin
      int count = (remaining.size() > 128) ? 128 : remaining.size();
      bit [63:0] chunk [$];
      for (int k = 0; k < count; k++) chunk.push_back(remaining.pop_front());
      u_command.push(make_load(address, count % 128));
      foreach (chunk[k]) u_command.push(chunk[k]);
      model.load(address, chunk);
      address = (address + count) % STORE_WORDS;
    end
  endtask

  function automatic bit program_loaded(int first, bit [63:0] words [$]);
    foreach (words[k])
      if (!model.store_known[(first + k) % STORE_WORDS] || model.store[(first + k) % STORE_WORDS] != words[k])
        return 0;
    return 1;
  endfunction

  task automatic configure_kernel();
    if (!program_loaded(kernel_first, kernel_body)) load_program(kernel_first, kernel_body);
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < STREAMS; s++) set_descriptor(l, s, kernel_plan[l][s]);
    u_command.wait_sent();
  endtask

  // Starts the configured kernel and returns once the model has run it.
  task automatic start_kernel();
    int last = (kernel_first + kernel_body.size() - 1) % STORE_WORDS;
    if (!model.run_kernel(kernel_first, last, kernel_iterations))
      fail($sformatf("the model cannot run kernel %0d: %s", kernels_run, model.failure));
    u_memory.clear_logs();
    u_command.push(make_start(kernel_first, last, kernel_iterations));
    kernels_run++;
  endtask

  task automatic finish_kernel(input string what);
    longint limit = 40 * longint'(kernel_iterations) * longint'(kernel_body.size()) + 20000;
    u_command.wait_kernel(limit, kernel_cycles);
    check_traffic(what);
  endtask

  task automatic run_kernel(input string what);
    configure_kernel();
    start_kernel();
    finish_kernel(what);
  endtask

  // Only the first few mismatches of a kind are printed.
  function automatic bit count_mismatch(ref int mismatches, input int limit);
    mismatches++;
    return mismatches <= limit;
  endfunction

  // Every AR and AW on each ID follows the model's line order, and every word written is the
  // model's.
  function automatic void check_traffic(string what);
    int mismatches = 0;
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < STREAMS; s++) begin
        int id = 4 * l + s;
        if (model.is_memory_read(l, s)) begin
          longint needed = model.lines_needed(l, s);
          longint allowed = model.line_count(l, s);
          if (u_memory.ar_log[id].size() < needed || u_memory.ar_log[id].size() > allowed)
            fail($sformatf("%s: lane %0d stream %0d read %0d lines, expected %0d to %0d", what, l, s,
                           u_memory.ar_log[id].size(), needed, allowed));
          for (int n = 0; n < u_memory.ar_log[id].size(); n++)
            if (n < allowed && u_memory.ar_log[id][n] != model.line_address(l, s, n) && count_mismatch(mismatches, 4))
              fail($sformatf("%s: lane %0d stream %0d line %0d read at 0x%0h, expected 0x%0h", what, l, s, n,
                             u_memory.ar_log[id][n], model.line_address(l, s, n)));
        end else if (u_memory.ar_log[id].size() > 0) begin
          fail($sformatf("%s: %0d reads on ID %0d, which has no memory read stream", what,
                         u_memory.ar_log[id].size(), id));
        end
        if (model.is_memory_write(l, s)) begin
          if (u_memory.aw_log[id].size() != model.line_count(l, s))
            fail($sformatf("%s: lane %0d stream %0d wrote %0d lines, expected %0d", what, l, s,
                           u_memory.aw_log[id].size(), model.line_count(l, s)));
          for (int n = 0; n < u_memory.aw_log[id].size(); n++)
            if (u_memory.aw_log[id][n] != model.line_address(l, s, n) && count_mismatch(mismatches, 4))
              fail($sformatf("%s: lane %0d stream %0d line %0d written at 0x%0h, expected 0x%0h", what, l, s, n,
                             u_memory.aw_log[id][n], model.line_address(l, s, n)));
        end else if (u_memory.aw_log[id].size() > 0) begin
          fail($sformatf("%s: %0d writes on ID %0d, which has no memory write stream", what,
                         u_memory.aw_log[id].size(), id));
        end
      end
    foreach (model.written_words[k]) begin
      bit [36:0] word = model.written_words[k];
      if (u_memory.peek(word) !== model.read_memory(word) && count_mismatch(mismatches, 8))
        fail($sformatf("%s: memory word at 0x%0h is 0x%016h, expected 0x%016h", what, {word, 3'b000},
                       u_memory.peek(word), model.read_memory(word)));
    end
  endfunction

  // MOVED, RETIRED and the status registers after a kernel.
  task automatic check_counters(input string what);
    bit any_error = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) check_lane_register(l, 8 * s + REG_MOVED, what);
      check_lane_register(l, REG_RETIRED, what);
      check_lane_register(l, REG_LANE_STATUS, what);
      any_error |= model.lane_error[l];
    end
    expect_register(TARGET_SPINE, REG_STATUS, {29'h0, any_error, cmd_irq, 1'b0}, what);
    check_kernel_cycles(what);
  endtask

  // KERNEL_CYCLES counts to the completion, which cmd_irq shows one cycle later, so it may be one
  // less than the cycles seen at the ports.
  task automatic check_kernel_cycles(input string what);
    bit [31:0] value;
    ring_read(TARGET_SPINE, REG_KERNEL_CYCLES, value);
    $display("%s: %s: KERNEL_CYCLES %0d, %0d cycles from START to cmd_irq at the ports", test_name, what, value,
             kernel_cycles);
    if (longint'(value) > kernel_cycles || longint'(value) + 1 < kernel_cycles)
      fail($sformatf("%s: KERNEL_CYCLES is %0d, while the port saw %0d cycles from START to cmd_irq", what,
                     value, kernel_cycles));
  endtask

  // BUFFER LOADING AND READBACK
  // Buffers 2 and 3 are filled from memory, then buffers 0 and 1 from those.
  task automatic fill_buffers(input bit [39:0] region);
    plan_all_off();
    kernel_first = 100;
    kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0),
                    make_uop(OP_PASS, 3'd1, SRC_ZERO, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 0)};
    kernel_iterations = 256;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][0] = memory_read(region + 40'(l * 'h4000), 32);
      kernel_plan[l][1] = memory_read(region + 40'(l * 'h4000 + 'h2000), 32);
      kernel_plan[l][2] = resident_write(4, 0, 1, 256);
      kernel_plan[l][3] = resident_write(5, 0, 1, 256);
    end
    run_kernel("fill buffers 2 and 3");
    plan_all_off();
    kernel_first = 102;
    kernel_body = '{make_uop(OP_ADD, 3'd2, SRC_IMM, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 16'h0101),
                    make_uop(OP_SUB, 3'd3, SRC_IMM, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 16'h0033)};
    kernel_iterations = 256;
    plan_stream(2, resident_read(0, 1, 256));
    plan_stream(3, resident_read(0, 1, 256));
    plan_stream(0, resident_write(4, 0, 1, 256));
    plan_stream(1, resident_write(5, 0, 1, 256));
    run_kernel("fill buffers 0 and 1");
  endtask

  // Buffer s of every lane goes to memory through stream t. A lane whose buffer the model does
  // not know reads memory instead, so that the micro-ops still find words in Q s.
  task automatic dump_buffer(input int s, input int t, input string what);
    plan_all_off();
    kernel_first = 110;
    kernel_body = '{make_uop(OP_PASS, 3'(s), SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 256;
    for (int l = 0; l < LANES; l++) begin
      bit known = 1;
      for (int w = 0; w < BUFFER_WORDS; w++) known &= model.buffer_known[l][s][w];
      kernel_plan[l][s] = known ? resident_read(0, 1, 256) : memory_read(READ_REGION + 40'h8_0000, 32);
      kernel_plan[l][t] = memory_write(4, next_write_region(2048), 32);
    end
    run_kernel(what);
  endtask

  // TESTS
  `include "dsc_tb_tests.svh"

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    kernels_run = 0;
    write_cursor = WRITE_REGION;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    void'($urandom(seed));

    // Assertions stay off through the power-up reset, because from a random start the design's
    // registers, its synchronized resets among them, hold arbitrary values until the reset acts.
    $assertoff;

    // power-up reset at the minimum lengths
    fork
      begin
        repeat (64) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_ring);
        #(u_clocks.ring_period_ns / 4.0);
        rst_ring_n = 1'b1;
      end
    join
    $asserton;
    wait_cycles(8);

    case (test_name)
      "workload":     test_workload();
      "bursts":       test_bursts();
      "indirect":     test_indirect();
      "long_output":  test_long_output();
      "axi_stress":   test_axi_stress();
      "command":      test_command();
      "ring":         test_ring();
      "bypass":       test_bypass();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "random_start": test_random(4, 1);
      "random":       test_random(10, 0);
      default:        fail($sformatf("no test named %s", test_name));
    endcase

    wait_cycles(40);
    u_ring.check_drained();
    $display("%s: %0d kernels, %0d clk cycles, ring: %0d frames, %0d passing, %0d refused, %0d lost, %0d time-outs",
             test_name, kernels_run, cycle, u_ring.frames_sent, u_ring.pass_frames, u_ring.refusals,
             u_ring.losses, u_ring.timeouts);
    $display("%s: AXI4 %0d read beats, %0d write beats, %0d error responses", test_name, u_memory.read_beats,
             u_memory.write_beats, u_memory.error_responses);
    $display("%s: pixel beats %0d in, %0d checked", test_name, u_pixel.beats_in, u_pixel.beats_out);
    $display("%s: command words %0d, %0d cycles held back, %0d LOAD or START taken as a kernel ended", test_name,
             u_command.accepted_words, u_command.stalled_cycles, u_command.running_accepts);
    if (total_errors() > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 4_000_000;
    #(real'(watchdog_ns));
    $display("BENCH FAIL %s: watchdog expired at %0t", test_name, $realtime);
    $fatal(1, "watchdog");
  end

  // Runs stop early once errors pile up, so that the first ones stay readable.
  always @(posedge clk) begin
    if (total_errors() >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      $fatal(1, "too many errors");
    end
  end

endmodule
