Dihing-DSC interface
====================

This document gives everything that can be seen at the ports of ``dsc_core`` and of the stream lane
``dsc_lane``, and every register. It is written so that the design can be verified from it alone.
The internal pipelines are in the plan (:doc:`plan`). The ports, registers and protocols here are
frozen with the RTL since 2026-12-23 (plan, section RTL freeze).

A core runs kernels. The control processor loads micro-ops into the sequencer's store through the
command port, describes up to four streams in each lane through the register ring, and starts a
kernel. The sequencer broadcasts the kernel's micro-ops to the four lanes. Each lane reads its input
streams into register queues, computes on the queue heads and writes results back through output
streams, either into its own stream buffers (resident streams) or to memory over the AXI4 port.
``cmd_irq`` rises when every lane has finished.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz. Every port except the ring and the test ports is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. Also the reset of the AXI4 interface.
   * - ``clk_ring``
     - in
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low, asynchronous.

``rst_n`` passes a two-stage synchronizer and then resets the core logic synchronously. The lanes
receive the synchronized reset through two pipeline registers. ``rst_ring_n`` likewise passes a
two-stage synchronizer in the ring domain.

The two halves of the ring crossing are always reset together. The core half is held in reset by
the core reset or by the ring reset synchronized into ``clk``. The crossing state of the ring half
(its FIFO pointers and the request that it holds) is held in reset by the ring reset or by the core
reset synchronized into ``clk_ring``. The ring half's pass path (frame decode, pass buffer, response
insertion and the ring outputs) is reset by the ring reset alone, so frames for other cores keep
passing while the core is in reset.

.. list-table:: Reset effects
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n`` alone
     - Sequencer, command port, AXI4 manager and all its outstanding transactions, every lane
       (queues, streams, descriptors, pending commits, credits), the ring node (both halves, and any
       request that it held), ``cmd_irq``
     - Micro-op store and stream buffer contents, except a word whose write the reset cut.
       The pixel pipeline. The ring passes frames for other cores.
     - 64 ``clk`` cycles
   * - ``rst_ring_n`` alone
     - The ring node (both halves), any request that it held and every word in its pass path
     - Everything else. A running kernel carries on.
     - 8 ``clk_ring`` cycles
   * - Both
     - All of the above
     - Memory contents and the pixel pipeline
     - Both minimums

The minimum lengths are derived in the plan. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``
are low whenever ``rst_n`` is low. Because the reset passes a synchronizer, ``cmd_ready``,
``axi_rready``, ``axi_bready`` and ``cmd_irq`` fall at most three ``clk`` cycles after ``rst_n``
falls. All seven stay low until three to four cycles after it rises. A command presented in the first cycle after
``rst_n`` rises is accepted once ``cmd_ready`` rises and is executed normally. While the ring half is
in reset, ``ring_out_valid`` is low and frames arriving at ``ring_in`` are lost. Frames that a ring
reset cuts are handled as given under Framing and ring resets. Once the ring half is
out of reset but the core half is still in reset, requests for this core are refused (see the ring
protocol) and every other frame passes.

Since ``rst_n`` is also the AXI4 interface reset, the network interface on the other side of the AXI4
port is reset with it, and no transaction survives a core reset on either side.

The pixel pipeline has no reset. ``pix_out_valid`` is known three cycles after ``pix_in_valid`` is
known.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``
     - in
     - A command word is offered
   * - ``cmd_ready``
     - out
     - The word is taken on a rising edge where both are high
   * - ``cmd_data[63:0]``
     - in
     - Command or data word
   * - ``cmd_irq``
     - out
     - Kernel complete. Rises two cycles after the last lane's ``uop_done`` pulse, and falls in the
       cycle after the next command word is accepted. Low after reset.

