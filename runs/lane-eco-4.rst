Lane ECO 4: the read grant of the held-lane patch brought to 100 ps
===================================================================

Run lane-eco-3 made the late change a patch on the held lane, and release 1.1's first clean-checkout
run (signoff-5, commit 5c758c6) signed it off at every level, but the project's read-grant check gave
+57.0 ps against the 100 ps that the plan keeps for the late change (plan, section Late change). This
run finds where the hold reached the grant late, changes the patch and its compare group, and keeps
every other rule of lane-eco-3: every start cell held, clock nets ``dont_touch`` while routing, only
the changed nets routed, and the patched layout netlist proved equal to the patched synthesis.

Each try ran ``make lane-eco`` in a build folder of its own (``HELD_BUILD``, and ``ECO_GROUP`` for
its group) on 7 or 8 threads on this machine, from the signed-off lane of the working build, and was
judged by the stage's figures and by the read-grant path on the layout tool's own extraction of the
routed lane (``build/<try>/final/dsc_lane.spef``): on that extraction the check gives +33.7 ps for
try 12 of lane-eco-3 (sign-off's parasitics: +57.0 ps) and +115.5 ps for the frozen lane (sign-off's:
+138.2 ps), so it reads about 23 ps below sign-off.

Causes in try 12
----------------

Reading the worst paths to the SRAM pins of try 12, and the arrival at each of the group's taps (SS,
sign-off's parasitics of run signoff-5):

- The compare group's constraints set the streams' memory flags 150 ps after the other registers
  that it reads, as if they came from fan-out trees. They are registers: their taps saw them at
  495.7 ps at the latest, the stream words at 485.9 ps and the pending words at 499.0 ps; only the
  refill's second-word flags come later (678.8 to 700.8 ps). Synthesis had built the compare to
  serve the memory flags late and missed its own budget on the stream words' paths by 42 ps (by its
  estimate): the group took 355 ps in the layout against the 300 that its constraints give it.
- A register read in both polarities got two taps (95 of them), and the placer drew each tap to the
  group: ``u_commit.pend_valid[0]`` (an SDFHx1) then drove four taps some 24 um away, 16.6 fF, in
  139 ps, and its signed-off paths into the SRAMs' write data lost 42 ps.
