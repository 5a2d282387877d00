Spine design
============

The spine is the top level's own logic. It sits in the 44 um strip between the west and east lane
pairs and holds the reset synchronizers, the command port, the kernel sequencer with its micro-op
store, the AXI4 manager, the register ring node and one set of port registers beside each lane. The
pixel-tile pipeline passes through it but shares nothing with it.

.. list-table:: Spine units
   :header-rows: 1

   * - Unit
     - Module and instance
     - Clock
     - Contents
   * - Reset synchronizer
     - ``dsc_sync`` ``u_spine.u_reset_sync``
     - ``clk``
     - two flops without reset on ``rst_n``
   * - Command port
     - ``dsc_cmd_port`` ``u_spine.u_cmd_port``
     - ``clk``
     - capture register, LOAD and START decode, ``cmd_ready``, ``cmd_irq``, ``KERNEL_CYCLES``
   * - Sequencer
     - ``dsc_sequencer`` ``u_spine.u_sequencer``
     - ``clk``
     - micro-op store (``dsc_sram_128x64``), fetch, 4-entry issue queue, credit counters, completion
   * - AXI4 manager
     - ``dsc_axi_manager`` ``u_spine.u_axi_manager``
     - ``clk``
     - per-lane request and write-beat queues, AR and AW arbiters, W order queue, R and B skid
       registers, error bit
   * - Ring node
     - ``dsc_ring_node`` ``u_spine.u_ring_node``
     - ``clk_ring`` and ``clk``
     - frame handling, pass buffer, two ``dsc_async_fifo``, register access
   * - Lane port registers
     - ``dsc_lane_port`` ``u_spine.g_lane[n].u_lane_port``
     - ``clk``
     - broadcast, credit, fabric, configuration and reset registers of lane *n*
   * - Pixel pipeline
     - ``dsc_pixel_stage`` ``u_pix_west``, ``u_pix_spine``, ``u_pix_east``
     - ``clk``
     - 258 flops each, no reset

Every input of ``dsc_core`` goes into a flop and every output comes from one, except the tied
AXI4 fields (``axi_awlen``, ``axi_arlen`` = 3, ``axi_awsize``, ``axi_arsize`` = 4,
``axi_awburst``, ``axi_arburst`` = 1, ``axi_wstrb`` all ones, and the low six address bits) and
``scan_out``, which is 0 until the chains are stitched. Some capture flops have a few gates in
front of them: a synchronous reset, the AND of a valid input with the registered ready of its own
port, the command port's ready and LOAD count, which must know whether a word is taken at this
edge, and the ring frame logic described below. An AXI4 ready input drives the load enable of the
output register of its channel and the pop of the queue behind it.

Resets
------

``rst_n`` passes two flops without reset (``u_reset_sync``). Their output is the synchronous reset of
every spine register. Each lane port copy passes it through two more flops without reset
(``reset_stage``, ``lane_rst_n``), so every lane gets its own copy two cycles after the spine. The
lanes leave reset before the first micro-op can reach them, because a command accepted in the first
cycle after reset needs at least five cycles to reach a lane's pins.

The ring node has three more synchronizers, each two flops without reset:

.. list-table::
   :header-rows: 1

   * - Instance
     - Input
     - Clock
     - Resets
   * - ``u_ring_reset_sync``
     - ``rst_ring_n``
     - ``clk_ring``
     - the pass path, and with the next one the ring half of the crossing
   * - ``u_core_reset_ring_sync``
     - ``rst_n``
     - ``clk_ring``
     - the ring half of the crossing
   * - ``u_ring_reset_core_sync``
     - ``rst_ring_n``
     - ``clk``
     - with the core reset, the core half of the crossing

The ring half of the crossing (inbound write pointer, outbound read pointer, their synchronizers and
the take register) is reset by either reset, and so is the core half (the other two pointers and the
register-access state). The pass path (frame decode, pass buffer, response insertion and the output
register) is reset by the ring reset alone, so frames for other cores keep moving through a core
reset, while a request for this core is refused. A response that was already moved into the
insertion register still goes out.

The core half always leaves reset first, because its synchronizer runs on the faster clock. When the
ring half starts taking requests again, the core half is therefore ready for them.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A two-flop synchronizer sees an edge of its input after two or three of its clock edges. We take
three edges for every synchronizer below.

