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
