Stream-buffer protocol models
=============================

The stream buffers of a lane are shared by four agents: the address generators, which reserve
space and send line requests, the fabric interface, which writes fills and sends write beats, the
queue refill, and the commit unit. We checked their protocol with two small Murphi models before
the stream buffer and commit RTL is written. The message model covers reservation, fill, commit,
drain and write response under credits. The pipeline model follows the commit unit's table of
pending commits against stream-buffer reads at one SRAM pair, cycle by cycle.

``make model`` runs both through ``$(MAKE) -C model/protocol``. Every model is generated in
several variants, each of which changes some constants of the model. A variant that must hold has
to finish with no error. A variant with a deliberately broken rule has to stop with the error that
the rule is there to prevent, so every check is seen to fail once. The models are compiled with
``-O2 -mcx16``, run with two threads and are stopped after 300 s. Outputs go to
``build/model/protocol``.

Message model
-------------

The model holds one lane with streams S0 and S2, which share one SRAM pair. S0 is a memory read
stream. S2 is a memory write stream fed from Q4, or a second memory read stream in the variant
``messages_read``. The kernel is one micro-op that copies Q0 to Q4 (or reads Q0 and Q2 together),
repeated a fixed number of times and followed by ``END``. The spine is modelled as its request
slots and write-beat slots, and the memory as per-ID queues of read lines and one queue of write
bursts. The fabric returns read beats with any latency, in order for one ID and interleaved across
IDs, at most one beat a cycle, and it returns credits and write responses at any time.

The lane is one rule for each clock cycle. In that cycle the micro-op executes if its operands and
room are there, the pair serves one access, the request port sends at most one line request, and
``END`` retires once its conditions hold. Where two streams compete for the pair or the request
port, the model tries both orders, so any arbiter between them is covered.

The unit of data is the 128-bit beat, which is one buffer entry and one pair access, and in the
model also one queue entry. Every memory
word carries its stream, line and beat, so a value out of place is seen at once. Buffer entries
and queue entries that hold no data are undefined, and reading an undefined value is an error.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Quantity
     - Lane
     - ``messages``
     - ``messages_large``
   * - Beats in a line
     - 4
     - 2
     - 4
   * - Buffer entries (128 bits)
     - 128
     - 4
     - 8
   * - ``QUEUE_DEPTH``
     - 4
     - 2
     - 4
   * - Request credits
     - 4
     - 2
     - 4
   * - Write-beat credits
     - 8
     - 2
     - 8
   * - Read stream length
     - any
     - 4 lines
     - 4 lines
   * - Write stream length
     - any
     - 3 lines
     - 3 lines

The model checks:

- Ownership. A fill lands only in a reserved entry that holds no unread data. A refill reads only a
  filled entry. A commit writes only an entry that has been drained. A drain reads only a
  committed entry.
- Data. Each word that the micro-op reads from Q0 or Q2 equals the memory word at that position of
  the stream. Each write beat that leaves the spine equals the word committed for it.
- Order. Stream order is checked by the data check, for fills of one ID that return in order and
  fills of two IDs that interleave.
- Messages. A read beat for a stream without a reserved line, a write response without a write
  outstanding, a credit beyond the reset count, a request or write beat without a credit, and a
  read beat that finds the fill register still full are errors.
- Deadlock. From every reachable state, a state in which ``END`` has retired can be reached. At
  that point every credit is back and no fill is pending.

Pipeline model
--------------

The pipeline model follows one SRAM pair cycle by cycle. The commit unit keeps its pending
commits in one table in order (valid, buffer, word, and the value to write) and issues the oldest
one in each cycle. The model cuts the table from eight entries to two, which is the smallest size
at which a younger commit can wait behind an older one. An entry for the other pair leaves the
table when that pair takes it, which the model allows after up to two cycles. Each buffer of the
pair has four words in two rows.

In each cycle the environment may present a fill (in runs of at most two cycles), a new commit
from the output queue and a new read at the grant point. The pair serves fill, then commit, then
the read, as the interface specification states (section Stream-buffer ordering). A read moves a
whole row, and a unit-stride read uses the word it asked for and the rest of its row. No path
forwards a pending commit to a read, because the specification states none.

Three constants select the variant:

.. list-table:: Pipeline model switches
   :header-rows: 1

   * - Constant
     - Values
   * - ``STALL_MATCH``
     - 0 no stall (the present design), 1 stall on the same buffer word, 2 stall on the same
       buffer row
   * - ``COMMIT_FIRST``
     - true (the specification), false serves a waiting read ahead of a commit
   * - ``SPACE_FIRST``
     - true, a commit enters the table only once its buffer entry is free. False lets it enter
       while a drain of its row is still waiting.
   * - ``ENTRIES``
     - 2 (eight in the lane)

