Integration notes
=================

Dihing-DSC is delivered as one hard macro, ``dsc_core``, of 397.872 x 193.32 um in ASAP7, frozen with the
RTL (plan, section RTL freeze). Inside it, four copies of the hardened lane ``dsc_lane`` (172.8 x 88.56
um) sit as two mirrored pairs on either side of the spine. These notes are for the SoC team that places
two cores. The ports and protocols are in :doc:`interface`, the floorplan and grid in :doc:`floorplan`.

Every measured figure below names its run. Release 1.4 (run signoff-9, the clean-checkout ``make
signoff`` of commit cee5efc) keeps release 1.1's lanes and late change byte for byte and release 1.3's
RTL, and lays out the top anew, so the figures of the top, of its clock and of the flat timing are
from signoff-9. The lane's own figures are from signoff-5 and signoff-6, which signoff-9 repeated.
Where a figure comes from ``make handoff`` rather than from sign-off itself, it was measured with the
hand-off's own scripts on the layouts, parasitics and views of that run, and the files handed off are
those of signoff-9.
Figures at the typical corner rest on the SRAMs' typical-only model and are marked as estimates.

Outline and pins
----------------

- The AXI4, command and ring ports are on the north edge over 92.4 um around the spine (x = 159.8 to
  252.1 um), on M5 above the spine and M7 over the lanes. ``clk``, ``clk_ring``, ``rst_n`` and
  ``rst_ring_n`` are on the north edge too.
- The pixel-tile bus enters on the west edge and leaves on the east edge (see below).
- The test ports (``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``) are on the south
  edge under the spine, on M5. The top's chains are stitched again by clock leaf after the tree, so the
  order of every chain must be taken from the final netlist of the run that is handed off.
- Signals use M1 to M7. M8 and M9 carry only the power mesh, so SoC routing over the core is free on M8
  and M9 apart from the mesh and its bumps.

Pixel bus pass-through
~~~~~~~~~~~~~~~~~~~~~~

The bus passes straight through the core in three register stages and never enters a lane. Each input
``pix_in_X`` sits on the west edge at exactly the height and on the layer of its output ``pix_out_X`` on
the east edge, so the bus can run straight on from one core to the next. The pairs rise from south
to north in the order of ``flow/dsc_core/pixel_pins.txt``: data bits 0 to 255, then ``last``, then
``valid``. The pin-order check (``make core-pin-order``, and again on the final DEF in ``make handoff``)
fails when a pair differs in height or layer, when the order does not rise, or when a port is missing
or listed twice. On the final layout of signoff-5 all 258 pairs match.

.. list-table:: Pixel pin pairs on both edges (signoff-5, final DEF)
   :header-rows: 1

   * - Pairs
     - Layer
     - Height (um)
   * - data 0 to 39
     - M6
     - 85.200 to 91.216
   * - data 40 to 218
     - M4 and M6 interleaved, 113 on M4
     - 91.260 to 102.012
   * - data 219 to 255, ``last``, ``valid``
     - M6
     - 102.032 to 107.920

The M4 pins lie within the channel band between the north and south lanes, and the M6 pins run over the
channel and over the lanes' edges on either side of it. The exact position of every pair is in the hand-off file ``dsc_core_pixel_pins.tsv``.

Clocks and resets
-----------------

- ``clk`` is 900 MHz (1.111 ns) and ``clk_ring`` 100 MHz, asynchronous to each other. In the shift mode
  both run at 100 MHz.
- ``rst_n`` must be held low for at least 64 ``clk`` cycles and ``rst_ring_n`` for at least 8
  ``clk_ring`` cycles. Both may be asserted and released at any time, without regard to the clocks.
- ``rst_n`` is also the reset of the AXI4 interface. The network interface on the other side must be
  reset by the same signal, so that no transaction survives a core reset. ``axi_arvalid``,
  ``axi_awvalid`` and ``axi_wvalid`` are low whenever ``rst_n`` is low, from the pin's edge on.
- ``rst_ring_n`` can be asserted at one core while the master and the rest of the ring keep running.
  The node then passes and takes nothing until it has seen an idle ring cycle, so frames that arrive
  in the meantime are lost (interface specification, section Register ring, Framing and ring resets).

Clock insertion
~~~~~~~~~~~~~~~

