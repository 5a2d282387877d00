Lane ECO 3: the late change as a patch on the held lane
=======================================================

Release 1.0 placed the patched lane's standard cells anew on the signed-off floorplan (run lane-eco-2).
This run makes the late change a patch on the signed-off lane database instead, with every start cell
held and the clock nets kept as routed. It was made as ``make lane-eco-held`` (build/dsc_lane_eco_held),
outside ``make signoff``; from commit ef120ef it is ``make lane-eco`` (build/dsc_lane_eco), the late
change that ``make signoff`` signs off, and release 1.1 (run signoff-5). The adopted try was
made on this machine on 8 threads from the lane that ``make lane-final`` rebuilt from a clean build
folder, with the sources of commit a6ab46e (whose make file differs from the run's only in comments
and in the defaults of the two late-select settings, which the run set on the command line to the
values that are now the defaults). ``make ci`` on a clean clone of a6ab46e with an empty HOME
passed in 21 minutes on 8 threads.

Patch points
------------

lane-eco-1 compared cones structurally and found no net that carries the read grant, so it copied the
cones of 245 endpoints (1,809 gates), most of them beside the SRAM pins. This run looks for the grant's
nets by their values. Two syntheses keep module borders (``tools/synth_borders.tcl``): the frozen RTL
with the read grant's ports, whose ``read_grant`` is the read select, and the patched RTL with the
commit unit's and the read grant's ports. Every net of the signed-off layout is simulated with the
cells' Liberty functions on register states in which pending commits often target the rows that the
streams and the drain read next (3 x 4,096 states), and so are the border nets.

- Each of the five read selects (streams 0 to 3 and the drain) has exactly one net in the layout, and
  its complement one more. Their readers, except the gates that update the read grant's own
  ``favor_upper`` registers (the pairs alternate by the select), move to the grant, select and not
  hold: 98 pins.
- Where a pair's SRAM address chose the drain's row by the requests alone, one net per pair makes that
  choice (``g_pair[0].u_pair._006_`` and ``g_pair[1].u_pair._011_``). It is anded with the pair's kept
  grant ahead of the address logic and its hold buffers, which covers all 14 address pins of the pair
  at once: 2 points instead of 28 address bits.
- The compare that makes the hold is a group of its own, ``eco/layout/dsc_lane_read_hold.sv``: each
  stream's two candidate rows are chosen first, so that a pending commit meets two rows of its stream
  rather than the RTL's four. It is synthesized alone (``tools/synth_group.tcl``) under
  ``eco/layout/dsc_lane_read_hold.sdc``, and its outputs must equal the patched commit unit's
  ``read_hold`` on every simulated state before it is used.
- The group reads each layout net through a tap of its own (a BUFx2, or an INVx2 on a register's
  inverted output) beside the net's driver, so that the signed-off nets keep their loads and wires.
  Inside the group, only a register's output serves as such a net (see try 12).

The patched layout netlist is proved equal to the patched synthesis by the equivalence checker
(``tools/eco_points.sh``) before any layout step, at every register, SRAM pin and port. The patch
script's report of the adopted try (build/dsc_lane_eco_held/patch/report.txt):

::

   endpoints that the late change moves: 197
   grant points: 5 read selects, 98 readers moved in all
     read select 0: _05237_ and _05238_, 10 readers to the grant
     read select 1: _05399_ and _05400_, 12 readers to the grant
     read select 2: _05212_ and _05242_, 23 readers to the grant
     read select 3: _05186_ and _06070_, 16 readers to the grant
     read select 4: _05320_ and _06074_, 9 readers to the grant
   address points: 2
   new gates: 1210 (902 compare, 290 taps, 12 grant, 6 address, 0 late select), 9 of them on spares
   proof: the patched layout netlist equals the patched RTL's synthesis at every endpoint

Tries
-----

