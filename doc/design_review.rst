Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second reading of the plan and requirements later added the three rows before the one on a
ring reset inside a frame, which was an open point of the specification and needed an RTL change
after freeze. Every review row is fixed in the plan or in the specification, and each names the test
or run that covers it. Bench runs are named by their plusargs (``test=...``).

The rows after the ring reset inside a frame cover the mutants that the testbench left alive in the
mutant check of run signoff-2, and one that later bench changes let through, numbered as sign-off
draws them. The design was not changed for any of them. Each row names the check that now catches the mutant, or gives the reason why no test within
the specification can.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A line of four 16-byte beats arrives on consecutive cycles, while one 64-bit single-port
       buffer needs two cycles a beat. The fourth beat lands eight cycles after it was accepted,
       against the bound of five.
     - serious
     - Each stream buffer is striped over an SRAM pair (even and odd words), two buffers share a
       pair in separate halves, and every access moves 128 bits. A beat is written whole at the
       fourth edge.
     - ``test=bursts`` (one buffer, one lane, all lanes), the fabric-latency script over every beat
       of that run, and the per-hop assertions in the spine and lane RTL
   * - Depth 4 synthesizes above 26,000 cells, so the sizing rule picks depth 2 or 3, and a
       four-cycle refill loop then gives 8 multiply-accumulates a cycle against 16.
     - serious
     - ``QUEUE_DEPTH`` is chosen from 4 to 8 only. If depth 4 is already above the planned size, it
       stays at 4 and the planned size is corrected.
     - The first-synthesis record of cell counts at depths 4 to 8, and ``test=workload`` at the
       chosen depth
   * - Commits and drains share the write buffer. With drains served first, commits fall to half a
       word a cycle and execute stalls. Four lanes produce 32 bytes a cycle against the port's 16.
     - serious
     - Commits take priority over drains at the SRAM pair. Full rate is specified for resident
       output of at most 256 words a lane, and half a micro-op a lane a cycle for output to memory.
     - ``test=workload`` (``FIGURE macs_per_cycle`` at least 16.00) and ``test=long_output`` (data
       and rate)
   * - Throughput was defined on result commits and fabric latency on SRAM writes, which the
       testbench cannot see.
     - serious
     - Throughput is measured at the ports from two kernel lengths, between the accepted ``START``
       and ``cmd_irq``. Fabric latency is measured by the project's own script and held by RTL
       assertions.
     - ``test=workload`` and the fabric-latency script
   * - A core reset during a write burst clears the beat count while the network still waits for W
       beats, so the next burst completes the old one, and a reused read ID first gets stale beats.
     - serious
     - ``rst_n`` is also the AXI4 interface reset, which the network interface shares.
     - ``test=core_reset``: a core reset with reads and writes outstanding, and a command in the
       first cycle after it
   * - The ring has no ready, yet the crossing used a four-phase handshake. Frames at full rate
       arrive every ring cycle, and frames for a node in core reset were taken and lost.
     - serious
     - Four-entry dual-clock FIFOs with Gray pointers in each direction. A request carries a state
       field, and a node in reset or with a full FIFO refuses it, so the master sends it again.
     - ``test=ring`` (back-to-back frames, refusals) and ``test=ring_reset`` (each reset alone, both
       together, and a reset in each cycle of a transfer between the clocks)
   * - A core reset while a tile streams holds the pixel stage valids low for 64 cycles, and about
       66 beats never reach the neural engine.
     - serious
     - The three pixel stages have no reset. ``pix_out_valid`` is known three cycles after
       ``pix_in_valid`` is.
     - ``test=core_reset`` checks the tile beat for beat, and the four-state reset simulation drives
       ``pix_in_valid``
   * - The top's share of the IR-drop limit could not be met with one source point per bump at a
       50 um pitch (about 2.7% at 1.6 W/mm2).
     - serious
     - Each bump is modelled as a 16 um pad with a source point on every M9 strap under it. The 3%
       is shared as 0.5% in the lane and 2.5% at the top.
     - The ir check at both levels, and the script that adds the two levels' drops
   * - A 10 um channel between a striped pair leaves rows under 14 um, which get no taps, where the
       hold buffers and spare cells must go.
     - minor
     - Pair channels of at least 18 um.
     - The tap rule of the placement check, and ``signoff run --early`` in CI
   * - The lane outline was sized on synthesized area, and 53% becomes 55 to 60% once the layout
       grows by 8 to 24%.
     - minor
     - Utilization is measured on the routed lane (cells with taps, no fill or decap, plus macros,
       over the core), and the outline allows for 15% growth.
     - The utilization script on the routed lane
   * - The sequencer SRAM level with the channel blocks M1 to M4 where the 258-bit pixel bus and the
       65-bit broadcast cross the spine, which leaves about 253 M6 tracks for about 323 wires.
     - minor
     - The SRAM sits clear of the channel band.
     - The top's global-route congestion map
   * - A refill brings two words and needs two free queue entries. From a full four-entry queue
       popped every cycle, the refill is usable only in cycle 5, so four micro-ops take five
       cycles (12.8 multiply-accumulates a cycle), or six when both input streams share a pair.
     - serious
     - A 128-bit prefetch register ahead of each input queue, which a buffer read fills before the
       queue has room. The refill loop is counted in the plan with two-word refills and pair
       arbitration.
     - ``test=workload`` at depth 4, with the three streams on each pair assignment
   * - ``rst_n`` falls just after a ring edge. The ring half learns of it up to two ring cycles
       later, takes a request meanwhile, and then its own reset clears the FIFO. The master saw the
       request taken and does not resend it, so a descriptor write is lost.
     - serious
     - Acceptance is the response frame, which the core half sends only after it executed the
       request. The master resends a taken request whose response has not come within 128 ring
       cycles.
     - ``test=ring_reset`` (a core reset swept across the cycles of a ring transfer, with the
       descriptor read back)
   * - Two writes to one field are sent back to back. The first is refused at the last cycle of a
       core reset, the second is taken, and the resent first then overwrites the newer value.
     - serious
     - The ring master keeps one request outstanding to a core, and sends the next only after the
       previous one's response.
     - ``test=ring`` and ``test=ring_reset`` (writes at reset release, read back)
   * - A ring reset of one node ends inside a frame. The node counts words from the first valid word
       after its reset, so it passes the frame's data word alone and the next node takes it as a
       header. A data word that reads as a pending request is executed as a register access, with
       the next header as its data. A header cut by the reset, and closed up behind another word in a
       pass buffer, pairs frames wrongly in the same way.
     - serious
     - Out of reset a node ignores ``ring_in`` until an idle ring cycle. A header followed by an idle
       cycle is an incomplete frame, which is never executed and never has a word sent directly
       behind it. A node drops it from its pass buffer. The master discards incomplete frames and
       sends a request again when its response has not come within 128 ring cycles.
     - ``test=ring_reset`` (ring resets in each cycle of a frame at ``ring_in`` and at ``ring_out``,
       with data words of any value)
   * - Mutant lane 31: an index pop of S2 from Q2 also pops Q0. No run had a stream that takes its
       indices from its own data queue.
     - minor
     - A kernel in which a MAC writes one index word into Q2 once Q0 holds a word, S2 takes it as
       its index, and Q0 is copied to memory. The bench predicts this kernel itself, because the
       reference model has no stream indexed by its own queue. A lost Q0 word stalls the kernel.
     - ``test=indirect``
   * - Mutant lane 104: ``first_odd`` of S0 stuck at 0 swaps the two words of a refill that starts on
       an odd word. Only a random kernel caught it, and other bench changes have since moved the
       random draws.
     - minor
     - A directed kernel copies S0, S1 and S2 to memory from the odd first words 1, 37 and 201.
     - ``test=bypass``
   * - Mutant lane 24: bit 15 of the element step of S0 stuck at 0 in the address sum.
     - none
     - Equivalent while ``scan_en`` is low. A memory stream steps by the constant 1, and a resident
       stream uses only address bits 7 to 0, which bit 15 of an addend cannot reach. The fabric takes
       ``line_address`` only from a memory stream.
     - Reasoning. Sign-off's proof did not decide it, so it stays a survivor.
   * - Mutants lane 3 and lane 101: ``result_target`` of the execute pipeline and ``landing`` of S3
       lose their reset.
     - none
     - In reset both load a value that the first reset edge has already cleared, so only a lane reset
       of a single edge leaves a stray queue write. On a scratch copy of the testbench, with a kernel
       running and a ring reset after the core reset, the unmutated design fails its sequencer credit
       assertion after core resets of one to three edges and repeats ring responses after four or
       five. From six edges on, the design and both mutants pass. The specification's minimum is 64
       cycles.
     - Survivors. They show only under resets that the specification excludes.
   * - Mutant core 22: bit 2 of the read pointer synchronized into the ring half of the inbound FIFO
       resets to 1.
     - none
     - Equivalent. In reset and in the first ring cycle after it, the write pointer and the other two
       synchronized bits are 0, so the full flag compares 000 with 010 in place of 110 and stays low.
       At the next ring edge the stage takes the first stage's reset value.
     - Reasoning. Sign-off's proof did not decide it, so it stays a survivor.
   * - Mutant core 30: a resident read stream of ``u_lane3`` keeps generating word addresses while
       ``END`` waits.
     - none
     - Equivalent. ``END`` holds the issue stage until it retires and keeps refill requests low
       meanwhile, so the extra addresses reach no SRAM and no port. Its retirement clears the pending
       count and the generated flag, and the next ``BEGIN`` reloads the address.
     - Reasoning. Sign-off's proof did not decide it, so it stays a survivor.

