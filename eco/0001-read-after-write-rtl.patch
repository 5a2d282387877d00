diff -ru a/rtl/lane/dsc_lane.sv b/rtl/lane/dsc_lane.sv
--- a/rtl/lane/dsc_lane.sv
+++ b/rtl/lane/dsc_lane.sv
@@ -281,6 +281,9 @@
   logic [3:0]       landing;
   logic [3:0][1:0]  landing_count;
   logic [3:0]       landing_first_odd;
+  logic [3:0][6:0]  read_first_row;
+  logic [3:0][6:0]  read_second_row;
+  logic [3:0]       read_second;
   logic [3:0][6:0]  fill_row;
   logic [3:0]       read_line_request;
   logic [3:0][33:0] line_address;
@@ -395,6 +398,9 @@
       .landing            (landing[s]),
       .landing_count      (landing_count[s]),
       .landing_first_odd  (landing_first_odd[s]),
+      .read_first_row     (read_first_row[s]),
+      .read_second_row    (read_second_row[s]),
+      .read_second        (read_second[s]),
       .fill_beat          (fill_beat[s]),
       .fill_row           (fill_row[s]),
       .read_line_request  (read_line_request[s]),
@@ -424,6 +430,11 @@
   logic [63:0] commit_even_data;
   logic [63:0] commit_odd_data;
   logic        commit_empty;
+  logic        drain_request;
+  logic        drain_pair;
+  logic        drain_half;
+  logic [6:0]  drain_row;
+  logic [4:0]  read_hold;
 
   assign fill_busy = fill_valid ? {fill_stream[0], !fill_stream[0]} : 2'd0;
 
@@ -451,15 +462,16 @@
     .commit_even_data    (commit_even_data),
     .commit_odd_data     (commit_odd_data),
     .committed_words     (committed_words),
-    .empty               (commit_empty)
+    .empty               (commit_empty),
+    .read_first_row      (read_first_row),
+    .read_second_row     (read_second_row),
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
@@ -468,6 +480,7 @@
     .refill_request (refill_request),
     .drain_request  (drain_request),
     .drain_pair     (drain_pair),
+    .read_hold      (read_hold),
     .read_grant     (read_grant)
   );
 
diff -ru a/rtl/lane/dsc_lane_commit.sv b/rtl/lane/dsc_lane_commit.sv
--- a/rtl/lane/dsc_lane_commit.sv
+++ b/rtl/lane/dsc_lane_commit.sv
@@ -27,7 +27,15 @@
   output logic [63:0]      commit_even_data,
   output logic [63:0]      commit_odd_data,
   output logic [3:0][1:0]  committed_words,
-  output logic             empty
+  output logic             empty,
+
+  // READ AFTER WRITE
+  input  logic [3:0][6:0]  read_first_row,
+  input  logic [3:0][6:0]  read_second_row,
+  input  logic [3:0]       read_second,
+  input  logic [1:0]       drain_buffer,
+  input  logic [6:0]       drain_row,
+  output logic [4:0]       read_hold             // streams 0 to 3, then the drain
 );
 
   // PENDING COMMITS
@@ -127,6 +135,30 @@
     end
   end
 
+  // READ AFTER WRITE
+  // A read waits while a pending commit targets its buffer and the row of a word that it takes.
+  // The rows come from the streams' address registers, and the late second-word flag meets only
+  // the last gate.
+  logic [3:0][7:0] pend_in_buffer;
+  logic [3:0][7:0] first_row_hit;
+  logic [3:0][7:0] second_row_hit;
+  logic [7:0]      drain_hit;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      for (int s = 0; s < 4; s++) begin
+        pend_in_buffer[s][i] = pend_valid[i] && pend_buffer[i] == 2'(s);
+        first_row_hit[s][i]  = pend_in_buffer[s][i] && pend_word[i][7:1] == read_first_row[s];
+        second_row_hit[s][i] = pend_in_buffer[s][i] && pend_word[i][7:1] == read_second_row[s];
+      end
+      drain_hit[i] = pend_valid[i] && pend_buffer[i] == drain_buffer && pend_word[i][7:1] == drain_row;
+    end
+    for (int s = 0; s < 4; s++) begin
+      read_hold[s] = first_row_hit[s] != 8'd0 || (read_second[s] && second_row_hit[s] != 8'd0);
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
@@ -41,6 +41,9 @@
   output logic        landing,               // refill data leaves the SRAMs this cycle
   output logic [1:0]  landing_count,
   output logic        landing_first_odd,
+  output logic [6:0]  read_first_row,        // rows of the words that the next refill takes
+  output logic [6:0]  read_second_row,
+  output logic        read_second,
 
   // FILLS
   input  logic        fill_beat,
@@ -327,6 +330,12 @@
   assign refill_even_enable = refill_two || !first_odd;
   assign refill_odd_enable  = refill_two || first_odd;
 
+  // READ AFTER WRITE
+  // The commit unit holds a refill whose words lie in a row with a pending commit.
+  assign read_first_row  = memory ? read_word[7:1] : pending_word[0][7:1];
+  assign read_second_row = memory ? read_word[7:1] + 7'(read_word[0]) : pending_word[1][7:1];
+  assign read_second     = refill_two;
+
   always_ff @(posedge clk) begin
     if (!rst_n || end_go) begin
       landing <= 1'b0;
