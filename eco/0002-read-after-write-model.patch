diff -ru a/model/protocol/Makefile b/model/protocol/Makefile
--- a/model/protocol/Makefile
+++ b/model/protocol/Makefile
@@ -1,6 +1,6 @@
 BUILD ?= $(abspath ../../build/model/protocol)
 THREADS ?= 2
-TIME_LIMIT ?= 300
+TIME_LIMIT ?= 600
 
 RUMUR ?= rumur
 RUMURFLAGS = --quiet --threads $(THREADS) --deadlock-detection off
@@ -29,6 +29,8 @@
 pipeline_no_stall_no_hold.expect = read returned a stale word
 pipeline_word_stall.set = STALL_MATCH=1
 pipeline_word_stall.expect = read returned a stale word
+pipeline_first_row.set = STALL_MATCH=3
+pipeline_first_row.expect = read returned a stale word
 pipeline_read_first.set = COMMIT_FIRST=false
 pipeline_read_first.expect = read held by pending commits too long
 pipeline_space_late.set = SPACE_FIRST=false
@@ -36,7 +38,7 @@
 
 PASS = messages messages_read messages_large pipeline
 FAIL = messages_unreserved messages_fill_last messages_short \
-       pipeline_no_stall pipeline_no_stall_no_hold pipeline_word_stall \
+       pipeline_no_stall pipeline_no_stall_no_hold pipeline_word_stall pipeline_first_row \
        pipeline_read_first pipeline_space_late
 
 source = $(if $(filter messages%,$1),stream_messages.m,commit_pipeline.m)
diff -ru a/model/protocol/commit_pipeline.m b/model/protocol/commit_pipeline.m
--- a/model/protocol/commit_pipeline.m
+++ b/model/protocol/commit_pipeline.m
@@ -3,7 +3,7 @@
   WORDS: 4;                    -- words of each buffer, two rows
   FILL_RUN: 2;                 -- longest run of fill cycles at the pair
   HOLD_RUN: 2;                 -- longest wait of the oldest commit at the other pair
-  STALL_MATCH: 2;              -- 0 no stall, 1 same word, 2 same row
+  STALL_MATCH: 2;              -- 0 no stall, 1 first word, 2 every row read, 3 first row
   COMMIT_FIRST: true;          -- false serves a waiting read ahead of a commit
   SPACE_FIRST: true;           -- false lets a commit wait in the table for its entry to drain
 
@@ -25,7 +25,8 @@
 
   -- 0 is none, 1 the other pair, then buffer and word
   commit_choice_t: 0..2*WORDS+1;
-  read_choice_t: 0..2*WORDS;
+  -- 0 is none, then buffer, first word and one or two words
+  read_choice_t: 0..4*WORDS;
 
 -- COMMIT UNIT
 var count: 0..ENTRIES;
@@ -41,14 +42,38 @@
 var read_valid: boolean;
 var read_buffer: buffer_t;
 var read_word: word_t;
+var read_two: boolean;
 var read_held: 0..HOLD_LIMIT;
 
 -- STALL RULE
+-- A read takes one word, or two words of opposite parity from both SRAMs of the pair: the next word,
+-- which at this size stands for every stride. The lane compares the buffer and the row of each word
+-- that the read takes.
 function same_row(a: word_t; b: word_t): boolean;
 begin
   return a / 2 = b / 2;
 end;
 
+function second_word(): word_t;
+begin
+  return (read_word + 1) % WORDS;
+end;
+
+function used(w: word_t): boolean;
+begin
+  return w = read_word | (read_two & w = second_word());
+end;
+
+function in_rows(w: word_t): boolean;
+begin
+  return same_row(w, read_word) | (read_two & same_row(w, second_word()));
+end;
+
+function matched(i: 0..ENTRIES-1): boolean;
+begin
+  return i < count & pending[i].here & pending[i].buffer = read_buffer & in_rows(pending[i].word);
+end;
+
 function stalled(): boolean;
 begin
   if STALL_MATCH = 0 then
@@ -59,7 +84,10 @@
       if STALL_MATCH = 1 & pending[i].word = read_word then
         return true;
       end;
-      if STALL_MATCH = 2 & same_row(pending[i].word, read_word) then
+      if STALL_MATCH = 2 & in_rows(pending[i].word) then
+        return true;
+      end;
+      if STALL_MATCH = 3 & same_row(pending[i].word, read_word) then
         return true;
       end;
     end;
@@ -67,17 +95,11 @@
   return false;
 end;
 
--- A unit-stride read takes the rest of its row, so an even word brings its odd neighbor along.
-function used(w: word_t): boolean;
-begin
-  return same_row(w, read_word) & w >= read_word;
-end;
-
+-- A wait of the rule's own making, whether or not the read won the pair.
 function held(): boolean;
 begin
   for i := 0 to ENTRIES - 1 do
-    if i < count & pending[i].here & pending[i].buffer = read_buffer
-       & used(pending[i].word) then
+    if matched(i) then
       return true;
     end;
   end;
@@ -107,15 +129,14 @@
 end;
 
 -- The buffer's owner never writes a row that it has a read waiting on. A commit that waits for
--- space targets exactly the row that a waiting drain will free.
+-- space targets exactly a row that a waiting drain will free.
 function commit_allowed(choice: commit_choice_t; early: boolean): boolean;
 var aimed: boolean;
 begin
   if choice < 2 then
     return !early;
   end;
-  aimed := read_valid & (choice - 2) / WORDS = read_buffer
-           & same_row((choice - 2) % WORDS, read_word);
+  aimed := read_valid & (choice - 2) / WORDS = read_buffer & in_rows((choice - 2) % WORDS);
   if early then
     return !SPACE_FIRST & aimed;
   end;
@@ -138,6 +159,7 @@
   read_valid := false;
   undefine read_buffer;
   undefine read_word;
+  undefine read_two;
   read_held := 0;
 end;
 
@@ -201,8 +223,7 @@
       end;
     end;
     for i := 0 to ENTRIES - 1 do
-      if i < count & pending[i].here & !pending[i].ready & pending[i].buffer = read_buffer
-         & same_row(pending[i].word, read_word) then
+      if matched(i) & !pending[i].ready then
         pending[i].ready := true;
         latest[read_buffer][pending[i].word] := pending[i].value;
       end;
@@ -210,6 +231,7 @@
     read_valid := false;
     undefine read_buffer;
     undefine read_word;
+    undefine read_two;
     read_held := 0;
   end;
 
@@ -251,8 +273,9 @@
   -- new read
   if new_read > 0 & !read_valid then
     read_valid := true;
-    read_buffer := (new_read - 1) / WORDS;
-    read_word := (new_read - 1) % WORDS;
+    read_buffer := (new_read - 1) / (2 * WORDS);
+    read_word := (new_read - 1) / 2 % WORDS;
+    read_two := (new_read - 1) % 2 = 1;
   end;
 
   -- Only equality of the stored and the newest value matters, so a word without a pending commit