- The x2 taps and inverters drove up to 19 gates of the group (50 to 65 ps each), the group's output
  gates were x1 on some 10 fF of wire to the grant points (45 to 50 ps, with a slow edge into the
  spare AO22 behind them), and the x2 grant and address gates drove 12 and 19 readers across the pair
  logic (54 to 61 ps).

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - the compare without an adder: the row after an odd memory word compared with each pending row
       bit by bit (x + 1 = p exactly when bit 0 differs and each higher bit differs just where the
       carry x[k-1] and not p[k-1] comes in); the group grows from 1,003 to 1,645 cells
     - global route 2,323 overflow, 3,802 router violations falling to about 100 over the reroutes;
       a repeat routed clean after rerouting, but 117 paths through new cells still missed after
       repair. Not adopted
   * - 2
     - the same, with each stream's rows chosen before the compares (1,749 cells)
     - overflow 2,408, then 4,431 after a reroute; stopped
   * - 3
     - try 1 with the group's region 34 um tall instead of 26
     - overflow 10,256, 9,874 router violations (the region reaches the channel's mouth); stopped
   * - 4
     - the group of lane-eco-3 (its RTL unchanged), synthesized with the memory flags as early as
       the other registers: 962 cells, +59.8 ps by synthesis's estimate (-41.9 before)
     - routed clean at the first call, 5 paths repaired; read grant +49.9 ps (layout tool),
       the group 303 ps; write data from ``pend_valid[0]`` fell to +73.2 ps (frozen lane +115.5)
   * - 5
     - try 4 with each tap set back beside its register after global placement, and x4 grants
     - overflow 2,111, 65 router violations, two reroutes of 516 and 304 signal nets; the detoured
       signed-off nets lost up to 80 ps (write data from ``u_commit.head[1]`` at +33.8); read grant
       +0.3 ps
   * - 6
     - try 5 with one tap a register (193 taps, not 287), the group inverting its output for the
       other polarity
     - overflow 877, 2 router violations, but the reroute around them took 390 signal nets; read
       grant +10.0 ps
   * - 7
     - try 6 with only the changed nets and the nets that a violation names routed again
     - the 2 violations stayed through two rounds; stopped
   * - 8
     - try 4 (taps placed freely) with one tap a register and x4 grants
     - routed clean at the first call, no net widened; read grant +57.6 ps (layout tool)
   * - 9
     - try 8 with the group's outputs loaded with 8 fF in its synthesis (993 cells), taps and the
       group's inverters at x4 where 8 gates or more read them (130), and x4 address choices
     - routed clean at the first call; read grant +80.1 ps, lane setup +13.0 ps (layout tool)
   * - 10 (adopted)
     - try 9 with the gate that gives each hold at x2 (5 more)
     - routed clean at the first call, no path through a new cell to repair; read grant +85.4 ps,
       lane setup +31.8 ps (layout tool)

Tries 5 to 7 show that any reroute near the channel's mouth costs the signed-off nets there more
than the taps gain; the adopted try routes every changed net at the first call and touches no other
net. The settings of tries 5 and 7 were taken out of the scripts again.

The adopted patch
-----------------

Commit a89b11b: ``eco/layout/dsc_lane_read_hold.sdc`` (input arrivals as measured, the second-word
flags 200 ps later, 8 fF on each output), ``scripts/eco_hold_patch.py`` (one tap a register, x4 taps
and inverters for 8 readers or more, x2 hold outputs, x4 grant and address gates, an x2 inverter
before each grant), and the bad-input case of ``make eco-faults`` that changes a grant gate now finds
it at x4. The patch script's report (build/dsc_lane_eco/patch/report.txt):

::

   endpoints that the late change moves: 197
   grant points: 5 read selects, 98 readers moved in all
   address points: 2
   new gates: 1195 (984 compare, 193 taps, 12 grant, 6 address, 0 late select), 9 of them on spares
   taps and inverters at x4 for 8 readers or more, and hold outputs at x2: 135
   proof: the patched layout netlist equals the patched RTL's synthesis at every endpoint

``make lane-eco`` on 8 threads in the working build gave the adopted try's DEF byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-eco-3, try 12 (signoff-5)
     - this run, try 10
   * - Patch gates (compare, taps, grant, address), spares
     - 1,210 (902, 290, 12, 6), 9
     - 1,195 (984, 193, 12, 6), 9
   * - Cells added, removed, resized, moved (stage)
     - 1,414, 0, 0, 0
     - 1,186, 0, 0, 0
   * - Nets routed, nets widened, router and antenna violations
     - 1,415, 0, 0, 0
     - 1,400, 0, 0, 0
   * - Paths through new cells to repair
     - 31, then 0
     - 0
   * - Setup SS / hold FF, layout tool, final parasitics
     - +1.4 / +12.4 ps
     - +31.8 / +10.9 ps
   * - Read grant, layout tool's extraction
     - +33.7 ps
     - +85.4 ps
   * - Utilization (layout tool)
     - 54.1%
     - 54.1%
   * - Stage time (8 threads)
     - 6 minutes
     - 7 minutes

Sign-off in the working build
-----------------------------

``signoff run signoff/dsc_lane_eco.toml --record`` on the adopted try (8 threads, 17 minutes):

::

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed   (all: 86.7% by the design's own bench alone)
   figures: synth_cells=27378 core_area_um2=14928 cell_area_um2=5197.4 power_mw=36.218
            setup_slack_ns=0.048102 hold_slack_ns=0.010765 timed_endpoints=28212
   SIGNOFF PASS dsc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make core-eco`` merged the top's GDS on the new lane, and ``signoff run
signoff/dsc_core_eco.toml --record`` gave ``SIGNOFF PASS dsc_core_eco: 30 passed`` with setup
+182.6 ps and hold +8.7 ps, the frozen top's figures. Both rows of runs/signoff.csv were written by
these runs.

The project's checks on the new lane, in the working build:

- ``make eco-read-grant`` (SS, sign-off's parasitics): READ GRANT PASS, +108.0 ps at
  ``g_pair[1].u_pair.u_even.u_macro/ce_in``, from ``g_stream[1].u_stream.memory`` through the
  group (366 ps from the register's output to the hold), the x2 inverter and x4 grant of stream 1
  (56 ps) and the pair's chip-enable logic; pending registers +80.4 ps (+42.4 ps in signoff-5).
- ``make eco-checks``: scan shift through the 4 chains (longest 1,709), reset X, SLVT share 6.19%
  of the core's cells, fabric latency 4 cycles: all pass.
- ``make lane-read-after-write``: 18 cycles in which a read met a pending commit on its rows, 0 reads
  made too early.
- ``make eco-faults``: a changed compare group stops the patch script, and a grant gate turned into
  an OR fails the proof, as they must.

Across both levels (working build)
----------------------------------

``make eco-flat-timing`` on the two sign-off runs above, against lane-eco-3 (run signoff-5) and the
frozen design:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - lane-eco-3 (signoff-5)
     - this run
   * - Flat setup SS / hold FF
     - +55.0 / +9.7 ps
     - +15.3 / +9.7 ps
     - +48.1 / +9.7 ps
   * - Port registers across both levels, farthest from the mean, SS / FF
     - 18.7 / 17.3 ps
     - 18.9 / 17.4 ps
     - 19.0 / 17.4 ps
   * - Mean clock insertion at the lane's registers, SS / TT / FF (lane sign-off)
     - 254.8 / 189.1 / 151.3 ps
     - 255.1 / 189.3 / 151.5 ps
     - 255.1 / 189.4 / 151.5 ps
   * - Top setup SS / hold FF (sign-off of the top)
     - +182.6 / +8.7 ps
     - +182.6 / +8.7 ps
     - +182.6 / +8.7 ps
   * - Lane utilization (sign-off)
     - 53.19%
     - 54.13%
     - 54.06%
   * - Cells added, removed, resized, moved; nets whose wires differ (sign-off's frozen check)
     - none
     - 1,414, 0, 0, 0; 2,827
     - 1,186, 0, 0, 0; 2,207
   * - Read grant (``make eco-read-grant``, sign-off's parasitics)
     - +138.2 ps
     - +57.0 ps, a miss
     - +108.0 ps
   * - Lane setup SS (sign-off)
     - +55.0 ps
     - +15.3 ps
     - +48.1 ps

The release run of these sources is run signoff-6.