The SoC's tree must balance the core's ``clk`` pin against the insertion inside the core. Over all
35,666 flops of both levels the late rising arrival of ``clk`` runs from 374.6 to 461.0 ps at SS (mean
419.2 ps) and from 216.1 to 266.0 ps at FF (mean 244.5 ps) (flat timing, signoff-9). The top's own
port registers have a mean arrival of 388.4 ps at SS and 223.1 ps at FF (sign-off of the top,
signoff-9). Use these figures rather
than the clock-tree arcs of the core's Liberty views, which OpenSTA does not take from the registers
alone. For ``clk`` at SS the rising arcs are 313.0 ps early and 112.0 ps late, so the early arc even
exceeds the late one (hand-off view session on the layouts of signoff-9).

Top budgets
-----------

The core was closed against these outside delays, counted from the mean clock arrival at the port
registers, with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load on every port. Every input is captured
in a flop and every output comes from a flop, so the budgets do not chain through the core. The
AXI4 valids pass one AND gate with ``rst_n`` after their flops.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay, in and out
   * - AXI4
     - 445 ps
   * - Command
     - 555 ps
   * - Pixel tile
     - 390 ps
   * - Ring (``clk_ring``)
     - 5 ns
   * - Test, shift mode at 100 MHz
     - 5 ns

The input registers of the AXI4, command and pixel ports are clocked ahead of the mean arrival as far
as the paths from and into them allow (plan, Port register clocking), and every port register stands
within 37.8 ps of the mean at SS and 20.4 ps at FF. With a minimum outside delay of 0 ps the pixel
inputs keep +2.3 ps of hold at FF, the core's worst hold, and the worst setup at SS is +136.6 ps, from
``axi_wready`` into a beat queue's clock gate (sign-off of the top, signoff-9). The path from
``rst_n`` to the three AXI4 valids is bounded by the reset's 1,111 ps less the port's outside delay.
The outside delays above are unchanged from release 1.1.

Partition budgets
-----------------

Every functional port of the lane is registered on both sides of its edge. The outside (the spine's
port register and the wire to the lane pin) takes 55% of the period, 611 ps, and the inside 45%, 500
ps, which covers a clock-to-output and the wire from a register beside the pin. The scan ports keep the
same budget in the functional mode. In the shift mode every lane port takes 5 ns of the 10 ns period,
and the lane's worst shift setup slack is +4,627 ps (signoff-5).

The table gives, for each port group, the worst slack that the lane's sign-off measured on the inside
share: input paths from the pin to the first register, output paths from the last register to the pin.
``make handoff`` prints the same table from the sign-off run's timing reports.

.. list-table:: Lane port groups, functional mode, worst slack in ps (lane sign-off, signoff-5)
   :header-rows: 1

   * - Group
     - Direction
     - Ports
     - Outside / inside
     - Setup SS
     - Setup TT (estimate)
     - Setup FF
     - Hold SS
     - Hold TT (estimate)
     - Hold FF
   * - ``uop_*``
     - in
     - 65
     - 611 / 500
     - +285.6
     - +339.5
     - +365.8
     - +55.1
     - +32.8
     - +22.2
   * - ``uop_*``
     - out
     - 2
     - 611 / 500
     - +339.5
     - +381.7
     - +406.7
     - +86.9
     - +56.5
     - +39.3
   * - ``fab_*``
     - in
     - 138
     - 611 / 500
     - +253.3
     - +320.2
     - +353.1
     - +33.0
     - +27.3
     - +22.0
   * - ``fab_*``
     - out
     - 167
     - 611 / 500
     - +126.9
     - +211.4
     - +259.5
     - +83.2
     - +55.8
     - +39.3
   * - ``cfg_*``
     - in
     - 40
     - 611 / 500
     - +264.0
     - +327.2
     - +357.4
     - +55.1
     - +32.8
     - +22.3
   * - ``cfg_*``
     - out
     - 33
     - 611 / 500
     - +290.0
     - +347.4
     - +381.0
     - +84.6
     - +56.6
     - +40.2
   * - ``rst_n``
     - in
     - 1
     - 611 / 500
     - +279.7
     - +338.6
     - +366.5
     - +66.3
     - +39.8
     - +25.9
   * - ``scan_in``
     - in
     - 4
     - 611 / 500
     - +277.4
     - +331.7
     - +360.9
     - +47.5
     - +29.7
     - +20.1
   * - ``scan_out``
     - out
     - 4
     - 611 / 500
     - +177.9
     - +246.9
     - +284.1
     - +113.7
     - +75.2
     - +53.3

