Top route 3: hold buffers and global-route overflow at their causes
===================================================================

The top of signoff-2 placed 41,636 cells against 18,129 synthesized, held FF hold at +2.2 ps, and
left 991 tracks of global-route overflow, up from 270 in core-route-2. We counted the placed cells by
kind and every hold chain by the path class of its source and sink (``flow/scripts/core_census.tcl``,
run on a final or a global-routed database), then fixed the large classes one at a time. Each trial
ran the top from its floorplan to global route in a scratch build (about 30 s at 4 threads, since the
whole top now reaches its GDS in 83 s at 6 threads); the adopted flow was run again with ``make
core-final LANE_ABSTRACT_STAGE=6_final`` on the RTL with the ring node fix (commit ab78a98).

Census of signoff-2
-------------------

::

   CENSUS cells design_repair     9489
   CENSUS cells hold_buffers      8705
   CENSUS cells setup_repair      3535
   CENSUS hold scan_shift         buffers   4526  ends   3541
   CENSUS hold other              buffers   1503  ends    841
   CENSUS hold pixel_stage        buffers   1305  ends    239

Two classes stood out. The design repair at global route inserted 9,451 buffers, each named after a
slew load, with the line ``Found 6806 net(s) into or over blocks that need sharper edges``. And the
chains' scan inputs took more than half of the hold buffers.

Causes and fixes
----------------

- **Design repair.** The layout tool cures nets into and over hardened blocks against coupling from
  switching neighbours. No limit of the specification asks for it and sign-off does not check it.
  The 9,451 buffers sat in the channel and the spine, and raised the overflow from 193 tracks after
  the first routes to 991. With the cures off (``tools/layout_settings.tcl``, sourced by the
  placement hook) repair inserts 43 buffers at global route from the same tree.
- **Scan shift.** The top stitched its chains once, after global placement and by place alone, so a
  chain changed clock leaf at almost every hop, and every hop onto a later leaf missed hold at FF.
  The lane already stitches again after its tree. The top now does the same in its post-tree hook:
  flops of one leaf net stand together as one node, so a chain changes leaf seldom. Scan inputs with
  hold buffers fell from 3,541 to about 300.
- **Pixel input registers.** The port delays count from the registers' mean clock arrival (203.8 ps
  at FF), and the pixel input registers at the channel's west mouth were clocked at 241 ps, at the
  far end of the tree. Each bit then took six hold buffers. Their leaf buffers are now fed one level
  higher in the tree. Two levels gained nothing more.
- **Overflow at the east mouth.** With the cures off, 193 tracks stayed, all at the west end of the
  east pixel fence, where all 258 bits enter the channel rows. The fence is now filled to 20%, like
  the west one, and M6 and M7 keep no track reserve at global route (they keep the straps' share).
  This took the overflow to 11 tracks, still all at the fence's west edge (x 338 to 340 um, across
  the channel's height). Fences at 15%, 12% and 10% moved the spot west without clearing it
  (17, 24 and 7 tracks), and a longer or wider search of the router changed nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - cures off (trial)
     - restitched, east 20%
     - pixel leaves raised (adopted)
   * - Hold buffers
     - 8,705
     - 8,828
     - 4,366
     - 3,753
   * - of which scan shift (ends)
     - 4,526 (3,541)
     - not counted
     - 385 (301)
     - 387 (306)
   * - of which pixel inputs (ends)
     - 1,405 (262)
     - not counted
     - 1,744 (302)
     - 1,000 (283)
   * - Design repair buffers
     - 9,489
     - 43 at global route
     - 753
     - 702
   * - Setup repair buffers
     - 3,535
     - not counted
     - 2,533
     - 2,255
   * - Global-route overflow (tracks)
     - 991
     - 189
     - 23
     - 11
   * - Router's SS setup / FF hold (ps)
     - +152.3 / +2.2 (sign-off)
     - +144.5 setup at global route
     - +196.2 / +10.4
     - +177.2 / +9.7

The remaining hold buffers, by class in the adopted run: pixel inputs 1,000, other spine paths 766,
AXI4 inputs 585, lane outputs to the spine's port registers 682 (fab and cfg), scan shift 387, command
inputs 246, sequencer store 53, ring inputs 34. The port inputs all follow from the port delays'
minimum of 0 at the mean arrival against registers clocked later than the mean; the lane outputs
from the lanes' registers being clocked 10 to 15 ps ahead of the spine's port registers at SS and
further ahead at FF, because the tree balances the lanes' clock pins by the slow view's insertion.

Not done
--------

- The global route still overflows by 11 tracks at the east fence's west edge, and the top is
  routed in detail after it (0 router violations). This stays open.
- The lanes' clock pins were not given a corner-aware insertion, which would take most of the 682
  lane-output buffers.
