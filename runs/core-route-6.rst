Top route 6: the pixel-input hold buffers and the spine's overflow at their causes
==================================================================================

Release 1.3's top (run core-route-5, released in run signoff-8) had 1,228 hold buffers against the
target of about 1,000, of them 439 on the pixel inputs against 274 in release 1.2, and a global-route
overflow of 3 tracks against release 1.2's 1. This run traces both and fixes them in the top's flow.
The RTL is release 1.3's; the lanes and the late change are not touched.

Sixteen tries ran, the table below has fourteen and the text the other two. Every try ran the top
from placement or from the tree stage to GDS, on 3 to 8 threads, in 1.5 to 2 minutes. Figures below
are the layout tool's own unless they name sign-off. The census is
``flow/scripts/core_census.tcl`` on the final database.

Trace: the pixel inputs
-----------------------

- All 439 pixel hold buffers of release 1.3 came from the hold repair after the tree; global routing
  added none and the routed ECO 89, of which 78 on scan paths.
- Release 1.2's top was rebuilt on this machine from commit c0bc929 (same lanes) for comparison. Its
  pixel input registers stood 24 ps ahead of the mean at SS and 10 to 15 ps ahead at FF, on a tap at
  the west mouth of the channel.
- In release 1.3 the tree as the tree builder left it was balanced: registers at 412 to 433 ps at SS
  (mean 420.8 ps) and 231 to 259 ps at FF (mean 240.1 ps). The port clocking step then hung 9 of the
  13 pixel groups' new leaf buffers, each behind two delay buffers, on ``clknet_3_0_0_clk``, whose
  driver stands in the spine at (191, 64) um, and 4 on ``clknet_4_0__f_clk`` at (164, 98) um. Each
  group's branch ran a wire of up to 150 um from the spine to the west mouth.
- A wire's delay is the same at both corners, while the tree's buffers take 0.57 times as long at FF
  as at SS. The groups stood 27 ps ahead of the mean at SS but 2 ps behind it at FF, where their hold
  is decided (60 ps of wire into the first delay buffer at both corners, 199 ps of slew). The pixel
  input registers stood 5 ps behind the mean at FF on average.
- The 13 new wires and 26 delay buffers on two spine nets made those nets slow (slew 79.5 ps on
  ``clknet_3_0_0_clk``), and the 1,500 registers below them 50 to 60 ps late: the lane-1 port
  registers, the issue queue and the lane-1 and lane-3 beat queues, up to 485 ps at SS. The mean went
  from 420.8 to 431.9 ps at SS and 240.1 to 245.9 ps at FF, so every input register lost that much
  of its lead, and the late leaves took hold buffers from the lanes (110) and from other spine
  registers.

Trace: the overflow
-------------------

The overflowing gcell edges of release 1.3 and of every try that kept its placement lie in the
channel rows inside the spine, between the spine's edge and its pixel fence, at x 180.7 to 183.5 um
on the west and 212.6 to 216.0 um on the east, on M2 and M4. Their nets are the pixel bus where it
enters and leaves the spine's fence, with the issue queue and lane 2's beat queue, which the placer
had put in those rows. Release 1.2's one overflowing edge was at x 180.7 um, the same place. Raising
the detailed-routing reserve on M2 and M4 there, to push the bus onto M6 (5% used), gave 69 tracks:
the demand is the cells' pins, not through wires. With the spine logic kept out of those rows, the
overflow moved inside the fence (two edges): all 258 bits cross the fence, past its own 516 cells,
within the channel's 11.3 um.

Changes
-------

- Port clocking (``flow/scripts/core_port_clock.tcl``, commit d1aeb52):

  - a group takes a tap only while the tap's driver stands no more than ``CORE_INPUT_TAP_REACH`` =
    50 um further from the group's leaf buffer than the leaf's own parent does;
  - the new leaf buffer stands where the old one stood;
  - the groups that need delay behind one tap share its first delay buffer, so the tap's net gains one
    pin however many hang there;
  - tree buffers left with no load are taken off their nets while the groups are tuned, and removed.