``rst_n`` must clear the following:

- The spine and the lanes. The spine is in reset from the third ``clk`` edge. The lane port copy adds
  two register stages and the lane registers its own ``rst_n`` pin, so lane logic is in reset from the
  sixth. One edge in reset clears every register, so seven ``clk`` cycles would do.
- The ring half of the crossing. It must be held for at least one ``clk_ring`` edge, and it must enter
  reset before the core half leaves it. Otherwise a write pointer left in the ring half would face a
  read pointer that was just cleared, and the core half would read stale entries. The ring half
  enters reset at most three ring edges (30 ns) after ``rst_n`` falls, and the core half leaves
  reset two or three ``clk`` edges after it rises. One further ring edge in reset gives 40 ns, or 36
  ``clk`` cycles.

64 ``clk`` cycles (71.1 ns) cover 40 ns with 31 ns to spare, and the ring half is held for at least
four of its edges. The network interface on the AXI4 port is reset by the same pin and is not
counted here.

``rst_ring_n`` must clear the following:

- The pass path and the ring half, at least one ring edge after three edges of synchronizer, so
  four ``clk_ring`` cycles.
- The core half. It sees the reset after at most three ``clk`` edges. A lane configuration read in
  flight returns at most six ``clk`` cycles after the node sent it, and the core half must still be
  in reset then, so that the stale read data is not taken as the answer to the next request. That
  holds for any ring reset of one ring cycle or more.

Eight ``clk_ring`` cycles are twice the four that we need. When both resets are asserted, each must
keep its own minimum.

The synchronizer delays the assertion of the reset as well as its release. ``cmd_ready``,
``axi_rready``, ``axi_bready`` and ``cmd_irq`` therefore fall two or three cycles after ``rst_n``
falls. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are their valid registers anded with the
``rst_n`` pin, so they are low whenever the pin is low, and their registers are cleared by the time it
rises. ``cmd_ready``, ``axi_rready`` and ``axi_bready`` rise again three or four cycles after
``rst_n`` rises, and no valid rises before then.

Command port
------------

The port has no queue, because nothing behind it ever stalls. ``cmd_ready`` drops for one cycle
after every command word, so that the word is decoded before the next one is taken. It stays low from
a START until the kernel completes, so a LOAD or START offered during a kernel waits at the port.
LOAD data words are taken one a cycle.

.. list-table:: Command pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Action
   * - 0
     - ``word_valid``, ``word``, ``word_is_command``
     - word taken (``cmd_valid`` and ``cmd_ready``), ``cmd_irq`` cleared
   * - 1
     - ``load_left``, ``store_address`` or the sequencer's fetch state; ``kernel_running``,
       ``kernel_cycles`` = 1
     - LOAD sets its count and address, a data word is written to the store at ``store_address``,
       START starts the sequencer

``kernel_cycles`` counts every edge while the kernel runs, including the edge at which ``cmd_irq``
rises, so it holds the number of cycles from the START's acceptance to that edge.

Sequencer
---------

The store is written by LOAD data words and read only while a kernel runs, so the two never meet at
its single port. Fetch runs ahead of issue through a 4-entry issue queue. A fetch is allowed when the
queued and in-flight words number less than four, counted on registers before this cycle's issue. A
fetch produces BEGIN, one store read, or END, in that order. The fetch address wraps from the last
body address to the first, and a register that compares the iteration count with two a cycle early
marks the last iteration. Stored ops 8 to 15 are sent as op 0, so op 14 (BEGIN) and op 15 (END)
only come from the sequencer.

.. list-table:: Fetch and issue pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - macro address and read (``fetch_address`` drives it in cycle 0), ``pending_valid``,
       ``pending_kind``
     - spine middle
   * - 2
     - issue queue head (store read data 240 ps after edge 1, or BEGIN or END)
     - beside the store
   * - 3
     - ``g_lane[n].u_lane_port.uop_valid``, ``uop_data``, one copy per lane, when the head issues
     - beside each lane's pins

The issue decision needs a valid queue head and a credit for every lane, both registered, so the
decision is about five gates deep before it fans out to the four copies and the counters.

