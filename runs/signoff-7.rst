Sign-off 7: release 1.2 from a clean checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit c0bc929, 8 threads, an empty HOME.
``build/`` was a link to the build folder of run signoff-6, so the lane stages, whose inputs are
unchanged since release 1.1, were taken from that run by their content keys, and the lane's views were
written again (byte for byte the same). Everything downstream ran anew: the top from synthesis to GDS,
its merge on the ECO'd lane, all four whole sign-off runs with the release bars, every project check,
the flat timing of both designs and the hand-off folders. It ran in one piece, with no step resumed,
in 100 minutes (``RELEASE EXIT 0 after 6007 s``).

::

   SIGNOFF PASS dsc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsc_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level (15, 16, 15 and 16 figures within the record's 2%), against the
lanes' figures of signoff-6 and the top's that the working build recorded in c0bc929 (run core-route-4).
``lock`` passed at every level, the locked testbench and model included. The top's DEF is byte for byte
the working build's. The lanes' DEF and GDS, frozen and ECO'd, are byte for byte those of signoff-6
(SHA-256 66501e94..., 1012ec3b..., b029a94d..., 899268e7...), in the build and in the hand-off folders.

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
     - +169.1 / +12.3
     - +55.0 / +17.3, +48.1 / +17.3
   * - func, TT (estimate)
     - +211.4 / +17.4, +211.6 / +17.4
     - +276.9 / +10.7
     - not run
   * - func, FF
     - +259.5 / +10.8, +257.1 / +10.8
     - +331.9 / +3.2
     - +319.7 / +4.0, +319.5 / +4.0
   * - shift, SS
     - +4,626.9 / +29.5, +4,627.4 / +28.7
     - +4,309.6 / +12.3
     - +4,309.6 / +17.3 both
   * - shift, FF
     - +4,759.5 / +10.8, +4,757.1 / +10.8
     - +4,589.8 / +3.2
     - +4,589.8 / +4.0 both

Port registers: the top's own within 35.1 ps of its mean at SS and 22.0 ps at FF; the lane boundary
across both levels within 33.6 ps at SS and 18.3 ps at FF (33.9 and 18.5 with the late change), limit
55.6 ps.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - Release 1.2
   * - Placed cells
     - 26,485
     - 22,765
   * - Hold buffers (census, run core-route-4)
     - 3,753
     - 921
   * - Cell area
     - 4,910.4 um2
     - 4,603.4 um2
   * - Power of the whole core, TT
     - 161.4 mW (top's own 9.1)
     - 160.0 mW (top's own 7.7); 160.1 mW with the late change
   * - IR drop of the top
     - 1.84%
     - 1.84%
   * - Global-route overflow
     - 11 tracks
     - 1 track

Project checks
--------------

Every check passed and every bad-input case failed with its expected reason: scan shift through the
lane's 4 chains and the top's 20, four-state reset, SLVT share 4.98% (6.51% with the late change),
lane utilization, pixel channel and pin order, IR sum, fabric latency (4 cycles), read grant +138.2 ps
frozen and +108.0 ps with the late change, and the directed read-after-write test (0 of 9 old reads in
each case, 18 cycles in which a read met a pending commit). The hand-off folders hold 46 files, each
named in ``build/handoff/MANIFEST.tsv`` with run signoff-7.

``.ci/run``'s test command (``make ci``) on a clean clone of cade504, the last commit that changed a
file that CI reads before the record rows, with an empty HOME and 6 cores, exited 0 after 1,280 s.