Every start cell is ``LOCKED`` from the first edit to the end, the fillers are taken out and laid
again, and the clock nets are ``dont_touch`` while the router works. The changed nets are routed from
an incremental global route. The stream registers of all four streams stand in pair 0's channel and
the commit unit's registers just south of its mouth, so every placement of the compare sends its
wires through that mouth. Each try was judged at global route, by the router's first calls, or by
the stage's timing on parasitics extracted for timing.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - the patched commit unit's compare (1,385 gates) in the rows south of the SRAMs, legalized only
     - 1,284 cells moved up to 33 um; global route 41,863 overflow, up to 1,173% near (109.4, 43.3)
   * - 2
     - the same, spread by incremental global placement in boxes south of the SRAMs
     - 9,426 to 13,521 overflow, worst at the west corner of pair 0's channel mouth
   * - 3
     - the same in the upper part of pair 0's channel (26 um)
     - global route clean; the router held at 140 to 200 violations at the mouth's west corner
   * - 4 to 6
     - mux-first group, two address choices instead of 28 address gates, the mouth's corners kept
       at part of their tracks, nets around each violation routed again
     - routed clean after two reroutes, but the router moved clock wires
   * - 7 to 9
     - group synthesized for delay, clock nets ``dont_touch`` while routing, corners at 20% of their
       tracks, margin 1.5 um, five reroutes at most
     - routed clean; setup -307.6 ps at SS, where the group's gates had taken spares far from the
       group (the stage first timed on parasitics extracted without ``-for_timing`` and read +81.5
       ps, which was wrong)
   * - 10
     - taps beside the drivers; spares only at the grant and address points
     - routed clean, 1,421 cells added; setup -115.0 ps at SS, 53 paths through new cells missed
       after repair: fill counts (12 endpoints), pending words and counts (23), SRAM addresses and
       chip enables, mostly pair 1 (20)
   * - 11
     - late select (below) on the fill counts, pending words and counts, and the drain's row chosen
       at each SRAM address pin: 2,136 gates, proof passes
     - 875 late-select gates crowded the rows beside the commit unit (396 in one 20 x 20 um bin near
       (120, 40) um); 554, then 289 router violations after two calls; stopped
   * - 12 (adopted)
     - try 10 with taps inside the group on register outputs only
     - routed clean; no path through a new cell misses, before or after repair (below)

Cause of the misses in try 10
-----------------------------

On the worst path (``g_stream[3].u_stream.read_word[0]`` to ``filled_words[8]``) the group read the
row after the stream's next word from the pair logic, where the layout computes it for the SRAM
address: that net arrived at 640 ps, 260 ps after the register's output, and the hold reached the
grant at 944 ps. A granted refill then passes the fill count's adder chain (about 430 ps) before the
register. The group's constraints assume its inputs by 450 ps. Once a tap inside the group may only
read a register, the group builds that increment itself from the stream's registers (9 gates more,
9 taps fewer), and the hold arrives about 120 ps earlier.

The late select of try 11 is kept in the patch script (``--late-select``, a regular expression of
endpoints; ``ECO_LATE_SELECT`` in make, empty by default): an endpoint takes the hold close to itself
by Shannon expansion, its cone once as signed off and once with the read held, and an AO22 ahead of
the endpoint picks by the hold. It is proved like the rest, but the cones' copies cost too much room
where they must stand.

Figures
-------