Words are taken in order. ``cmd_data[63:60]`` is the opcode of a command word. Bits outside the
listed fields are ignored.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 0x1
     - ``LOAD``
     - ``[38:32]`` first address, ``[7:0]`` count N (1 to 128; 0 is taken as 128)
     - The next N words on the port are micro-ops, written to the store at the first address and
       upwards, wrapping after 127.
   * - 0x2
     - ``START``
     - ``[6:0]`` first micro-op, ``[14:8]`` last micro-op, ``[47:16]`` iterations I
     - Runs a kernel: ``BEGIN``, then the store's micro-ops from first to last I times, then
       ``END``. If last is below first the body wraps through address 127 to 0.
   * - other
     - none
     - none
     - Accepted and ignored.

No command word is accepted while a kernel runs. ``cmd_ready`` is low from the acceptance of a
``START`` until the kernel completes, so a ``LOAD`` or ``START`` that arrives meanwhile waits, and the
store is never written while a kernel runs. ``cmd_ready`` also drops for one cycle after each command
word, so command words are taken at most every other cycle. It does not drop after data words, the
last one included. The data words of a ``LOAD`` are taken one
a cycle. A ``LOAD`` whose data words stop arriving keeps the port waiting for them, and nothing else
runs meanwhile.

Micro-ops
---------

Every micro-op is 64 bits. The sequencer issues one a cycle, the same to all four lanes, when every
lane holds a credit. ``BEGIN`` and ``END`` are made by the sequencer and cannot be stored.

.. list-table:: Micro-op fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[63:60]``
     - op
     - 0 ``NOP``, 1 ``MUL``, 2 ``MAC``, 3 ``ADD``, 4 ``SUB``, 5 ``MAX``, 6 ``MIN``, 7 ``PASS``,
       8 to 15 act as ``NOP`` when stored
   * - ``[59:57]``
     - src_a
     - 0 to 3: head of input queue Q0 to Q3. 4: the immediate. 5 to 7: zero.
   * - ``[56:54]``
     - src_b
     - as src_a
   * - ``[53:51]``
     - src_c
     - as src_a; read by ``MAC`` alone
   * - ``[50:48]``
     - dst
     - 0 to 3: input queue Q0 to Q3. 4: output queue Q4. 5: output queue Q5. 6 and 7: none.
   * - ``[47]``
     - pop_a
     - remove the head of src_a's queue after reading it
   * - ``[46]``
     - pop_b
     - as pop_a for src_b
   * - ``[45]``
     - pop_c
     - as pop_a for src_c (``MAC`` only)
   * - ``[44:41]``
     - shift
     - right shift of the product, 0 to 15
   * - ``[40]``
     - reserved
     - ignored
   * - ``[39:24]``
     - imm
     - immediate, the same in all four 16-bit lanes
   * - ``[23:0]``
     - reserved
     - ignored

A 64-bit word holds four signed 16-bit elements, element *i* in bits ``[16i+15:16i]``. For each
element, with ``sat`` clamping to -32768 to 32767 and ``>>>`` an arithmetic shift of the 32-bit
product:

.. list-table:: Operations
   :header-rows: 1

   * - op
     - result element
   * - ``MUL``
     - ``sat((a * b) >>> shift)``
   * - ``MAC``
     - ``sat(((a * b) >>> shift) + c)``, the sum taken in 33 bits
   * - ``ADD``
     - ``sat(a + b)``
   * - ``SUB``
     - ``sat(a - b)``
   * - ``MAX``, ``MIN``
     - the larger or smaller of ``a`` and ``b``
   * - ``PASS``
     - ``a``

Micro-ops execute in order in each lane, with queue semantics. A micro-op waits until every queue
that it reads holds a word and its destination queue has room, then reads the heads, pops those that
its pop bits name, and appends its result to dst. Sources that name the same queue read the same head,
which is popped once if any of their pop bits is set. A micro-op that reads a queue that nothing will
fill, or writes a queue that nothing will drain, waits for ever, and so does the kernel. The result of
a micro-op written to Q0 to Q3 can be read by the next micro-op.

The queues hold ``QUEUE_DEPTH`` words each (4). Each lane's queues are independent of the other
lanes', so lanes may run several micro-ops apart. The eight-entry micro-op buffer in each lane
absorbs that.

Streams and stream buffers
--------------------------

