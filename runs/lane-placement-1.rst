Lane placement 1: outline, SRAM channels and scan order
=======================================================

The lane taken through floorplan, scan flop swap, global placement, scan stitching and detailed
placement at ``QUEUE_DEPTH`` 4, RTL and scripts of commit b9211b5 (``make lane-place lane-check
lane-equiv``, 8 threads). Setup at SS and hold at FF, with 5% OCV, 10% on the SRAMs, 35 ps setup and
8 ps hold uncertainty, scan flops and the RTL's clock gates in, clocks still ideal.

Outline
-------

The plan's 160 x 85 um read 57% at placement. We sized the core again from the scan netlist (cells
plus 15% growth, taps and SRAMs at 53%), which gave a die of 179.712 x 88.56 um with a 15,532 um2
core (derivation in the floorplan chapter of the plan).

SRAM channels
-------------

A routing trial (tree, hold repair, global and detailed routing, not part of this run's figures)
first failed at the SRAM pairs. With 20 um pair channels and a 1.08 um strip of core above the SRAM
row, global routing overflowed at both channel mouths and in the strip, where M2 and M4 are blocked
over the macros and nothing above M5 is allowed. Long detours put a commit-to-SRAM path at -294.6 ps.
We widened the channels to 24 um and took the core to the north die edge.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global-route overflow before and after repair
     - Setup after global route
     - Routed utilization
   * - 20 um channels, strip above the SRAMs
     - 15,010 / 9,723
     - -294.6 ps
     - 51.3%
   * - 24 um channels, SRAM row at the north edge
     - 1,817 / 257
     - +46.5 ps
     - 50.8%

Scan order
----------

Chains stitched by location alone needed 3,141 hold buffers after the tree, 1,803 of them on scan
inputs, because neighbours on different clock-gate leaves see different latency. Stitching by clock
net (clock-gate groups before the tree, leaf nets again after it) brought that to 1,400 (52 on scan
inputs), and 931 with the 24 um channels. Most of the rest sit on the SRAM inputs, which need 50 ps
of hold.

Result
------

::

   slow  setup WNS     12.8 ps  TNS        0.0 ps  hold WNS     -5.8 ps
   fast  setup WNS    227.1 ps  TNS        0.0 ps  hold WNS     -8.1 ps
   [INFO GPL-1019] Final overflow: 0.0975
   cells 28060 (flops 6772, taps 2278 not counted)
   slvt_share 6.1%
   utilization 49.6%

Placed setup meets the stage goal (no worse than -55 ps). Hold is before the tree and its repair.
The worst path is the strided address update of stream 3 (28 cell levels), then the MAC's stage-1 to
stage-2 adder (about 35 levels, +20.7 ps). The floorplan and scan check passes, and fails on a DEF
with one SRAM turned and one moved (five items). The placed netlist is equivalent to the RTL with
``scan_en`` at 0.

Not run here: post-route repair, extraction and sign-off timing, so the 53% utilization target is not
yet measured on a routed lane.