The ``uop_*`` inputs count the 25 reserved micro-op bits, which carry a budget but reach no register.
The tightest group is the fabric write data (``fab_wd_data``), which leaves 126.9 ps of its 500 ps at
SS. Across both levels the port registers sit within 26.1 ps of the mean arrival at SS and 20.0 ps at
FF, against 55.6 ps allowed (flat timing, signoff-9).

Clock insertion at the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree reaches each lane's ``clk`` pin early, by the insertion of the lane's own tree, so that
the lane's port registers are clocked with the spine's port registers beside it. The table gives, for
each lane, the insertion that the top leaves for the lane: the mean rising arrival at the spine's 447
port registers of that lane less the arrival at the lane's ``clk`` pin, both taken midway between early
and late. Below it is the insertion that the lane has, from its timing views (the spread of its
clock-tree arcs) and from its sign-off (the mean at its registers).

.. list-table:: Insertion in ps (hand-off view sessions on the layouts of signoff-9, OpenROAD)
   :header-rows: 1

   * - Lane
     - Pin arrival SS, early to late
     - Left for the lane, SS
     - Left for the lane, TT (estimate)
     - Left for the lane, FF
   * - ``u_lane0``
     - 103.5 to 116.3
     - 246.9
     - 178.9
     - 139.9
   * - ``u_lane1``
     - 104.6 to 117.6
     - 242.9
     - 176.7
     - 138.5
   * - ``u_lane2``
     - 103.6 to 116.4
     - 251.7
     - 182.2
     - 142.6
   * - ``u_lane3``
     - 104.6 to 117.6
     - 245.7
     - 178.1
     - 139.3
   * - lane view, rising clock-tree arcs
     -
     - 227.1 to 293.0
     - 170.9 to 213.9
     - 135.7 to 168.5
   * - lane sign-off, mean at the registers
     -
     - 254.8
     - 189.1
     - 151.3

Each lane's clock pin is reached through a delay buffer that the top's flow adds after its tree
(plan, Port register clocking). Against what the top leaves for it, the lane's own insertion is 7.9,
11.9, 3.1 and 9.1 ps longer at SS for ``u_lane0`` to ``u_lane3``, and 11.4, 12.8, 8.7 and 12.0 ps
longer at FF, so every lane's registers are clocked after the spine's beside them; the spine's 447
port registers of each lane have a mean arrival of 354.0 to 361.7 ps at SS. Where a lane is clocked late, that comes out
of the setup slack of its outputs and the hold slack of its inputs and adds to the hold slack of its
outputs; where it is clocked early, the other way round. The top's own timing reads the lanes'
outputs from the lanes' fast views, about 12 ps longer than the flat timing does, so the top's layout
repairs the paths from lane outputs to 12 ps more hold margin (plan, Port register clocking). The flat
timing covers these paths across both levels: its worst hold at FF is +4.1 ps, on a scan hop inside
the spine (signoff-9). Note that the top's own clock report from the layout flow counts the
lanes' clock pins as sinks of its tree, so its skew figures hold this insertion and not a skew
between registers.

Power and IR drop
-----------------

The core's grid ends in an M8 and M9 mesh of 1.6 um straps at a 7.2 um pitch. Sign-off feeds it from an
assumed bump array of 50 um pitch for each rail, the rails offset by 25 um, each bump a 16 um pad with a
source point on every M9 strap under it. The drops below hold for that array.

The static IR limit of 3% is shared between the levels, because their drops add. Both drops are taken
at the power of the workload at TT with the SRAMs' typical-only model, so they are estimates.

.. list-table:: Static IR drop (lane: signoff-5; top: signoff-9)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - Lane
     - 0.5%
     - 0.308% (2.16 mV)
     - 0.271%
   * - Top
     - 2.5%
     - 1.829% (12.80 mV, at the sequencer SRAM)
     - 1.814%
   * - Sum (``make checks-ir``)
     - 3%
     - 2.137%
     -

The workload draws 36.2 mW in a lane (signoff-5) and 159.7 mW in the whole core, of it 7.4 mW in the
top's own cells (sign-off power at TT, signoff-9, estimate; 161.4 mW in release 1.1).

