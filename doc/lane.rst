Stream lane design
==================

The lane takes micro-ops from the broadcast into an eight-entry buffer, issues one a cycle from a
decode register, reads its operands from the queue heads into three operand registers and computes
in a four-element pipeline of three stages to the result register. Four streams move words between
the stream buffers and the queues. Read streams refill the input queues Q0 to Q3 through a 128-bit
prefetch register each. Write streams take words from Q4 or Q5 into the commit unit, which writes
them into the buffers. Memory streams also exchange 64-byte lines with the fabric, under credits.

Every functional port is registered beside its pin in ``dsc_lane_ports``, the reset too. All other
lane logic resets from that registered copy (``reset_n``), so a reset at the pin acts one cycle
later inside the lane.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dsc_lane_ports``
     - Pin registers of all functional inputs and outputs, and the reset register
   * - ``dsc_lane_uop_buffer``
     - Eight entries of the 39 used micro-op bits, one clock gate an entry, credit register
   * - ``dsc_lane_issue``
     - Decode register, issue check, bypass select registers, operand registers
   * - ``dsc_lane_queue``
     - One register queue (six instances), with a prefetch register in Q0 to Q3
   * - ``dsc_lane_execute``, ``dsc_lane_mac``
     - Control pipeline and four 16-bit elements (Booth multiplier, shifter, adder, saturation)
   * - ``dsc_lane_stream``
     - One stream (four instances): working descriptor, address generator, buffer accounting
   * - ``dsc_lane_commit``
     - Intake from Q4 and Q5 and eight pending commits
   * - ``dsc_lane_read_grant``
     - The grant of every stream buffer read
   * - ``dsc_lane_pair``
     - One SRAM pair (two instances): priority and the two ``dsc_sram_256x64`` macros
   * - ``dsc_lane_fabric``
     - Line request arbiter and credits, drain engine, write-data register, fill and response steering
   * - ``dsc_lane_config``
     - Descriptor shadow registers (one clock gate each), register read pipeline

Micro-op pipeline
-----------------

Edges count from the one that captures a micro-op at the pin. The table shows the fastest case, a
micro-op that finds the buffer empty and its operands ready.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - 1
     - ``uop_in_valid``, ``uop_in_fields``
     - pin register
   * - 2
     - buffer entry
     - written at the write pointer
   * - 3
     - decode register (``current``), ``credit_out``
     - fields decoded to one-hot sources, pop mask, one-hot target
   * - 4
     - operand registers, ``operand_valid``
     - queue heads, immediate or zero, or the result register by the bypass
   * - 5
     - stage 1
     - Booth partial products reduced to a sum and a carry word, and the operands of the other operations
   * - 6
     - stage 2
     - product, shifted right by a multiple of four
   * - 7
     - result register
     - shifted by the remaining 0 to 3 places, accumulated in 34 bits and saturated
   * - 8
     - queue entry
     - the result written into its target queue

The decode register moves when its micro-op issues, when it holds ``BEGIN`` (one cycle) or an ``END``
that may retire, or when it is empty. A micro-op issues when every queue it reads holds a word or is
written by the result register in that cycle, and its target has room. NOP and the stored opcodes 8 to
13 read nothing and write nothing, but pass the pipeline so that ``RETIRED`` counts them at the
result register.

Room is counted by reservation. Issue adds one to the target's ``reserved`` count, and a pop takes one
off. An input queue issues only while ``reserved`` plus the words in its prefetch register stay below
``QUEUE_DEPTH``. For Q4 and Q5 a commit intake in the same cycle also counts as room.

Micro-op credit loop
--------------------

The spine starts with eight credits. Counting from the spine's issue decision in cycle 0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - spine broadcast register for this lane
   * - 2
     - lane pin register
   * - 3
     - buffer entry
   * - 4
     - decode register, and ``credit_out`` as the entry frees
   * - 5
     - ``uop_credit`` pin register
   * - 6
     - spine credit register
   * - 7
     - spine credit count, so the credit is spent again in cycle 7