- The routed hold ECO (``tools/route_hold_eco.tcl``, commit 28bdae2, and
  ``flow/scripts/core_lane_hold.tcl``, commit d1aeb52) repairs every end to the usual margin first,
  then the paths from lane outputs alone to 12 ps more. Release 1.3's single repair gave the larger
  margin to every path into the 808 registers, and padded 70 scan paths that met the usual one. The
  script stops with FLW-0253 if no path from a lane output is left in the second repair; it did so on
  a first version, which left the lanes' own clock pins among the false paths' starts (``all_registers
  -clock_pins`` lists them).
- Placement (``flow/scripts/core_place.tcl``, commit e5ee0a8): the channel rows from fence to fence,
  the spine's included, take no logic in global placement, and the spine's pixel fence takes as many
  rows again below the channel (13.3 x 22.7 um instead of 26.5 x 11.3 um, 35% full).

Tries
-----

Placement "1.3" is release 1.3's; "blocked" has the channel rows blocked to the spine's fence;
"blocked, tall" is the adopted one.

.. list-table::
   :header-rows: 1

   * - Try
     - Placement
     - Port clocking
     - Hold buffers (pixel)
     - Overflow
     - Cell area
     - Setup / hold
     - Reading
   * - release 1.3
     - 1.3
     - release 1.3's
     - 1,228 (439)
     - 3
     - 4,597.8
     - +74.5 / +6.1
     - latest register 485 ps at SS
   * - A
     - 1.3
     - taps no more than 30 um further from the group's centre than its parent, new leaf buffers
       at the centre
     - 886 (400) after the tree
     - not routed
     - not routed
     - not routed
     - tree kept (latest 434.6 ps); pixel groups 10 to 16 ps ahead at SS, 1 to 8 ps at FF
   * - B
     - 1.3
     - A, reach 50 um, emptied buffers removed
     - 863 (392) after the tree
     - not routed
     - not routed
     - not routed
     - groups on a tap at x = 99 um, wired to their centres: 16 to 23 ps ahead at SS, 2 ps late to
       4 ps ahead at FF
   * - C
     - 1.3
     - B with the reach measured from the leaf buffer, new leaf buffers where the old ones stood
     - 968 (324)
     - 7
     - 4,587.3
     - +50.6 / +6.0
     - pixel registers 32 ps ahead of the mean at SS, 12 ps at FF
   * - D
     - blocked
     - C
     - 1,238 (305)
     - 0
     - 4,631.7
     - +86.0 / +6.2
     - 16 delay buffers on one tap: latest register 420 -> 450 ps
   * - D2
     - blocked
     - C, every group behind a shared buffer at its tap, ECO in two repairs
     - 946 (262)
     - 1
     - 4,608.2
     - +128.1 / +6.2
     - tree kept, but over release 1.3's area: the tree stage's setup repair took 377 buffers
   * - E
     - 1.3
     - C, every group behind a shared buffer at its tap, ECO in two repairs
     - 873 (383)
     - 1
     - 4,581.5
     - +147.5 / +6.1
     - the shared buffer costs the stage it saves; pixel groups 8 ps late to 8 ps ahead at FF
   * - F
     - 1.3
     - C, only delayed groups share the tap's first delay buffer, ECO in two repairs
     - 866 (305)
     - 3
     - 4,563.4
     - +149.6 / +6.1; sign-off +149.3 / +0.03
     - overflow at the spine's band edges, as release 1.3
   * - F, sink reach
     - 1.3
     - F, reach measured to the tap net's nearest load
     - 960 (397)
     - 4
     - 4,575.1
     - +153.8 / +6.1
     - see "G3, sink reach"
   * - G
     - blocked
     - F
     - 933 (265)
     - 1
     - 4,602.9
     - +110.9 / +6.1
     - over release 1.3's area: the tree stage's setup repair took 461 buffers for a 132 ps miss
   * - G2
     - blocked
     - F, tree stage's setup repair without buffering
     - 929 (265)
     - 2
     - 4,570.6
     - +146.9 / +6.1
     - the two edges lie inside the spine's fence
   * - H
     - blocked, fence the spine's full width
     - F
     - 971 (438)
     - 2
     - 4,611.7
     - +149.8 / +6.0
     - over release 1.3's area
   * - G3 (adopted)
     - blocked, tall
     - F
     - 904 (438)
     - 1
     - 4,580.1
     - +131.9 / +6.1
     - one vertical edge at the sequencer store's north-west corner; the tree stage's setup repair
       needed no buffers here, so G2's change is not kept
   * - G3, sink reach
     - blocked, tall
     - F, reach measured to the tap net's nearest load
     - 919 (482)
     - 2
     - 4,583.7
     - +125.4 / +6.0
     - 13 leaf buffers on one long wire: input registers up to 21.8 ps late at FF
   * - G3, merged
     - blocked, tall
     - F, groups with no tap in reach move by their common parent
     - 882 (361)
     - 1
     - 4,577.6
     - +128.8 / +6.1
     - the parent's new wire (152 um) keeps them 2 ps ahead at FF; AXI4 inputs 149 -> 208

