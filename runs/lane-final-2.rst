Lane final 2: SRAM clock buffers off the edge row, and the outline
==================================================================

The lane with each SRAM on a clock buffer of its own (lane-final-1), taken again through the clock
tree, routing, fill and the GDS merge with ``make lane-final``, then the lane's whole sign-off. RTL
and scripts are the working tree of 2026-12-23 00:50. Synthesis and placement are unchanged from
lane-final-1, so only the tree and the later stages ran.

Ground drop at the north edge
-----------------------------

The second whole sign-off failed the static drop on VSS at one of the new buffers:

::

   FAIL  ir           1 of 2 items passed
     fail drop/VSS: 0.738 % (at most 0.5), 5.17 mV at sram_clock_buffer_0 (119.826, 88.56)

The SRAM clock pins are at the north end of each macro's pin edge, and the legalizer put the buffers
in the top row of the pair channels. The core reaches the north die edge, where the top row's ground
rail straddles the die boundary. The grid drops every M2 to M5 via on that rail
(``PDN-0195 Removing 7 via(s) between M2 and M5 at (120.1800 um, 88.5560 um) for VSS``, once for
each strap), so across the 20 um of channel the rail is fed at a single point. The drop rose from
the channel's middle towards both macros and was highest at the two buffers, which switch every cycle
into 25 fF. Other cells in that row read 0.08% or less.

The buffers now start five rows (1.35 um) below the pin before legalization. The second row and
those below it have vias on every strap. A grid fix (pulling the core one row back from the north
edge) would reopen the thin strip of tracks over the SRAMs that overflowed in lane-placement-1, so the
grid is left as it is.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Buffers in the top row
     - Buffers five rows down
   * - Static drop, VSS
     - 0.738% (limit 0.5)
     - 0.323%
   * - Static drop, VDD
     - 0.340%
     - 0.337%
   * - Setup WNS, SS
     - +50.1 ps
     - +52.7 ps
   * - Hold WNS, FF
     - +10.0 ps
     - +10.0 ps
   * - Clock skew
     - 28.3 ps
     - 30.4 ps

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Setup WNS / TNS, functional mode (SS, TT, FF)
     - +52.7 / 0, +211.6 / 0, +249.8 / 0 ps
     - met
   * - Hold WNS, functional mode (SS, TT, FF)
     - +27.4, +16.7, +10.0 ps
     - met
   * - Setup and hold WNS, shift mode
     - +4,631 ps (SS), +10.0 ps (FF)
     - met
   * - Clock skew between registers
     - 30.4 ps
     - tree bounded at 40 ps
   * - Mean clock insertion (SS, TT, FF)
     - 255.5, 189.5, 151.6 ps
     -
   * - Clock slew at a register, TT
     - 27.4 ps
     - at most 60 ps
   * - Port register skew, SS
     - 14.8 ps
     - at most 55.6 ps
   * - Utilization (cells with taps, no fill or decap, plus SRAMs, over the core)
     - 51.0%
     - 53%
   * - SLVT share of cells (taps left out)
     - 5.4% (1,631 of 30,020)
     - at most 25%
   * - Router and sign-off DRC
     - 0
     - 0
   * - Static drop
     - 0.34%
     - at most 0.5%
   * - Read-grant paths, setup at SS
     - +178 ps
     - at least 100 ps

Mean insertion is the sign-off figure, the mean arrival at the registers. The tree's own latency at
SS is 251 to 279 ps, and the SRAM clock pins arrive within that range. Slacks at the SRAM pins are
estimates, since the SRAM has a typical view only. The lane's views for the top (LEF, and Liberty at
slow, typical and fast, each corner in a session of its own) are written from this database with
``make lane-abstract LANE_ABSTRACT_STAGE=6_final``.

Outline
-------

Utilization is 51.0% against the specification's 53%. The core was sized with 15% cell growth from the
scan netlist to routing, and the cells grew 8% (4,655 to 5,047 um2, taps left out). A trial with the die
narrowed to 172.8 um (core 170.64 x 87.48 um, as the floorplan chapter proposes for RTL freeze, ``make
lane-final LANE_WIDTH=172.8``) routed with no violation and read 53.1%, with setup +63.0 ps and hold
+10.7 ps on extracted parasitics and 474 tracks over the router's reduced capacity, none short of
tracks. The outline is frozen at RTL freeze and the top's size follows it, so the lane stays at
179.712 um here and the trial's layout was not signed off.

Sign-off
--------

::

   FAIL  bench        14 of 15 items passed, 480 s
   ERROR mutants      0 of 1 items passed, 534 s
   FAIL  gatesim      22 of 24 items passed, 591 s
   SIGNOFF FAIL dsc_lane (not signed off): 25 passed; failed: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The last whole run (build/signoff_runs/lane_full4) passes every layout, timing, logic and deck check,
and the record check against runs/signoff.csv, which the run before it wrote. The testbench fixes
that came in during these runs cleared the bench, gate simulation and coverage misses of
lane-final-1. The run before this one caught 24 of 30 mutants drawn over the lane RTL (80%, at least
85%). In this one the long_output run stopped in the reference model
on the RTL, on a testbench that was being changed while the run read it, so the mutant check could not
run. A later ``--only bench,gatesim`` on the same layout (build/signoff_runs/lane_pending_check)
passed every bench run and every gate simulation, and a later ``--only mutants``
(build/signoff_runs/lane_mutants) passed too, with three survivors left in the lane RTL (the result
target's reset, a stride bit of the address update, the index-queue select of a queue pop). No miss
is left for signoff/pending. The next whole run (build/signoff_runs/lane_full5) on the same layout
and the testbench of 2026-12-23 02:25 ended:

::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not checked here: flat timing of the lane inside the core, the scan shift simulation on the routed
netlist, and the equivalence of the routed netlist by the project's own flow (sign-off's equiv and
rtl checks passed).