The loop is seven cycles against eight credits, so the broadcast never waits on a lane that issues
every cycle. When the decode register stalls, the buffer fills and the credits run out, and the eight
entries hold every micro-op in flight.

Queue-head bypass
-----------------

The operand registers load in every cycle, whether the micro-op issues or not. ``operand_valid`` alone
records the issue, so neither a stall nor a queue count reaches their data or enable pins. Each operand
register is fed by a two-way mux:

- the result register (``result_data``), when ``bypass_a`` (``bypass_b``, ``bypass_c``) is set;
- otherwise an AND-OR select of the four queue heads and the immediate, by the one-hot source fields
  of the decode register. A queue head is the entry at its read pointer.

``bypass_a`` is a register. It is set for the next cycle when the micro-op that will be in the decode
register reads a queue that will be empty and that the word now in stage 2 will enter from the result
register. The queue supplies its emptiness for both outcomes of the current issue (``empty_if_hold``,
``empty_if_pop``), and the issue decision picks one at the end of the cycle. The path in the cycle of
use is therefore a register, one mux and the operand register. A micro-op that reads the result of the
one before it issues in the cycle its word stands in the result register, three cycles after that
micro-op.

SRAM pairs
----------

Buffer *b* is on pair *b* mod 2, in the lower half of the macro addresses for buffers 0 and 1 and in
the upper half for 2 and 3. Word *w* is in the even macro when *w* is even, at row *w* / 2. Each
access of a pair moves up to two words, one in each macro, and each macro has its own row address, so
a refill or commit of two neighbouring words needs one access whatever their alignment. A macro may be
enabled alone.

.. list-table:: Pair priority
   :header-rows: 1

   * - Order
     - Access
     - Words
   * - 1
     - fill, from the fill register
     - one beat into both macros, same row
   * - 2
     - commit, from the two oldest pending commits
     - one, or two when they sit in opposite macros of the pair
   * - 3
     - refill of either stream of the pair, alternating when both ask
     - the next one or two words of the stream
   * - 4
     - drain of a memory write line
     - one beat from both macros, same row

Fill and commit are decided in the pair from ``fill_busy`` and the commit unit's request. Every read
is granted in ``dsc_lane_read_grant``, and ``read_grant`` is the only signal that starts one. A read's
data is taken in the cycle after the read, since a macro output holds only until its next read.

Commit unit
-----------

The intake takes one word a cycle from Q4 or Q5 for the first write stream whose queue holds a word,
or whose word is in the result register, while an entry is free. The word leaves the queue in that
cycle and enters a pending commit with its buffer and word address. The pending commits are a circular
list of eight, written and retired in order. Their valid bits, buffers, word addresses and wait bits
are plain registers named ``pend_valid``, ``pend_buffer``, ``pend_word`` and ``pend_wait``, and their
data sits behind one clock gate an entry.

The oldest commit is written when it can share the access with the next one (same pair, opposite
macros), when a next one exists that cannot, or when its ``pend_wait`` bit is clear. The intake sets
``pend_wait`` when the stream's next word will sit in the other macro of the same buffer, which is the
case for unit strides. A line's last word in a memory stream never waits, so a full buffer cannot hold
back its own drain.

Refill loop
-----------

A read stream asks for a refill when its prefetch register is empty or empties in that cycle, when no
read of its own is on the way, and when it has words to read. Counting from a grant in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - grant; the pair's macro pins carry the read
   * - 1
     - macros read at the edge; data on their outputs, ``landing`` set
   * - 2
     - prefetch register holds the words; they move into the queue if ``reserved`` plus their number
       is at most ``QUEUE_DEPTH``, and the stream may be granted again
   * - 3
     - words in the queue, readable by the micro-op in the decode register