A hard placement blockage over the spine's band rows after global placement stopped detailed
placement (DPL-0033: 43 fixed tap and end cells under it), and was dropped.

Reading the result
------------------

- The tree keeps its shape through the port clocking in every try from A on. In G3 the registers stand
  at 368.0 to 402.1 ps at SS before the step and 349.3 to 413.6 ps after it, the early end being the
  input registers moved ahead.
- The pixel class is 438 in G3: its tree reaches the west mouth from ``clknet_leaf_6_clk`` at
  (167, 93) um, one 113 um wire above the mouth's only buffer, so the groups have no earlier tap
  within reach, and the step leaves them at the mean. Taking that tap loads the wire with 13 leaf
  buffers (try "sink reach"), and moving the mouth's buffer up lays a new 152 um wire (try "merged");
  neither gains at FF. In F's tree, where two buffer levels stand at the mouth, the same step takes
  the pixel class to 305.
- Against release 1.3 the classes of G3 are: pixel 439 -> 438, AXI4 inputs 223 -> 149, command
  inputs 122 -> 73, scan shift 181 -> 119, other spine 99 -> 53, lane configuration returns 75 -> 0,
  lane fabric returns 35 -> 0, sequencer store 53 -> 59, ring 1 -> 13; 1,228 -> 904 in all. The
  returns from the lanes and the other spine class fell because no leaf is late any more.
- The routed ECO's second repair, for the paths from lane outputs, inserted no buffer in G3: those
  paths hold by 19.7 ps or more at FF on the layout tool's extraction.

Sign-off of the adopted top
---------------------------

``signoff run signoff/dsc_core.toml --record`` on the adopted top, after the lane's own run on this
machine: SIGNOFF PASS, 29 checks passed. Flat timing from ``make core-flat-timing`` on the sign-off
runs of both levels. Try F's own sign-off run passed too (setup +149.3 ps, hold +0.03 ps, pixel input
``pix_in_data[10]``). The top on the ECO'd lane (``signoff/dsc_core_eco.toml --record``): SIGNOFF PASS,
30 checks passed, setup +136.6 ps, hold +2.3 ps, 159.9 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-8)
     - This run
   * - Setup, func SS
     - +70.3 ps
     - +136.6 ps
   * - Hold, func FF
     - +2.7 ps
     - +2.3 ps
   * - Flat setup SS / hold FF
     - +55.0 / +4.7 ps
     - +55.0 / +4.1 ps
   * - Port registers from the mean, the top's own
     - 48.5 ps
     - 37.8 ps (limit 55.6)
   * - Port registers across both levels, SS / FF
     - 44.2 / 31.9 ps
     - 26.1 / 20.0 ps
   * - Placed cells, fill and taps aside (census)
     - 22,687
     - 22,367
   * - Hold buffers (census)
     - 1,228
     - 904
   * - Cell area
     - 4,597.8 um2
     - 4,580.1 um2
   * - Power of the whole core, TT (the top's own cells)
     - 160.0 mW (7.7 mW)
     - 159.7 mW (7.4 mW)
   * - Static IR drop of the top
     - 1.84%
     - 1.83%
   * - Global-route overflow
     - 3 tracks on 3 gcell edges
     - 1 track on 1 gcell edge
   * - Detailed-route violations
     - 0
     - 0
