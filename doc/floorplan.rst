Floorplan
=========

Lane
----

The lane is drawn for ``u_lane0`` (north-west of the die): the spine-side edge is the east edge, the
outer edge the north edge. Sizes below come from the first synthesis of the lane RTL at ``QUEUE_DEPTH`` 4 and its first
placement (runs/lane-first-synthesis.rst and runs/lane-placement-1.rst). We recompute them at RTL
freeze, when the outline is frozen.

Outline
~~~~~~~

Utilization is measured on the routed lane as standard cells with taps (no fill or decap) plus macros,
over the core area, and must be 53%. We size the core from the scan netlist, because the flops are
swapped to SDFH before placement, and allow 15% growth from there to routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells after synthesis
     - 4,158
     - 6,910.2 synthesized minus four SRAMs at 687.97 (Liberty)
   * - Standard cells with scan flops
     - 4,655
     - floorplan database after the swap: +497 for 6,804 flops (about 0.073 each)
   * - Taps and end caps
     - 67
     - 652 taps and 1,626 end caps (TAPCELL_ASAP7_75t_L)
   * - SRAMs
     - 2,809
     - 4 x 16.72 x 42.00 (LEF)
   * - Routed estimate
     - 8,229
     - 4,655 x 1.15 + 67 + 2,809

The core is 8,229 / 0.53 = 15,526 um2. At an aspect ratio of 2 that is 176.2 x 88.1 um. We snap the
width to 0.432 um (site 0.054 and M5 track 0.048) and the height to rows (0.27 um). The core keeps
1.08 um (20 sites, 4 rows) from the west, east and south die edges and reaches the north edge, where
the SRAM row stands (see below):

- core 177.552 x 87.480 um = 15,532 um2, so the routed estimate is 52.98%;
- die 179.712 x 88.560 um (aspect 2.03).

The first placement reads 49.4%, and a first routing trial (tree, hold repair and detailed routing,
no post-route repair) 50.9%: cell area grew about 9% from the scan netlist to routing, against the 15%
we allow. If the routed, repaired lane stays there at RTL freeze, a core of 7,903 / 0.53 = 14,911 um2
(die 172.800 x 88.560 um) meets 53%; we keep the 15% allowance until then. The top grows from the
plan's 372 x 186 um to about 2 x 179.7 + 44 = 403.4 um by 2 x 88.6 + 12 = 189.1 um.

Frozen outline (RTL freeze). The whole routed lane on the 179.712 um die read 51.0% (run
lane-final-2): cells grew 8% from the scan netlist to routing. The die is therefore narrowed to
172.800 x 88.560 um (3,200 sites), core 170.640 x 87.480 um = 14,928 um2, and the routed lane reads
53.0% (5,109 um2 of cells with taps, run lane-final-3). The top follows at 397.872 x 193.32 um.

SRAM row
~~~~~~~~

The four ``fakeram_256x64`` macros stand in one row along the north core edge, tops flush with it.
Their pins are all on the macro's left edge (M4), so each striped pair stands as an MY macro (even
words, pins facing east) and an R0 macro (odd words, pins facing west) across one shared channel.

- Channel: rows beside a macro lose 2 um to the keep-out on each side (``MACRO_ROWS_HALO_X``), and rows
  under 14 um get no taps, so a channel needs at least 18 um. The channel also carries every signal of
  both macros (139 pins each) out through its 24 um mouth, plus the hold buffers of the SRAM inputs
  (50 ps hold at every corner) and the spare cells. A 20 um channel left 15,010 tracks of global-route
  overflow, most of it at the two channel mouths; at 24 um (24.32 after snapping) the overflow fell to
  1,817 before repair and 257 after, and detailed routing ended clean.
- Pairs stand back to back (0.128 um apart after snapping), so no untapped row lies between them.
- Pair 0 (buffers 0 and 2) is nearest the spine: its R0 macro ends 20.2 um from the east core edge,
  which leaves tapped 18 um rows for the fabric interface beside it.
- From east to west: 20.2 um rows, pair 0 (16.72 + 24.32 + 16.72), pair 1 (the same), then about
  42 um of rows to the west core edge.