Ring master
-----------

The ring master must keep one request outstanding to each core, resend a refused request, resend a
taken request whose response has not come within 128 ring cycles, leave at least two idle ring
cycles in every 32, and discard incomplete frames. Because a ring reset at one core can cut a frame
after the addressed core executed it, a resent request can be executed twice.

Hand-off views
--------------

``make handoff`` (``FLOW_THREADS`` sets the threads) writes one folder a design under
``build/handoff``, and a manifest ``build/handoff/MANIFEST.tsv`` that names, for every file, its
content, the make target and run that made it, the sign-off records that list the same file, its size
and its SHA-256. Each folder also holds its own manifest. The target fails on any missing or empty
input, and on a GDS or lane view that differs from the file that its sign-off run passed.
``make handoff-faults`` shows each of these failures on a bad input.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``dsc_lane/dsc_lane.gds``, ``dsc_core/dsc_core.gds``
     - layout (the top's with the lanes merged)
     - ``lane-final``, ``core-final``
   * - ``dsc_lane/dsc_lane.lef``
     - abstract of the lane
     - ``lane-abstract`` (``6_final``)
   * - ``dsc_core/dsc_core.lef``
     - abstract of the core, every used layer blocked apart from the pins
     - ``handoff``, layout tool on the final database
   * - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - timing views at SS, TT (estimate) and FF, functional mode
     - lane: ``lane-abstract``; core: ``handoff``, OpenROAD with the lanes as macros with their views
   * - ``*.v``
     - final netlist (the core's with the four lanes as instances)
     - ``lane-final``, ``core-final``
   * - ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``
     - parasitics for SS, TT and FF
     - sign-off's own extraction
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints per mode
     - ``handoff``, OpenSTA
   * - ``dsc_core/dsc_core_pixel_pins.tsv``
     - pixel pin pairs, layer and height on both edges
     - ``handoff``

Each Liberty view of the core is written in a session of its own, from the final DEF, that corner's cell
libraries, the lanes' view of the same corner and the SPEF of that corner, because several corners in
one session give the fast view the slow delays. The constraints of those sessions are the functional SDC
without ``set_driving_cell``, which would otherwise be counted into every arc from the clock port. The
lane's views were made the same way (``make lane-abstract LANE_ABSTRACT_STAGE=6_final``), but on the
SPEF that the layout flow extracted, so the lane's views and its handed-off SPEF come from two
extractions of the same layout.

We take the parasitics from sign-off rather than extract them again. The platform has one set of
extraction rules, so the three SPEF files of a level are the same file, as their SHA-256 in the manifest
shows. The hand-off's sessions check that every SPEF annotates every loaded net of its design.

The SDC files are the project's constraints read against the final tree at SS and written back by
OpenSTA, so that every port budget refers to a register clock pin near the mean arrival and the file
needs no sourced helper. Read on the final netlist and the sign-off SPEF at SS, they give the lane setup
+55.0 ps and hold +29.5 ps, as its sign-off did, and the core +182.6 ps and +13.6 ps against +182.6 ps
and +14.3 ps at its sign-off (signoff-5).

The views of the late change come from ``make handoff-eco`` into ``dsc_lane_eco`` and ``dsc_core_eco``,
once ``lane-eco``, ``core-eco`` and their sign-off runs have made their inputs; until then the target
stops and names every missing file. ``HANDOFF_ECO_RUN`` must name the sign-off run of the late change.

Late change
-----------

The late change (interface specification, section Read after write) is a second design,
``dsc_core_eco`` on the lane ``dsc_lane_eco``, with the same pins and outline. Since release 1.1 the
lane is a patch on the signed-off lane database: 1,186 cells added beside the commit unit and in pair
0's channel, none moved, resized or removed, and the clock tree as signed off (runs lane-eco-3 and
lane-eco-4). The
top keeps its netlist and placement, and its GDS is merged again on the new lane. Both passed their
sign-off with the release bars in signoff-6; the lane's frozen check found no change of its pins, pin
order, outline, placement or clock tree, and the top's none of its netlist, placement, pins, pin order
or outline. The lane's port groups keep the 611 / 500 ps split of the frozen lane.

.. list-table:: Port groups of ``dsc_lane_eco``, functional mode, worst slack in ps (lane sign-off, signoff-6)
   :header-rows: 1

   * - Group
     - Direction
     - Ports
     - Setup SS
     - Setup TT (estimate)
     - Setup FF
     - Hold SS
     - Hold TT (estimate)
     - Hold FF
   * - ``uop_*``
     - in
     - 65
     - +285.3
     - +339.2
     - +365.9
     - +55.5
     - +32.9
     - +22.5
   * - ``uop_*``
     - out
     - 2
     - +339.8
     - +382.0
     - +406.6
     - +86.5
     - +56.4
     - +38.9
   * - ``fab_*``
     - in
     - 138
     - +253.0
     - +319.9
     - +353.1
     - +28.7
     - +24.4
     - +21.4
   * - ``fab_*``
     - out
     - 167
     - +127.4
     - +211.6
     - +257.1
     - +82.8
     - +55.7
     - +39.0
   * - ``cfg_*``
     - in
     - 40
     - +263.8
     - +326.9
     - +357.5
     - +55.5
     - +33.0
     - +22.6
   * - ``cfg_*``
     - out
     - 33
     - +290.3
     - +347.7
     - +380.9
     - +84.2
     - +56.5
     - +39.9
   * - ``rst_n``
     - in
     - 1
     - +279.4
     - +338.3
     - +366.6
     - +66.7
     - +39.9
     - +26.3
   * - ``scan_*``
     - in
     - 4
     - +277.2
     - +331.4
     - +360.9
     - +47.9
     - +29.9
     - +20.5
   * - ``scan_*``
     - out
     - 4
     - +178.1
     - +247.2
     - +284.0
     - +113.3
     - +75.0
     - +53.0

The tightest group is again the fabric write data, which leaves 127.4 ps at SS, 0.5 ps more than in
the frozen lane.

The ECO'd lane keeps the frozen lane's clock tree, so its mean insertion at the registers is 255.1 ps at
SS, 189.4 ps at TT (estimate) and 151.5 ps at FF (lane sign-off, signoff-6), within 0.3 ps of the
frozen lane's, and the insertion that the top leaves for the lanes (table in Clock insertion at the
lanes) serves it as it stands. Its timing views' rising clock-tree arcs span 227.1 to 296.3 ps at SS,
170.9 to 216.0 ps at TT (estimate) and 135.7 to 169.9 ps at FF (hand-off view sessions, signoff-6).
Across both levels the port registers sit up to 26.4 ps from the mean arrival at SS and 20.1 ps at FF,
against 55.6 ps allowed and 26.1 and 20.0 ps in the frozen design (flat timing on the ECO'd
netlists, signoff-9). Over all 35,666 flops the late arrival of ``clk`` runs from 374.6 to 464.3 ps
at SS (mean 419.4 ps) and from 216.1 to 267.4 ps at FF (mean 244.7 ps), within 0.2 ps of the frozen
design's means, so the SoC's tree needs no change for the late change.

