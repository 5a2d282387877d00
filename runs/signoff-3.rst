Sign-off 3: the closure at the frozen outline and the late change, from a clean checkout
=========================================================================================

``make signoff`` on a fresh clone of commit 004f6af (8 threads, empty HOME, ``build/`` a new folder)
rebuilt every level from the sources: the lane to GDS and its views, the top on them, and the late
change (the patched lane on the signed-off lane's floorplan, the top's GDS merged on it). The
specification's locked limits now carry the frozen outlines as goals on ``die_area_um2``.

::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  sdc          12 of 20 items passed, 292 s
         fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 220 more: no [[timing.port]] gives input_ns
   SIGNOFF FAIL dsc_lane_eco (not signed off): 28 passed; failed: sdc

The ECO'd lane's configuration lacked the frozen lane's port budgets. Commit a9d0569 added them (and
the patched lane-level tests as an extra bench); the clone took that commit, and the rest of ``make
signoff`` ran in it from the ECO'd lane's whole run on, with the frozen design's own checks beside
it. Nothing before that step was run again. Two more stops followed, each mended and resumed in the
same clone:

- ``make core-eco`` stopped in the GDS merge, whose log folder it had not made (a85bac3).
- The top's ECO run passed every check but one:

  ::

     ERROR frozen       0 of 1 items passed, 3 s
             error run: frozen.start is the final layout itself
     SIGNOFF FAIL dsc_core_eco (not signed off): 29 passed; failed: frozen

  The ECO'd top's DEF is a copy of the signed-off one, which the check refuses to compare with
  itself. The start is now the signed-off top as its own sign-off run exported it
  (``build/signoff/dsc_core/layout/final.def``), and ``--only frozen`` passes 5 of 5 (netlist,
  placement, pins, pin order, outline). The whole run was then made again.

Late change
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - dsc_lane (frozen)
     - dsc_lane_eco
   * - Setup SS / hold FF (ps)
     - +55.0 / +10.8
     - +42.5 / +10.8
   * - Shift setup SS (ps)
     - +4,627
     - +4,606
   * - Synthesized / placed cells
     - 25,839 / 30,014
     - 26,596 / 31,237
   * - Utilization, port skew, IR drop
     - 53.19%, 15.6 ps, 0.31%
     - 53.96%, 20.8 ps, 0.26%
   * - Mutants (all, control), coverage
     - 93%, 95%, 100% and 100%
     - 87%, 95%, 100% and 100%
   * - Frozen check against the signed-off lane
     - n/a
     - pins, pin order, outline pass; cells added 5,230, removed 4,007, resized 14,684, moved 25,803,
       nets rerouted 34,105

::

   SIGNOFF PASS dsc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top on the ECO'd lane: setup +168.6 ps at SS, hold +8.7 ps at FF, shift setup +4,355.5 ps, port
skew 20.6 ps, IR 1.84%, 124,428 cells over all levels; frozen netlist, placement, pins, pin order
and outline pass (5 of 5). The late change's directed test (``make lane-read-after-write``) fails
on the frozen RTL and passes on the patched RTL, and ``make handoff`` built the frozen design's
hand-off folder. ``make handoff-eco`` first stopped on the top's missing database in the ECO folder,
which ``core-eco`` did not copy (it does from f63bc02); with the database copied there
as that step now does, it built both ECO hand-off folders and their manifest.

.. list-table:: Worst slack of every mode and corner (ps; flat from OpenSTA on the ECO'd netlists)
   :header-rows: 1

   * - Mode, corner
     - dsc_lane_eco setup / hold
     - dsc_core_eco setup / hold
     - flat setup / hold
   * - func, SS
     - +42.5 / +27.0
     - +168.6 / +14.3
     - +42.5 / +25.4
   * - func, TT
     - +210.6 / +15.6
     - +294.4 / +13.3
     - not run
   * - func, FF
     - +257.1 / +10.8
     - +350.1 / +8.7
     - +336.6 / +9.7
   * - shift, SS
     - +4606.2 / +27.0
     - +4355.5 / +14.3
     - +4,355.5 / +25.4
   * - shift, TT
     - +4710.6 / +15.6
     - +4535.2 / +13.3
     - not run
   * - shift, FF
     - +4757.1 / +10.8
     - +4633.7 / +8.7
     - +4,633.7 / +9.7

Flat timing on the ECO'd netlists and parasitics passes in both modes at SS and FF: func setup
+42.5 ps at SS and hold +9.7 ps at FF, shift setup +4,355.5 ps; the lane-boundary port registers
stand at most 24.1 ps from the mean (limit 55.6 ps). The ECO'd lane's mean insertion is 4.8 to
7.8 ps longer than the frozen lane's, which the top's tree, balanced on the frozen views, does not
follow.

The read-grant check on the ECO'd lane fails, and stays a listed miss:

::

   FIGURE read_grant_slack_ps 60.4 (at g_pair[0].u_pair.u_odd.u_macro/addr_in[3]; 6 grant cells, 4 of them logic, and 296 SRAM inputs)
   READ GRANT FAIL: 60.4 ps through the read grant, under the 100.0 ps kept for the late change

The frozen lane keeps +138.2 ps there. The new compare (about 760 synthesized cells, 8 to 11
levels) adds about 78 ps to the path from a stream's registers to the SRAM address pins.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Lane setup SS / hold FF (ps)
     - +55.0 / +10.8
     - +55.0 / +10.8
   * - Top setup SS / hold FF (ps)
     - +152.3 / +2.2
     - +182.6 / +8.7
   * - Flat func setup SS / hold FF (ps)
     - +55.0 / +2.2
     - +55.0 / +9.7
   * - Flat shift setup SS / hold FF (ps)
     - +3,924 / +2.2
     - +4,355.5 / +9.7
   * - Lane-boundary port registers from the mean (SS, ps)
     - 20.6
     - 18.7
   * - Top port skew / clock slew (ps)
     - 11.7 / 50.5
     - 20.6 / 41.3
   * - Top placed cells (hold buffers)
     - 41,636 (8,705)
     - 26,485 (3,753)
   * - IR drop lane / top / sum
     - 0.31% / 1.85% / 2.16%
     - 0.31% / 1.84% / 2.15%
   * - Top power (mW)
     - 163.2
     - 161.4
   * - Mutants lane / top (all, control)
     - 90%, 95% / 93%, 100%
     - 93%, 95% / 93%, 100%
   * - Coverage top (lines, branches)
     - 100%, 99.8%
     - 99.8%, 99.6%
   * - Top global-route overflow (tracks)
     - 991
     - 11

The project's own checks on the frozen design all pass: scan shift through the lane's 4 chains and
the top's 20 chains, four-state reset, SLVT 4.69% of all cells, lane utilization 53.19%, channel and
pixel pins, read-grant slack +138.2 ps, IR sum 2.152%, and every bad-input case fails as it must.

Not run
-------

- ``signoff run --release`` on the four configurations: four more whole runs did not fit.
- The whole run of ``make signoff`` in one piece: it was resumed three times, as above.
- Scan shift, four-state reset and the SLVT share on the ECO'd lane.