Each lane has four streams, S0 to S3. Stream *s* owns stream buffer *s*, 256 words of 64 bits. A read
stream *s* feeds input queue Q\ *s*. A write stream takes words from Q4 or Q5, as its descriptor says.
The buffers live in the lane's four SRAMs. Buffers 0 and 2 share one SRAM pair and buffers 1 and 3 the
other, so two streams on one pair share its bandwidth.

.. list-table:: Stream modes (``CTRL[1:0]``, with ``CTRL[2]`` the write bit)
   :header-rows: 1

   * - Mode
     - Read stream
     - Write stream
   * - 0 off
     - none
     - none
   * - 1 resident
     - Reads words of its buffer into Q\ *s*
     - Writes words from its output queue into its buffer
   * - 2 memory, strided
     - Fetches 64-byte lines from memory through the buffer into Q\ *s*
     - Writes words from its output queue through the buffer to 64-byte lines in memory
   * - 3 memory, indirect
     - Fetches one line for each index taken from an index queue
     - reserved, acts as off

Word order of resident streams. For row *i* from 0 to ``COUNT1`` - 1 and element *j* from 0 to
``COUNT0`` - 1, word *k* = *i* x ``COUNT0`` + *j* of the stream is buffer word
(``BASE`` + *i* x ``STRIDE1`` + *j* x ``STRIDE0``) mod 256. Strides are signed 16-bit word counts.

A micro-op reads only the sources that its op uses: ``PASS`` reads src_a, ``MAC`` all three, the
others src_a and src_b, and ``NOP`` none. Its pop bits apply only to the sources that it reads. A
micro-op's own pop does not make room in its destination queue, so a micro-op that pops and writes
one full queue waits for ever.

Word order of strided memory streams. For row *i* from 0 to ``COUNT1`` - 1 and line *j* from 0 to
``COUNT0`` - 1, the line at byte address ``BASE`` + *i* x ``STRIDE1`` + 64 *j* carries stream words
8(*i* x ``COUNT0`` + *j*) to 8(*i* x ``COUNT0`` + *j*) + 7. ``BASE`` and ``STRIDE1`` are taken with
their low six bits as zero, and addresses wrap at 2^40. Word *w* of a line sits at byte offset 8 *w*,
so AXI beat *b* of the line carries word 2 *b* in bits ``[63:0]`` and word 2 *b* + 1 in
``[127:64]``.

Word order of indirect streams. The stream takes 64-bit words from the input queue named by
``CTRL[9:8]`` (which no micro-op may read) and uses their four 16-bit elements, element 0 first, as
unsigned indices. For index *k* from 0 to ``COUNT0`` - 1, the line at ``BASE`` + (index *k* << ``SCALE``)
carries stream words 8 *k* to 8 *k* + 7. ``SCALE`` is ``CTRL[7:4]``, and values below 6 are taken as 6.
Indices left over in the last index word are discarded.

A memory stream, read or write, uses its whole buffer as circular storage from word 0, so after a
kernel with a memory stream on buffer *s* the contents of that buffer are undefined for later resident
reads.

A stream's length is ``COUNT0`` x ``COUNT1`` words for resident streams, 8 x ``COUNT0`` x ``COUNT1`` for
strided memory streams and 8 x ``COUNT0`` for indirect ones. A count of zero gives an empty stream. A
write stream takes exactly its length from its output queue. A memory read stream uses its buffer as a
circular prefetch store and overwrites what was there.

Descriptors are written into shadow registers. ``BEGIN`` copies them into the working stream state,
so a descriptor written while a kernel runs takes effect at the next kernel. Buffer contents persist
from kernel to kernel, which is what makes a stream resident: one kernel writes a buffer and the next
reads it.

Kernels
-------

``BEGIN`` starts every enabled stream, with its buffer pointers at the start. ``END`` retires in a
lane once every earlier micro-op has retired, every word of every write stream has been written into
its buffer, with no commit pending (for a memory stream, every line has also been sent and its write
response received), and every memory read stream has every requested beat written into its buffer.
A read stream stops fetching once every micro-op before ``END`` has retired. The lane then empties all
six queues, discarding what is left, and reports done. Unread prefetched data in a read stream's
buffer is discarded too. The kernel completes when all four lanes have reported done. A resident
stream of the next kernel therefore reads every word that the previous kernel wrote.