The micro-op credit loop
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's counter starts at 8, loses one at every issue and gains one at every credit pulse.

.. list-table:: Credit loop (issue decision in cycle 0, which ends at edge 1)
   :header-rows: 1

   * - Edge
     - Register
     - Side
   * - 1
     - broadcast register ``uop_valid`` of the lane port copy, and the counter decremented
     - spine
   * - 2
     - lane pin register
     - lane
   * - 3
     - micro-op buffer entry written
     - lane
   * - 4
     - entry taken into decode, ``credit_out``
     - lane
   * - 5
     - lane ``uop_credit`` pin register
     - lane
   * - 6
     - ``credit`` register of the lane port copy
     - spine
   * - 7
     - credit counter incremented, so the decision of cycle 7 can use the credit
     - spine

The loop is seven cycles against eight buffer entries, so a lane that takes one micro-op a cycle
never runs out of credits. In simulation with the lanes, a body of 16 NOPs run 20 times issued its
322 micro-ops in 322 consecutive cycles.

Completion
~~~~~~~~~~

Issuing END sets ``waiting_done``. Each lane's ``uop_done`` pulse is registered in its lane port
copy and sets a bit in ``done_seen``. With all four bits (or this cycle's pulses) present, the kernel
completes: ``cmd_irq`` rises, ``kernel_running`` falls and ``cmd_ready`` rises, all at the edge after
the last ``uop_done`` register, which is two edges after the lane's pin.

AXI4 manager
------------

Every lane has a 4-slot request queue and an 8-slot write-beat queue behind its credits. Each queue
is a head register plus stored entries, so arbitration and the W data path start at flops. In these
queues a push goes straight into the head only when the head is empty, so that the entry write
enables do not wait for a pop that an AXI4 ready decides late in the cycle. The issue queue also
refills its head in the cycle of a pop, which it needs for one micro-op a cycle. The lane
port copies return a request credit when a request leaves its queue for an output register, and a
write-beat credit when a beat leaves for ``axi_wdata``.

- AR. The round-robin arbiter picks among lanes whose queue head is a read. The winner loads the
  valid register behind ``axi_arvalid``, ``axi_arid`` (lane and stream) and the line address when
  the register is empty or ``axi_arready`` is high.
- AW. As AR, but a lane is eligible only with four of its beats queued and not yet claimed by an
  earlier AW. W then never waits for a lane, and a slow lane cannot block the W channel.
- W. An AW granted into the output register puts its lane into an 8-entry order queue. W takes
  four beats from the head lane, with ``axi_wlast`` on the fourth. The first beat of a burst is
  offered in the cycle after the grant at the earliest, which is the first cycle in which its
  ``axi_awvalid`` is high, and does not wait for ``axi_awready``. Eight entries are enough because
  each lane can have at most two bursts claimed.
- R and B. ``axi_rready`` and ``axi_bready`` are flops set to 1 one cycle after reset. The skid
  registers take every beat and response, and each lane port copy keeps those whose ID has its lane
  number.
- Error. An R or B response other than OKAY sets the sticky error bit, which BEGIN clears. An error
  in the cycle of BEGIN wins.

Fabric latency
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - ``u_axi_manager.read_valid``, ``read_id``, ``read_data``, ``read_response``
     - spine, north end
   * - 2
     - ``g_lane[n].u_lane_port.fab_rd_valid``, ``fab_rd_stream``, ``fab_rd_data``, ``fab_rd_error``
     - spine, beside lane *n*
   * - 3
     - lane pin register
     - lane

Assertions in ``dsc_spine`` hold hops 1 and 2 in both directions: an accepted beat is in the skid
register at the next edge and in its lane's register at the one after, and neither register holds a
beat that did not arrive that way.

Register ring node
------------------

The ring half decodes each word as it arrives and sends it on from ``ring_out_data`` one ring cycle
later. To keep that single cycle, ``ring_in_*`` passes the frame logic (about eight gates) before its
first flop, which the 5 ns budget of the ring ports allows. Out of a ring reset ``frame_aligned`` is
clear and ``ring_in`` is ignored until one idle ring cycle has been seen. A word is a data word when the
word before it was a header. A pending request with a hop
count above zero leaves with the count one less. A pending request with hop zero is taken when the
crossing is out of reset and the inbound FIFO has room, and refused otherwise. The header of a taken
request is kept, and its data word is written into the inbound FIFO with it.

A response is inserted only with the pass buffer empty, the incoming word not a data word and the
word before it not a header, which puts it on a frame boundary and never directly behind a header that
an idle cycle cut off. ``header_held`` marks a header as the newest word of the pass buffer. When an
idle cycle follows it, the header is an incomplete frame and is dropped from the buffer, so that the
buffer cannot close it up behind another word. The interface specification gives the rule (section
Register ring, Framing and ring resets). Its header goes out from the FIFO entry and its data word from
``response_data`` in the next cycle. Words that arrive meanwhile enter the 2-word pass buffer, which
then sends one word a cycle and empties in idle ring cycles. A frame is delayed by at most two extra
ring cycles, and frames keep their order.

The core half pops one request at a time. A lane target sends ``cfg_*`` through the lane port copy
and, for a read, waits for ``cfg_rvalid`` from that lane. The spine target reads ``ID``,
``STATUS`` or ``KERNEL_CYCLES``. Targets 5 to 7 read 0. A write responds with the request's data word as
sent. The response entry goes into the outbound FIFO.

Both FIFOs are ``dsc_async_fifo``: four entries of 57 bits (request header bits 24 to 0 and the data
word), written in the writer's clock, with binary and Gray pointers in each domain and three
``dsc_sync`` per direction for the Gray pointers. The reader selects a word only after the
synchronized write pointer shows it.

Lane port registers
-------------------

.. list-table:: Registers of ``g_lane[n].u_lane_port``
   :header-rows: 1

   * - Register
     - Direction
     - Load
   * - ``lane_rst_n`` (after ``reset_stage``)
     - to lane
     - every cycle, no reset
   * - ``uop_valid``, ``uop_data``
     - to lane
     - data on issue (clock gate)
   * - ``fab_rd_valid``, ``fab_rd_stream``, ``fab_rd_data``, ``fab_rd_error``
     - to lane
     - data on a beat for this lane (clock gate)
   * - ``fab_wr_done``, ``fab_wr_stream``, ``fab_wr_error``
     - to lane
     - every cycle
   * - ``fab_req_credit``, ``fab_wd_credit``
     - to lane
     - every cycle
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - to lane
     - fields on an access (clock gate)
   * - ``credit``, ``done``
     - from lane
     - every cycle
   * - ``request_valid``, ``request_write``, ``request_stream``, ``request_line``
     - from lane
     - every cycle
   * - ``write_beat_valid``, ``write_beat_data``
     - from lane
     - data on a beat (clock gate)
   * - ``config_read_valid``, ``config_read_data``
     - from lane
     - every cycle

Synthesis must keep the four copies apart, because the broadcast and response registers of
different lanes load the same data under the same enable.

Pixel pipeline
--------------

Three 258-bit stages without reset and without enable, at the west mouth of the channel, in the
spine and at the east mouth. ``pix_out_*`` shows a beat three cycles after it was on ``pix_in_*``,
through any reset.

Clock gating
------------

``dsc_clock_gate`` gates every bank that loads as a whole under one enable: each entry and the head
register of the request, write-beat and issue queues, each entry of the two ring FIFOs, the command
capture register, and the data registers of the lane port copies listed above. The pixel stages load
every cycle and are not gated.

Size and timing
---------------

Synthesis of ``dsc_core`` with the lanes as black boxes, SS corner, LVT cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, spine and pixel pipeline
     - 17,741 (774 of them pixel flops)
   * - Registers
     - 8,964
   * - Clock gates
     - 77
   * - Worst setup slack on ``clk``, by the synthesis estimate
     - +141 ps

The plan counted about 14,000 cells. The write-beat queues are the largest item: 4 lanes x 8 beats
x 128 bits, about 4,100 flops and their read multiplexers, which the eight write-beat credits of
each lane require. The worst paths run from ``axi_wready`` through the W pop to the clock gate of a
beat queue's head register and to the load enable of ``axi_wdata``, and through the 32-bit
``KERNEL_CYCLES`` increment, all with 140 to 170 ps of slack. The store's macro has a
typical view only, so paths through it are estimates.