Each stream is granted at most every second cycle and reads two words a time, so a stream refills one
word a cycle, and two streams, or a stream and a commit of two words, share a pair at full use. A
resident stream keeps up to three word addresses ahead in ``pending_word``, so that a grant always finds
two. The prefetch register takes the read before the queue has room, so a queue with two free entries
only needs them in cycle 2, not at the grant.

The measured steady state is one micro-op a cycle for the kernel ``MUL Q0,Q1 -> Q4`` with two resident
reads and one resident write, for every placement of the three streams on the pairs, at
``QUEUE_DEPTH`` 4 to 8. The limit comes from the output queue: a reservation lives four cycles (issue,
operand register, stage 1, stage 2) before the intake takes the word from the result register and
frees it in the same cycle, so four entries give one issue a cycle. At depth 3 the lane runs three
micro-ops in four cycles, and at depth 2 one in two.

Streams
-------

``BEGIN`` copies the shadow registers into each stream's working state, whose strides and row length
sit behind one clock gate, and into its address generator.
Resident streams step one word at a time through ``address`` and ``row_address``, with the counts
``column_left`` and ``row_left`` and their end flags kept as registers. Strided memory streams step the
same way in lines. An indirect stream takes one index from its index queue into ``index_offset`` (already
shifted by the scale) and forms the line address from it in the next cycle.

Buffer space of a memory stream is counted in ``free_words`` (256 at ``BEGIN``). A read line request
claims eight words, so a fill never waits for space, and each refill returns the words it read. A
write stream claims a word at each intake, and each drained beat returns two. Returns reach the count a
cycle late. Words of a memory write stream count toward a complete line in ``committed`` one cycle after
their commit, and a complete line is drained once its request is sent.

.. list-table:: Stream end conditions for ``END``
   :header-rows: 1

   * - Stream
     - Quiet when
   * - read, resident or memory
     - no refill on the way and no line outstanding
   * - resident write
     - every word taken from its output queue
   * - memory write
     - every word taken, every line drained and every write response received

``END`` waits in the decode register until the lane has been quiet for a cycle: execute pipeline empty,
every stream quiet, no pending commit and the drain engine idle. Read streams stop requesting lines and
refills as soon as ``END`` reaches the decode register. When ``END`` retires, the queues, prefetch
registers and streams are cleared and ``uop_done`` follows two edges later at the pin.

Fabric interface
----------------

Line requests leave from a request register in ``dsc_lane_fabric``, then the pin register. A complete
write line takes the request port first, then read requests in round robin. The lane starts with four
request credits and eight write-beat credits.

The drain engine serves one write line at a time. It sends the write request when it claims the line,
then reads the line's four beats at the lowest pair priority, one write credit each. A beat read at
cycle 0 is in the write-data register at edge 2 and at the pin at edge 3, so beats never lead their
request.

Write responses and read errors arrive through pin registers. Either error sets the sticky bit in
``LANE_STATUS``, which ``BEGIN`` clears.

Fabric latency hops 3 and 4
---------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 3
     - ``fill_valid``, ``fill_stream``, ``fill_data`` in ``dsc_lane_ports``
     - lane pin register
   * - 4
     - both macros of pair ``fill_stream[0]``, row ``{fill_stream[1], fill_row}``
     - SRAM write

Between the fill register and the macro pins there is only the pair's priority mux, and the row comes
from the stream's ``fill_row`` register. The fill always wins the pair, so back-to-back beats to one
buffer each land at edge 4. Two assertions hold the hops. ``fill_registered`` in ``dsc_lane`` checks that
a beat at the pins is in the fill register one edge later with its stream and data, and ``fill_written``
in ``dsc_lane_pair`` checks that a fill register holding a beat drives both macros' write pins, address
and data in the same cycle.

Register access
---------------

A register access is captured at the pins (edge 1), selected in ``dsc_lane_config`` into the read
register (edge 2) and registered at the output pins (edge 3), so ``cfg_rvalid`` is high exactly three
cycles after the read's ``cfg_valid``. Writes land in the shadow registers at edge 2.
