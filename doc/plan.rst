Dihing-DSC plan
===============

Dihing-DSC is one decoupled stream DSP core of an automotive vision SoC, built in ASAP7 for 900 MHz
at the slow corner. Four copies of one hardened stream-lane partition (``dsc_lane``) sit as two
mirrored pairs on either side of a north-south spine. Each lane streams operands out of four SRAM
stream buffers through register queues into a four-way 16-bit multiply-accumulate datapath, and
commits results back in order. The spine is the top level's own logic. It holds the kernel
sequencer, the AXI4 manager port, the command port and the register-ring node. The top also carries
a 256-bit pixel-tile bus across the die from west to east in three register stages.

This document is the specification. What is seen at the ports and registers is in
:doc:`interface`, the review that shaped the plan in :doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Partition (hardened)
     - ``dsc_lane``
     - ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - 4 x ``fakeram_256x64``
   * - Top
     - ``dsc_core``
     - 1
     - 18,000 (spine and pixel pipeline; planned 14,000, corrected at the first synthesis)
     - 1 x ``fakeram7_128x64``

``QUEUE_DEPTH`` (entries per register queue) is the sizing parameter. Throughput holds only from 4
entries up, so it is chosen from 4 to 8, as the depth whose lane cell count lies nearest 26,000. If
depth 4 is already above 26,000, it stays at 4 and the planned size is corrected. The lane is
instantiated with no parameter override. The counts of the first synthesis and the decision are in
the run record of that synthesis in runs/.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - lanes, spine, pixel pipeline, core half of the ring node
   * - ``clk_ring``
     - 10 ns (100 MHz)
     - ring half of the ring node, asynchronous to ``clk``

In the ``shift`` mode both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are 1. Every
chain stays within one clock domain, so no lockup latch is needed.

Both resets are asynchronous inputs. Each passes a two-stage synchronizer in its own domain and then
resets synchronously, because ASAP7's scan flop (SDFH) has no asynchronous reset. The synchronizer
stages are left out of the scan chains. The lanes take the synchronized core reset through two
register stages, one copy a lane, placed along the way to the lane.

The two halves of the ring crossing are reset together. Each half takes its own reset and the other
domain's reset through a two-stage synchronizer.

The minimum reset lengths are 64 ``clk`` cycles for ``rst_n`` and 8 ``clk_ring`` cycles for
``rst_ring_n``. They are derived from the synchronizers and the ring crossing in :doc:`spine`.

Lane
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Micro-op buffer and decode
     - eight-entry buffer fed by the broadcast, credits back to the sequencer
   * - Stream address generators (4)
     - 2-D strided (base, two strides, two counts) or indirect (base plus scaled index from an index
       queue)
   * - Stream buffers (4)
     - circular or resident, in two striped SRAM pairs
   * - Register queues (6)
     - four input and two output, 64 bits by ``QUEUE_DEPTH``, in flops, with a 128-bit prefetch
       register ahead of each input queue
   * - Execute
     - 64-bit SIMD, four 16-bit MAC lanes, three pipeline stages to the result register
   * - Commit unit
     - writes output queue words into the stream buffers in order under credits, eight pending
       commits
   * - Fabric interface
     - line requests, fill staging, write-data gathering

Each SRAM is single-ported and 64 bits wide, while an AXI4 beat is 128 bits. Each stream buffer is
therefore striped over an SRAM pair, even words in one macro and odd words in the other, and two
buffers share a pair in separate halves of its addresses (buffer *b* on pair *b* mod 2, half *b* / 2).
Every buffer access moves up to 128 bits, so a fill beat is written in one access, and a stream that
moves one word a cycle needs its pair only every other cycle. At each pair fills go first, then
commits, then queue refills, and drains last.

The units, their pipelines register by register, the refill loop and the fabric hops inside the lane
are in :doc:`lane`. The lane registers its ``rst_n`` pin like every other input, so its logic enters
and leaves reset one cycle after the pin.

