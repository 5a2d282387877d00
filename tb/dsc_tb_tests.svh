  // WORKLOAD
  // Two resident inputs and one resident output on every lane, timed at two lengths.
  task automatic time_kernel(input int a, input int b, input int out, output real figure);
    longint cycles [2];
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_MAC, 3'(a), 3'(b), SRC_IMM, DST_Q4, 1, 1, 0, 4'd14, 16'h0123)};
    for (int pass = 0; pass < 2; pass++) begin
      int n = (pass == 0) ? 128 : 256;
      kernel_iterations = n;
      plan_stream(a, resident_read(0, 1, n));
      plan_stream(b, resident_read(0, 1, n));
      plan_stream(out, resident_write(4, 0, 1, n));
      run_kernel($sformatf("MAC kernel of %0d iterations", n));
      cycles[pass] = kernel_cycles;
    end
    figure = 16.0 * 128.0 / real'(cycles[1] - cycles[0]);
    $display("%s: reads S%0d S%0d, writes S%0d: %0d and %0d cycles, %.2f MACs a cycle", test_name, a, b, out,
             cycles[0], cycles[1], figure);
  endtask

  task automatic test_workload();
    real figure;
    real other;
    real upper;
    int depth;
    u_ring.pass_percent = 20;
    u_pixel.valid_percent = 80;
    fill_buffers(READ_REGION);

    time_kernel(0, 2, 1, other);
    fill_buffers(READ_REGION + 40'h10_0000);
    time_kernel(0, 1, 2, figure);
    time_kernel(3, 1, 0, upper);
    check_counters("MAC kernel");
    $display("FIGURE macs_per_cycle %.2f", figure);

    // The rate holds from QUEUE_DEPTH 4 up. Builds at other depths name theirs.
    if (!$value$plusargs("queue_depth=%d", depth)) depth = 4;
    if (depth >= 4) begin
      if (figure < 15.995) fail($sformatf("%.2f MACs a cycle, the specification's rate is 16", figure));
      if (other < 15.995) fail($sformatf("%.2f MACs a cycle with both inputs on one pair", other));
      if (upper < 15.995) fail($sformatf("%.2f MACs a cycle with both inputs on pair 1", upper));
    end
    dump_buffer(2, 3, "MAC results");
  endtask

  // BACK-TO-BACK BURSTS
  task automatic expect_back_to_back(input string what);
    if (u_memory.longest_beat_run < 8)
      fail($sformatf("%s: the longest run of back-to-back R beats was %0d, at least 8 were wanted", what,
                     u_memory.longest_beat_run));
  endtask

  // LANE ORDER ON AR AND AW
  // The channel is held until every lane has filled its request slots, and then takes addresses on
  // random cycles. A lane sends its next request well before its turn comes round again, so every
  // lane with lines left waits at every choice.
  task automatic lane_order(input int channel, input int ready_percent);
    string what = (channel == 0) ? "AR lane order" : "AW lane order";
    int lines [4] = '{64, 64, 64, 64};
    plan_all_off();
    kernel_first = 8 + channel;
    kernel_iterations = 512;
    if (channel == 0) begin
      kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_NONE, 1, 0, 0, 0, 0)};
      for (int l = 0; l < LANES; l++)
        kernel_plan[l][0] = memory_read(READ_REGION + 40'h20_0000 + 40'(l * 'h1_0000), 64);
      u_memory.ar_ready_percent = 0;
    end else begin
      kernel_body = '{make_uop(OP_ADD, SRC_IMM, SRC_ZERO, SRC_ZERO, DST_Q4, 0, 0, 0, 0, 16'h5A5A)};
      for (int l = 0; l < LANES; l++) kernel_plan[l][2] = memory_write(4, next_write_region(4096), 64);
      u_memory.aw_ready_percent = 0;
    end
    configure_kernel();
    start_kernel();
    wait_cycles(200);
    u_axi_checker.expect_waiting(channel, lines);
    if (channel == 0) u_memory.ar_ready_percent = ready_percent;
    else u_memory.aw_ready_percent = ready_percent;
    finish_kernel(what);
    u_memory.ar_ready_percent = 100;
    u_memory.aw_ready_percent = 100;

    $display("%s: %s checked at %0d addresses with two or more lanes waiting", test_name, what,
             u_axi_checker.order_checks[channel]);
    if (u_axi_checker.order_checks[channel] < 4 * 64 - 8)
      fail($sformatf("%s was checked at only %0d addresses", what, u_axi_checker.order_checks[channel]));
    for (int l = 0; l < LANES; l++)
      if (u_axi_checker.order_lines[channel][l] != 0)
        fail($sformatf("%s: lane %0d sent %0d lines fewer than planned", what, l,
                       u_axi_checker.order_lines[channel][l]));
  endtask

  task automatic test_bursts();
    u_memory.read_latency_min = 12;
    u_memory.read_latency_max = 12;
    u_memory.interleave = 0;

    // all lanes at once, two streams each
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0),
                    make_uop(OP_PASS, 3'd1, SRC_ZERO, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 0)};
    kernel_iterations = 256;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][0] = memory_read(READ_REGION + 40'(l * 'h4000), 32);
      kernel_plan[l][1] = memory_read(READ_REGION + 40'(l * 'h4000 + 'h2000), 32);
    end
    plan_stream(2, resident_write(4, 0, 1, 256));
    plan_stream(3, resident_write(5, 0, 1, 256));
    run_kernel("bursts to all lanes");
    expect_back_to_back("all lanes");

    // one lane
    plan_all_off();
    kernel_first = 2;
    kernel_body = '{make_uop(OP_PASS, 3'd2, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0),
                    make_uop(OP_PASS, 3'd3, SRC_ZERO, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 0)};
    kernel_iterations = 256;
    plan_stream(2, resident_read(0, 1, 256));
    plan_stream(3, resident_read(0, 1, 256));
    kernel_plan[0][2] = memory_read(READ_REGION + 40'h4_0000, 32);
    kernel_plan[0][3] = memory_read(READ_REGION + 40'h4_2000, 32);
    plan_stream(0, resident_write(4, 0, 1, 256));
    plan_stream(1, resident_write(5, 0, 1, 256));
    run_kernel("bursts to one lane");
    expect_back_to_back("one lane");

    // one buffer, longer than the buffer
    plan_all_off();
    kernel_first = 4;
    kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 512;
    plan_stream(0, resident_read(0, 1, 256, 0, 2));
    kernel_plan[0][0] = memory_read(READ_REGION + 40'h8_0000, 64);
    plan_stream(1, resident_write(4, 0, 1, 256, 0, 2));
    run_kernel("bursts to one buffer");
    expect_back_to_back("one buffer");

    // back-to-back fills against queue refills
    plan_all_off();
    kernel_first = 6;
    kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 64;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][0] = memory_read(READ_REGION + 40'h10_0000 + 40'(l * 'h1000), 8);
      kernel_plan[l][2] = memory_write(4, next_write_region(512), 8);
    end
    run_kernel("fills against refills");
    expect_back_to_back("fills against refills");

    dump_buffer(1, 3, "one-buffer results");
    dump_buffer(0, 3, "one-lane results");
    lane_order(0, 50);
    lane_order(1, 10);
  endtask

  // INDIRECT STREAMS
  task automatic test_indirect();
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 24;
    u_memory.interleave = 1;
    fill_buffers(READ_REGION);

    // index words in memory, twelve-bit indices
    for (int l = 0; l < LANES; l++)
      for (int w = 0; w < 16; w++) begin
        bit [36:0] word = 37'((INDEX_REGION + 40'(l * 'h1000)) >> 3) + 37'(w);
        bit [63:0] value = {4'h0, 12'($urandom()), 4'h0, 12'($urandom()), 4'h0, 12'($urandom()), 4'h0,
                            12'($urandom())};
        u_memory.poke(word, value);
        model.write_memory(word, value);
      end

    // index queue fed by a memory stream, scale below the minimum
    plan_all_off();
    kernel_first = 20;
    kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 112;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][1] = memory_read(INDEX_REGION + 40'(l * 'h1000), 1);
      kernel_plan[l][0] = indirect_read(READ_REGION + 40'(l * 'h10_0000), 3, 1, 14);
    end
    plan_stream(2, resident_write(4, 0, 1, 112));
    plan_stream(3, make_descriptor(make_ctrl(MODE_INDIRECT, 1'b1), READ_REGION, 1, 16, 0, 1));
    run_kernel("indirect stream, index queue from memory");
    dump_buffer(2, 1, "indirect results");

    // index words into buffer 3, then an indirect stream fed from it
    plan_all_off();
    kernel_first = 24;
    kernel_body = '{make_uop(OP_PASS, 3'd2, SRC_ZERO, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 0)};
    kernel_iterations = 8;
    for (int l = 0; l < LANES; l++) kernel_plan[l][2] = memory_read(INDEX_REGION + 40'(l * 'h1000 + 'h40), 1);
    plan_stream(3, resident_write(5, 0, 1, 8));
    run_kernel("index words into buffer 3");

    plan_all_off();
    kernel_first = 28;
    kernel_body = '{make_uop(OP_MAX, 3'd1, SRC_IMM, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 16'hF000)};
    kernel_iterations = 152;
    plan_stream(3, resident_read(0, 1, 5));
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][1] = indirect_read(READ_REGION + 40'(l * 'h100_0000 + 'h40_0000), 9, 3, 19);
      kernel_plan[l][0] = memory_write(4, next_write_region(152 * 8), 19);
    end
    run_kernel("indirect stream, index queue from a resident stream");
    check_counters("indirect");

    // stream 2 on index queue Q3, still fed from buffer 3
    plan_all_off();
    kernel_first = 36;
    kernel_body = '{make_uop(OP_ADD, 3'd2, SRC_IMM, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 16'h0007)};
    kernel_iterations = 152;
    plan_stream(3, resident_read(0, 1, 5));
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][2] = indirect_read(READ_REGION + 40'(l * 'h100_0000 + 'h80_0000), 7, 3, 19);
      kernel_plan[l][1] = memory_write(5, next_write_region(152 * 8), 19);
    end
    run_kernel("indirect stream 2 on index queue Q3");

    // stream 3 on index queue Q1, with a scale of 11
    plan_all_off();
    kernel_first = 32;
    kernel_body = '{make_uop(OP_MIN, 3'd3, SRC_IMM, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 16'h3FFF)};
    kernel_iterations = 80;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][1] = memory_read(INDEX_REGION + 40'(l * 'h1000), 1);
      kernel_plan[l][3] = indirect_read(READ_REGION + 40'(l * 'h100_0000), 11, 1, 10);
      kernel_plan[l][0] = memory_write(4, next_write_region(80 * 8), 10);
    end
    run_kernel("indirect stream 3 on index queue Q1");
    check_counters("indirect streams 2 and 3");
    own_index_queue();
  endtask

  // S2 takes its one index word from Q2, its own data queue, where a MAC writes it once Q0 holds a
  // word. The reference model has no stream indexed by its own queue, so the bench predicts this
  // kernel itself. The NOPs keep the index pop well ahead of the pops of Q0.
  task automatic own_index_queue();
    bit [15:0] index = 16'h0025;
    bit [39:0] data_line [LANES];
    bit [39:0] index_base [LANES];
    bit [39:0] out_line [LANES];
    plan_all_off();
    kernel_first = 40;
    kernel_body = '{make_uop(OP_MAC, 3'd0, SRC_ZERO, SRC_IMM, 3'd2, 0, 0, 0, 0, index)};
    repeat (12) kernel_body.push_back(make_uop(OP_NOP, SRC_ZERO, SRC_ZERO, SRC_ZERO, DST_NONE, 0, 0, 0, 0, 0));
    repeat (8) kernel_body.push_back(make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0));
    kernel_iterations = 1;
    for (int l = 0; l < LANES; l++) begin
      data_line[l] = READ_REGION + 40'h60_0000 + 40'(l * 'h1000);
      index_base[l] = READ_REGION + 40'h100_0000 + 40'(l * 'h10_0000);
      out_line[l] = next_write_region(64);
      kernel_plan[l][0] = memory_read(data_line[l], 1);
      kernel_plan[l][2] = indirect_read(index_base[l], 8, 2, 1);
      kernel_plan[l][3] = memory_write(4, out_line[l], 1);
    end
    configure_kernel();
    u_memory.clear_logs();
    u_command.push(make_start(kernel_first, kernel_first + kernel_body.size() - 1, kernel_iterations));
    kernels_run++;
    u_command.wait_kernel(20000, kernel_cycles);

    // lines and output words
    for (int l = 0; l < LANES; l++) begin
      bit [39:0] expected [STREAMS] = '{data_line[l], 0, index_base[l] + (40'(index) << 8), out_line[l]};
      for (int s = 0; s < STREAMS; s++) begin
        bit [39:0] log [$];
        int lines = (s == 1) ? 0 : 1;
        if (s == 3) log = u_memory.aw_log[4 * l + s];
        else log = u_memory.ar_log[4 * l + s];
        if (log.size() != lines || (lines == 1 && log[0] != expected[s]))
          fail($sformatf("own index queue: lane %0d stream %0d moved %0d lines, first at 0x%0h, expected %0d at 0x%0h",
                         l, s, log.size(), log.size() > 0 ? log[0] : 40'h0, lines, expected[s]));
      end
      if (u_memory.aw_log[4 * l].size() + u_memory.aw_log[4 * l + 1].size() + u_memory.aw_log[4 * l + 2].size() +
          u_memory.ar_log[4 * l + 3].size() != 0)
        fail($sformatf("own index queue: lane %0d sent a request on an ID with no stream in that direction", l));
      for (int w = 0; w < 8; w++) begin
        bit [36:0] source = 37'(data_line[l] >> 3) + 37'(w);
        bit [36:0] target = 37'(out_line[l] >> 3) + 37'(w);
        if (u_memory.peek(target) !== model.read_memory(source))
          fail($sformatf("own index queue: lane %0d output word %0d is 0x%016h, expected 0x%016h", l, w,
                         u_memory.peek(target), model.read_memory(source)));
        model.write_memory(target, model.read_memory(source));
      end

      // model state after the kernel
      model.retired[l] = 32'(kernel_body.size());
      model.lane_error[l] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        model.moved[l][s] = (s == 0 || s == 3) ? 16'd8 : 16'd0;
        model.moved_exact[l][s] = (s != 2);
        if (s != 1)
          for (int w = 0; w < BUFFER_WORDS; w++) model.buffer_known[l][s][w] = 0;
      end
    end
    check_counters("own index queue");
  endtask

  // LONG OUTPUT
  task automatic test_long_output();
    longint cycles [2];
    real slope;
    fill_buffers(READ_REGION);
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_ADD, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0)};
    for (int pass = 0; pass < 2; pass++) begin
      int n = (pass == 0) ? 512 : 1024;
      kernel_iterations = n;
      plan_stream(0, resident_read(0, 1, 256, 0, n / 256));
      plan_stream(1, resident_read(0, 1, 256, 0, n / 256));
      for (int l = 0; l < LANES; l++) kernel_plan[l][2] = memory_write(4, next_write_region(n * 8), n / 8);
      plan_stream(3, memory_read(READ_REGION, 0));
      run_kernel($sformatf("memory output of %0d words", n));
      cycles[pass] = kernel_cycles;
    end
    slope = real'(cycles[1] - cycles[0]) / 512.0;
    $display("%s: %0d and %0d cycles, %.3f cycles an iteration against 2 for half a micro-op a cycle",
             test_name, cycles[0], cycles[1], slope);
    if (slope > 2.2) fail($sformatf("%.3f cycles an iteration, more than 10%% over the AXI4 write rate", slope));
    check_counters("long output");
    stalled_read();
    slow_write_beats();
  endtask

  // The kernel is stalled by holding the R beats of S1. Holding W instead would also hold the
  // spine's request slots, which stops the reads before the buffer of S0 is full.
  task automatic stalled_read();
    longint reads = -1;
    plan_all_off();
    kernel_first = 2;
    kernel_body = '{make_uop(OP_ADD, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0)};
    kernel_iterations = 320;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][0] = memory_read(READ_REGION + 40'h20_0000 + 40'(l * 'h1_0000), 40);
      kernel_plan[l][1] = memory_read(READ_REGION + 40'h28_0000 + 40'(l * 'h1_0000), 40);
      kernel_plan[l][2] = memory_write(4, next_write_region(2560), 40);
      u_memory.read_hold[4 * l + 1] = 1;
    end
    configure_kernel();
    start_kernel();

    // the kernel stalls once no more lines are read
    forever begin
      longint now = 0;
      wait_cycles(200);
      for (int l = 0; l < LANES; l++) now += u_memory.ar_log[4 * l].size();
      if (now == reads) break;
      reads = now;
    end
    if (!u_command.kernel_running) fail("the kernel ended while the R beats of S1 were held");

    // A read stream requests a line only once its buffer has room for it.
    for (int l = 0; l < LANES; l++) begin
      bit [31:0] moved;
      int lines = u_memory.ar_log[4 * l].size();
      ring_read(l, REG_MOVED, moved);
      $display("%s: lane %0d read %0d lines of S0 with S1 held and moved %0d words", test_name, l, lines, moved);
      if (8 * lines > 256 + moved)
        fail($sformatf("lane %0d read %0d lines while its stream had moved only %0d words", l, lines, moved));
      u_memory.read_hold[4 * l + 1] = 0;
    end
    finish_kernel("kernel stalled on S1");
  endtask

  // The lanes' write-beat credits are not visible at the core ports, so W backpressure stands in
  // for withholding them.
  task automatic slow_write_beats();
    plan_all_off();
    kernel_first = 3;
    kernel_body = '{make_uop(OP_PASS, 3'd3, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 320;
    plan_stream(3, resident_read(0, 1, 320));
    for (int l = 0; l < LANES; l++) kernel_plan[l][2] = memory_write(4, next_write_region(2560), 40);
    configure_kernel();
    u_memory.w_hold_after = u_memory.write_beats;
    start_kernel();

    // no W beat until the buffers and output queues are full, then one in four cycles
    wait_cycles(800);
    if (!u_command.kernel_running) fail("the kernel ended with no W beat taken");
    u_memory.w_hold_after = -1;
    u_memory.w_ready_period = 4;
    finish_kernel("kernel on slow W");
    u_memory.w_ready_period = 0;
    check_counters("slow W");
  endtask

  // AXI STRESS
  // Bases and row strides carry low bits that the lanes must ignore, and lane 2 reads across the
  // top of the address space.
  task automatic stress_kernel(input string what);
    plan_all_off();
    kernel_first = 40;
    kernel_body = '{make_uop(OP_ADD, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 0, 0, 0, 0, 0),
                    make_uop(OP_SUB, 3'd0, 3'd1, SRC_ZERO, DST_Q5, 1, 1, 0, 0, 0)};
    kernel_iterations = 256;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][0] = memory_read(READ_REGION + 40'($urandom_range(0, 'h3F_FFFF)), 4,
                                      32'h1000 + 32'($urandom_range(0, 63)), 8);
      kernel_plan[l][1] = memory_read(l == 2 ? 40'hFF_FFFF_FC00 : READ_REGION + 40'($urandom_range(0, 'hFFFF) * 64),
                                      32);
      kernel_plan[l][2] = memory_write(4, next_write_region(2048), 32);
      kernel_plan[l][3] = memory_write(5, next_write_region(8192), 8, 32'h800, 4);
    end
    run_kernel(what);
  endtask

  task automatic test_axi_stress();
    u_memory.ar_ready_percent = 60;
    u_memory.aw_ready_percent = 60;
    u_memory.w_ready_percent = 60;
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 40;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 30;
    u_memory.interleave = 1;
    u_memory.r_gap_percent = 20;
    u_memory.b_gap_percent = 20;
    u_memory.read_errors[4 * 1 + 0] = 1;
    u_memory.write_errors[4 * 3 + 3] = 1;
    stress_kernel("AXI stress with errors");
    if (u_memory.error_responses != 2) fail($sformatf("%0d error responses were sent, 2 were planned",
                                                      u_memory.error_responses));
    if (u_memory.interleaved_beats == 0) fail("no R beats were interleaved");
    model.lane_error[1] = 1;
    model.lane_error[3] = 1;
    check_counters("AXI stress with errors");
    stress_kernel("AXI stress without errors");
    check_counters("AXI stress without errors");
    u_memory.aw_waits_for_w = 1;
    stress_kernel("AXI stress, AWREADY after WVALID");
    check_counters("AXI stress, AWREADY after WVALID");
    u_memory.aw_waits_for_w = 0;
  endtask

  // COMMAND PORT
  task automatic test_command();
    bit [63:0] words [$];
    bit [63:0] nop;
    u_command.gap_percent = 40;
    fill_buffers(READ_REGION);

    // a LOAD that fills the whole store, with stored opcodes 8 to 15 as NOPs
    for (int a = 0; a < STORE_WORDS; a++)
      words.push_back(make_uop(4'($urandom_range(8, 15)), SRC_ZERO, SRC_ZERO, SRC_ZERO, DST_NONE,
                               1'($urandom()), 1'($urandom()), 1'($urandom()), 4'($urandom()),
                               16'($urandom())) | 64'($urandom()));
    words[0] = make_uop(OP_MAC, 3'd0, 3'd1, SRC_IMM, DST_Q4, 1, 1, 0, 4'd5, 16'h0040);
    u_command.push(make_load(0, 0));
    foreach (words[k]) u_command.push(words[k]);
    model.load(0, words);

    // body wrapping through address 127, loaded by a LOAD that wraps
    plan_all_off();
    kernel_first = 126;
    kernel_body = '{make_uop(OP_MUL, 3'd0, 3'd1, SRC_ZERO, 3'd2, 1, 1, 0, 4'd7, 0),
                    make_uop(OP_ADD, 3'd2, SRC_IMM, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 16'h0011),
                    make_uop(OP_SUB, SRC_IMM, SRC_ZERO, SRC_ZERO, DST_NONE, 0, 0, 0, 0, 16'h0003),
                    make_uop(OP_PASS, SRC_IMM, SRC_ZERO, SRC_ZERO, DST_NONE, 0, 0, 0, 0, 16'h0004)};
    kernel_iterations = 200;
    plan_stream(0, resident_read(0, 1, 200));
    plan_stream(1, resident_read(0, 1, 200));
    plan_stream(2, resident_write(4, 0, 1, 200));
    plan_stream(3, memory_write(5, next_write_region(64), 0));
    run_kernel("wrapped body");
    check_counters("wrapped body");

    // LOAD and START while a kernel runs wait for it; other words are ignored
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{words[0], words[1]};
    kernel_iterations = 3000;
    plan_stream(0, resident_read(0, 1, 250, 0, 12));
    plan_stream(1, resident_read(0, 1, 250, 0, 12));
    plan_stream(2, resident_write(4, 0, 1, 3000));
    configure_kernel();
    start_kernel();
    u_command.push(64'h0);
    u_command.push(64'hF000_0000_0000_0002);
    kernel_body = '{make_uop(OP_SUB, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0), words[1]};
    load_program(0, kernel_body);
    kernel_iterations = 200;
    for (int l = 0; l < LANES; l++) begin
      ring_write(l, 8 * 2 + REG_BASE_LO, 128);
      ring_write(l, 8 * 0 + REG_COUNT1, 1);
      ring_write(l, 8 * 1 + REG_COUNT1, 1);
      ring_write(l, 8 * 2 + REG_COUNT0, 200);
    end
    if (!u_command.kernel_running) fail("the first kernel ended before its descriptors were rewritten");
    start_kernel();
    finish_kernel("kernel after a waiting LOAD");
    if (u_command.stalled_cycles == 0) fail("cmd_ready never held a word back");

    // cmd_irq stays high until the next word, which clears it
    wait_cycles(100);
    if (cmd_irq !== 1'b1) fail("cmd_irq fell with no command word");
    expect_register(TARGET_SPINE, REG_STATUS, 32'h2, "STATUS with cmd_irq high");
    u_command.push(64'hF000_0000_0000_0000);
    u_command.wait_sent();
    wait_cycles(3);
    expect_register(TARGET_SPINE, REG_STATUS, 32'h0, "STATUS after an ignored command");

    // a LOAD whose words stall; its words look like LOAD and START commands
    nop = make_uop(4'd9, SRC_ZERO, SRC_ZERO, SRC_ZERO, DST_NONE, 0, 0, 0, 0, 0);
    u_command.push(make_load(40, 3));
    u_command.push(make_uop(OP_MUL, 3'd0, 3'd1, SRC_ZERO, 3'd2, 1, 1, 0, 4'd3, 0));
    u_command.wait_sent();
    wait_cycles(300);
    u_command.push(make_uop(OP_MAC, 3'd2, SRC_IMM, SRC_ZERO, DST_Q4, 1, 0, 0, 4'd1, 16'h0007));
    u_command.push(nop);
    kernel_first = 40;
    kernel_body = '{make_uop(OP_MUL, 3'd0, 3'd1, SRC_ZERO, 3'd2, 1, 1, 0, 4'd3, 0),
                    make_uop(OP_MAC, 3'd2, SRC_IMM, SRC_ZERO, DST_Q4, 1, 0, 0, 4'd1, 16'h0007), nop};
    model.load(40, kernel_body);
    kernel_iterations = 64;
    plan_stream(0, resident_read(0, 1, 64));
    plan_stream(1, resident_read(64, 1, 64));
    plan_stream(2, resident_write(4, 0, 1, 64));
    plan_stream(3, memory_read(READ_REGION, 4, 32'h40, 0));
    run_kernel("kernel loaded by a stalled LOAD");
    check_counters("stalled LOAD");

    // a kernel of no iterations
    plan_all_off();
    kernel_first = 60;
    kernel_body = '{nop};
    kernel_iterations = 0;
    run_kernel("kernel of no iterations");
    check_counters("kernel of no iterations");
    dump_buffer(2, 3, "command results");
    u_command.gap_percent = 0;
    for (int pass = 0; pass < 3; pass++) commit_then_read(pass);
  endtask

  // Kernel A ends with commits to words 0 to 7 of buffer 2, and kernel B, started by a START that
  // waits in the command port, reads those words first and buffer 0 beside them on the same pair.
  // Only the CTRL registers of S2 and S3 change between the two, so that the ring writes fit in A.
  task automatic commit_then_read(input int pass);
    localparam int N = 520;
    bit [63:0] body_b [$];
    u_memory.read_latency_min = 2 + 6 * pass;
    u_memory.read_latency_max = 2 + 9 * pass;
    u_memory.r_gap_percent = 10 * pass;
    body_b = '{make_uop(OP_ADD, 3'd0, 3'd2, SRC_ZERO, DST_Q5, 0, 0, 0, 0, 0),
               make_uop(OP_SUB, 3'd0, 3'd2, SRC_ZERO, DST_Q5, 1, 1, 0, 0, 0),
               make_uop(OP_ADD, SRC_IMM, SRC_IMM, SRC_ZERO, DST_Q4, 0, 0, 0, 0, 16'(pass + 1))};
    if (!program_loaded(72, body_b)) load_program(72, body_b);

    // kernel A
    plan_all_off();
    kernel_first = 70;
    kernel_body = '{make_uop(OP_PASS, 3'd3, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0),
                    make_uop(OP_PASS, 3'd3, SRC_ZERO, SRC_ZERO, DST_Q5, 1, 0, 0, 0, 0)};
    kernel_iterations = N;
    plan_stream(0, resident_read(0, 1, N));
    plan_stream(1, resident_write(4, 0, 1, N));
    plan_stream(2, resident_write(5, 0, 1, N));
    for (int l = 0; l < LANES; l++)
      kernel_plan[l][3] = memory_read(READ_REGION + 40'h40_0000 + 40'(l * 'h1_0000), 2 * N / 8);
    configure_kernel();
    start_kernel();
    u_command.wait_sent();

    // kernel B's descriptors and START while A runs
    for (int l = 0; l < LANES; l++) begin
      ring_write(l, 8 * 2 + REG_CTRL, make_ctrl(MODE_RESIDENT, 1'b0));
      ring_write(l, 8 * 3 + REG_CTRL, make_ctrl(MODE_STRIDED, 1'b1, 5));
    end
    if (!u_command.kernel_running) fail("kernel A ended before kernel B's descriptors were written");
    u_command.push(make_start(72, 74, N));
    kernels_run++;
    while (cmd_irq !== 1'b1) @(posedge clk);
    check_traffic("kernel A before a pending-commit read");

    // kernel B
    kernel_first = 72;
    kernel_body = body_b;
    if (!model.run_kernel(72, 74, N)) fail($sformatf("the model cannot run kernel B: %s", model.failure));
    u_memory.clear_logs();
    finish_kernel("kernel B after pending commits");
  endtask

  // RING
  task automatic test_ring();
    bit [31:0] value;
    u_ring.pass_percent = 95;
    expect_register(TARGET_SPINE, REG_ID, SPINE_ID, "ID");
    expect_register(TARGET_SPINE, REG_STATUS, 0, "STATUS after reset");
    expect_register(TARGET_SPINE, REG_KERNEL_CYCLES, 0, "KERNEL_CYCLES after reset");

    // every descriptor register, read-only registers and addresses without a register
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 64; a++) ring_write(l, a, $urandom());
    for (int a = 0; a < 8; a++) ring_write(TARGET_SPINE, a, $urandom());
    ring_write(TARGET_SPINE, 'h3F, $urandom());
    for (int t = 5; t < 8; t++) ring_write(t, $urandom_range(0, 63), $urandom());
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 64; a++) check_lane_register(l, a, "register map");
    expect_register(TARGET_SPINE, REG_ID, SPINE_ID, "ID after writes");
    expect_register(TARGET_SPINE, REG_STATUS, 0, "STATUS after writes");
    expect_register(TARGET_SPINE, REG_KERNEL_CYCLES, 0, "KERNEL_CYCLES after writes");
    for (int a = 3; a < 64; a++) expect_register(TARGET_SPINE, a, 0, "spine address without a register");
    for (int t = 5; t < 8; t++) begin
      expect_register(t, 0, 0, "target without registers");
      expect_register(t, 'h21, 0, "target without registers");
    end

    // a descriptor written while its stream runs takes effect at the next kernel
    u_ring.pass_percent = 30;
    fill_buffers(READ_REGION);
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_ADD, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0)};
    kernel_iterations = 4000;
    plan_stream(0, resident_read(0, 1, 250, 0, 16));
    plan_stream(1, resident_read(0, 1, 250, 0, 16));
    plan_stream(2, resident_write(4, 0, 1, 4000));
    configure_kernel();
    start_kernel();
    wait_cycles(200);
    expect_register(TARGET_SPINE, REG_STATUS, 32'h1, "STATUS while a kernel runs");
    for (int l = 0; l < LANES; l++) begin
      ring_read(l, REG_LANE_STATUS, value);
      if (value[0] !== 1'b1) fail($sformatf("lane %0d is not busy while the kernel runs", l));
    end
    for (int l = 0; l < LANES; l++) begin
      ring_write(l, 8 * 2 + REG_BASE_LO, 32'h40);
      ring_write(l, 8 * 2 + REG_COUNT0, 100);
      ring_write(l, 8 * 0 + REG_COUNT1, 1);
      ring_write(l, 8 * 1 + REG_COUNT0, 100);
      ring_write(l, 8 * 1 + REG_COUNT1, 1);
    end
    if (!u_command.kernel_running) fail("the kernel ended before its descriptors were rewritten");
    finish_kernel("kernel with descriptors rewritten while it ran");
    plan_stream(0, resident_read(0, 1, 250, 0, 1));
    plan_stream(1, resident_read(0, 1, 100, 0, 1));
    plan_stream(2, resident_write(4, 'h40, 1, 100));
    kernel_iterations = 100;
    start_kernel();
    finish_kernel("kernel with the new descriptors");
    check_counters("ring");
    dump_buffer(2, 3, "ring results");

    // requests during a core reset are refused or lost, and sent again
    fork
      core_reset(64);
      begin
        wait_cycles(20);
        expect_register(TARGET_SPINE, REG_ID, SPINE_ID, "ID during a core reset");
      end
    join
    for (int l = 0; l < LANES; l++) check_lane_register(l, 8 * 2 + REG_BASE_LO, "descriptor after a core reset");
    if (u_ring.refusals + u_ring.losses == 0) fail("no request was refused or lost during the core reset");
    if (u_ring.longest_train < 20)
      fail($sformatf("the longest train of ring words was only %0d", u_ring.longest_train));
  endtask

  // QUEUE-HEAD BYPASS
  task automatic test_bypass();
    fill_buffers(READ_REGION);

    // Q2 and Q3 hold results that the next micro-op reads
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_MUL, 3'd0, 3'd1, SRC_ZERO, 3'd2, 1, 1, 0, 4'd6, 0),
                    make_uop(OP_MAC, 3'd2, SRC_IMM, 3'd2, 3'd3, 1, 0, 0, 4'd2, 16'h0003),
                    make_uop(OP_MAC, 3'd3, 3'd3, SRC_IMM, 3'd2, 1, 0, 0, 4'd10, 16'hFFFB),
                    make_uop(OP_SUB, 3'd2, SRC_IMM, SRC_ZERO, 3'd3, 0, 0, 0, 0, 16'h0100),
                    make_uop(OP_MAC, 3'd3, SRC_IMM, 3'd2, DST_Q4, 1, 0, 1, 4'd1, 16'h0007),
                    make_uop(OP_ADD, SRC_IMM, SRC_ZERO, SRC_ZERO, DST_NONE, 0, 0, 0, 0, 16'h1234)};
    kernel_iterations = 200;
    plan_stream(0, resident_read(0, 1, 200));
    plan_stream(1, resident_read(3, 1, 200));
    plan_stream(2, resident_write(4, 0, 1, 200));
    run_kernel("queue-head bypass");
    check_counters("queue-head bypass");

    // a chain of dependent MACs through Q3, which each reads and writes
    plan_all_off();
    kernel_first = 10;
    kernel_body = '{make_uop(OP_MAC, 3'd0, 3'd1, SRC_ZERO, 3'd3, 1, 1, 0, 4'd8, 0),
                    make_uop(OP_MAC, 3'd3, 3'd3, 3'd3, 3'd3, 1, 0, 0, 4'd12, 0),
                    make_uop(OP_MAC, 3'd3, SRC_IMM, 3'd3, 3'd3, 0, 0, 1, 4'd0, 16'hFFFF),
                    make_uop(OP_MAC, 3'd3, SRC_IMM, SRC_IMM, DST_Q5, 1, 0, 0, 4'd3, 16'h0021)};
    kernel_iterations = 128;
    plan_stream(0, resident_read(7, 1, 128));
    plan_stream(1, resident_read(0, -1, 128));
    plan_stream(3, memory_write(5, next_write_region(1024), 16));
    run_kernel("MAC chain");
    check_counters("MAC chain");

    // addends from Q0 and Q1, a chain through Q2, single-word refills and a negative stride
    plan_all_off();
    kernel_first = 20;
    kernel_body = '{make_uop(OP_MAC, 3'd0, SRC_IMM, 3'd1, 3'd2, 1, 0, 1, 4'd9, 16'h0123),
                    make_uop(OP_MAC, 3'd2, 3'd2, 3'd2, 3'd2, 1, 0, 0, 4'd13, 0),
                    make_uop(OP_MAC, 3'd2, SRC_IMM, 3'd0, DST_Q4, 1, 0, 1, 4'd4, 16'hFF81)};
    kernel_iterations = 96;
    plan_stream(0, resident_read(250, -3, 192));
    plan_stream(1, resident_read(5, 2, 96));
    for (int l = 0; l < LANES; l++) kernel_plan[l][3] = memory_write(4, next_write_region(768), 12);
    run_kernel("addends from Q0 and Q1");
    check_counters("addends from Q0 and Q1");

    // refills that start on an odd word, on both pairs, copied in order to memory
    plan_all_off();
    kernel_first = 30;
    kernel_body = '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0),
                    make_uop(OP_PASS, 3'd1, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0),
                    make_uop(OP_PASS, 3'd2, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 64;
    plan_stream(0, resident_read(1, 1, 64));
    plan_stream(1, resident_read(37, 1, 64));
    plan_stream(2, resident_read(201, 1, 64));
    for (int l = 0; l < LANES; l++) kernel_plan[l][3] = memory_write(4, next_write_region(1536), 24);
    run_kernel("refills from odd words");
    dump_buffer(2, 3, "bypass results");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [63:0] later_body [$];
    u_memory.read_latency_min = 10;
    u_memory.read_latency_max = 30;
    u_memory.write_latency_min = 10;
    u_memory.write_latency_max = 30;
    u_ring.pass_percent = 30;
    fill_buffers(READ_REGION);

    // body kept in the store across the reset
    later_body = '{make_uop(OP_ADD, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0)};
    load_program(10, later_body);

    // a kernel with reads and writes outstanding when the reset comes
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_PASS, 3'd2, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)};
    kernel_iterations = 512;
    for (int l = 0; l < LANES; l++) begin
      kernel_plan[l][2] = memory_read(READ_REGION + 40'(l * 'h1_0000), 64);
      kernel_plan[l][3] = memory_write(4, next_write_region(4096), 64);
    end
    configure_kernel();
    start_kernel();
    wait_cycles(300);
    if (u_memory.ar_log[2].size() == 0 || u_memory.aw_log[3].size() == 0)
      fail("no reads or writes were under way when the reset came");

    // AR and AW stalled, so that their valids are high when the reset comes
    u_memory.ar_ready_percent = 0;
    u_memory.aw_ready_percent = 0;
    wait_cycles(40);
    if (axi_arvalid !== 1'b1 || axi_awvalid !== 1'b1) fail("AR and AW were not both waiting when the reset came");
    fork
      core_reset(64);
      begin
        wait_cycles(20);
        expect_register(TARGET_SPINE, REG_ID, SPINE_ID, "ID across a core reset");
      end
      begin
        @(posedge rst_n);
        u_memory.ar_ready_percent = 100;
        u_memory.aw_ready_percent = 100;
        u_command.push(make_load(20, 1));
        u_command.push(make_uop(OP_MAX, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0));
      end
    join
    model.load(20, '{make_uop(OP_MAX, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0)});
    u_command.wait_sent();

    // every register is cleared
    expect_register(TARGET_SPINE, REG_STATUS, 0, "STATUS after a core reset");
    expect_register(TARGET_SPINE, REG_KERNEL_CYCLES, 0, "KERNEL_CYCLES after a core reset");
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        check_lane_register(l, 8 * s + REG_CTRL, "after a core reset");
        check_lane_register(l, 8 * s + REG_MOVED, "after a core reset");
      end
      check_lane_register(l, REG_RETIRED, "after a core reset");
      check_lane_register(l, REG_LANE_STATUS, "after a core reset");
    end

    // the body loaded in the first cycle after the reset
    plan_all_off();
    kernel_first = 20;
    kernel_body = '{make_uop(OP_MAX, 3'd0, 3'd1, SRC_ZERO, DST_Q4, 1, 1, 0, 0, 0)};
    kernel_iterations = 256;
    plan_stream(0, resident_read(0, 1, 256));
    plan_stream(1, resident_read(0, 1, 256));
    plan_stream(2, resident_write(4, 0, 1, 256));
    run_kernel("kernel loaded right after a core reset");

    // the body loaded before the reset, on buffers kept across it
    plan_all_off();
    kernel_first = 10;
    kernel_body = later_body;
    kernel_iterations = 256;
    plan_stream(0, resident_read(0, 1, 256));
    plan_stream(1, resident_read(0, 1, 256));
    plan_stream(3, memory_write(4, next_write_region(2048), 32));
    run_kernel("kernel stored before a core reset");
    check_counters("after a core reset");
    dump_buffer(2, 3, "results after a core reset");
    write_longer_than_output();
  endtask

  // A write stream of 32 words behind a body of 24 words keeps END waiting until a reset.
  task automatic write_longer_than_output();
    plan_all_off();
    kernel_first = 80;
    for (int k = 0; k < 24; k++)
      kernel_body.push_back(make_uop(OP_ADD, SRC_IMM, SRC_ZERO, SRC_ZERO, DST_Q4, 0, 0, 0, 0, 16'(k * 'h111)));
    kernel_iterations = 1;
    for (int l = 0; l < LANES; l++) kernel_plan[l][2] = memory_write(4, next_write_region(256), 4);
    configure_kernel();
    if (model.run_kernel(80, 103, 1)) fail("the model completes a kernel whose write stream is longer than its output");
    u_memory.clear_logs();
    u_command.push(make_start(80, 103, 1));
    kernels_run++;
    u_command.wait_sent();
    for (int k = 0; k < 1200 && cmd_irq !== 1'b1; k++) wait_cycles(1);
    if (cmd_irq !== 1'b0) fail("cmd_irq rose for a kernel whose write stream is longer than its output");
    expect_register(TARGET_SPINE, REG_STATUS, 32'h1, "STATUS of a kernel waiting for ever");
    for (int l = 0; l < LANES; l++)
      if (u_memory.aw_log[4 * l + 2].size() > 3)
        fail($sformatf("lane %0d wrote %0d lines from 3 lines of output", l, u_memory.aw_log[4 * l + 2].size()));
    core_reset(64);
    expect_register(TARGET_SPINE, REG_STATUS, 32'h0, "STATUS after the reset of a waiting kernel");
  endtask

  // RING RESET
  // Starts a read at the first ring edge after the given reset rises.
  task automatic access_after(input bit ring);
    bit [31:0] value;
    if (ring) @(posedge rst_ring_n);
    else @(posedge rst_n);
    @(posedge clk_ring);
    ring_read(TARGET_SPINE, REG_ID, value);
    if (value !== SPINE_ID) fail($sformatf("ID reads 0x%08h after a reset", value));
  endtask

  task automatic test_ring_reset();
    longint latency;
    u_ring.pass_percent = 60;
    fill_buffers(READ_REGION);

    // a ring reset while a kernel runs and accesses are under way
    plan_all_off();
    kernel_first = 0;
    kernel_body = '{make_uop(OP_MAC, 3'd0, 3'd1, SRC_IMM, DST_Q4, 1, 1, 0, 4'd4, 16'h0100)};
    kernel_iterations = 1500;
    plan_stream(0, resident_read(0, 1, 250, 0, 6));
    plan_stream(1, resident_read(0, 1, 250, 0, 6));
    plan_stream(2, resident_write(4, 0, 1, 1500));
    configure_kernel();
    start_kernel();
    fork
      begin
        wait_cycles(300);
        ring_reset(8);
        if (!u_command.kernel_running) fail("the kernel ended before the ring reset");
      end
      for (int k = 0; k < 3; k++) check_lane_register(k, 8 * 2 + REG_CTRL, "before a ring reset");
      access_after(1);
    join
    finish_kernel("kernel across a ring reset");
    for (int l = 0; l < LANES; l++)
      for (int r = 0; r < 7; r++) check_lane_register(l, 8 * 2 + r, "descriptor after a ring reset");
    dump_buffer(2, 3, "results across a ring reset");

    // both resets together
    fork
      both_resets();
      access_after(0);
      access_after(1);
      begin
        @(posedge rst_n);
        u_command.push(make_load(50, 1));
        u_command.push(make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0));
      end
    join
    model.load(50, '{make_uop(OP_PASS, 3'd0, SRC_ZERO, SRC_ZERO, DST_Q4, 1, 0, 0, 0, 0)});
    u_command.wait_sent();
    for (int l = 0; l < LANES; l++) check_lane_register(l, 8 * 2 + REG_BASE_LO, "after both resets");

    // resets at each cycle of a ring write, in steps of one ring cycle plus a shifting clk phase,
    // on an otherwise idle ring so that the request and its response each meet some reset
    u_ring.pass_percent = 0;
    begin
      longint first = u_ring.ring_cycle;
      ring_write(0, REG_BASE_LO, 32'h11);
      latency = u_ring.ring_cycle - first;
    end
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k <= latency + 2; k++) begin
        bit [31:0] data;
        bit [31:0] value = 32'h8000_0000 + 32'h100 * kind + k;
        longint reset_cycle;
        bit core = (kind != 0);
        fork
          u_ring.access(1'b1, 0, REG_BASE_LO, value, data);
          begin
            repeat (k) @(posedge clk_ring);
            repeat (k % 9) @(posedge clk);
            reset_cycle = u_ring.ring_cycle;
            case (kind)
              0: ring_reset(8);
              1: core_reset(64);
              default: both_resets();
            endcase
          end
        join

        // A write answered before the core reset was cleared by it, one answered well after was
        // sent again after the reset, and one answered while the reset passed the synchronizers
        // may have gone either way.
        begin
          bit [31:0] readback;
          longint answered = u_ring.response_cycle;
          ring_read(0, REG_BASE_LO, readback);
          if (!core || answered > reset_cycle + 6) begin
            if (readback !== value)
              fail($sformatf("BASE_LO reads 0x%0h after a write of 0x%0h with a reset %0d ring cycles in",
                             readback, value, k));
          end else if (answered <= reset_cycle) begin
            if (readback !== 0)
              fail($sformatf("BASE_LO reads 0x%0h, the core reset %0d ring cycles into the write should clear it",
                             readback, k));
          end else if (readback !== 0 && readback !== value) begin
            fail($sformatf("BASE_LO reads 0x%0h after a write of 0x%0h and a core reset", readback, value));
          end
          model.write_register(0, REG_BASE_LO, readback);
        end
      end
    $display("%s: a ring write takes %0d ring cycles", test_name, latency);
    ring_reset_in_train();

    // every word of a frame met by a ring reset on both sides of the node
    $display("%s: ring resets began on %0d idle cycles, %0d headers and %0d data words, ended on %0d, %0d and %0d",
             test_name, u_ring.reset_on[0], u_ring.reset_on[1], u_ring.reset_on[2], u_ring.release_on[0],
             u_ring.release_on[1], u_ring.release_on[2]);
    $display("%s: ring resets cut %0d responses, %0d requests and %0d passing frames after the header", test_name,
             u_ring.cut_responses, u_ring.cut_requests, u_ring.cut_passing);
    $display("%s: ring resets came right after %0d whole responses and %0d whole passing frames, %0d late responses",
             test_name, u_ring.whole_responses, u_ring.whole_passing, u_ring.late_responses);
    if (u_ring.reset_on[1] == 0 || u_ring.reset_on[2] == 0)
      fail("the ring resets did not begin on both a header and a data word at ring_in");
    if (u_ring.release_on[1] == 0 || u_ring.release_on[2] == 0)
      fail("the ring resets did not end on both a header and a data word at ring_in");
    if (u_ring.cut_responses == 0 || u_ring.whole_responses == 0)
      fail("the ring resets did not come both after the header and after the data word of a response");
    if (u_ring.cut_passing == 0 || u_ring.whole_passing == 0)
      fail("the ring resets did not come both after the header and after the data word of a passing frame");
  endtask

  // Ring resets that start and end at each word of a train of passing frames, with the frames on
  // both sides of the node. Frames start at cycles 0 to 28 of every 32, the header at even cycles.
  task automatic ring_reset_in_train();
    u_ring.pass_percent = 100;
    for (int k = 0; k < 8; k++) begin
      bit [31:0] value = 32'h4000_0000 + k;
      do begin
        @(posedge clk_ring);
        #1;
      end while (u_ring.ring_cycle % 32 != 4 + k % 4);
      ring_reset(8);
      ring_write(0, REG_BASE_LO, value);
      expect_register(0, REG_BASE_LO, value, "BASE_LO after a ring reset in a train of frames");
    end
    u_ring.pass_percent = 0;
  endtask

  // RANDOM KERNELS
  function automatic bit buffer_fully_known(int l, int s);
    for (int w = 0; w < BUFFER_WORDS; w++)
      if (!model.buffer_known[l][s][w]) return 0;
    return 1;
  endfunction

  function automatic descriptor_t random_read(int l, int s, int length);
    if (buffer_fully_known(l, s) && $urandom_range(0, 99) < 60) begin
      int rows = (length % 2 == 0 && $urandom_range(0, 1)) ? 2 : 1;
      int strides [6] = '{1, 1, 2, 3, -1, 5};
      return resident_read($urandom_range(0, 255), strides[$urandom_range(0, 5)], length / rows,
                           $urandom_range(0, 128) - 64, rows);
    end
    begin
      int lines = (length + 7) / 8;
      int rows = (lines % 2 == 0 && $urandom_range(0, 1)) ? 2 : 1;
      return memory_read(READ_REGION + 40'($urandom_range(0, 'h3_FFFF) * 64), lines / rows,
                         32'(64 * (lines / rows + $urandom_range(0, 4))), rows);
    end
  endfunction

  function automatic descriptor_t random_write(int out_queue, int length);
    if ($urandom_range(0, 1)) begin
      int rows = (length % 2 == 0 && $urandom_range(0, 1)) ? 2 : 1;
      int strides [3] = '{1, 3, -1};
      return resident_write(out_queue, $urandom_range(0, 255), strides[$urandom_range(0, 2)], length / rows,
                            $urandom_range(0, 128) - 64, rows);
    end
    begin
      int lines = length / 8;
      int rows = (lines % 2 == 0 && $urandom_range(0, 1)) ? 2 : 1;
      int pitch = 64 * (lines / rows + $urandom_range(0, 3));
      return memory_write(out_queue, next_write_region(pitch * rows), lines / rows, 32'(pitch), rows);
    end
  endfunction

  // Builds a kernel that is valid by construction: every read stream's queue is popped once an
  // iteration, every temporary queue is written and popped within an iteration, and each write
  // stream takes exactly what its output queue receives.
  task automatic random_kernel();
    int order [4] = '{0, 1, 2, 3};
    int read_streams [$];
    int write_streams [$];
    int index_stream = -1;
    int indirect_stream = -1;
    int next = 0;
    int out_queues [$];
    int writes_per_iteration [6];
    bit pending [4];
    bit holding [4];
    bit temp [4];
    int operations = $urandom_range(1, 5);

    order.shuffle();
    plan_all_off();
    kernel_first = $urandom_range(0, 127);
    kernel_iterations = 8 * $urandom_range(2, 24);
    if ($urandom_range(0, 3) == 0) begin
      indirect_stream = order[next++];
      index_stream = order[next++];
      read_streams.push_back(indirect_stream);
    end else begin
      repeat ($urandom_range(1, 2)) read_streams.push_back(order[next++]);
    end
    repeat ($urandom_range(1, 4 - next)) write_streams.push_back(order[next++]);
    if (write_streams.size() > 2) write_streams = write_streams[0:1];
    if (write_streams.size() == 2) out_queues = '{4, 5};
    else out_queues = '{$urandom_range(4, 5)};
    for (int q = 0; q < 4; q++) begin
      pending[q] = 0;
      holding[q] = 0;
      temp[q] = (q != index_stream);
    end
    foreach (read_streams[k]) begin
      pending[read_streams[k]] = 1;
      temp[read_streams[k]] = 0;
    end
    for (int q = 0; q < 6; q++) writes_per_iteration[q] = 0;

    // body
    for (int n = 0; n < 16; n++) begin
      bit [3:0] op = 4'($urandom_range(1, 7));
      bit [2:0] source [3];
      bit [2:0] dst;
      bit pop [3];
      int queues [$];
      int free [$];
      bit flush = (n >= operations);
      for (int q = 0; q < 4; q++) if (pending[q] || holding[q]) queues.push_back(q);
      if (flush && queues.size() == 0) break;
      for (int k = 0; k < 3; k++) begin
        int pick = $urandom_range(0, 9);
        if (queues.size() > 0 && (pick < 6 || (flush && k == 0)))
          source[k] = 3'(queues[$urandom_range(0, queues.size() - 1)]);
        else
          source[k] = (pick < 8) ? SRC_IMM : SRC_ZERO;
        pop[k] = 0;
      end
      if (op == OP_PASS) source[1] = SRC_ZERO;
      if (op != OP_MAC) source[2] = SRC_ZERO;
      for (int k = 0; k < 3; k++)
        if (source[k] < 4 && (flush || $urandom_range(0, 1))) pop[k] = 1;

      // the destination is chosen before the pops free a temporary queue
      for (int q = 0; q < 4; q++) if (temp[q] && !holding[q]) free.push_back(q);
      begin
        int pick = $urandom_range(0, 99);
        if (free.size() > 0 && pick < 35 && !flush) dst = 3'(free[$urandom_range(0, free.size() - 1)]);
        else if (pick < 90) dst = 3'(out_queues[$urandom_range(0, out_queues.size() - 1)]);
        else dst = DST_NONE;
      end
      for (int k = 0; k < 3; k++)
        if (pop[k]) begin
          pending[source[k]] = 0;
          holding[source[k]] = 0;
        end
      if (dst < 4) holding[dst] = 1;
      if (dst == 4 || dst == 5) writes_per_iteration[dst]++;
      kernel_body.push_back(make_uop(op, source[0], source[1], source[2], dst, pop[0], pop[1], pop[2],
                                     4'($urandom()), 16'($urandom())));
    end
    foreach (out_queues[k])
      if (writes_per_iteration[out_queues[k]] == 0) begin
        kernel_body.push_back(make_uop(OP_ADD, SRC_IMM, SRC_IMM, SRC_ZERO, 3'(out_queues[k]), 0, 0, 0, 0,
                                       16'($urandom())));
        writes_per_iteration[out_queues[k]]++;
      end

    // streams
    for (int l = 0; l < LANES; l++) begin
      foreach (read_streams[k])
        if (read_streams[k] != indirect_stream)
          kernel_plan[l][read_streams[k]] = random_read(l, read_streams[k], kernel_iterations);
      if (indirect_stream >= 0) begin
        int lines = kernel_iterations / 8;
        kernel_plan[l][indirect_stream] = indirect_read(READ_REGION + 40'($urandom_range(0, 'hFFFF) * 64),
                                                        $urandom_range(0, 12), index_stream, lines);
        kernel_plan[l][index_stream] = random_read(l, index_stream, (lines + 3) / 4);
      end
      foreach (write_streams[k])
        kernel_plan[l][write_streams[k]] =
          random_write(out_queues[k], writes_per_iteration[out_queues[k]] * kernel_iterations);
    end
    $display("%s: %0d micro-ops from %0d, %0d iterations, lane 0 stream controls %03h %03h %03h %03h", test_name,
             kernel_body.size(), kernel_first, kernel_iterations, kernel_plan[0][0].ctrl, kernel_plan[0][1].ctrl,
             kernel_plan[0][2].ctrl, kernel_plan[0][3].ctrl);
  endtask

  task automatic test_random(input int count, input bit with_resets);
    u_memory.ar_ready_percent = $urandom_range(50, 100);
    u_memory.aw_ready_percent = $urandom_range(50, 100);
    u_memory.w_ready_percent = $urandom_range(50, 100);
    u_memory.read_latency_min = $urandom_range(1, 10);
    u_memory.read_latency_max = u_memory.read_latency_min + $urandom_range(0, 30);
    u_memory.write_latency_min = $urandom_range(1, 10);
    u_memory.write_latency_max = u_memory.write_latency_min + $urandom_range(0, 30);
    u_memory.interleave = 1'($urandom());
    u_memory.r_gap_percent = $urandom_range(0, 20);
    u_command.gap_percent = $urandom_range(0, 50);
    u_ring.pass_percent = $urandom_range(0, 60);
    fill_buffers(READ_REGION + 40'($urandom_range(0, 255) * 'h10_0000));
    for (int k = 0; k < count; k++) begin
      random_kernel();
      run_kernel($sformatf("random kernel %0d", k));
      if (k % 3 == 2) check_counters($sformatf("random kernel %0d", k));
      if (with_resets && k == 1) begin
        fork
          ring_reset(8);
          access_after(1);
        join
        fork
          core_reset(64);
          access_after(0);
        join
      end
    end
    dump_buffer(0, 3, "random results in buffer 0");
    dump_buffer(1, 3, "random results in buffer 1");
    dump_buffer(2, 3, "random results in buffer 2");
  endtask
