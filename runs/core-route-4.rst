Top route 4: area and power of the top at their causes
======================================================

Release 1.1's top (run signoff-6) placed 26,485 cells for 18,140 synthesized: 3,753 hold buffers,
2,255 setup-repair and 702 design-repair buffers, and its global route overflowed by 11 tracks at the
east pixel fence. We read the census (``flow/scripts/core_census.tcl``) at every stage, read the
worst chains of each class at FF and SS, wrote down each cause and changed the stage that caused it.
Each try ran the top from its floorplan to GDS in a scratch checkout (about 90 s at 6 threads); the
figures are the layout tool's unless they say sign-off. The adopted flow is commit cade504.

Causes
------

- **Hold repair after global route.** In release 1.1 the hold repair at global route inserted 1,783
  buffers for 165 ends whose worst miss was 1.3 ps. Two causes stacked up. The global-route estimate
  reads the top's clock leaves late against the extracted top (a spine port register at FF: 245.9 ps
  by global route, 232.8 ps by the placement estimate, 224.6 ps extracted), more so for deep leaves
  than for the lanes' shallow pins, so lane-to-spine paths that hold by +16 ps extracted read +4.2 ps.
  And the layout tool's hold repair also pads ends that already meet its margin: in one try, 2,500 of
  3,547 buffers went in after every end met it. All 682 lane-output buffers of release 1.1 came from
  this stage; their paths hold without them.
- **Port inputs.** The port delays count from the reference register's early arrival, and hold is
  checked against the capturing register's late arrival, so an input register at the mean misses by
  about 26 ps at FF (plan, Port register clocking). Pixel inputs took five delay buffers each.
- **Setup repair.** The 2,286 cells named by setup repair came from timing-driven global placement,
  which keeps the buffering of its own repair passes by default. Worst slack was +146 ps when they went
  in; most of them restored slew on nets whose synthesis buffers the placer had removed.
- **Overflow.** Each pixel output register drives its port buffer through an inverter that synthesis
  placed at the top, since the scan flop has only an inverted output. The east fence kept the 258
  inverters out, so they stood at its west edge and every bit crossed that edge three times (579 nets
  across x = 339.5 um against 293 without). Once that was cured, spine logic that the placer had
  spread into the channel crowded the bus where the channel opens into the spine (x 169 to 180 um).
- **Lanes.** The tree builder balances a lane's clock pin by the latest clock path of the lane's slow
  view (293.0 ps), not by its mean insertion (254.8 ps). With the top's tree 30 ps deeper than in
  release 1.1, the lanes' registers landed up to 32 ps before the spine registers facing them, and
  flat timing failed hold from the lanes at FF (-10.4 ps), which the top, reading the lane's view,
  saw met.

Fixes
-----

- Hold repair pads only ends that miss its margin (``tools/layout_settings.tcl``). After the tree it
  repairs to 5 ps with the library's delay cells allowed; global route repairs only misses beyond
  30 ps; a hold ECO on the routed top (``tools/route_hold_eco.tcl``) mends the rest to 6 ps on
  extracted parasitics.
- The input registers of the ``clk`` interfaces are clocked ahead of the mean, up to 36 ps at SS and
  never beyond 46 ps, on leaf buffers of their own (``flow/scripts/core_port_clock.tcl``).
- Each lane's clock pin gets delay buffers so that the lane's mean insertion lands 18 ps after the
  spine registers facing it at FF.
- Timing-driven placement keeps none of its repairs (``GPL_KEEP_OVERFLOW = 0``).
- The east fence takes the output inverters beside their registers before the tree
  (``core_pre_cts.tcl``), and the channel outside the pixel fences and the spine takes no logic in
  global placement (soft blockages, ``core_place.tcl``).

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Hold buffers
     - Overflow (tracks)
     - Setup SS / hold FF (ps)
     - Result
   * - Release 1.1 (signoff-6)
     - 3,753
     - 11
     - +182.6 / +8.7 (sign-off)
     - start
   * - Inputs ahead (first cut), no kept placement repairs, global-route hold margin 0
     - 5,117
     - 71
     - n/a
     - the padding of met ends took 3,547 buffers at global route
   * - Pad only missing ends; ahead buffers inside the pixel fences
     - 1,884
     - 44
     - n/a
     - moving input registers shifted the hold need onto the paths from them
   * - Groups limited by the hold of the paths from them; global route -10 ps
     - 1,327
     - 20
     - n/a
     - adopted in part
   * - Delay cells for hold, 5 ps margin after the tree
     - 718
     - 8
     - +184.1 / -5.6 (flow), 20 ends miss at FF by sign-off
     - the routed hold ECO added
   * - Routed hold ECO at 3 ps, then 6 ps
     - 770, 814
     - 8
     - +183.7 / +0.08, then +178.1 / +3.5 (sign-off)
     - reviewed; the trial sign-off failed on the name clash of review row 4
   * - East fence with the inverters (fence grown)
     - 1,576 to 1,604
     - 3 to 11
     - +94 to +108 / +6 (flow)
     - tree 40 ps later everywhere, not adopted
   * - Region adjustment for M2 and M4 at the fence edge
     - n/a
     - 269
     - n/a
     - a region adjustment only takes capacity away; dropped
   * - Inverters moved into the fence after placement
     - 1,042
     - 12, all at the spine's west mouth
     - +171.6 / +8.0 (flow)
     - adopted
   * - Plus soft blockages over the channel outside the fences
     - 951
     - 2
     - +165.4 / +6.0 (flow)
     - adopted
   * - Blockages reaching the spine fence's edges
     - 1,482
     - 1
     - +94.9 / +6.1 (flow)
     - placement moved the command port's counter; not adopted
   * - M2 to M5 global-route reserve 0.20 in place of 0.25
     - n/a
     - 1
     - +165.0 / +6.0 (flow)
     - a setting without a cause; not adopted
   * - Lanes balanced to the top's mean (one x4 buffer each)
     - 924
     - 2
     - +166.5 / +6.1 (flow); flat FF hold +0.8
     - the lane ports' spine neighbours sit late in the tree
   * - Lanes 18 ps after their facing registers at FF (adopted)
     - 921
     - 1
     - +165.4 / +6.1 (flow); flat FF hold +4.0
     - adopted (commit cade504)