The queue-head bypass runs from the execute result register through the queue-head select into the
operand registers in one cycle, by architecture. We keep that path to a register, a select mux and
the operand register. The select and every enable on it come from registers decoded a cycle earlier,
never from queue counters or stall logic in the same cycle.

Spine
-----

- Kernel sequencer. The 128x64 SRAM holds up to 128 micro-ops, loaded over the command port. It
  issues one micro-op a cycle to all four lanes in the same cycle, when all four hold a credit.
- AXI4 manager. 128-bit data, 40-bit address, 4-bit ID made of the lane and stream numbers, so
  responses of one stream return in order. Round-robin arbitration over the lanes' requests on each
  of AR and AW, and a response router that sends each R beat to its lane.
- Command port, with a skid buffer behind ``cmd_ready``, and ``cmd_irq``.
- Register-ring node, with a four-entry dual-clock FIFO with Gray pointers in each direction.
- One copy of each broadcast and response register for each lane, next to that lane's pins.

Every top-level input is captured in a flop and every top-level output is driven from a flop. The
AXI4 and command budgets leave too little of the period for any path from port to port. Only
``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` pass one gate after their flops, which holds
them low while ``rst_n`` is low, as AXI4 asks of a manager in reset. The units,
their pipelines and the micro-op credit loop, counted register by register, are in :doc:`spine`.

Fabric latency
--------------

Read data at the north port must reach the farthest lane's stream buffer in at most 5 cycles. We
count from the rising edge at which an R beat is accepted at the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - R input register
     - spine, north end
   * - 2
     - per-lane response register
     - spine, beside the lane's ``fab_*`` pins
   * - 3
     - lane fill register
     - lane, beside its pins
   * - 4
     - SRAM pair write of the whole beat
     - stream buffer

That leaves one cycle of the bound in reserve. Fills take priority at the SRAM pair, so back-to-back
beats to one buffer each land at edge 4. No port shows the SRAM write, so the project's own latency
script measures the largest value over every beat of the burst run, and assertions in the spine and
lane RTL hold each hop.

Throughput
----------

One micro-op a lane a cycle is four 16-bit multiply-accumulates in each of four lanes, 16 a cycle in
the core. The testbench times one kernel at two lengths N1 and N2 (iterations of a one-micro-op body),
from the accepted ``START`` to ``cmd_irq``, and computes X = 16 (N2 - N1) / (T2 - T1). The difference
leaves out pipeline fill and drain, and every stall counts. X must be at least 16.00.

The kernel reads two resident streams and writes one resident stream, all of unit stride. Three
streams on two pairs put two streams on one pair. Each of them needs an access every other cycle, so
that pair is busy every cycle, and the refill path must take its read slot whenever it comes. A refill
brings two words and needs room for both. The prefetch register ahead of each input queue takes the
pair's read before the queue has room, which keeps the loop from the queue's pop to the next usable
refill within the queue's depth of 4.

The output stays resident, at most 256 words a lane, because four lanes commit 32 bytes a cycle
against the AXI4 port's 16. Longer outputs go to memory and are limited by the AXI4 write port to half
a micro-op a lane a cycle.

Port budgets
------------

.. list-table:: Top level
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
     - Left inside
   * - AXI4
     - ``clk``
     - 445 ps
     - 666 ps, less setup, uncertainty and derate
   * - Command
     - ``clk``
     - 555 ps
     - 556 ps
   * - Pixel tile
     - ``clk``
     - 390 ps
     - 721 ps
   * - Ring
     - ``clk_ring``
     - 5 ns
     - 5 ns
   * - Test (``shift``)
     - both at 100 MHz
     - 5 ns
     - 5 ns

Delays count from the mean clock arrival over every register of the level. The driving cell is
``BUFx4_ASAP7_75t_L`` and the load 5 fF.

The lane's ports are registered on both sides of its edge. Its first budget gives the outside 55% of
the period (611 ps of input and output delay) and the inside 45% (500 ps), which covers a
clock-to-output and the wire from a register beside the pin.

Port register clocking
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival M over every register of the level, taken at the
register nearest it (the reference register). Hold at a top input is checked from the reference
register's early arrival (derated by 0.95) to the capturing register's late arrival (derated by 1.05).
With an input register clocked A ahead of the mean, a data path d from the pin to the register, the hold
uncertainty of 8 ps and the register's hold time t_h, the slack at FF is

   slack = d + 1.05 A - 0.10 M - 8 ps - t_h

At FF the mean is about 220 ps, d about 11 ps (pin, port buffer and a short wire) and t_h about 7 ps,
so an input register at the mean misses hold by about 26 ps, and with the flow's hold margin of 5 ps
it needs three small delay cells. The input registers of the ``clk`` interfaces (AXI4, command and
pixel tile) are therefore clocked ahead of the mean.

- The tree's buffers take about 0.58 times as long at FF as at SS.
- Sign-off's clocks check holds every register on a port path within 5% of the period (55.6 ps) of
  the mean at every corner, and the flat check holds the lane's port registers to the same bound
  across both levels. The farthest input register may stand 46 ps ahead at SS
  (``CORE_INPUT_AHEAD_MOST``), which leaves 9.6 ps for extraction and for the mean's own move.
- The target is 36 ps at SS (``CORE_INPUT_AHEAD``), about 21 ps at FF. That takes the miss at FF from
  26 ps to about 4 ps, which one delay cell covers. A full cure would need 30 ps at FF, or 52 ps at SS,
  too close to the limit.
- Paths into an input register lose A in setup. Besides the port paths, these include the AXI4
  handshake inputs through the queue counters. A group moves only as far as keeps the paths into it
  at 180 ps of setup slack at SS on the placement estimate (``CORE_INPUT_SETUP_KEEP``), close to the
  top's worst setup slack of release 1.1 (+182.6 ps).
- Paths that start at an input register lose A in hold. A group moves only as far as keeps those
  paths at twice the hold margin at FF. The scan hops are left out of that measure, because the chains
  are stitched again after the move.
- A register that drives a lane pin stays at the mean, since it is a lane port register of the flat
  design. So do the registers on a clock gate's own output.
- An input register that also drives an output (AXI4 request identifiers and addresses) moves with
  its group. Its output hold at FF keeps more than 38 ps, because the clock-to-output is about 40 ps.

The flow finds the registers by query (every register that an interface input reaches through logic),
moves the registers of one leaf net to a new leaf buffer on an earlier tap of their own branch, and
tunes each group on its FF arrival, within the SS limit (``flow/scripts/core_port_clock.tcl``). The
ring inputs (``clk_ring``, 10 ns) are left at their mean. The step must not move the tree's other
registers, since every port budget counts from their mean:

- The new leaf buffer stands where the old one stood, and a group takes a tap only while the tap's
  driver stands no more than 50 um (``CORE_INPUT_TAP_REACH``) further from it than the leaf's own
  parent does. A wire's delay is the same at both corners, so a group wired from far up the tree
  moves ahead at SS but not at FF, where its hold is decided.
- The groups that need delay behind one tap share its first delay buffer, so that the tap's net gains
  one pin however many groups hang on it.
- Tree buffers that lose all their loads are taken off their nets, and removed at the end.

Release 1.3's step lacked all three: it wired 13 pixel groups from two spine nets to the west mouth,
which left them behind the mean at FF and made the 1,500 registers below those nets 50 to 60 ps
late (run core-route-6).

The tree builder balances each lane's clock pin by the latest clock path of the lane's slow view
(293.0 ps), not by the lane's mean insertion (254.8 ps at SS, 151.3 ps at FF), so the lanes' registers
can land well before the spine registers that face them. Across both levels that failed hold from the
lanes into the spine at FF by up to 10.4 ps, on paths that the top, reading the lane's timing view,
saw met (run core-route-4). The flow therefore puts delay buffers ahead of each lane's clock pin, so
that the lane's mean insertion (midway between its views' earliest and latest clock paths) lands as
near as the buffers allow to ``CORE_LANE_LATE`` = 18 ps after the mean arrival of the 440 spine
registers on that lane's data pins at FF: 13.1 to 16.3 ps at FF and 14.1 to 19.6 ps at SS by the tree
stage's own timing in release 1.4. That costs hold from the spine into the lanes as much, which those
paths can spare: they start with a clock-to-output of about 40 ps. Measured on the extracted layout
of run signoff-9, the offset at FF is +8.7 to +12.8 ps (integration notes, section Clock insertion at
the lanes).

The top times the paths out of a lane from the lane's fast timing view, which reads them about 12 ps
longer than the flat timing of both levels does. The hold ECO on the routed top therefore repairs the
paths from lane outputs into the 808 registers that they reach to 12 ps more hold margin than the rest,
in a second repair after every path has the usual margin (``flow/scripts/core_lane_hold.tcl``); without
it three configuration returns missed hold by up to 1.4 ps at FF across both levels while the top's own
sign-off passed (run core-route-5). The lanes' port registers stand at most 26.1 ps from the mean of
both levels at SS and 20.0 ps at FF (limit 55.6 ps, run signoff-9).

The 682 delay cells of release 1.1 on the lane outputs came from hold repair on the global-route
estimate, which reads the deep leaves of the top's tree 10 to 20 ps later than the extracted top. The
top now repairs only gross misses at global route and mends the rest on extracted parasitics after
detailed routing.

Floorplan
---------

The outline is about twice as wide as it is tall, with the lanes in two rows, a 12 um channel between
the north and south lanes and the spine between the west and east pairs.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_lane0``
     - north-west
     - R0
   * - ``u_lane1``
     - south-west
     - MX
   * - ``u_lane2``
     - north-east
     - MY
   * - ``u_lane3``
     - south-east
     - R180

The pixel-tile bus never enters a lane. Because ``u_lane2`` and ``u_lane3`` are mirrored, a lane
feedthrough would run against the bus in one pair. The bus runs at the top level through the 12 um
channel and over the lanes on M6. Its three stages sit at the channel's west mouth, in the spine and at
the channel's east mouth.

Power
-----

Each lane's grid uses M1 and M2 rails with M5 straps, and its supply pins are on M5, with straps across
the SRAMs' M4 supply pins. The top uses M6 and M7 straps down to the lane pins and the spine rails, and
an M8 and M9 mesh for distribution. Sign-off feeds the top from an assumed bump array of 50 um pitch
for each rail, the rails offset by 25 um, each bump a 16 um pad with a source point on every M9 strap
under it. The 17 SRAMs draw 85 mW (5 mW each). The static IR limit of 3% is shared as 0.5% inside a
lane and 2.5% at the top, because the drops of the two levels add.

Test
----

Full scan with ASAP7's SDFH flops. There are four chains a lane, three core chains and one ring chain
in the spine, and twenty chain pairs at the top. ``scan_en`` gets a buffer tree. Clock gates take
``scan_en`` as their test enable.

Late change
-----------

After sign-off a stream-buffer read must wait while any of the eight pending commits targets the same
buffer word. We prepare for it now.

- The commit unit keeps each pending commit's valid bit, buffer number and word address in named
  registers.
- Every stream-buffer read passes one grant point where a stall can be added.
- The commit unit and the read grant are placed next to the SRAM pins, with a reserved low-density
  area and a group of spare cells there.
- The read-grant path keeps at least 100 ps of setup slack at sign-off.

The protocol models (:doc:`protocol`) settle three points of the change. A read moves a 128-bit row,
so the stall must compare the buffer and the row (the word address without its lowest bit), not the
single word. Commits must keep their priority over reads at the pair, or the stalled read holds the
pair against the commit that it waits for. A commit must enter the pending table only once its buffer
slot is free, or a drain read that waits for the commit deadlocks with it.

The frozen RTL already keeps the third point. A memory write stream passes a word to the commit unit
only while its free-word count is above zero, and a row's space comes back only after the row's drain
has been granted. A resident write stream's buffer has no drain. The rule itself is given in
:doc:`interface` (section Read after write).

The change is made as an ECO on the signed-off lane database, with the outline, the pins and the
top unchanged.

- The RTL stays frozen. The change is kept as patches in ``eco/``, applied in name order to a copy
  of the sources (``make eco-source``): the RTL, the pipeline model with its Makefile and the
  lane-level directed test.
- The commit unit compares every pending commit's buffer and row with the rows of the words that
  each stream's next refill takes and with the drain engine's row, and the read grant masks each
  granted read that a match holds. The logic is combinational and adds one gate after the
  arbitration. To keep the hold off the end of the arbitration path, every candidate row is
  compared straight from the register that holds it: a memory stream's next word, and the pending
  word before each pending commit's row for the row after an odd memory word; a resident stream's
  next two pending words. The stream's memory flag, the odd bit of its next word and the refill's
  second-word flag select among the compares at the last gates. The first version selected the row
  before the compare and added the increment there; its compare then lay behind the memory flag's
  fan-out and read-grant slack fell to +60.4 ps (run signoff-3). Comparing first costs about 780
  cells more in synthesis and gives +153.1 ps on sign-off's parasitics (run lane-eco-2).
- ``make lane-eco`` makes the released change (release 1.1) as a patch on the signed-off lane
  database, whose placement and clock tree are held (run lane-eco-3). Release 1.0 placed the
  patched netlist anew on the signed-off floorplan (run lane-eco-2), which ``make lane-eco-replace``
  still does, outside ``make signoff``. The read grant's five selects each have one net in the layout, found by
  their values against syntheses of the RTL that keep the read grant's and the commit unit's ports.
  Their readers move to the grant (select and not hold), except the gates that update the read
  grant's own alternation registers. Where a pair's SRAM address chose the drain's row by the
  requests alone, one net a pair makes that choice, and it is anded with the pair's kept grant. The
  compare is a group of its own (``eco/layout``), which chooses each stream's two rows before
  comparing and stands in the upper part of pair 0's channel, beside the streams' registers. It
  reads the layout through taps of its own beside the drivers, and inside the group only registers:
  a row that the pair logic computes for the SRAM address arrived 260 ps after the register and
  left setup 115 ps short. The patched layout netlist is proved equal to the patched synthesis
  before layout (run lane-eco-3).
- Every start cell is held, the clock nets are ``dont_touch`` while the router works, the changed
  nets take an incremental route, the corners of the channel's mouth keep 20% of their tracks from
  them, and the nets around any violation the router leaves are routed again. Timing repair sizes and
  buffers the new cells alone. The first patch, which copied the cones of 245 endpoints (1,809
  gates) to the channel mouths, did not route (run lane-eco-1), and release 1.0 placed the patched
  netlist anew on the signed-off floorplan (run lane-eco-2). The held patch routes clean and its
  lane passes sign-off with placement and clock tree frozen at +15.3 ps setup (run lane-eco-3).
- The patched design has its own sign-off configurations, ``dsc_lane_eco`` and ``dsc_core_eco``,
  with the same locked limits as the frozen ones. ``make eco-function`` runs their design and
  testbench checks.

Verification
------------

The top-level testbench checks the design against a reference model of this specification, in at
most twelve runs that take under 40 seconds together. The lane is tested where it stands
(``dut.u_lane0``). The memory protocol of the stream buffers and the commit unit's pending table are
model-checked in Murphi (:doc:`protocol`, ``make model``), and each counterexample is a directed test
case.

RTL freeze
----------

RTL freeze is declared on 2026-12-23 at the RTL of commit dee97d1, the last change under ``rtl/``.
The first whole sign-off runs of both levels on routed layouts called for no RTL change: their misses
were in the layout (port buffers placed away from the lane's pins, port buffers removed at the top)
and were fixed in the flow. From freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit, and coverage runs in continuous integration.
One such change followed: the ring node's framing across a ring reset (commit ab78a98), because a
reset of the ring domain alone, a stated mode, left a lone data word on the ring (design review,
the ring row). It changes the top only; the lane's RTL is that of dee97d1.

The outlines are frozen with the RTL:

- lane ``dsc_lane``: die 172.8 x 88.56 um (3,200 sites by 328 rows), core 170.64 x 87.48 um, routed
  at 53.0% utilization against the 53% target (run lane-final-3), and at 53.2% with the spare cells
  for the late change (run signoff-2);
- top ``dsc_core``: die 397.872 x 193.32 um, core 389.664 x 189.0 um (two lanes and the 44.064 um
  spine across, two lanes and the channel up), channel 11.832 um (runs core-route-2 and signoff-2).

Releases
--------

Release 1.0 is commit 4c25556: the frozen design and the late change, signed off at every level with
the release bars from one ``make signoff`` on a clean checkout of that commit (run signoff-4). Its
late change placed the lane's standard cells anew, one clock-buffer level deeper than the frozen
lane, which the top's unchanged tree does not follow; across both levels its port registers stayed
within the 55.6 ps limit (41.9 ps at SS, run signoff-4).

Release 1.1 is commit c9b8963: the same frozen design, and the late change as a patch on the signed-off
lane with its placement and clock tree held (runs lane-eco-3 and lane-eco-4), signed off at every level
with the release bars from one ``make signoff`` on a clean checkout of that commit (run signoff-6).
Across both levels its port registers sit within 19.0 ps of the mean at SS, and the top keeps +182.6 ps
of setup, as in the frozen design. Its read-grant path keeps +108.0 ps, over the 100 ps of the section
Late change. A first cut, commit 5c758c6 (run signoff-5), kept only +57.0 ps there.

Release 1.2 is commit c0bc929: the same lanes and late change as release 1.1, on a top laid out anew
at the causes of its hold, repair and routing overhead (run core-route-4, section Port register
clocking), signed off at every level with the release bars from one ``make signoff`` on a clean
checkout of that commit (run signoff-7). The top places 22,765 cells with 921 hold buffers, against
26,485 and 3,753 in release 1.1, and keeps +169.1 ps of setup at SS and +3.2 ps of hold at FF.

Release 1.3 is commit 24bb3d6: the same lanes and late change, with the AXI4 manager mended after RTL
freeze (its W beats no longer wait for the AW handshake, and its valids are low whenever ``rst_n`` is
low), on a top laid out anew by release 1.2's flow with a larger hold margin on the registers that
lane outputs reach (run core-route-5), signed off at every level with the release bars from one
``make signoff`` on a clean checkout of that commit (run signoff-8). The top places 22,687 cells with
1,228 hold buffers and keeps +70.3 ps of setup at SS and +2.7 ps of hold at FF.

Release 1.4 is commit cee5efc: release 1.3's RTL, lanes and late change, on a top laid out anew at
the causes of release 1.3's hold buffers and overflow (run core-route-6): the step that clocks the
input registers ahead keeps the tree's other arrivals (section Port register clocking), the
lane-return margin applies to the paths from lane outputs alone, and the channel rows from fence to
fence take no logic, beside a taller pixel fence in the spine (floorplan notes). It was signed off at
every level with the release bars from one ``make signoff`` on a clean checkout of that commit (run
signoff-9). The top places 22,367 cells with 904 hold buffers, overflows the global routes by 1
track, and keeps +136.6 ps of setup at SS and +2.3 ps of hold at FF.

Open points
-----------

- The late change's hold cannot be reached from the lane's ports, because within a kernel only a
  buffer's own stream reads it and ``END`` waits for an empty pending table. Its directed test
  (``make lane-read-after-write``) therefore holds ``END``'s wait off from inside the lane, and runs
  outside sign-off's testbench.
- The lane order on AR and AW is checked only while every lane has lines waiting (``test=bursts``).
- ``QUEUE_DEPTH`` 2 and 8 are run by ``make bench-depths``, outside sign-off, which runs depth 4.