Memory write responses with an error and read data with an error are used like others, and set the
lane's sticky error bit and the spine's.

Throughput
~~~~~~~~~~

A kernel whose body is one micro-op that reads two resident streams with unit stride and writes one
resident stream with unit stride runs one micro-op a cycle in every lane once the pipeline is full: 16
multiply-accumulates a cycle in the core. This holds for every pair assignment of the three streams
and for ``QUEUE_DEPTH`` from 4 up. A resident output is at most 256 words, so such a kernel runs at
most 256 iterations. An output written to memory runs at the AXI4 write rate. Four lanes produce
32 bytes a cycle against the port's 16, so a memory output limits the kernel to half a micro-op a
cycle in each lane.

Stream-buffer ordering
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Requests that meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - Fill, commit, queue refill and drain at one SRAM pair in one cycle
     - Served in that order of priority: fill, commit, refill, drain. A fill is never delayed.
   * - A buffer read and a pending commit to the same buffer word
     - Before the late change, order free: the read returns either the old or the new word. After
       it, the read waits for the commit and returns the new word (section Read after write).
   * - Two streams of one lane on one pair
     - Share the pair as above. Neither stream's word order changes.
   * - Two write streams on one output queue, or a micro-op writing a queue that a read stream fills
     - Order free. Words of the two sources interleave in any order. A micro-op that finds the queue
       full waits for room, so the kernel waits for ever if only later micro-ops read the queue.
   * - A memory read and a memory write of one line in one kernel, of one lane or two
     - Order free. The read returns the line from before or after the write.

Read after write
~~~~~~~~~~~~~~~~

The late change (plan, section Late change) orders every stream-buffer read after the pending
commits to the words that it reads. The commit unit holds up to eight pending commits, each with its
buffer and word address. Reads are compared with them by row: a row is the pair of words 2 *r* and
2 *r* + 1 of one buffer, one in each SRAM of the pair, and is named by the word address without its
lowest bit.

- A read waits while any pending commit targets its buffer and a row that it reads. This holds for
  the refills of every read stream, resident, strided and indirect, and for the drain reads of
  memory write streams.
- A refill reads one or two words, the next words of its stream. When its two words lie in
  different rows (an odd word and the even word of the next row, or two words of a stride other
  than 1), it waits while either row is targeted. A drain reads one whole row.
- A commit to the other word of a row holds the read too, even when the read does not use that
  word.
- The read is retried every cycle. It is made at the earliest in the cycle after the last matching
  commit has been written into the SRAM, and then takes its turn at the pair as before.
- Each word that a read returns is the newest word committed to it, counting every commit that the
  commit unit took before the cycle in which the read is made.

The pair's priorities do not change. The hold is applied after the pair's arbitration, so a held read
keeps the pair for that cycle, the other read of the pair does not take it, and the two refills of a
pair still alternate. Commits stay ahead of reads, so a held read never delays the commit that it
waits for.

When a matching commit and a waiting read meet at the pair in one cycle, the commit is written and
the read waits. It is made in the next cycle at the earliest and returns the new word. A commit that
the commit unit takes in the cycle in which a read of its row is made is ordered after that read, and
the read returns the old word.

A commit enters the pending table only once its buffer entry is free. For a memory write stream that
is once the drain of the entry's previous word has been granted, so a drain never waits for a commit
that itself waits for the drain.

Note that the hold cannot be seen at the lane's ports. Within a kernel only a buffer's own stream
reads or writes it, and ``END`` retires only with no commit pending, so no read meets a pending
commit on its rows. The rule makes the order of the table above hold by construction, and a test of
the hold itself has to look inside the lane.

AXI4 manager port
-----------------

