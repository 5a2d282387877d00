diff -ru a/rtl/lane/dsc_lane.sv b/rtl/lane/dsc_lane.sv
--- a/rtl/lane/dsc_lane.sv
+++ b/rtl/lane/dsc_lane.sv
@@ -281,6 +281,10 @@
   logic [3:0]       landing;
   logic [3:0][1:0]  landing_count;
   logic [3:0]       landing_first_odd;
+  logic [3:0]       read_memory;
+  logic [3:0][7:0]  read_next_word;
+  logic [3:0][1:0][6:0] read_pending_row;
+  logic [3:0]       read_second;
   logic [3:0][6:0]  fill_row;
   logic [3:0]       read_line_request;
   logic [3:0][33:0] line_address;
@@ -395,6 +399,10 @@
       .landing            (landing[s]),
       .landing_count      (landing_count[s]),
       .landing_first_odd  (landing_first_odd[s]),
+      .read_memory        (read_memory[s]),
+      .read_next_word     (read_next_word[s]),
+      .read_pending_row   (read_pending_row[s]),
+      .read_second        (read_second[s]),
       .fill_beat          (fill_beat[s]),
       .fill_row           (fill_row[s]),
       .read_line_request  (read_line_request[s]),
@@ -424,6 +432,11 @@
   logic [63:0] commit_even_data;
   logic [63:0] commit_odd_data;
   logic        commit_empty;
+  logic        drain_request;
+  logic        drain_pair;
+  logic        drain_half;
+  logic [6:0]  drain_row;
+  logic [4:0]  read_hold;
 
   assign fill_busy = fill_valid ? {fill_stream[0], !fill_stream[0]} : 2'd0;
 
@@ -451,15 +464,17 @@
     .commit_even_data    (commit_even_data),
     .commit_odd_data     (commit_odd_data),
     .committed_words     (committed_words),
-    .empty               (commit_empty)
+    .empty               (commit_empty),
+    .read_memory         (read_memory),
+    .read_next_word      (read_next_word),
+    .read_pending_row    (read_pending_row),
+    .read_second         (read_second),
+    .drain_buffer        ({drain_half, drain_pair}),
+    .drain_row           (drain_row),
+    .read_hold           (read_hold)
   );
 
   // READ GRANT
-  logic       drain_request;
-  logic       drain_pair;
-  logic       drain_half;
-  logic [6:0] drain_row;
-
   dsc_lane_read_grant u_read_grant (
     .clk            (clk),
     .rst_n          (reset_n),
@@ -468,6 +483,7 @@
     .refill_request (refill_request),
     .drain_request  (drain_request),
     .drain_pair     (drain_pair),
+    .read_hold      (read_hold),
     .read_grant     (read_grant)
   );
 
diff -ru a/rtl/lane/dsc_lane_commit.sv b/rtl/lane/dsc_lane_commit.sv
--- a/rtl/lane/dsc_lane_commit.sv
+++ b/rtl/lane/dsc_lane_commit.sv
@@ -27,7 +27,16 @@
   output logic [63:0]      commit_even_data,
   output logic [63:0]      commit_odd_data,
   output logic [3:0][1:0]  committed_words,
-  output logic             empty
+  output logic             empty,
+
+  // READ AFTER WRITE
+  input  logic [3:0]       read_memory,
+  input  logic [3:0][7:0]  read_next_word,
+  input  logic [3:0][1:0][6:0] read_pending_row,
+  input  logic [3:0]       read_second,
+  input  logic [1:0]       drain_buffer,
+  input  logic [6:0]       drain_row,
+  output logic [4:0]       read_hold             // streams 0 to 3, then the drain
 );
 
   // PENDING COMMITS
@@ -127,6 +136,47 @@
     end
   end
 
