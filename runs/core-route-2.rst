Top route 2: the frozen outline, port buffers kept, and the first passing top
=============================================================================

The top taken again from synthesis to the merged GDS on the views of lane-final-3 (``make core-final
LANE_ABSTRACT_STAGE=6_final``, 6 threads), flow as at commit 41658c3, then the whole sign-off with
``--record``, the flat timing across both levels and the project's own checks (the last step of ``make
signoff``), 8 threads. RTL as at commit dee97d1.

What changed since core-route-1
-------------------------------

- The lane outline is 172.8 um wide (lane-final-3), so the die is 397.872 x 193.32 um (core 389.664
  x 189.0 um). The top's make fragment takes the size from the lane abstract; nothing else moved.
- The lane's port buffers stand at the lane's pins (lane-final-3), which cleared the slew misses on
  the lane outputs.
- The top's port buffers. core-route-1 lost the buffers of four AXI4 handshake inputs although every
  port buffer was ``dont_touch``. The global-placement log showed why:

  ::

     [INFO RSZ-0027] Inserted 521 HB1xp67_ASAP7_75t_SL input buffers.
     [INFO RSZ-0028] Inserted 503 HB1xp67_ASAP7_75t_SL output buffers.
     [INFO RSZ-0026] Removed 1024 buffers.

  buffer_ports ran in the hook before the flow reads its dont-use list and picked a high-Vt buffer;
  the ``dont_touch`` loop matched ``BUF*`` only, and the flow's removal of buffers ahead of
  timing-driven placement took all 1,024 out. Repair later buffered most ports again, but not those
  four. The hook now names ``BUFx2_ASAP7_75t_L``: ``Inserted 521 BUFx2_ASAP7_75t_L input buffers``,
  ``Removed 0 buffers``.

The first whole run of this layout stopped in the drop analysis, ``power.sources: ['M9', 398.304,
34.16] lies on no wire of VDD``: the committed bump points were written for the 411.696 um die.
``make core-sources`` wrote them again (32 bumps a rail, 64 points on 54 M9 straps), and
``make core-sources-check``, now part of ``make signoff``, fails when the committed points no longer
match the placed top; it was seen to fail on a copy with one coordinate changed. The same run passed
electrical, levels and record, and failed them only because their pending rows were still listed; the
rows were removed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - core-route-1
     - core-route-2
   * - Router extraction, setup WNS SS / hold WNS FF
     - +148.1 / +5.1 ps
     - +116.4 / +4.5 ps
   * - Hold buffers inserted after the tree
     - 9,981
     - 5,142
   * - Global-route overflow after repair (tracks)
     - 235
     - 270
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Cells with taps (top level)
     - 45,920
     - 44,281

Sign-off
--------

::

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
     - Limit
   * - Setup WNS, functional, SS
     - +123.3 ps
     - 0
   * - Hold WNS, functional, FF / SS
     - +4.8 / +16.0 ps
     - 0
   * - Setup WNS, shift, SS
     - +3,716.8 ps
     - 0
   * - Port-register skew, SS (clk)
     - 12.5 ps (1,054 port registers)
     - at most 55.6 ps
   * - Clock skew, mean insertion at SS, clock slew at TT
     - 29.5 ps, 439.1 ps, 58.9 ps
     - slew at most 60 ps
   * - Worst data slew, SS
     - 170 ps (``output784/Y``)
     - at most 320 ps
   * - Static drop, VDD / VSS
     - 1.85% / 1.83%
     - at most 2.5%
   * - Power, workload
     - 163.3 mW
     -
   * - DRC, routing
     - 0, 0
     - 0
   * - Coverage lines / branches; mutants all / control
     - 100% / 99.8%; 93% / 100%
     - 90%; 85% / 70%
   * - Cells of all levels
     - 121,398
     -

Flat timing across both levels
------------------------------

``make core-flat-timing``: both final netlists, sign-off's parasitics of each level (the lane's under
each instance by path), one mode and corner a session. The script now also gives the clock across
both levels: insertion and skew over the 35,668 ``clk`` flops, and the 3,368 port registers on both
sides of the lane boundary against the mean arrival.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Insertion, skew (all flops)
     - Boundary registers from the mean
   * - func, SS
     - +15.1 ps
     - +10.0 ps
     - 405.4 to 486.0 ps, 80.6 ps
     - 47.9 ps (limit 55.6)
   * - func, FF
     - +337.4 ps
     - +4.8 ps
     - 233.1 to 283.0 ps, 49.9 ps
     - 24.5 ps (limit 55.6)
   * - shift, SS
     - +3,716.6 ps
     - +10.0 ps
     - as func
     - 47.9 ps (limit 500)
   * - shift, FF
     - +4,283.0 ps
     - +4.8 ps
     - as func
     - 24.5 ps (limit 500)

The worst boundary register at SS is the spine's ``g_lane[0].u_lane_port.cfg_addr[1]`` at 481.7 ps,
late against a mean of 433.8 ps; flat setup fell from +25.2 to +15.1 ps. Sign-off, which counts one
level's registers, reads 12.5 ps at the top and 15.8 ps in the lane. With a 1 ps limit the script
fails as it must (``core-flat-timing-fault``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, top (``make checks-scan-core``, final netlists)
     - 20 chains, 36,052 flops, longest 2,870: PASS
   * - Scan shift, lane (final netlist)
     - 4 chains, longest 1,699: PASS
   * - Four-state reset (``make checks-reset``)
     - PASS
   * - SLVT share (final netlists)
     - lane 4.68%, top 4.25%, all 4.56%: PASS (at most 25%)
   * - Lane utilization (routed)
     - 53.04%: PASS (53% within 0.5 points)
   * - Channels and pixel pins (final DEF)
     - 11.832 um each; 258 pins a side, same heights: PASS
   * - IR sum
     - 0.262% + 1.851% = 2.113%: PASS (at most 3%)
   * - Read-grant slack (lane)
     - +123.0 ps: PASS (at least 100 ps)
   * - Fabric latency (``make fabric-latency``)
     - 4 cycles worst over 2,176 beats: PASS (at most 5)
   * - Pixel pin order (``make core-pin-order``)
     - 258 pairs match the committed order: PASS
   * - Bad inputs (``make checks-faults``)
     - every case fails as it must

The first top scan shift on these netlists passed the simulation on all 20 chains but failed the
script's own netlist trace on chain 1 of each lane, which ended at ``rebuffer3049
(CKINVDCx20_ASAP7_75t_L)``: repair had put a clock-class inverter on that chain, and the trace passed
only cells named INV. It now passes CKINV too, and counts all 36,052 scan flops on the chains.