The port is AXI4 with a 128-bit data bus, a 40-bit address and a 4-bit ID.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``axi_arid``, ``axi_awid``
     - ``{lane[1:0], stream[1:0]}``
   * - ``axi_araddr``, ``axi_awaddr``
     - the line's byte address, 64-byte aligned
   * - ``axi_arlen``, ``axi_awlen``
     - 3 (four beats)
   * - ``axi_arsize``, ``axi_awsize``
     - 4 (16 bytes)
   * - ``axi_arburst``, ``axi_awburst``
     - 1 (INCR)
   * - ``axi_wstrb``
     - all ones
   * - ``axi_wlast``
     - high on the fourth beat of each burst
   * - ``axi_rready``, ``axi_bready``
     - high whenever the core is out of reset

The core keeps any number of reads and writes outstanding. Each lane's requests leave in the order
that the lane made them. W beats follow the order of their bursts on AW. A burst's beats are offered
from the cycle in which its AWVALID is high, and may be taken before its AW.

AR and AW each have their own round-robin arbiter over the lanes, and the lane of a request is
``axi_arid[3:2]`` or ``axi_awid[3:2]``. A lane waits on AR while its oldest request not yet sent is
a read, and on AW while that request is a write whose four beats have already reached the spine (the
lane has sent them on ``fab_wd_*``). Whenever the channel's address register is free (its valid low,
or its address taken in this cycle), it takes the next request from the first waiting lane in the
order *n* + 1, *n* + 2, *n* + 3, *n* (modulo 4), where *n* is the lane of the channel's previous
request. After a core reset the search starts at lane 0. The two channels keep separate turns, so a
lane served on AR keeps its place on AW.

Responses with one ID must return in order, as AXI4 requires, and responses with different IDs may
come in any order, with R beats of different IDs interleaved. The core takes every R and B beat in the
cycle it is offered. ``axi_rresp`` and ``axi_bresp`` other than OKAY (EXOKAY included) set the error bits. The core
counts R beats itself and does not read ``axi_rlast``.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - Words from the previous node, on ``clk_ring``
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - Words to the next node, on ``clk_ring``

A frame is two words on consecutive ring cycles: a header and a data word. Idle cycles carry
``valid`` low.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31]``
     - kind
     - 0 request, 1 response
   * - ``[30:29]``
     - state
     - requests: 0 pending, 1 taken, 2 refused. Responses: 0.
   * - ``[28:25]``
     - hop
     - requests: the number of nodes to pass before the addressed one
   * - ``[24]``
     - write
     - 1 write, 0 read
   * - ``[23:21]``
     - target
     - 0 to 3: lane 0 to 3. 4: the spine. 5 to 7: none.
   * - ``[20:15]``
     - register
     - the register address in the target
   * - ``[14:0]``
     - tag
     - copied into the response

A node passes every word on with one ring cycle of delay, except as follows.

- A pending request with hop not zero leaves with hop one less.
- A pending request with hop zero is for this node. The node takes it if its ring half and core half
  are both out of reset and its inbound FIFO has room. It then sends the frame on with state taken.
  Otherwise it sends it on with state refused. The ring half sees a core reset up to three ring edges
  after ``rst_n`` falls. A request taken in that time is removed by the reset and sent again under the
  master's 128-cycle rule.
- Taken and refused requests and responses pass unchanged.

The core half executes a taken request and returns a response frame, with kind 1, state 0, hop 0, the
request's write, target, register and tag, and as data the register's value (read) or the request's
data word as sent (write). The data word of a read request is ignored. A write to a read-only
register or an address without a register changes nothing. A read of an address without a register
returns 0. The response latency is free below the master's 128-cycle resend. The node inserts the response at the next frame
boundary once its pass buffer is empty. Words that arrive meanwhile wait in the pass buffer, so a
frame can be delayed by up to two ring cycles at a node, and frames never change order.

The ring master must keep the following rules, which the node relies on.

- At most one request outstanding to this core. A request is complete when its response arrives.
- A refused request is sent again.
- A request whose response has not arrived within 128 ring cycles of sending it is sent again. This
  covers a request that a core reset removed after the node took it, and one that a ring reset lost
  or cut.