Port register clocking
----------------------

Release 1.2 clocks the top's input registers ahead of the mean arrival (plan, Port register clocking).
Before the first full run, that section, its script and the requirements went to one reviewer who had
no part in them, with a trial top (sign-off's own timer) to read. Each fault below was fixed before the
top of run core-route-4 was built; the trial top had hold +3.5 ps at FF and 814 delay cells.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The hold that limits a group was measured on the chains as stitched before the tree. The pixel
       input registers of two leaf nets stayed at the mean (+13.9 ps at SS), held back by scan hops of
       -2.6 ps that the stitch after the move removes, while their functional paths held by +83 ps.
     - serious
     - The measure leaves out paths into scan inputs.
     - Run core-route-4: every group that stays names a functional path (``FLW-0236``), and
       sign-off's hold at FF in both modes
   * - The FF to SS ratio of 0.58 holds for the tree as a whole, not for each group: one pixel group
       stood 28.8 ps ahead at SS but only 10.3 ps at FF, another the same 5.4 ps at both.
     - moderate
     - Each group is tuned on its FF arrival, which sets its hold, and held to the limit at SS.
     - Run core-route-4 (``FLW-0233`` at both corners), sign-off's hold at FF
   * - The tuning loop stopped after a fixed number of rounds in whatever state it had reached, and
       nothing failed if a register ended beyond the 46 ps limit.
     - moderate
     - A group that goes too far is moved back and settled, a group moves up only into a state it has
       not had, and the step stops with ``FLW-0238`` if any register stands beyond the limit. With a
       limit of -100 ps the step stops with that message.
     - Run core-route-4 (the loop ends at 0 changes), sign-off's clocks check
   * - Each added delay buffer and its output net had the same name. The extracted SPEF then lost 19
       nets, and sign-off's netlist reader refused the netlist, so gatesim, equiv, rtl, structure,
       crossings, power, IR and parasitics failed on the trial top.
     - serious
     - The nets are named ``clknet_ahead_N_delay_K``.
     - Sign-off of the top in run signoff-7 (parasitics and every netlist check)
   * - Hold at the pixel inputs was thin: +3.5 ps at FF by sign-off, +0.08 ps with the routed repair's
       margin at 3 ps, and the margin after the tree had been lowered from 10 to 5 ps.
     - moderate
     - The routed hold repair aims at 6 ps on its own extraction, which reads about 3 ps better than
       sign-off's on these paths. The 5 ps after the tree stays, because the placement estimate reads
       the deep leaves later than extraction.
     - Sign-off's hold at FF and the flat timing at FF in run signoff-7
   * - The query also moved spine registers that drive lane pins (the fabric credits), which are lane
       port registers of the flat design and count against the 55.6 ps bound across both levels.
     - moderate
     - A register that drives a lane pin, directly or through one buffer or inverter, stays at the mean.
     - Run core-route-4 (``FLW-0232``), the flat check's port register line in run signoff-7
   * - The plan said that the output registers stay at the mean and that budgets count from the mean
       at the port registers. Input registers that also drive outputs move, and the budgets count from
       the mean over every register of the level. Registers on a clock gate's own output were skipped
       without a note.
     - minor
     - Plan text corrected; the step counts and reports the registers that stay.
     - The plan, ``FLW-0232``