The placement of the top swings with small changes: the command port's 32-bit counter, which sets the
worst setup path, came out between +95 and +188 ps across tries that did not touch it.

Census
------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Adopted
     - Cause of what remains
   * - Hold buffers, all
     - 3,753
     - 921
     -
   * - pixel inputs (ends)
     - 1,000 (283)
     - 274 (273)
     - the miss that clocking ahead leaves (about 4 ps at FF): one delay cell a bit
   * - AXI4 inputs
     - 585 (157)
     - 234 (142)
     - input registers that stay at the mean: paths from them into the beat queues hold narrowly,
       or paths into them from the handshake inputs have little setup to give
   * - command inputs
     - 246 (72)
     - 104 (67)
     - the command word registers stay: paths from them into the sequencer hold narrowly
   * - ring inputs
     - 34 (34)
     - 6 (6)
     - ``clk_ring`` registers, not moved
   * - lane outputs into the spine
     - 682 (196)
     - 0
     -
   * - scan shift
     - 387 (306)
     - 102 (102)
     - chain hops between leaves of different arrival
   * - sequencer store
     - 53 (24)
     - 75 (49)
     - the SRAM model's hold at every input pin
   * - other spine paths
     - 766 (562)
     - 126 (101)
     - short paths in the AXI4 beat queues between free and gated branches of the tree
   * - Setup-repair buffers
     - 2,255 (timing-driven placement)
     - 587
     - after the tree: 30 ends miss by up to 291 ps at SS on the placement estimate, the enables of
       the AXI4 queues' clock gates, whose gates sit early in the tree, and the scan enable's tree
   * - Design-repair buffers
     - 702
     - 1,419
     - slew (868 nets) and capacitance (32) limits at placement, 59 slew limits at global route; the
       same needs were met by the placer's kept repairs in release 1.1
   * - Clock-tree buffers
     - 697
     - 638
     - with 17 leaf buffers for the input registers and 7 delay buffers at the lane pins
   * - Placed cells
     - 26,485
     - 22,789 (sign-off)
     -

Reports
-------

::

   [INFO FLW-0232] 502 interface inputs reach 1063 registers; 36 leaf nets take part, 72 lane port registers and 0 registers on a clock gate's own output stay
   [INFO FLW-0233] Input registers at slow: 408 on 17 new leaf buffers, -33.0 to -14.0 ps from the mean (median -23.9), mean 391.5 ps
   [INFO FLW-0233] Input registers at fast: 408 on 17 new leaf buffers, -19.9 to -5.4 ps from the mean (median -10.5), mean 228.1 ps
   [INFO FLW-0240] u_lane0: delay buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} at its clock pin, +33.2 ps at SS and +22.6 ps at FF from its 440 facing registers
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO RCX-0911] Round 2 kept: setup slack 165.365, total 0.000, hold slack 6.114, pins at or over limits 0.
   FLAT TIMING func  fast setup WNS    319.7 ps  TNS        0.0 ps  hold WNS      4.0 ps  TNS        0.0 ps
   FLAT CLOCK func  slow lane boundary: 3368 port registers, 397.1 to 442.1 ps, at most 33.6 ps from the mean

Not done
--------

- One gcell edge still overflows by one track at global route, at x 180.7 um in the channel, between
  the spine's edge and its pixel fence, where the bus enters the fence; detailed routing closes with
  no violation. Extending the blockages to the fence's edges left one track as well.
- The port-register step's check (``FLW-0238``) was seen to fail with a limit of -100 ps. The
  measure of a group's paths uses the placement estimate before repair, so groups whose paths into
  them miss setup before repair (the clock-gate enables) stay at the mean.