- At least two idle ring cycles in every 32, so that the node's pass buffer can empty and a node
  coming out of reset finds an idle cycle.
- Words that come back are read by the framing rule below, and incomplete frames are discarded.

Because one request is outstanding at a time, a retried write can never overtake a later one.

Framing and ring resets
~~~~~~~~~~~~~~~~~~~~~~~

A node tells headers from data words by their position. The first valid word after an idle ring
cycle is a header, and so is the first valid word after a complete frame. The word after a header is
its data word. A header followed by an idle cycle is an incomplete frame. The master sends only
complete frames, so incomplete frames come only from a ring reset.

A node never executes an incomplete frame, and never sends a word directly behind the header of one.
Because a word leaves one ring cycle after it arrives, the header has usually gone on before the node
sees that no data word follows.

.. list-table:: Incomplete frames at a node
   :header-rows: 1

   * - Where the header is when the idle cycle arrives
     - What the node does
   * - Already sent on (pass buffer empty and no response going out)
     - Keeps the idle cycle behind the header and starts no response in it. The header has left with
       the usual changes (hop one less, or state taken or refused), and the next node sees the same
       incomplete frame.
   * - Waiting in the pass buffer
     - Drops the header, so that the buffer does not close up the idle cycle behind it.

An incomplete pending request with hop zero puts nothing into the inbound FIFO, even where its header
went on with state taken.

``rst_ring_n`` can be asserted at one node while the master and the rest of the ring keep running.
The ring half sees the reset through its two-stage synchronizer. The edges below are ``clk_ring``
rising edges counted from the edge of ``rst_ring_n``. Where that edge comes close to a ring edge,
each count can be one higher.

.. list-table:: Ring reset at one node
   :header-rows: 1

   * - Event
     - What the node does
   * - ``rst_ring_n`` falls
     - Handles the words that it samples at the first two edges as usual. From the third edge
       ``ring_out_valid`` is low and ``ring_in`` is ignored. The words in the pass buffer, the rest of
       a frame that was going out, a response being inserted and the requests and responses in the
       crossing are lost.
   * - ``rst_ring_n`` rises
     - Samples ``ring_in`` again from the third edge. It passes and takes nothing until it has sampled
       ``ring_in_valid`` low at one edge, and the next valid word is a header.

The next node therefore sees at most one incomplete frame, where the output was cut, and then
complete frames that start at a frame boundary. It never sees a data word alone. A frame that was
arriving when the node looked at ``ring_in`` again is lost, and so is every frame after it up to the
first idle cycle. A node fed directly by the master finds that idle cycle within 32 ring cycles.
Further along the ring the wait is longer by the idle cycles that the nodes in between fill with
their responses, two for each response.

The master discards incomplete frames and sends a request again under its rules above. A request
that the addressed node executed before a later node cut its frame is then executed twice. The
response to the first copy can still arrive, with the first copy's tag.

Registers
~~~~~~~~~