Against lane-eco-2 (release 1.0, re-placement) and the signed-off lane (run signoff-4). The
adopted try's figures are the stage's own (build/dsc_lane_eco_held/patch/figures.txt) and the
export's timing on the final parasitics (build/dsc_lane_eco_held/final/timing.txt, stats.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-eco-2 (re-placed)
     - this run, try 12 (held)
   * - Cells moved, resized, added, removed against the signed-off lane
     - 25,611, 14,319, 6,430, 0
     - 0, 0, 1,414 (1,210 patch gates, 9 of them spares that became logic, and repair), 0
   * - Nets rerouted; clock nets whose wires changed
     - all; the whole tree rebuilt, one buffer level deeper
     - 1,415; 8 (the router moved short clock wire pieces although the clock nets were
       ``dont_touch``; placement and clock cells unchanged)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF (layout tool, final parasitics)
     - see run lane-eco-2
     - +1.4 ps, +12.4 ps
   * - Utilization (frozen lane 53.19%)
     - 54.58%
     - 54.1% (layout tool's count)
   * - Stage time
     - about 40 minutes (whole lane flow)
     - 6 minutes wall, 8 threads, from the signed-off database

Sign-off of the held lane
-------------------------

``signoff run signoff/dsc_lane_eco_held.toml`` (``[frozen]`` keeps pins, pin order, outline, placement
and clock tree; the file became ``signoff/dsc_lane_eco.toml`` in commit ef120ef) on the adopted try, on
8 threads. The first run passed 29 checks and failed only
``record``, since runs/signoff.csv had no row for the held lane yet; the figures of that run, from its
summary:

::

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed   (all: 86.7% by the design's own bench alone)
   figures: synth_cells=27378 core_area_um2=14928 cell_area_um2=5206.5 power_mw=36.219
            setup_slack_ns=0.015296 hold_slack_ns=0.012282 timed_endpoints=28212
   SIGNOFF FAIL dsc_lane_eco_held (not signed off): 29 passed; failed: record

A second run with ``--record`` wrote the held lane's row to runs/signoff.csv with the same figures and
ended ``SIGNOFF PASS dsc_lane_eco_held: 29 passed``.

Across both levels (run signoff-5)
----------------------------------

With the held lane as ``make lane-eco``, ``make lane-eco`` rebuilt the same DEF and netlist (byte for
byte) under build/dsc_lane_eco, and its sign-off under ``signoff/dsc_lane_eco.toml`` repeated the
figures above. The top on it and the flat timing, first in the working build and then in the
clean-checkout release run signoff-5 (same figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (signoff-4, -5)
     - lane-eco-2, re-placed (signoff-4)
     - this run, held (signoff-5)
   * - Mean clock insertion at the lane's registers, SS / TT / FF (lane sign-off)
     - 254.8 / 189.1 / 151.3 ps
     - 284.4 / 210.7 / 168.2 ps
     - 255.1 / 189.3 / 151.5 ps
   * - Port registers across both levels, farthest from the mean, SS / FF (flat timing)
     - 18.7 / 17.3 ps
     - 41.9 / 30.7 ps
     - 18.9 / 17.4 ps
   * - Top setup at SS (sign-off of the top)
     - +182.6 ps
     - +137.6 ps
     - +182.6 ps
   * - Flat setup SS / hold FF
     - +55.0 / +9.7 ps
     - +53.2 / +9.7 ps
     - +15.3 / +9.7 ps
   * - Lane utilization (sign-off), frozen lane 53.19%
     - 53.19%
     - 54.58%
     - 54.13%
   * - Read-grant setup slack (``make eco-read-grant``, at least 100 ps)
     - +138.2 ps
     - +153.1 ps
     - +57.0 ps: a miss
   * - Cells added, removed, resized, moved; nets rerouted (sign-off's frozen check)
     - none
     - 6,430, 4,219, 14,319, 25,611; 34,907
     - 1,414, 0, 0, 0; 2,827 (the stage itself counts 1,415 nets that it routed; sign-off counts
       every net whose wires differ from the start)

The read grant's worst path in the check (layout tool's timer, SS, sign-off's parasitics) starts at
``g_stream[3].u_stream.read_word[0]``, passes the compare group (about 400 ps, ``eco_hold_*``), the
grant point on the spare ``spare_1_24`` (AO22x1), the pair's address choice (``eco_address_1209``,
``eco_address_1210``) and the pair's address logic, and reaches
``g_pair[1].u_pair.u_even.u_macro/addr_in[1]`` at 1,226.6 ps with 57.0 ps to spare. Release 1.0 kept
the hold off this path by comparing straight from the row registers in a resynthesized lane; the
patch must enter at the nets that the layout has, so the hold lies between the stream registers and
the SRAM address. The late select of try 11 would take it off the address path at the cost of the
room that did not route. The miss is listed in the README; ``make signoff`` reports it and goes on.

Try 13: the drain's row chosen at each address pin
--------------------------------------------------

After signoff-5, one try aimed at the read-grant miss: the same patch with the drain's row chosen ahead
of each SRAM address pin's hold buffer (``make lane-eco HELD_BUILD=build/try_addr
ECO_ADDRESS_PER_PIN=1``), so that the hold meets the address after the pair's address logic. The
patch grew to 1,261 gates (57 address gates, 28 address points), proved equal to the patched
synthesis, and routed clean (0 router and antenna violations, 1,259 cells added, none moved), but 34
paths through new cells missed: the layout tool's setup at SS fell to -146.7 ps and the read-grant
check to -146.7 ps at ``g_pair[0].u_pair.u_odd.u_macro/addr_in[4]``. On that path the shared choice
gates of the pin-level address (``eco_address_1235``, ``eco_address_1236``, ``eco_address_1245``, AO22x1
and INVx1) each take 170 to 225 ps to drive their wires across the pair to the pins, which the stage's
repair did not size up. Not adopted; release 1.1 keeps try 12.

What is not done
----------------

- The read-grant slack is +57.0 ps against the 100 ps kept for the late change (above); try 13 made
  it worse.
- The router still moves a few clock wire pieces (8 nets here) although the clock nets are
  ``dont_touch``.