The model checks:

- Data. Each word that a read uses equals the newest value committed to that word before the read
  was issued.
- Deadlock. From every state, a state with no read waiting and a state with an empty table can be
  reached.
- Starvation. A read is never held by a matching pending commit for more than
  ``ENTRIES`` x (fill run + hold + 1) cycles, which is 10 in the model.

Results
-------

.. list-table:: Runs (two threads)
   :header-rows: 1

   * - Variant
     - Switch
     - Result
     - Trace
     - States
     - Time
   * - ``messages``
     - none
     - no error
     - none
     - 3,757
     - below 1 s
   * - ``messages_read``
     - ``SECOND_READ``
     - no error
     - none
     - 7,079
     - below 1 s
   * - ``messages_large``
     - lane credit counts and depths
     - no error
     - none
     - 28,883
     - below 1 s
   * - ``messages_unreserved``
     - ``WHOLE_LINE_RESERVED`` false
     - fill overwrites unread data
     - 27 steps
     - 706
     - below 1 s
   * - ``messages_fill_last``
     - ``FILL_FIRST`` false
     - fill register overrun
     - 8 steps
     - 26
     - below 1 s
   * - ``messages_short``
     - write stream longer than the kernel's output
     - ``END retires`` violated
     - loop
     - 3,753
     - below 1 s
   * - ``pipeline``
     - ``STALL_MATCH`` 2
     - no error
     - none
     - 48,657
     - 66 s
   * - ``pipeline_no_stall``
     - ``STALL_MATCH`` 0
     - read returned a stale word
     - 3 cycles
     - 3,669
     - below 1 s
   * - ``pipeline_no_stall_no_hold``
     - ``STALL_MATCH`` 0, ``HOLD_RUN`` 0
     - read returned a stale word
     - 4 cycles
     - 3,602
     - below 1 s
   * - ``pipeline_word_stall``
     - ``STALL_MATCH`` 1
     - read returned a stale word
     - 3 cycles
     - 1,032
     - below 1 s
   * - ``pipeline_read_first``
     - ``COMMIT_FIRST`` false
     - read held by pending commits too long
     - 13 cycles
     - 78,006
     - 33 s
   * - ``pipeline_space_late``
     - ``SPACE_FIRST`` false
     - read held by pending commits too long
     - 12 cycles
     - 74,895
     - 39 s

The whole set takes about 160 s. A variant that fails can stop at a different state and trace
from run to run, because the two threads race to the first error. Most of the pipeline model's
time is spent proving the two liveness properties over its 720 rule instances. With three table
entries the pipeline model had explored more than 400,000 states after two minutes and did not
finish within five, so the table stays at two.

Findings
--------

The protocol holds at the modelled sizes:

- A fill never waits and never overwrites data, provided that a read request is sent only once the
  whole line is reserved and that fills are served first at the pair. Without the reservation
  check, a third line is requested into a buffer with one free entry and its last beat overwrites
  unread data (test 2). With fills served last, a refill takes the pair while the fill register
  holds a beat, and the next beat finds the register full (test 1).
- Commit ahead of refill ahead of drain does not deadlock the copy kernel. The commit waits only
  for drained entries, the drain waits only for write-beat credits and the pair, and the pair is
  freed once the queues back up.
- ``END`` always retires once the kernel has produced the write stream's length, with lines
  outstanding at ``END`` included. When the kernel produces less, ``END`` waits for ever, as
  specified.

The read-after-write hazard exists only across the order of the table. With commit ahead of
refill, a pending commit at a pair always takes the pair before a read. A read can pass a pending
commit only while the oldest entry of the table is for the other pair. Then the younger entry for
this pair cannot issue, and the pair is free for the read, which returns the old word
(``pipeline_no_stall``, test 4). The hold need not be long. In ``pipeline_no_stall_no_hold`` the
other pair takes the oldest commit at once, and the read still passes in that cycle, because the
younger commit can issue only in the next one.

The late change's rule must compare rows. A read moves 128 bits and a unit-stride stream uses
both words of the row. A rule that compares only the word that the read asked for lets a read of
an even word return a stale odd neighbor (test 5). We therefore take "the same buffer word" to
mean the same buffer and the same word address without its lowest bit. With that comparison the
rule removes the hazard, and no deadlock or starvation is found.

