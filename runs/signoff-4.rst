Sign-off 4: release 1.0 from a clean checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit 4c25556, 8 threads, an empty HOME
and ``build/`` a new, empty folder on a machine with no earlier build. It rebuilt every level from
the sources (the lane to GDS and its views, the top on them, the late change's lane and the top's GDS
merged on it), ran the whole sign-off of the four configurations with the release bars, which allow
nothing open and compare the main figures with ``runs/signoff.csv``, then every project check, the
flat timing of both designs and the hand-off folders. It ran in one piece, with no step resumed.

::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsc_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_core_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed at every level (15, 15, 15 and 16 figures within 2% of the committed record):
the clean rebuild repeats the layouts of runs signoff-3 (frozen design) and lane-eco-2 (late change)
to the figure. ``lock`` is not applicable in a clone outside the project's work area, which holds no
copy of the specification's locked files; ``signoff lock`` in the work area passes (2 of 2 locked
files equal). ``antenna`` and ``rebuilt`` have nothing to judge in ASAP7 and in this project.

First attempt
-------------

The same command on a fresh clone of commit 4e57053 passed the four sign-off runs above with the same
figures, every project check and the frozen design's hand-off, then stopped in ``make handoff-eco``:

::

   handoff manifest: build/dsc_core_eco/final/dsc_core.gds differs from the file that sign-off of dsc_core_eco passed

``handoff-eco`` names ``core-eco`` as the step that made the top's merged GDS, and ``core-eco`` merged it
again; a merged GDS carries its date, so the file was no longer the one that the top's sign-off had
passed. Commit 4c25556 merges again only when the content of the inputs changed (their SHA-256 kept
beside the GDS). In that clone, two ``make core-eco`` in a row then gave one GDS, whose SHA-256 the
second left unchanged. The run above is the whole command again, on a new clone and a new build.

Timing of every mode and corner
-------------------------------

Worst slack in ps over register paths and ports; the levels from their sign-off runs, flat from the
flat timing across both levels (``make core-flat-timing`` and ``make eco-flat-timing``, OpenSTA on
the final netlists and sign-off's parasitics, SS and FF as the plan asks).

.. list-table:: Frozen design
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
     - +211.5 / +17.4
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

.. list-table:: With the late change
   :header-rows: 1

   * - Mode, corner
     - dsc_lane_eco setup / hold
     - dsc_core_eco setup / hold
     - flat setup / hold
   * - func, SS
     - +53.2 / +27.5
     - +137.6 / +14.3
     - +53.2 / +25.8
   * - func, TT (estimate)
     - +221.0 / +15.7
     - +268.3 / +13.3
     - not run
   * - func, FF
     - +268.2 / +10.6
     - +344.8 / +8.7
     - +327.8 / +9.7
   * - shift, SS
     - +4,624.1 / +27.5
     - +4,355.5 / +14.3
     - +4,355.5 / +25.8
   * - shift, TT (estimate)
     - +4,721.0 / +15.7
     - +4,535.2 / +13.3
     - not run
   * - shift, FF
     - +4,768.2 / +10.6
     - +4,633.7 / +8.7
     - +4,633.7 / +9.7

The top on the ECO'd lane loses 45 ps of setup at SS against the frozen top, on the path from a lane's
``scan_out`` through the top to its port (+137.6 ps), because the ECO'd lane's clock tree is one level
deeper (see below). Its frozen check passes 5 of 5: netlist, placement, pins, pin order and outline,
0 changes each.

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
   * - With the late change
     - 41.9 ps
     - 30.7 ps
     - 55.6 ps

The ECO'd lane's tree has a path depth of 8 to 9 buffers where the frozen lane's has 7 to 8 (layout
log of clock-tree synthesis, both in this run), so its mean insertion at the registers is 284.4 ps
at SS, 210.7 at TT and 168.2 at FF (its sign-off), against 254.8, 189.1 and 151.3 ps in the frozen
lane. The top keeps its tree, balanced on the frozen lane's views, as the late change requires, so
the ECO'd lanes' port registers are clocked up to 41.9 ps after the mean at SS. This passes the
limit, with 13.7 ps to spare, and is listed as open.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - With the late change
   * - Scan shift (``make checks``, ``checks-scan-core``, ``eco-checks``)
     - lane 4 chains (longest 1,709), top 20 chains (longest 2,862): pass
     - lane 4 chains (longest 1,696): pass
   * - Four-state reset, clk cycles after reset with no unknown control sample
     - 401: pass
     - 401 on the patched lane sources: pass
   * - SLVT share of all cells (at most 25%)
     - 4.69%
     - 6.11% (lanes 7.29%, top 0.37%)
   * - Lane utilization, routed (53% target)
     - 53.19%: pass
     - 54.58% (sign-off's figure; the late change's cells in the frozen outline)
   * - Read-grant setup slack (at least 100 ps)
     - +138.2 ps: pass
     - +153.1 ps: pass (``g_pair[1].u_pair.u_even.u_macro/addr_in[6]``); pending registers +90.0 ps
   * - IR drop, sum of the levels (at most 3%)
     - 2.152%: pass
     - lane 0.31% and top 1.85% in their sign-off runs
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

Hand-off
--------

``make handoff`` and ``make handoff-eco`` built ``build/handoff/dsc_lane``, ``dsc_core``,
``dsc_lane_eco`` and ``dsc_core_eco`` and the joint manifest, each file named with its make target and
run signoff-4; the GDS and lane views equal the files that the four sign-off runs passed. The budgets,
pin order, insertion and IR shares in the integration notes come from this run.

Time
----

142 minutes on 8 threads, in one piece (the first attempt: 135 minutes to its stop). The hand-off's
``core-eco`` step found its inputs unchanged and kept the merged GDS that the top's sign-off had passed.
The four folders hold 46 files, each named in ``build/handoff/MANIFEST.tsv`` with run signoff-4.
