  // BACK-TO-BACK FILLS AGAINST REFILL
  // S0 and S2 share pair 0, so every fill beat meets the refills of Q0 and the drains of S2.
  task automatic test_fill_against_refill();
    bit [63:0] body [$] = '{pass_uop(0, DST_Q4)};
    u_fabric.read_latency = 8;
    set_streams(memory_read(READ_REGION, 8), off_stream(), memory_write(4, next_write_region(8), 8), off_stream());
    run_kernel(body, 64, "fill_against_refill");
    $display("%s: %0d read beats, longest run of back-to-back beats %0d", test_name, u_fabric.read_beats,
             u_fabric.longest_beat_run);
    if (u_fabric.read_beats != 32) fail($sformatf("%0d read beats sent, 32 were wanted", u_fabric.read_beats));
    if (u_fabric.longest_beat_run < 32)
      fail($sformatf("the fills were not back to back: the longest run was %0d beats", u_fabric.longest_beat_run));
  endtask

  // RESERVATION WITH A STALLED KERNEL
  // MOVED is read in every free cycle. A read at pin cycle c returns at c + 3 the count of cycle
  // c + 1, which is compared with the requests at the pins by that cycle.
  task automatic test_reservation();
    bit [63:0] body [$] = '{pass_uop(0, DST_Q4)};
    int done_before = done_cycle.size();
    int worst = -1000;
    longint worst_cycle = 0;
    u_fabric.read_latency = 1;
    u_fabric.write_credits_held = 1'b1;
    set_streams(memory_read(READ_REGION, 40), off_stream(), memory_write(4, next_write_region(40), 40),
                off_stream());
    u_fabric.clear_logs();
    wait_registers_written();
    void'(model_kernel(body, 320));
    moved_samples.delete();
    moved_poll = 0;
    push_kernel(body, 320);

    wait_stalled(64, 5000, "reservation");
    $display("%s: stalled at cycle %0d after %0d write beats and %0d read lines", test_name, cycle,
             u_fabric.write_beats, u_fabric.ar_log[0].size());
    if (u_fabric.write_beats != 8)
      fail($sformatf("%0d write beats before the stall, the lane's eight credits were wanted", u_fabric.write_beats));
    u_fabric.write_credits_held = 1'b0;

    wait_done(done_before + 1, 20000, "reservation");
    moved_poll = -1;
    wait_cycles(8);

    foreach (moved_samples[k]) begin
      int requested = 0;
      int ahead;
      for (int n = 0; n < u_fabric.ar_cycle[0].size(); n++)
        if (u_fabric.ar_cycle[0][n] <= moved_samples[k].pin_cycle - 2) requested++;
      ahead = 8 * requested - int'(moved_samples[k].value[15:0]);
      if (ahead > worst) begin
        worst = ahead;
        worst_cycle = moved_samples[k].pin_cycle;
      end
    end
    $display("%s: %0d MOVED samples, at most %0d words requested ahead of MOVED (cycle %0d), limit 256",
             test_name, moved_samples.size(), worst, worst_cycle);
    if (moved_samples.size() < 200) fail($sformatf("only %0d MOVED samples", moved_samples.size()));
    if (worst > 256)
      fail($sformatf("8 x read requests of S0 exceeded 256 plus MOVED by %0d words at cycle %0d", worst - 256,
                     worst_cycle));
    if (worst < 248) fail($sformatf("the buffer never filled: at most %0d words requested ahead", worst));
    check_traffic("reservation");
    check_counters("reservation");
  endtask

  // WRITE STREAM LONGER THAN THE OUTPUT
  // Three complete lines leave, and END waits for the fourth line's words for ever.
  task automatic test_short_write();
    bit [63:0] body [$];
    longint last_sent;
    int done_before = done_cycle.size();
    for (int i = 0; i < 24; i++) body.push_back(immediate_uop(DST_Q4, 16'h5A00 + 16'(i)));
    set_streams(off_stream(), off_stream(), memory_write(4, next_write_region(4), 4), off_stream());
    u_fabric.clear_logs();
    wait_registers_written();
    if (model_kernel(body, 1, 1'b1)) fail("the model finishes a kernel whose write stream is longer than its output");
    push_kernel(body, 1);
    wait_uops_sent();
    last_sent = uop_pin_cycle[uop_pin_cycle.size() - 1];
    while (cycle < last_sent + 1000) @(posedge clk);
    if (done_cycle.size() != done_before)
      fail($sformatf("uop_done at cycle %0d, %0d cycles after the last micro-op", done_cycle[done_before],
                     done_cycle[done_before] - last_sent));
    else
      $display("%s: uop_done low for %0d cycles after END", test_name, cycle - last_sent);
    check_traffic("short_write", 3);
  endtask

  // RESIDENT READ AFTER A PENDING COMMIT
  // Kernel A writes S1 (pair 1) from Q4 and S2 (pair 0) from Q5 while back-to-back S3 fills hold
  // pair 1. Kernel B follows at once and reads the last words of S2. The last two micro-ops of A
  // are held back so that its last result comes 0 to 8 cycles after the last S3 beat, which is in
  // the fill register one cycle after the pins. A result stands in the result register seven
  // edges after its micro-op is at the pins.
  function automatic bit [63:0] commit_race_old(int k, int read_base, bit with_s0, bit [63:0] old_words [16]);
    bit [63:0] word = old_words[read_base + k % 2];
    if (with_s0) return execute_uop(OP_ADD, model.buffer[0][0][k], word, 64'h0, 0);
    return word;
  endfunction

  task automatic test_commit_race(input string name, input int words, input int read_base, input bit with_s0);
    bit [63:0] setup [$];
    bit [63:0] dump [$];
    int old_reads = 0;
    string old_offsets = "";
    int rows = with_s0 ? 8 : 4;
    int b_lines = with_s0 ? 2 : 1;
    int longest = 0;

    // known words in S1, S2 and, for B's second stream, S0
    for (int i = 0; i < 16; i++) begin
      setup.push_back(immediate_uop(DST_Q4, 16'h1100 + 16'(i)));
      setup.push_back(immediate_uop(DST_Q5, 16'h2200 + 16'(i)));
    end
    set_streams(off_stream(), resident_write(4, 0, 1, 16), resident_write(5, 0, 1, 16), off_stream());
    run_kernel(setup, 1, "setup");
    if (with_s0) begin
      setup.delete();
      for (int i = 0; i < 16; i++) setup.push_back(immediate_uop(DST_Q4, 16'h3300 + 16'(7 * i)));
      set_streams(resident_write(4, 0, 1, 16), off_stream(), off_stream(), off_stream());
      run_kernel(setup, 1, "setup of S0");
    end

    for (int rep = 0; rep <= 8; rep++) begin
      bit [63:0] body_a [$];
      bit [63:0] body_b [$];
      bit [63:0] old_words [16];
      bit [39:0] b_region = next_write_region(b_lines);
      bit [39:0] s3_region = READ_REGION + 40'(rep * 'h1000);
      longint begin_a;
      longint begin_b;
      longint start;
      longint last_beat;
      longint target;
      longint last_uop;
      int done_before = done_cycle.size();
      bit saw_old = 1'b0;
      string what = $sformatf("%s %0d", name, rep);

      for (int i = 0; i < words; i++) begin
        body_a.push_back(immediate_uop(DST_Q4, 16'h4000 + 16'(rep * 'h100 + i)));
        body_a.push_back(immediate_uop(DST_Q5, 16'h6000 + 16'(rep * 'h100 + i)));
      end
      if (with_s0) body_b.push_back(add_uop(0, 2, DST_Q4));
      else body_b.push_back(pass_uop(2, DST_Q4));

      // kernel A, with all but its last two micro-ops
      set_streams(off_stream(), resident_write(4, 0, 1, words), resident_write(5, 0, 1, words),
                  memory_read(s3_region, 4));
      u_fabric.clear_logs();
      u_fabric.hold_reads(3);
      wait_registers_written();
      for (int w = 0; w < 16; w++) old_words[w] = model.buffer[0][2][w];
      void'(model_kernel(body_a, 1));
      begin_a = next_uop_number();
      push_uop(BEGIN_UOP);
      for (int k = 0; k < body_a.size() - 2; k++) push_uop(body_a[k]);

      // kernel B's descriptors once A has begun
      wait_decoded(begin_a);
      wait_cycles(2);
      if (with_s0)
        set_streams(resident_read(0, 1, 16), off_stream(), resident_read(read_base, 1, 2, 0, rows),
                    memory_write(4, b_region, b_lines));
      else
        set_streams(memory_write(4, b_region, b_lines), off_stream(), resident_read(read_base, 1, 2, 0, rows),
                    off_stream());
      wait_registers_written();
      void'(model_kernel(body_b, 2 * rows));

      // S3's beats back to back, then A's last two micro-ops, END, and B at once
      while (u_fabric.ar_log[3].size() < 4 || uop_queue.size() > 0) @(posedge clk);
      start = cycle + 2;
      last_beat = start + 16;
      target = last_beat - 6 + rep;
      u_fabric.release_reads(3, start);
      push_uop(body_a[body_a.size() - 2], target - 2);
      push_uop(body_a[body_a.size() - 1], target - 1);
      push_uop(END_UOP);
      begin_b = next_uop_number();
      push_kernel(body_b, 2 * rows);
      wait_done(done_before + 2, 4000, what);
      if (done_cycle.size() < done_before + 2) return;
      last_uop = uop_pin_cycle[begin_b - 2];
      if (u_fabric.beat_cycle[3].size() != 16)
        fail($sformatf("%s: %0d S3 beats, 16 were wanted", what, u_fabric.beat_cycle[3].size()));
      else if (u_fabric.beat_cycle[3][15] != last_beat)
        fail($sformatf("%s: the last S3 beat was at cycle %0d, not %0d", what, u_fabric.beat_cycle[3][15], last_beat));
      if (last_uop != target)
        $display("%s: A's last micro-op left at cycle %0d, planned %0d", what, last_uop, target);
      if (with_s0) begin
        longint taken = done_cycle[done_before + 1] - uop_pin_cycle[begin_b];
        if (taken > longest) longest = int'(taken);
        if (taken > 300) fail($sformatf("%s: kernel B took %0d cycles from BEGIN to uop_done, limit 300", what, taken));
      end

      // B's words: the new word, or until the late change the old one
      for (int k = 0; k < 8 * b_lines; k++) begin
        bit [36:0] word = b_region[39:3] + 37'(k);
        bit [63:0] seen = u_fabric.peek(word);
        bit [63:0] fresh = model.read_memory(word);
        bit [63:0] stale = commit_race_old(k, read_base, with_s0, old_words);
        if (seen === fresh) continue;
        if (seen === stale) saw_old = 1'b1;
        else fail($sformatf("%s: B's word %0d is 0x%016h, new 0x%016h, old 0x%016h", what, k, seen, fresh, stale));
      end
      if (saw_old) begin
        old_reads++;
        old_offsets = {old_offsets, $sformatf(" %0d", rep)};
      end
      if (u_fabric.ar_log[3].size() != 4) fail($sformatf("%s: S3 read %0d lines, not 4", what, u_fabric.ar_log[3].size()));
      for (int n = 0; n < u_fabric.ar_log[3].size(); n++)
        if (u_fabric.ar_log[3][n] != s3_region[39:6] + 34'(n))
          fail($sformatf("%s: S3 line %0d read at 0x%0h", what, n, {u_fabric.ar_log[3][n], 6'h0}));
      for (int s = 0; s < STREAMS; s++)
        if (model.is_memory_write(0, s) && u_fabric.aw_log[s].size() != b_lines)
          fail($sformatf("%s: stream %0d wrote %0d lines, not %0d", what, s, u_fabric.aw_log[s].size(), b_lines));
      check_counters(what);
    end

    // read back S1 and S2
    dump = '{pass_uop(1, DST_Q4), pass_uop(2, DST_Q5)};
    set_streams(memory_write(4, next_write_region(2), 2), resident_read(0, 1, 16), resident_read(0, 1, 16),
                memory_write(5, next_write_region(2), 2));
    run_kernel(dump, 16, "read back S1 and S2");
    if (with_s0) $display("%s: kernel B took at most %0d cycles from BEGIN to uop_done", name, longest);
    if (old_reads > 0) $display("%s: %0d of 9 reads returned the old word, at offsets%s", name, old_reads, old_offsets);
    else $display("%s: 0 of 9 reads returned the old word", name);
  endtask

  // COMMITS WAITING FOR DRAINED ENTRIES
  // 320 words pass from a resident S0 to a memory S2 of 256 words, so commits must wait for drains.
  // S0's rows start 65 words apart, so that a word committed over an undrained one differs from it.
  task automatic test_commits_wait_drain();
    bit [63:0] setup [$] = '{pass_uop(1, DST_Q4)};
    bit [63:0] body [$] = '{pass_uop(0, DST_Q4)};
    int done_before;
    set_streams(resident_write(4, 0, 1, 256), memory_read(READ_REGION + 40'h4_0000, 32), off_stream(), off_stream());
    run_kernel(setup, 256, "setup of S0");

    done_before = done_cycle.size();
    u_fabric.write_credits_held = 1'b1;
    set_streams(resident_read(0, 1, 64, 65, 5), off_stream(), memory_write(4, next_write_region(40), 40), off_stream());
    u_fabric.clear_logs();
    wait_registers_written();
    void'(model_kernel(body, 320));
    push_kernel(body, 320);

    wait_stalled(64, 5000, "commits_wait_drain");
    $display("%s: stalled at cycle %0d after %0d write beats", test_name, cycle, u_fabric.write_beats);
    if (u_fabric.write_beats != 8)
      fail($sformatf("%0d write beats before the stall, the lane's eight credits were wanted", u_fabric.write_beats));
    u_fabric.write_credit_period = 4;
    u_fabric.write_credits_held = 1'b0;

    wait_done(done_before + 1, 20000, "commits_wait_drain");
    check_traffic("commits_wait_drain");
    check_counters("commits_wait_drain");
  endtask