The rule is safe only with commit priority over reads. The stall was modelled where the plan puts
it, at the read's grant point after arbitration, so a stalled read still takes the pair for that
cycle. With reads ahead of commits, the stalled read wins the pair in every cycle and the commit
that it waits for is never written (test 6). With commits ahead of reads, a stalled read costs at
most the cycle in which it holds the pair. We did not model a stall applied before arbitration.

Points for the specification
----------------------------

These are the points where we had to decide. Each decision is the simplest one consistent with
the interface specification.

- Section Kernels does not say whether a resident write stream "has written its whole length"
  when its last word is taken from the output queue or when it is written into the buffer. If
  ``END`` can retire with commits pending, the next kernel's read of the same buffer can return
  the old word, which the ordering table allows but which defeats the resident streams that
  section Streams and stream buffers describes. We suggest that ``END`` retire only once the
  commit unit holds no pending commit. The late change's rule closes the same hole.
- "A read stream stops fetching at ``END``" is taken as: no line request once every earlier
  micro-op has retired. "No line outstanding" is taken as: every beat of every requested line has
  been written into the buffer.
- A write request is sent only once its whole line is committed, and before any of its beats. The
  drain of a beat frees its buffer entry.
- A commit enters the pending table only once its buffer entry is free. Otherwise the late
  change's rule holds a drain read behind a commit that waits for that same drain, which is a
  deadlock (``pipeline_space_late``, test 7). The present design, without the rule, does not
  depend on this.
- Request credits come back when the spine frees the request slot, independent of the response.
  The model would not deadlock either way, because fills are never refused.
- The specification does not order two refills, or a read and a write request, that compete in
  one cycle. The models try both orders. The throughput statement for two read streams on one
  pair needs the refills to alternate.
- The table issues at most one commit a cycle, oldest first, and a commit writes one word.
  Merging two words of one row into one access only shortens the waits.
- Buffer pointers restart at ``BEGIN``. Unread prefetched data in a read buffer is discarded at
  ``END``.

What the models leave out
-------------------------

- Message model: address generation (lines are consecutive), resident and indirect streams, Q5,
  the second pair and the other lanes, error responses, resets, more than one kernel, the
  micro-op credits, the register ring and the edge-by-edge fill latency. A line has two beats and a
  buffer four entries, except in ``messages_large``.
- Pipeline model: six of the eight table entries, the other pair (only its delay of at most two
  cycles), fill runs longer than two cycles, more than one read waiting at the grant point, drain
  reads as a class of their own (a read stands for either), commits that wait for space other
  than behind one waiting drain, and the exact values of words (only their equality with the
  newest commit). New commits never target a row with a read waiting, because the buffer's owner
  never writes a row while it reads it. The starvation bound covers only the wait caused by the
  rule. A steady stream of commits can delay reads at a pair without bound in the model, which is
  a throughput question for the testbench.

Directed tests
--------------

Each counterexample becomes one lane test. All tests drive ``dsc_lane`` at its ports, load the
descriptors through ``cfg_*`` and check every word written to memory and every resident word read
back against the reference model.

.. list-table::
   :header-rows: 1

   * - Test
     - Source
     - Sequence at the lane ports
     - Pass
   * - 1 Back-to-back fills against refill
     - ``messages_fill_last``
     - S0 memory read of 8 lines, S2 memory write of 8 lines from Q4, body ``PASS`` Q0 to Q4.
       Answer every ``fab_req`` read with four ``fab_rd_valid`` beats on consecutive cycles, and
       start the next line's beats in the cycle after the last one, while Q0 has room.
     - Every written word equals the source. No beat is lost.
   * - 2 Reservation with a stalled kernel
     - ``messages_unreserved``
     - As test 1, with S0 at 40 lines. Withhold ``fab_wd_credit`` after the first two write
       lines so that the kernel stalls with Q0 full. Answer each read request at once.
     - At every cycle, 8 x read requests of S0 is at most 256 plus S0's ``MOVED``. After the
       credits are returned, every written word equals the source.
   * - 3 Write stream longer than the output
     - ``messages_short``
     - S2 memory write of 4 lines, body of 24 micro-ops to Q4, then ``END``.
     - ``uop_done`` stays low for 1,000 cycles after the last micro-op.
   * - 4 Resident read after a pending commit
     - ``pipeline_no_stall``
     - Kernel A writes S1 (pair 1) from Q4 and S2 (pair 0) from Q5, resident, with micro-ops
       alternating between Q4 and Q5, while an S3 memory read on pair 1 receives back-to-back
       beats until its last line. Send ``END`` and, with kernel B's descriptors already written,
       ``BEGIN`` at once. Kernel B reads S2 resident from the last two words that kernel A wrote.
       Repeat with the last S3 beat placed 0 to 8 cycles before kernel A's last result.
     - Kernel B reads the new words. Until the late change, the reference model also accepts
       the old words, as the ordering table allows.
   * - 5 Odd neighbor of a pending commit
     - ``pipeline_word_stall``
     - As test 4, but kernel A's last S2 word is odd (word 9 of words 0 to 9) and kernel B reads
       S2 with ``BASE`` 8, ``STRIDE0`` 1 and ``COUNT0`` 2.
     - Kernel B reads the new word 9.
   * - 6 Reads against pending commits
     - ``pipeline_read_first``
     - As test 4, with kernel B also reading S0 resident, so that S0 and S2 together request
       pair 0 in every cycle while kernel A's commits are pending.
     - Kernel B completes (``uop_done``) within 300 cycles of its ``BEGIN``, and its words are
       correct.
   * - 7 Commits waiting for drained entries
     - ``pipeline_space_late``
     - S2 memory write of 40 lines (longer than its buffer) from Q4, body ``PASS`` from a
       resident S0. Withhold ``fab_wd_credit`` until the buffer and the output queue are full,
       then return one credit every 4 cycles.
     - The kernel completes and every written word equals the source.

