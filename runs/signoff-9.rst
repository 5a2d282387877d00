Sign-off 9: release 1.4 from a clean checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit cee5efc beside the specification's
lock, 8 threads, an empty HOME. ``build/`` of the release was seeded with copies of the working
build's lane stages (``dsc_lane``, ``dsc_lane_eco`` and ``eco``), which were taken by their content
keys; their views were written again. Everything downstream ran anew: the top from synthesis to GDS,
its merge on the ECO'd lane, all four whole sign-off runs with the release bars, every project check,
the flat timing of both designs and the hand-off folders. It ran in one piece, with no step resumed,
in 114 minutes (``RELEASE EXIT 0 after 6853 s``).

::

   SIGNOFF PASS dsc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsc_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level (15, 16, 15 and 16 figures within the record's 2%), against the
lanes' figures of signoff-6 and the top's that the working build recorded in cee5efc (run
core-route-6). ``lock`` passed at every level. The lanes' DEFs are byte for byte those of runs
signoff-6 to signoff-8 (SHA-256 66501e94... frozen, b029a94d... with the late change), and the top's
DEF is byte for byte the working build's (fe274076...).

Timing
------

Worst slack in ps; the levels from their sign-off runs, flat from ``make core-flat-timing`` and
``make eco-flat-timing``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - dsc_lane / dsc_lane_eco
     - dsc_core (and dsc_core_eco)
     - flat, frozen / with the late change
   * - func, SS
     - +55.0 / +29.5, +48.1 / +28.7
     - +136.6 / +15.7
     - +55.0 / +16.7, +48.1 / +16.7
   * - func, TT (estimate)
     - +211.4 / +17.4, +211.6 / +17.4
     - +271.6 / +9.0
     - not run
   * - func, FF
     - +259.5 / +10.8, +257.1 / +10.8
     - +345.2 / +2.3
     - +339.0 / +4.1 both
   * - shift, SS
     - +4,626.9 / +29.5, +4,627.4 / +28.7
     - +4,470.6 / +15.7
     - +4,276.3 / +16.7 both
   * - shift, FF
     - +4,759.5 / +10.8, +4,757.1 / +10.8
     - +4,679.2 / +2.3
     - +4,584.1 / +4.1 both

Port registers: the top's own within 37.8 ps of its mean at SS and 20.4 ps at FF; the lane boundary
across both levels within 26.1 ps at SS and 20.0 ps at FF (26.4 and 20.1 with the late change), limit
55.6 ps. Over the 35,666 flops of both levels the late arrival of ``clk`` runs from 374.6 to 461.0 ps
at SS (mean 419.2 ps) and from 216.1 to 266.0 ps at FF (mean 244.5 ps).

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-8)
     - Release 1.4
   * - Placed cells (census, run core-route-6)
     - 22,687
     - 22,367
   * - Hold buffers (census)
     - 1,228
     - 904
   * - Cell area
     - 4,597.8 um2
     - 4,580.1 um2
   * - Power of the whole core, TT
     - 160.0 mW (top's own 7.7); 160.1 mW with the late change
     - 159.7 mW (top's own 7.4); 159.9 mW with the late change
   * - IR drop of the top
     - 1.84%
     - 1.83%
   * - Global-route overflow
     - 3 tracks
     - 1 track

Project checks
--------------

Every check passed and every bad-input case failed with its expected reason: scan shift through the
lane's 4 chains and the top's 20 (3,120 cycles), four-state reset, SLVT share 5.06% (6.59% with the
late change), lane utilization 53.19%, pixel channel and pin order, IR sum 2.137%, fabric latency (4
cycles), read grant +138.2 ps frozen and +108.0 ps with the late change, and the directed
read-after-write test on the patched RTL (0 of 9 old reads in each case, 18 cycles in which a read
met a pending commit; the frozen RTL fails it, as it must). The hand-off folders hold 46 files, each
named in ``build/handoff/MANIFEST.tsv`` with run signoff-9.

``.ci/run``'s test command (``make ci``) on a clean clone of cee5efc, with an empty HOME and 6 cores
beside the release run, exited 0 after 1,155 s.
