Sign-off 8: release 1.3 from a clean checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit 24bb3d6, 8 threads, an empty HOME.
The machine had been replaced since release 1.2, so the lanes were built anew in the working area
from the same sources: their DEFs are byte for byte those of runs signoff-6 and signoff-7 (SHA-256
66501e94... frozen, b029a94d... with the late change), and their GDS files differ only in the library
dates of their headers. ``build/`` of the release was seeded with copies of those lane stages, which
were taken by their content keys; their views were written again. Everything downstream ran anew: the
top from synthesis to GDS, its merge on the ECO'd lane, all four whole sign-off runs with the release
bars, every project check, the flat timing of both designs and the hand-off folders. It ran in one
piece, with no step resumed, in 129 minutes (``RELEASE EXIT 0 after 7713 s``).

A first start, from a clone in a folder with no copy of the specification's lock beside it, signed
off the lane with ``lock`` not applicable. It was stopped after 27 minutes, and the run was started
again from a clone beside the lock, on a build folder seeded afresh in the same way.

::

   SIGNOFF PASS dsc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsc_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level (15, 16, 15 and 16 figures within the record's 2%), against the lanes'
figures of signoff-6 and the top's that the working build recorded in 24bb3d6 (run core-route-5).
``lock`` passed at every level, with the locked testbench that carries the two AXI4 runs. The top's
DEF is byte for byte the working build's.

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
     - +70.3 / +13.8
     - +55.0 / +17.0, +48.1 / +17.0
   * - func, TT (estimate)
     - +211.4 / +17.4, +211.6 / +17.4
     - +226.5 / +10.7
     - not run
   * - func, FF
     - +259.5 / +10.8, +257.1 / +10.8
     - +315.4 / +2.7
     - +307.9 / +4.7, +307.5 / +4.7
   * - shift, SS
     - +4,626.9 / +29.5, +4,627.4 / +28.7
     - +4,334.1 / +13.8
     - +4,334.1 / +17.0 both
   * - shift, FF
     - +4,759.5 / +10.8, +4,757.1 / +10.8
     - +4,632.9 / +2.7
     - +4,632.9 / +4.7 both

Port registers: the top's own within 48.5 ps of its mean at SS and 37.8 ps at FF; the lane boundary
across both levels within 44.2 ps at SS and 31.9 ps at FF (44.0 and 31.7 with the late change), limit
55.6 ps.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-7)
     - Release 1.3
   * - Placed cells (census, run core-route-5)
     - 22,765
     - 22,687
   * - Hold buffers (census)
     - 921
     - 1,228
   * - Cell area
     - 4,603.4 um2
     - 4,597.8 um2
   * - Power of the whole core, TT
     - 160.0 mW (top's own 7.7)
     - 160.0 mW (top's own 7.7); 160.1 mW with the late change
   * - IR drop of the top
     - 1.84%
     - 1.84%
   * - Global-route overflow
     - 1 track
     - 3 tracks

Project checks
--------------

Every check passed and every bad-input case failed with its expected reason: scan shift through the
lane's 4 chains and the top's 20, four-state reset, SLVT share 5.01% (6.55% with the late change),
lane utilization, pixel channel and pin order, IR sum, fabric latency (4 cycles), read grant +138.2 ps
frozen and +108.0 ps with the late change, and the directed read-after-write test on the patched RTL
(0 of 9 old reads in each case, 18 cycles in which a read met a pending commit; the frozen RTL fails
it, as it must). The hand-off folders hold 46 files, each named in ``build/handoff/MANIFEST.tsv`` with run
signoff-8.

``.ci/run``'s test command (``make ci``) on a clean clone of 24bb3d6, with an empty HOME and 6 cores
beside the release run, exited 0 after 1,088 s.