.. list-table:: Worst slack of the late change, ps (lane: sign-off, signoff-6; top and flat: signoff-9)
   :header-rows: 1

   * - Mode, corner
     - ``dsc_lane_eco`` setup / hold
     - ``dsc_core_eco`` setup / hold
     - flat setup / hold
   * - func, SS
     - +48.1 / +28.7
     - +136.6 / +15.7
     - +48.1 / +16.7
   * - func, FF
     - +257.1 / +10.8
     - +345.2 / +2.3
     - +339.0 / +4.1
   * - shift, SS
     - +4,627.4 / +28.7
     - +4,470.6 / +15.7
     - +4,276.3 / +16.7
   * - shift, FF
     - +4,757.1 / +10.8
     - +4,679.2 / +2.3
     - +4,584.1 / +4.1

The lane's worst setup paths at SS run inside the lane, from a stream's ``read_word`` register
through the late change's compare and the grant to the stream's fill count (``filled_words``), and
leave +48.1 ps; the read grant's paths to the SRAM pins keep +108.0 ps in the project's read-grant
check (worst at the chip enable of pair 1's even SRAM), over the 100 ps that the plan keeps for the
late change.
The top's worst setup is that of the frozen design. The static IR drop of the ECO'd lane is 0.31% and
that of the top on it 1.83% (VDD, at the sequencer SRAM), 2.14% together against 3%. The workload draws
36.2 mW in a lane and 159.9 mW in the whole core (sign-off power at TT, signoff-9, estimate).
