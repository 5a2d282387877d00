diff -ru a/tb/lane/dsc_lane_hold_tb.sv b/tb/lane/dsc_lane_hold_tb.sv
--- /dev/null
+++ b/tb/lane/dsc_lane_hold_tb.sv
@@ -0,0 +1,66 @@
+`timescale 1ns/1ps
+module dsc_lane_hold_tb;
+
+  dsc_lane_tb u_bench ();
+
+  // END WITH COMMITS PENDING
+  // END waits for an empty commit table, so at the ports no read ever meets a pending commit. With
+  // the table's empty flag forced, END retires behind kernel A's last commits and B's first reads
+  // meet them, which is what the read-after-write hold is for.
+  initial force u_bench.dut.commit_empty = 1'b1;
+
+  // ORDER OF READS AND COMMITS
+  // A read whose rows hold a pending commit may be made only once that commit has left the table,
+  // in the cycle after the commit is written. The refill rows are those of the enabled macros.
+  int met_cycles;
+  int early_reads;
+
+  function automatic bit pending_on(int buffer, int row);
+    for (int i = 0; i < 8; i++)
+      if (u_bench.dut.u_commit.pend_valid[i] && u_bench.dut.u_commit.pend_buffer[i] == 2'(buffer)
+          && u_bench.dut.u_commit.pend_word[i][7:1] == 7'(row))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit refill_meets(int s);
+    return (u_bench.dut.refill_even_enable[s] && pending_on(s, int'(u_bench.dut.refill_even_row[s])))
+        || (u_bench.dut.refill_odd_enable[s] && pending_on(s, int'(u_bench.dut.refill_odd_row[s])));
+  endfunction
+
+  function automatic void early(string what);
+    early_reads++;
+    u_bench.errors++;
+    if (early_reads <= 8)
+      $display("BENCH FAIL %0t read_after_write: %s made while a commit to its row was pending", $realtime, what);
+  endfunction
+
+  always @(posedge u_bench.clk) begin
+    if (u_bench.rst_n && u_bench.dut.reset_n) begin
+      int drain_buffer = int'({u_bench.dut.drain_half, u_bench.dut.drain_pair});
+      bit drain_meets = pending_on(drain_buffer, int'(u_bench.dut.drain_row));
+      for (int s = 0; s < 4; s++) begin
+        if (u_bench.dut.refill_request[s] && refill_meets(s)) met_cycles++;
+        if (u_bench.dut.read_grant[s] && refill_meets(s))
+          early($sformatf("refill of S%0d at cycle %0d", s, u_bench.cycle));
+      end
+      if (u_bench.dut.drain_request && drain_meets) met_cycles++;
+      if (u_bench.dut.read_grant[4] && drain_meets)
+        early($sformatf("drain of buffer %0d row %0d at cycle %0d", drain_buffer, u_bench.dut.drain_row, u_bench.cycle));
+    end
+  end
+
+  // The summary comes before the bench's verdict.
+  initial begin
+    met_cycles = 0;
+    early_reads = 0;
+    wait (u_bench.tests_finished);
+    $display("read_after_write: %0d cycles in which a read met a pending commit on its rows, %0d reads made too early",
+             met_cycles, early_reads);
+    if (met_cycles == 0) begin
+      u_bench.errors++;
+      $display("BENCH FAIL read_after_write: no read met a pending commit, so the hold was not tested");
+    end
+  end
+
+endmodule
diff -ru a/tb/lane/dsc_lane_tb.sv b/tb/lane/dsc_lane_tb.sv
--- a/tb/lane/dsc_lane_tb.sv
+++ b/tb/lane/dsc_lane_tb.sv
@@ -97,6 +97,7 @@
   real      period_ns;
   longint   watchdog_ns;
   int       kernels_run;
+  bit       tests_finished;                        // the test has returned, the verdict follows
 
   localparam bit [39:0] READ_REGION  = 40'h10_0000_0000;
   localparam bit [39:0] WRITE_REGION = 40'h30_0000_0000;
@@ -469,6 +470,7 @@
     errors = 0;
     cycle = 0;
     kernels_run = 0;
+    tests_finished = 1'b0;
     moved_poll = -1;
     write_cursor = WRITE_REGION;
     rst_n = 1'b0;
@@ -487,8 +489,10 @@
       "odd_neighbor":          test_commit_race("odd_neighbor", 10, 8, 1'b0);
       "reads_against_commits": test_commit_race("reads_against_commits", 11, 9, 1'b1);
       "commits_wait_drain":    test_commits_wait_drain();
+      "read_after_write":      test_read_after_write();
       default:                 fail($sformatf("no test named %s", test_name));
     endcase
+    tests_finished = 1'b1;
 
     // every credit back and the fabric idle, except where the lane must hang
     wait_cycles(20);
diff -ru a/tb/lane/dsc_lane_tb_tests.svh b/tb/lane/dsc_lane_tb_tests.svh
--- a/tb/lane/dsc_lane_tb_tests.svh
+++ b/tb/lane/dsc_lane_tb_tests.svh
@@ -195,15 +195,19 @@
         if (taken > 300) fail($sformatf("%s: kernel B took %0d cycles from BEGIN to uop_done, limit 300", what, taken));
       end
 
-      // B's words: the new word, or until the late change the old one
+      // B's words: since the late change only the new word
       for (int k = 0; k < 8 * b_lines; k++) begin
         bit [36:0] word = b_region[39:3] + 37'(k);
         bit [63:0] seen = u_fabric.peek(word);
         bit [63:0] fresh = model.read_memory(word);
         bit [63:0] stale = commit_race_old(k, read_base, with_s0, old_words);
         if (seen === fresh) continue;
-        if (seen === stale) saw_old = 1'b1;
-        else fail($sformatf("%s: B's word %0d is 0x%016h, new 0x%016h, old 0x%016h", what, k, seen, fresh, stale));
+        if (seen === stale) begin
+          saw_old = 1'b1;
+          fail($sformatf("%s: B's word %0d is the old word 0x%016h, not the new 0x%016h", what, k, seen, fresh));
+        end else begin
+          fail($sformatf("%s: B's word %0d is 0x%016h, new 0x%016h, old 0x%016h", what, k, seen, fresh, stale));
+        end
       end
       if (saw_old) begin
         old_reads++;
@@ -229,6 +233,15 @@
     else $display("%s: 0 of 9 reads returned the old word", name);
   endtask
 
+  // READ AFTER WRITE
+  // The commit races with both row cases and with pair 0 busy. Run at the ports, B never meets a
+  // pending commit. The late change's own bench lets END retire before the table is empty.
+  task automatic test_read_after_write();
+    test_commit_race("read_after_write two rows", 11, 9, 1'b0);
+    test_commit_race("read_after_write one row", 10, 8, 1'b0);
+    test_commit_race("read_after_write pair busy", 11, 9, 1'b1);
+  endtask
+
   // COMMITS WAITING FOR DRAINED ENTRIES
   // 320 words pass from a resident S0 to a memory S2 of 256 words, so commits must wait for drains.
   // S0's rows start 65 words apart, so that a word committed over an undrained one differs from it.
