Runs
====

One row a run that decided something. Timing is at SS for setup and FF for hold, in ps, with OCV and
uncertainty. Area is standard cells with taps plus macros. Overflow is the global router's track
overflow, or the placer's density overflow where no routing ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lane-synthesis-1`
     - b9211b5
     - synthesis, depths 4 to 8
     - +2 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,875
   * - :doc:`lane-placement-1`
     - b9211b5
     - detailed placement
     - +12.8
     - 0
     - -8.1 (no tree)
     - 0.098 (placer)
     - not run
     - 7,697
   * - :doc:`lane-placement-1`, routing trial
     - b9211b5
     - detailed route, no post-route repair
     - +22.8 (global route)
     - 0
     - +10.2
     - 9 (1,190 before repair)
     - 0
     - 7,903
   * - :doc:`core-placement-1`
     - 19e158d
     - detailed placement (lanes as placed abstracts)
     - +191.2
     - 0
     - -16.1 (no tree)
     - 156 (trial route)
     - not run
     - 76,305
   * - :doc:`lane-final-1`
     - working tree of 12-22 23:52
     - GDS, whole sign-off
     - +45.6 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not kept
     - 0
     - 7,934
   * - :doc:`lane-final-2`
     - working tree of 12-23 00:50
     - GDS, whole sign-off, PASS
     - +52.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 279 over the reduced capacity, none short of tracks
     - 0
     - 7,923
   * - :doc:`lane-final-2`, outline trial 172.8 um
     - working tree of 12-23 00:24
     - GDS, no sign-off
     - +63.0 (extracted)
     - 0
     - +10.7 (extracted)
     - 474 over the reduced capacity, none short of tracks
     - 0
     - 7,926
   * - :doc:`bench-1`
     - 50aa796
     - RTL testbench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`bench-2`
     - 7a99b43
     - RTL testbench, 12 runs, mutants and coverage at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`core-route-1`
     - working tree of 2026-12-23 02:05
     - merged GDS (lanes from their final views and GDS)
     - +148.1 (+25.2 flat)
     - 0
     - +5.1 (+4.4 flat)
     - 235 (global route)
     - 0
     - 70,460
   * - :doc:`lane-final-3`
     - 1645bae
     - GDS, whole sign-off, PASS (172.8 um die)
     - +47.9 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 12 (global route, after repair)
     - 0
     - 7,854
   * - :doc:`core-route-2`
     - 41658c3
     - merged GDS, whole sign-off, PASS
     - +123.3 (+15.1 flat)
     - 0
     - +4.8 (+4.8 flat)
     - 270 (global route)
     - 0
     - 67,947
   * - :doc:`signoff-1`
     - 7df7860
     - make signoff from a clean checkout, both whole runs PASS with their records
     - +47.9 lane, +123.3 top, +15.1 flat
     - 0
     - +10.1 lane, +4.8 top, +4.8 flat
     - as lane-final-3 and core-route-2
     - 0
     - as lane-final-3 and core-route-2
   * - :doc:`signoff-2`
     - e8b45a1
     - spare cells; both levels to GDS, whole sign-off PASS at both
     - +55.0 lane, +152.3 top, +55.0 flat
     - 0
     - +10.8 lane, +2.2 top, +2.2 flat
     - 991 (top, global route)
     - 0
     - lane 7,875, top 67,743
   * - :doc:`core-route-3`
     - 253e12d to dee22d1
     - top to GDS: noise cures off, chains stitched by leaf, pixel input leaves raised
     - +177.2 (router)
     - 0
     - +9.7 (router)
     - 11 (top, global route)
     - 0
     - top 26,485 cells (41,636)
   * - :doc:`lane-eco-1`
     - 004f6af
     - late change: patch on the signed-off placement (not routed), then the patched netlist on the
       signed-off floorplan to GDS
     - +37.5 (router)
     - 0
     - +9.7 (router)
     - 0
     - 53 (patch), 0
     - lane 31,237 cells
   * - :doc:`signoff-3`
     - 004f6af, a9d0569
     - make signoff from a clean checkout: frozen lane and top, ECO'd lane and top, flat timing, checks,
       hand-off
     - +55.0 lane, +182.6 top, +55.0 flat
     - 0
     - +10.8 lane, +8.7 top, +9.7 flat
     - 11 (top, global route)
     - 0
     - lane 7,875, ECO'd lane 7,991
   * - :doc:`lane-eco-2`
     - 4e57053
     - late change: commit unit compares against the row registers, one more slew repair before
       detailed routing; ECO'd lane and the top on it to sign-off
     - +53.2 lane, +137.6 top
     - 0
     - +10.6 lane, +8.7 top
     - 0 (lane)
     - 0
     - ECO'd lane 8,083
   * - :doc:`signoff-4`
     - 4c25556 (first attempt 4e57053)
     - release 1.0: make signoff from a clean checkout with the release bars, every level, flat timing,
       checks, hand-off
     - +55.0 lane, +182.6 top, +55.0 flat; ECO'd +53.2, +137.6, +53.2
     - 0
     - +10.8 lane, +8.7 top, +9.7 flat; ECO'd +10.6, +8.7, +9.7
     - 11 (top, global route)
     - 0
     - lane 7,875, ECO'd lane 8,083
   * - :doc:`lane-eco-3`
     - a6ab46e
     - late change as a patch on the held lane (``make lane-eco-held``, ``make lane-eco`` from
       ef120ef): routed, lane SIGNOFF PASS with placement and clock tree frozen; the top on it in
       signoff-5
     - +15.3 (sign-off), +1.4 (router)
     - 0
     - +12.3
     - 0
     - 0
     - ECO'd lane 8,015 (31,428 cells, 1,414 added)
   * - :doc:`signoff-5`
     - 5c758c6
     - release 1.1: make signoff from a clean checkout with the release bars, every level, flat timing,
       checks, hand-off; the late change as the held-lane patch; read-grant check a miss (+57.0)
     - +55.0 lane, +182.6 top, +55.0 flat; ECO'd +15.3, +182.6, +15.3
     - 0
     - +10.8 lane, +8.7 top, +9.7 flat; ECO'd +12.3, +8.7, +9.7
     - 11 (top, global route)
     - 0
     - lane 7,875, ECO'd lane 8,015
   * - :doc:`lane-eco-4`
     - a89b11b
     - read grant of the held-lane patch: compare group constrained by the measured arrivals, one tap
       a register, taps and gates sized for their fan-out; lane and top to sign-off
     - +48.1 lane, +182.6 top (sign-off), +31.8 (router)
     - 0
     - +10.8 lane, +8.7 top
     - 0 (lane)
     - 0
     - ECO'd lane 8,070 (31,200 cells, 1,186 added)
   * - :doc:`signoff-6`
     - c9b8963
     - release 1.1: make signoff from a clean checkout with the release bars, every level, flat timing,
       every check, hand-off; the late change as the held-lane patch of lane-eco-4, read grant +108.0
     - +55.0 lane, +182.6 top, +55.0 flat; ECO'd +48.1, +182.6, +48.1
     - 0
     - +10.8 lane, +8.7 top, +9.7 flat; ECO'd +10.8, +8.7, +9.7
     - 11 (top, global route)
     - 0
     - lane 7,875, ECO'd lane 8,070
   * - :doc:`core-route-4`
     - 3036fa4 to cade504
     - top to GDS: input registers ahead of the mean, lanes' clock pins delayed, hold repair of missing
       ends only and a routed hold ECO, no kept placement repairs, inverters in the east fence and the
       channel kept free
     - +169.1 (sign-off)
     - 0
     - +3.2 (sign-off), flat +4.0
     - 1 (top, global route)
     - 0
     - top 22,765 cells, 921 hold buffers (26,485, 3,753)
   * - :doc:`signoff-7`
     - c0bc929
     - release 1.2: make signoff from a clean checkout with the release bars, every level, flat timing,
       every check, hand-off; the new top under release 1.1's lanes and late change
     - +55.0 lane, +169.1 top, +55.0 flat; ECO'd +48.1, +169.1, +48.1
     - 0
     - +10.8 lane, +3.2 top, +4.0 flat; ECO'd +10.8, +3.2, +4.0
     - 1 (top, global route)
     - 0
     - top 4,603.4 (4,910.4), lane 7,875, ECO'd lane 8,070
   * - :doc:`core-route-5`
     - 98bb0d9 to 00c467d
     - top to GDS on the mended AXI4 manager with release 1.2's flow; then 12 ps more hold margin on
       the registers that lane outputs reach, in the routed hold ECO
     - +70.3 (sign-off)
     - 0
     - +2.7 (sign-off), flat +4.7 (try 1: flat -1.4)
     - 3 (top, global route)
     - 0
     - top 22,687 cells, 1,228 hold buffers (22,765, 921)
   * - :doc:`signoff-8`
     - 24bb3d6
     - release 1.3: make signoff from a clean checkout with the release bars, every level, flat timing,
       every check, hand-off; the mended AXI4 manager and its new top under release 1.1's lanes and
       late change
     - +55.0 lane, +70.3 top, +55.0 flat; ECO'd +48.1, +70.3, +48.1
     - 0
     - +10.8 lane, +2.7 top, +4.7 flat; ECO'd +10.8, +2.7, +4.7
     - 3 (top, global route)
     - 0
     - top 4,597.8 (4,603.4), lane 7,875, ECO'd lane 8,070
   * - :doc:`core-route-6`
     - 28bdae2 to e5ee0a8
     - top to GDS, 16 tries: the port clocking keeps the tree's arrivals (taps within reach, a shared
       first delay buffer, emptied buffers removed), the lane-return margin on lane paths alone, and
       the channel rows blocked to a taller spine fence
     - +136.6 (sign-off)
     - 0
     - +2.3 (sign-off), flat +4.1
     - 1 (top, global route)
     - 0
     - top 22,367 cells, 904 hold buffers (22,687, 1,228)
   * - :doc:`signoff-9`
     - cee5efc
     - release 1.4: make signoff from a clean checkout with the release bars, every level, flat timing,
       every check, hand-off; the top laid out anew (run core-route-6) under release 1.3's RTL and
       release 1.1's lanes and late change
     - +55.0 lane, +136.6 top, +55.0 flat; ECO'd +48.1, +136.6, +48.1
     - 0
     - +10.8 lane, +2.3 top, +4.1 flat; ECO'd +10.8, +2.3, +4.1
     - 1 (top, global route)
     - 0
     - top 4,580.1 (4,597.8), lane 7,875, ECO'd lane 8,070