+  // READ AFTER WRITE
+  // A read waits while a pending commit targets its buffer and the row of a word that it takes.
+  // A memory read takes the row of its next word and, from an odd word, the row after it; a
+  // resident read takes the rows of its next two pending words. Each candidate row is compared
+  // straight from the registers that hold it, the row after a memory word as the pending row
+  // before it (pend_row_before, from the table's own registers), and the stream's memory flag,
+  // the word's odd bit and the late second-word flag meet only the last gates.
+  logic [7:0][6:0] pend_row;
+  logic [7:0][6:0] pend_row_before;
+  logic [3:0][7:0] pend_in_buffer;
+  logic [3:0][7:0] memory_row_hit;
+  logic [3:0][7:0] memory_next_hit;
+  logic [3:0][7:0] pending_first_hit;
+  logic [3:0][7:0] pending_second_hit;
+  logic [3:0]      first_hold;
+  logic [3:0]      second_hold;
+  logic [7:0]      drain_hit;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      pend_row[i]        = pend_word[i][7:1];
+      pend_row_before[i] = pend_word[i][7:1] - 7'd1;
+      for (int s = 0; s < 4; s++) begin
+        pend_in_buffer[s][i]     = pend_valid[i] && pend_buffer[i] == 2'(s);
+        memory_row_hit[s][i]     = pend_in_buffer[s][i] && pend_row[i] == read_next_word[s][7:1];
+        memory_next_hit[s][i]    = pend_in_buffer[s][i] && pend_row_before[i] == read_next_word[s][7:1];
+        pending_first_hit[s][i]  = pend_in_buffer[s][i] && pend_row[i] == read_pending_row[s][0];
+        pending_second_hit[s][i] = pend_in_buffer[s][i] && pend_row[i] == read_pending_row[s][1];
+      end
+      drain_hit[i] = pend_valid[i] && pend_buffer[i] == drain_buffer && pend_word[i][7:1] == drain_row;
+    end
+    for (int s = 0; s < 4; s++) begin
+      first_hold[s]  = read_memory[s] ? memory_row_hit[s] != 8'd0 : pending_first_hit[s] != 8'd0;
+      second_hold[s] = read_memory[s] ? (read_next_word[s][0] ? memory_next_hit[s] != 8'd0
+                                                              : memory_row_hit[s] != 8'd0)
+                                      : pending_second_hit[s] != 8'd0;
+      read_hold[s]   = first_hold[s] || (read_second[s] && second_hold[s]);
+    end
+    read_hold[4] = drain_hit != 8'd0;
+  end
+
   // COMMIT TARGETS
   always_ff @(posedge clk) begin
     for (int i = 0; i < 8; i++) begin
diff -ru a/rtl/lane/dsc_lane_read_grant.sv b/rtl/lane/dsc_lane_read_grant.sv
--- a/rtl/lane/dsc_lane_read_grant.sv
+++ b/rtl/lane/dsc_lane_read_grant.sv
@@ -8,6 +8,7 @@
   input  logic [3:0] refill_request,       // stream s reads pair s[0]
   input  logic       drain_request,
   input  logic       drain_pair,
+  input  logic [4:0] read_hold,
   output logic [4:0] read_grant            // streams 0 to 3, then the drain
 );
 
@@ -44,7 +45,8 @@
   end
 
   // GRANT
-  // Every buffer read is granted here and nowhere else.
-  assign read_grant = read_select;
+  // Every buffer read is granted here and nowhere else. A held read keeps the pair that it won for
+  // this cycle and asks again in the next, so the alternation above is left as it was.
+  assign read_grant = read_select & ~read_hold;
 
 endmodule
diff -ru a/rtl/lane/dsc_lane_stream.sv b/rtl/lane/dsc_lane_stream.sv
--- a/rtl/lane/dsc_lane_stream.sv
+++ b/rtl/lane/dsc_lane_stream.sv
@@ -41,6 +41,10 @@
   output logic        landing,               // refill data leaves the SRAMs this cycle
   output logic [1:0]  landing_count,
   output logic        landing_first_odd,
+  output logic        read_memory,           // the next refill reads the stream's memory words
+  output logic [7:0]  read_next_word,        // the word that it starts at in memory
+  output logic [1:0][6:0] read_pending_row,  // the rows of the next two pending words otherwise
+  output logic        read_second,           // it takes a second word
 
   // FILLS
   input  logic        fill_beat,
@@ -327,6 +331,15 @@
   assign refill_even_enable = refill_two || !first_odd;
   assign refill_odd_enable  = refill_two || first_odd;
 
+  // READ AFTER WRITE
+  // The commit unit holds a refill whose words lie in a row with a pending commit. It gets the
+  // registers that name the rows, and selects between them after its compares.
+  assign read_memory         = memory;
+  assign read_next_word      = read_word;
+  assign read_pending_row[0] = pending_word[0][7:1];
+  assign read_pending_row[1] = pending_word[1][7:1];
+  assign read_second         = refill_two;
+
   always_ff @(posedge clk) begin
     if (!rst_n || end_go) begin
       landing <= 1'b0;