- Corners snap to 0.432 um in x and to the M4 track pitch (0.048 um) in y, so every SRAM pin lands on a
  track. The row's tops are flush with the north die edge: with a 1.08 um margin there, the global
  router sent east-west wires through the thin strip of horizontal tracks above the SRAMs (M2 and M4
  are blocked over the macros, and no layer above M5 is allowed) and overflowed it.

Keep-outs and regions
~~~~~~~~~~~~~~~~~~~~~

- 2 um row keep-out around each SRAM (``MACRO_ROWS_HALO_X/Y``), and the same halo for the macro placer
  (``MACRO_PLACE_HALO`` 2 2; its default of 10 um would have emptied the channels).
- ECO reserve: each pair channel and 8 um south of it are held at 50% density during global placement
  (``create_blockage -max_density 50``). The router's legality check refuses the channel taps under a
  partial blockage, so the blockages are released after global placement; the ECO script sets them again.
- Spare cells for the late change: three groups of 32 gates (4 XOR2, 4 XNOR2, 4 NAND2, 4 NOR2, 2 AND4,
  2 OR4, 2 AND2, 2 OR2, 2 AO22, 2 OAI22 and 4 inverters), at the mouth of each pair channel 3 um below
  the SRAM row and in the middle of the commit region 8 um below it, each group's inputs tied low by
  four tie cells. They are created after global placement and are ``dont_touch``; none is a flop, so
  the tree and the chains leave them out. The ECO reconnects them or adds cells beside them.
- The netlist keeps every cell's module path in its name, so units are placed by region (inclusive:
  the unit stays inside, other cells may join):

  - ``u_commit`` and ``u_read_grant``: from the middle of the west channel to the middle of the east
    channel, 2 to 14 um south of the SRAM row, next to the SRAM pins of both pairs (about 1,050 cells);
  - ``u_uop_buffer``: 24 x 18 um at the south-east corner, next to the ``uop_*`` pins and the channel
    between lane rows (409 cells).

  The decode register sits in ``u_issue`` with the operand registers and the queue-head bypass, so it
  is left to the placer beside the queues and the execute datapath instead of being pinned to the edge.

Pins
~~~~

All 457 signal pins sit on the east edge on M4, every third track (0.144 um), with 30 tracks (1.44 um)
between groups, from north to south: ``fab_*`` (next to the SRAM row and the fabric interface),
``cfg_*``, ``clk`` and ``rst_n``, ``uop_*`` (near the channel between lane rows), then ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``. They take about 72 um of the 88.6 um edge,
starting 2 um below the north edge. Within a group, ports are in name order and buses in bit order,
low bit first, from north to south.

Power grid
~~~~~~~~~~

M1 and M2 follow the rails (0.018 um, 0.54 um pitch). M5 straps (0.12 um, VDD and VSS 0.072 um apart,
5.4 um pitch) run over the whole lane and the SRAMs, drop vias onto the SRAMs' horizontal M4 supply
bars and are the lane's supply pins, which the top reaches from M6. No layer above M5 is used; signal
routing is M2 to M5 (M1 only inside cells), clocks M4 and M5.

Scan
~~~~

Synthesis maps every flop to DFFHQN (DFFHQx4, DFFLQx4 and DFFASRHQN barred). After the floorplan an odb
script rebuilds each DFFHQN as the SDFH of the same size and Vt (the masters differ in pin count, so
``swapMaster`` refuses them), with SE on ``scan_en``. Synchronizer stages (``*.stage1``, ``*.stage2``) stay
plain; the lane has none today.

After global placement the flops are stitched into four chains of about 1,700 flops, all on ``clk``,
each from ``scan_in[i]`` to ``scan_out[i]``. Flops on one clock net stand together, because a hop
between clock nets of different latency needs hold buffers in shift: before the tree that keeps each
clock gate's flops together, and after the tree the chains are stitched again by leaf net. The nodes
are cut into four horizontal bands of about equal count, and each band is walked as a serpentine of
2.7 um strips that leaves the east edge and returns to it. SDFH has only QN, so each hop inverts.
Stitched by location alone, the tree trial needed 3,141 hold buffers (1,803 on SI pins); stitched by
clock net, 1,400 (52 on SI pins), and 931 with the 24 um channels. The repair step builds the
``scan_en`` tree (at most 64 flops a net).