.. list-table:: Spine registers (target 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x05C0_0100
   * - 0x01
     - ``STATUS``
     - RO
     - ``[0]`` kernel running, ``[1]`` ``cmd_irq``, ``[2]`` AXI4 error (sticky, cleared by
       ``BEGIN``)
   * - 0x02
     - ``KERNEL_CYCLES``
     - RO
     - ``clk`` edges from the ``START`` command's acceptance to the edge at which ``cmd_irq`` rises,
       for the last kernel. While a kernel runs it reads the count so far.

.. list-table:: Lane registers (targets 0 to 3); descriptors at 8 x stream + offset
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 8s + 0
     - ``CTRL``
     - RW
     - ``[1:0]`` mode, ``[2]`` write, ``[3]`` output queue (0 Q4, 1 Q5), ``[7:4]`` scale,
       ``[9:8]`` index queue
   * - 8s + 1
     - ``BASE_LO``
     - RW
     - resident: ``[7:0]`` word; memory: byte address ``[31:0]``
   * - 8s + 2
     - ``BASE_HI``
     - RW
     - ``[7:0]``, byte address ``[39:32]``
   * - 8s + 3
     - ``STRIDE0``
     - RW
     - ``[15:0]``, resident element stride in words
   * - 8s + 4
     - ``COUNT0``
     - RW
     - ``[15:0]``
   * - 8s + 5
     - ``STRIDE1``
     - RW
     - ``[31:0]``, resident: ``[15:0]`` signed row stride in words; memory: unsigned row stride in
       bytes
   * - 8s + 6
     - ``COUNT1``
     - RW
     - ``[15:0]``
   * - 8s + 7
     - ``MOVED``
     - RO
     - ``[15:0]`` words the stream has moved since ``BEGIN``: for a read stream, words written into
       its queue, and for a write stream, words taken from its output queue
   * - 0x20
     - ``LANE_STATUS``
     - RO
     - ``[0]`` busy, from ``BEGIN`` until ``END`` retires in the lane, ``[1]`` fabric error (sticky,
       cleared by ``BEGIN``)
   * - 0x21
     - ``RETIRED``
     - RO
     - micro-ops retired since ``BEGIN``, ``BEGIN`` and ``END`` not counted. A micro-op retires
       when its result reaches the result register, four cycles after issue, and ``NOP`` counts.

Register bits not listed read as 0 and ignore writes. Fields that a stream's mode does not use are
ignored. All registers are 0 after a core reset, except ``ID``.

Pixel-tile bus
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_in_valid``, ``pix_in_last``, ``pix_in_data[255:0]``
     - in (west edge)
     - Tile beats from the image signal processor
   * - ``pix_out_valid``, ``pix_out_last``, ``pix_out_data[255:0]``
     - out (east edge)
     - The same beats, three ``clk`` cycles later, to the neural engine

The bus has no ready. Every beat appears at the output unchanged exactly three cycles after it
entered, through three register stages without reset, whatever the core does, resets included. Bit
*n* of ``pix_in_data`` and ``pix_out_data`` sit at the same position along their edges, in the order
given in the integration notes.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in scan test. Held at 0 in functional mode.
   * - ``scan_en``
     - in
     - 1 while scan chains shift. Held at 0 in functional mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Chains 0 to 15 are lane *n* chains 0 to 3 at 4 *n* to 4 *n* + 3, chains 16 to 18 are the
       spine's core chains and chain 19 is the ring chain

In the RTL the scan outputs are 0. Chains are stitched after placement.

Stream lane ports
-----------------

``dsc_lane`` has every port on its spine-side edge. Every functional port is registered next to its
pin inside the lane, and the spine registers it again next to the lane. The counts below are what one
side sees.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the synchronized core reset
   * - ``uop_valid``, ``uop_data[63:0]``
     - in
     - One micro-op (``BEGIN`` is op 14 and ``END`` op 15 on this port)
   * - ``uop_credit``
     - out
     - A pulse for each micro-op buffer entry freed. The spine holds 8 credits after reset.
   * - ``uop_done``
     - out
     - A pulse when ``END`` retires
   * - ``fab_req_valid``, ``fab_req_write``, ``fab_req_stream[1:0]``, ``fab_req_line[33:0]``
     - out
     - A line request: byte address ``[39:6]``
   * - ``fab_req_credit``
     - in
     - A pulse for each request slot freed. The lane holds 4 credits after reset.
   * - ``fab_wd_valid``, ``fab_wd_data[127:0]``
     - out
     - One write beat, four for each write request, in request order
   * - ``fab_wd_credit``
     - in
     - A pulse for each write-beat slot freed. The lane holds 8 credits after reset.
   * - ``fab_rd_valid``, ``fab_rd_stream[1:0]``, ``fab_rd_data[127:0]``, ``fab_rd_error``
     - in
     - One read beat for the named stream, in order for each stream
   * - ``fab_wr_done``, ``fab_wr_stream[1:0]``, ``fab_wr_error``
     - in
     - One write response
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - One register access. The lane takes one every cycle.
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - Read data, a fixed three cycles after the read's ``cfg_valid``
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Test

A lane sends a memory read request only once its buffer has room for the whole line, so fills are
never refused and ``fab_rd_*`` has no ready.