Late change
-----------

The late change is made as a patch on the frozen design (plan, section Late change), and the
pipeline model follows the patched RTL through its own patch. A read now stands for a refill or a
drain as the lane makes it. It takes a first word and, optionally, the next word, which lies in the
other SRAM of the pair and may lie in the next row. At four words a buffer every pair of an even and
an odd word is such a pair, so every stride is covered. The words that a read takes are exactly the
words that it uses, as in the lane, and a drain is a read of both words of one row.

The rule is modelled exactly as the RTL compares. A read waits while a pending commit of its pair
targets its buffer and the row of its first word, or the row of its second word when it takes one.
The old ``STALL_MATCH`` 1 (the first word alone) is kept, and ``STALL_MATCH`` 3 compares only the
row of the first word, which misses the second row of a read that crosses a row boundary. The
starvation bound now counts every cycle in which the rule's compare matches, since those are the
waits that the rule makes. The pipeline run takes about 270 s, so the time limit is raised to 600 s.
The whole set takes about 10 minutes.

.. list-table:: Runs of the patched pipeline model (two threads)
   :header-rows: 1

   * - Variant
     - Switch
     - Result
     - Trace
     - States
     - Time
   * - ``pipeline``
     - ``STALL_MATCH`` 2
     - no error
     - none
     - 113,637
     - 270 s
   * - ``pipeline_no_stall``
     - ``STALL_MATCH`` 0
     - read returned a stale word
     - 4 cycles
     - 2,138
     - below 1 s
   * - ``pipeline_no_stall_no_hold``
     - ``STALL_MATCH`` 0, ``HOLD_RUN`` 0
     - read returned a stale word
     - 5 cycles
     - 2,696
     - below 1 s
   * - ``pipeline_word_stall``
     - ``STALL_MATCH`` 1
     - read returned a stale word
     - 6 cycles
     - 3,315
     - below 1 s
   * - ``pipeline_first_row``
     - ``STALL_MATCH`` 3
     - read returned a stale word
     - 3 cycles
     - 7,296
     - 1 s
   * - ``pipeline_read_first``
     - ``COMMIT_FIRST`` false
     - read held by pending commits too long
     - 12 cycles
     - 169,007
     - 116 s
   * - ``pipeline_space_late``
     - ``SPACE_FIRST`` false
     - read held by pending commits too long
     - 12 cycles
     - 197,012
     - 173 s

The rule holds at the modelled size with the lane's compare, and both rows of a read that crosses a
row boundary must be compared. Because a lane read takes only the words that it uses, a compare of
each word taken would also be safe. The row compare is the one that was specified, and it needs
seven bits a compare instead of eight.

The frozen RTL already keeps the commit behind the drain. A memory write stream passes a word to the
commit unit only while its free-word count is above zero, and that count gets a row back only after
the row's drain has been granted. Within a kernel only a buffer's own stream reads or writes it, and
``END`` retires only with no commit pending, so in the lane no read meets a pending commit on its
rows. The rule closes the order that the interface specification left free, and the testbench's
runs show no hold.

The patched model still leaves out six of the eight table entries, the other pair, commits written
two at a time, fill runs longer than two cycles and more than one read waiting at the grant point.