Top
---

The top is four hardened lanes in two rows, mirrored about a north-south spine, with one plain channel
between the rows. All sizes below follow from the lane outline, which the lane flow sets
(``LANE_WIDTH`` and ``LANE_HEIGHT`` in the lane's make fragment). The top's make fragment computes the
die from those two numbers, and the floorplan hook stops the run if the spine or the channel leaves its
range (40 to 48 um, 10 to 12 um).

Outline
~~~~~~~

Frozen lane outline: 172.8 x 88.56 um (3,200 sites by 328 rows), from the lane abstract. The
first estimate in the plan was 160 x 85 um, which gave a die of about 372 x 186 um, and the lane was
179.712 um wide until RTL freeze, which gave 411.696 um across.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Spine width
     - 44.064 um
     - 816 sites; see below
   * - Channel height
     - 11.88 um
     - 44 rows, under the 12 um limit for plain channels
   * - Side margin (west, east)
     - 4.104 um
     - 76 sites; room for the pixel pins and their jogs to the channel on M3 and M5
   * - Margin (north, south)
     - 2.16 um
     - 8 rows; the north and south pins sit in it, and the grid straps stop at the core edge
   * - Core
     - 389.664 x 189.0 um
     - 2 x 172.8 + 44.064 across, 2 x 88.56 + 11.88 up
   * - Die
     - 397.872 x 193.32 um
     - core plus margins; 2.06 times as wide as tall

The lanes sit flush in the core's corners: ``u_lane0`` north-west R0, ``u_lane1`` south-west MX,
``u_lane2`` north-east MY, ``u_lane3`` south-east R180. Every lane then has its pins (east edge of the
R0 drawing, M4) on the spine. The macro script moves a lane inwards by less than one M4 pitch (0.048 um)
where its pins would miss the top's M4 tracks. With 88.56 um lanes the mirrored south lanes move up by
0.024 um, so the channel is 11.832 um. Its mouths are at x = 4.104 and x = 393.768.

Spine width
~~~~~~~~~~~

The spine holds the sequencer, the AXI4 manager, the command port, the ring node and the per-lane port
registers.

- Cells: 3,730 um2 after placement (20,550 cells, taps and endcaps aside, including the port
  buffers and the repair buffers), of which 3,460 um2 is synthesized logic. Scan, the clock tree and hold repair will add
  about 15%.
- Area for placement: the spine column (44.064 x 189.0 = 8,330 um2, less the SRAM and its halo, about
  470 um2) and the channel rows (2 x 179.712 x 11.88 = 4,270 um2). Cells fill 30% of the free core
  (12,240 um2). The spine logic fills about 40% of the column, the pixel stages and their repeaters the
  channel.
- Width: each side keeps a 4 um fence for its two lanes' port registers, the SRAM (16.72 um) sits in the
  middle with 1 um of grid halo, and the rest is free for the AXI4 and ring logic and for routing.
- Routing: 1,828 lane port wires (457 a lane) and 547 north port wires converge in the spine. Each lane's
  pins take every third M4 track over 72 um of its edge, and pins of facing lanes share tracks, so the
  spine's M4 is full at the pin bands and the spine needs its M3, M5 and M7 columns for the turn.

A narrower spine (about 36 um) would still hold the cells, but then fewer north pins fit on M5 above it
and more go over the lanes on M7. We keep the plan's 44 um.

Sequencer SRAM
~~~~~~~~~~~~~~

``fakeram7_128x64`` (16.72 x 21.6 um) is centred in the spine, R0 (pins face west on M4), with its lower
edge 2 um above the north lanes' lower edge, so it sits beside the north lanes and clear of the channel
band. Now at (197.488, 104.592) to (214.208, 126.192). The micro-op broadcast leaves it within 12 um of
the channel, where every lane's micro-op pins (the group nearest the channel in each lane) are.

Port registers and pixel stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement hook finds, for each lane, the module whose registers sit on that lane's pin nets (through
the buffers that synthesis put at the pins) and puts the whole module (``u_spine.g_lane[n].u_lane_port``)
in a fence on the spine side of that lane's pin band: 464 cells, 132 um2, in 4 x 73 um (55% density,
at least 4 um deep).

