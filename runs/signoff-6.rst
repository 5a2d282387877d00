Sign-off 6: release 1.1 from a clean checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit c9b8963, 8 threads, an empty HOME
and ``build/`` a link to a new, empty folder. The clone stood beside the project's work area, so the
lock check had the specification's locked files to compare. It rebuilt every level from the sources
(the lane to GDS and its views, the top on them, the late change as a patch on the held lane and the
top's GDS merged on it), ran the whole sign-off of the four configurations with the release bars,
which allow nothing open and compare the main figures with ``runs/signoff.csv``, then every project
check, the flat timing of both designs and the hand-off folders. It ran in one piece, with no step
resumed.

::

   SIGNOFF PASS dsc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsc_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level (15, 16, 15 and 16 figures within the record's 2%): the clean rebuild repeats the figures of runs signoff-4
(frozen design) and lane-eco-4 (late change), which the working build had recorded in commit c9b8963.
The late change's lane came out byte for byte the DEF and netlist of the working build. ``lock``
passed at every level (2 of 2 locked files equal for the lane and the top, 1 of 1 for the ECO
configurations). ``antenna`` and ``rebuilt`` have nothing to judge
in ASAP7 and in this project.

Timing of every mode and corner
-------------------------------

Worst slack in ps over register paths and ports; the levels from their sign-off runs, flat from the
flat timing across both levels (``make core-flat-timing`` and ``make eco-flat-timing``, OpenSTA on
the final netlists and sign-off's parasitics, SS and FF as the plan asks).

.. list-table:: Frozen design (as in signoff-4)
   :header-rows: 1

   * - Mode, corner
     - dsc_lane setup / hold
     - dsc_core setup / hold
     - flat setup / hold
   * - func, SS
     - +55.0 / +29.5
     - +182.6 / +14.3
     - +55.0 / +17.3
   * - func, TT (estimate)
     - +211.4 / +17.4
     - +297.9 / +13.3
     - not run
   * - func, FF
     - +259.5 / +10.8
     - +350.1 / +8.7
     - +340.7 / +9.7
   * - shift, SS
     - +4,626.9 / +29.5
     - +4,355.5 / +14.3
     - +4,355.5 / +17.3
   * - shift, TT (estimate)
     - +4,711.4 / +17.4
     - +4,535.2 / +13.3
     - not run
   * - shift, FF
     - +4,759.5 / +10.8
     - +4,633.7 / +8.7
     - +4,633.7 / +9.7

.. list-table:: With the late change, held lane
   :header-rows: 1

   * - Mode, corner
     - dsc_lane_eco setup / hold
     - dsc_core_eco setup / hold
     - flat setup / hold
   * - func, SS
     - +48.1 / +28.7
     - +182.6 / +14.3
     - +48.1 / +18.9
   * - func, TT (estimate)
     - +211.6 / +17.4
     - +297.9 / +13.3
     - not run
   * - func, FF
     - +257.1 / +10.8
     - +350.1 / +8.7
     - +340.6 / +9.7
   * - shift, SS
     - +4,627.4 / +28.7
     - +4,355.5 / +14.3
     - +4,355.5 / +18.9
   * - shift, TT (estimate)
     - +4,711.6 / +17.4
     - +4,535.2 / +13.3
     - not run
   * - shift, FF
     - +4,757.1 / +10.8
     - +4,633.7 / +8.7
     - +4,633.7 / +9.7

The top on the ECO'd lane has the frozen top's figures: its netlist, placement and tree are those of
the frozen design, and the lane's clock tree is the signed-off one. The lane loses 6.9 ps of setup at
SS against the frozen lane, on the paths from a stream's ``memory`` register through the late
change's compare and the grant to the stream's fill count (``filled_words[8]``, +48.1 ps; +15.3 ps in
signoff-5). Its frozen check passes 5 of 5 (pins, pin order, outline, placement, clock tree: 0
changes each; 1,186 cells added, 0 removed, resized or moved, 2,207 nets whose wires differ from the
start), and the top's 5 of 5 (netlist, placement, pins, pin order, outline).

Port registers across the levels
--------------------------------

.. list-table:: Flat timing, port registers of the lane boundary (3,368), farthest from the mean arrival
   :header-rows: 1

   * - Design
     - SS
     - FF
     - Limit
   * - Frozen
     - 18.7 ps
     - 17.3 ps
     - 55.6 ps
   * - Release 1.1, held lane
     - 19.0 ps
     - 17.4 ps
     - 55.6 ps
   * - Release 1.0, re-placed lane (signoff-4)
     - 41.9 ps
     - 30.7 ps
     - 55.6 ps

The ECO'd lane's mean insertion at the registers is 255.1 ps at SS, 189.4 at TT and 151.5 at FF (its
sign-off), against 254.8, 189.1 and 151.3 ps in the frozen lane and 284.4, 210.7 and 168.2 ps in
release 1.0's re-placed lane.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - With the late change
   * - Scan shift (``make checks``, ``checks-scan-core``, ``eco-checks``)
     - lane 4 chains (longest 1,709), top 20 chains (longest 2,862): pass
     - lane 4 chains (longest 1,709): pass
   * - Four-state reset, clk cycles after reset with no unknown control sample
     - 401: pass
     - 401 on the patched lane sources: pass
   * - SLVT share of all cells (at most 25%)
     - 4.69%
     - 6.19%: pass
   * - Lane utilization, routed (53% target)
     - 53.19%: pass
     - 54.06% (sign-off's figure; the late change's 1,186 cells in the frozen outline)
   * - Read-grant setup slack (at least 100 ps)
     - +138.2 ps: pass
     - +108.0 ps: pass (``g_pair[1].u_pair.u_even.u_macro/ce_in``); pending registers +80.4 ps
   * - IR drop, sum of the levels (at most 3%)
     - 2.152%: pass
     - lane 0.31% and top 1.84% in their sign-off runs
   * - Fabric latency (at most 5 cycles)
     - 4 cycles over 3,200 beats
     - 4 cycles over 3,200 beats on the patched sources
   * - Pixel channel and pin order
     - 258 pairs match, channel pass
     - 258 pairs match on the ECO'd top's DEF
   * - Directed read-after-write test (``make lane-read-after-write``)
     - fails, as it must (2 of 9 reads old in each of two kernels)
     - passes (0 of 9; 18 cycles in which a read met a pending commit on its rows)
   * - Bad inputs (``make checks-faults``, ``core-flat-timing-fault``)
     - every case failed with its expected reason
     - the same scripts; their bad-input cases run once, on the frozen design

``make signoff`` ran the read-grant check on the ECO'd lane as one more step that must pass, and it
passed: +108.0 ps against 100 ps (+57.0 ps in signoff-5). The path and the changes that bought the
margin are in run lane-eco-4.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` built ``build/handoff/dsc_lane``, ``dsc_core``,
``dsc_lane_eco`` and ``dsc_core_eco`` and the joint manifest, each file named with its make target and
run signoff-6; the GDS and lane views equal the files that the four sign-off runs passed. The ECO
folders hold the new held lane's GDS, netlist, LEF, views and parasitics. The budgets, pin order,
insertion and IR shares in the integration notes come from this run.

Time
----

139 minutes on 8 threads, in one piece (``RELEASE EXIT 0 after 8352 s``), with ``.ci/run`` of the
same commit (a clean clone, an empty HOME, pinned to 6 cores) running beside it, which exited 0 after
22 minutes. The four folders hold 46 files, each named in ``build/handoff/MANIFEST.tsv`` with run
signoff-6. The late change's lane came out byte for byte the DEF and netlist of the working build, and
the hand-off tables of the late change (the ECO'd lane's budgets, the top's insertion at all three
corners) are byte for byte those of the working build.