The pixel stages get fences in the channel rows: ``u_pix_west`` from the west mouth (49.8 x 11.3 um, 20%
full), ``u_pix_spine`` centred on the spine (13.3 x 22.7 um, 35% full) and ``u_pix_east`` to the east
mouth (54.7 x 11.3 um, 20% full). All 258 bits cross the channel at each fence's edge; the mouth fences
are emptier because the west one's input registers need hold buffers beside them and the east one's
bits turn to their pins within the channel's height. The spine's fence takes as many rows again below
the channel, where the sequencer store leaves room, because every bit crosses it past its own cells:
one channel tall, it overflowed the global routes inside (run core-route-6). The channel rows from
fence to fence, the spine's included, take no logic in global placement. The placement hook buffers
the ports itself and puts the pixel port buffers into the mouth fences (the flow's own port buffering,
which comes later, would leave them piled at the fence's inner edge).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers and spacing
   * - North
     - command, AXI4 write, ``clk`` and ``rst_n``, AXI4 read, ring (west to east)
     - 547
     - M5 every third free track above the spine (228 pins), M7 every second free track over the lanes
       (319 pins); spread over 92.4 um, from x = 159.8 to 252.1
   * - West
     - ``pix_in_*``
     - 258
     - M4 every second track (0.096 um) in the channel band (113 pins), M6 every second free track
       centred on the channel (145 pins); from y = 85.2 to 107.92
   * - East
     - ``pix_out_*``
     - 258
     - the same heights and layers as the west edge
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 42
     - M5 every fourth track (0.192 um) under the spine

Pins go in after the power grid, and a track that would start against a supply strap of its own layer
is skipped ("free" tracks above), so that no pin wire has to jog at once.

The pixel pin order is the file ``flow/dsc_core/pixel_pins.txt``: one pair ``pix_in_X pix_out_X`` a line,
from south to north (data bits 0 to 255, then ``last``, then ``valid``). Both the pin script and the
check (``flow/scripts/core_pin_order.tcl``, target ``core-pin-order``) read it. The check fails when a
pair differs in height or layer, when the order does not rise from south to north, or when a pixel
port is missing or listed twice.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (one VDD and one VSS)
   * - M1, M2
     - rails in the spine and channel rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps in the spine and channel, rails up to M6
     - 0.12 um
     - 5.4 um
   * - M5 (SRAM grid)
     - straps across the SRAM's M4 rails
     - 0.12 um
     - 2.16 um
   * - M6
     - straps over everything, joined to the lanes' M5 supply pins (0.12 um pairs every 5.4 um)
     - 0.288 um
     - 5.4 um
   * - M7
     - straps over everything
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh from the bumps; M9 straps are the supply pins
     - 1.6 um
     - 7.2 um

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because
the grid generator's default arrays break the cut spacing rules there. The flow's final report gets
``set_layer_rc`` for M8 and M9, which the platform leaves without resistance.

Sign-off feeds the grid from an assumed bump array: a 50 um grid for each rail, VSS offset from VDD by
25 um in both directions, the two grids symmetric about the die centre. Each bump is a 16 um pad with a
source point on every M9 strap of its rail under it. ``flow/scripts/core_sources.tcl`` (target
``core-sources``) writes these points as TOML for ``[power]``: now 32 bumps and 64 points for each rail
(two straps under each pad).

Checks
~~~~~~

- ``core_floorplan.tcl`` stops the floorplan if the spine leaves 40 to 48 um or the channel 10 to 12 um.
  It failed as it should when the lane outline in the lane's make fragment moved ahead of its abstract
  (spine 48.384 um, and 77.76 um against the first scratch abstract).
- ``core_check.tcl`` (target ``core-check``) reads the placed DEF: lane corners and orientations, both
  channels at most 12 um, the SRAM inside the spine and clear of the channel band, every pin on the edge
  of its interface and on M2 to M7. Seen to fail on a lane turned to N, on a scan pin moved to the north
  edge on M8, and on a DEF older than the lane abstract (channel 12.96 um).
- ``core_pin_order.tcl`` (target ``core-pin-order``). Seen to fail on two swapped lines of the order, a
  missing pair, a pin moved by one track and a missing DEF.
