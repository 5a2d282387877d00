Sign-off 2: spare cells, the lane views from OpenROAD, and flat timing in OpenSTA
==================================================================================

The plan's late change asks for a group of spare cells beside the commit unit and the read grant,
and the signed-off lane had none. This record follows the lane with spare cells through both levels'
whole sign-off runs, the miss that the top's run found in the lane's timing view, and the move of the
views and the flat timing to the timers that agree with sign-off. The figures of the README come
from the runs below.

Spare cells
-----------

``flow/scripts/lane_spares.tcl`` (commit 042ee32) creates, after global placement, three groups of 32
gates (XOR2, XNOR2, NAND2, NOR2, AND4, OR4, AND2, OR2, AO22, OAI22, inverters) at the mouths of both
pair channels and in the middle of the commit region, with their inputs tied low by 12 tie cells, all
``dont_touch``. The placed lane kept setup +27.2 ps, and its netlist stayed equivalent to the RTL
(``make lane-equiv``).

The top's run on the lane with spares
-------------------------------------

``make signoff`` on a clean clone of 042ee32 (8 threads) passed the lane (SIGNOFF PASS, setup +55.0
ps) and stopped at the top:

::

   FAIL  slack        35 of 36 items passed, 112 s
         fail min_period/func/SS: -0.031818 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss, by 0.1273 ns in all
   SIGNOFF FAIL dsc_core (not signed off): 28 passed; failed: slack

The lane's slow view gave its clock a minimum period of 1,142.8 ps. The views were written by the
layout tool with the slow corner alone loaded, and that session timed the lane's stream-address
adders (``step0`` to ``address[32]``, a chain of FAx1) far slower than the lane's own sign-off:

.. list-table::
   :header-rows: 1

   * - Timer and session, same DEF, SPEF, Liberty and constraints
     - Worst setup at SS
     - Minimum period
   * - layout tool, slow corner alone (the view's session)
     - -31.8 ps
     - 1,142.8 ps
   * - layout tool, both corners, netlist and SPEF
     - -20.2 ps
     - 
   * - layout tool, flow session (both corners, database, in-session extraction)
     - +46.0 ps
     - 
   * - OpenROAD, slow corner alone
     - +46.2 ps
     - 1,064.8 ps
   * - sign-off (its own extraction)
     - +55.0 ps
     -

The lane before the spares had the same disagreement, but its view's 1,106.8 ps fell just under the
period. The cause inside the layout tool was not found; the tools notes list it.

Fix (commits 0853403 and e8b45a1): OpenROAD writes the final lane's three
Liberty views, one corner a session, from the final DEF and the lane's SPEF
(``flow/scripts/lane_views.tcl``); the layout tool still writes the LEF. The slow view's minimum period
is 1,064.8 ps. Its arcs do not depend on the clock pin's slew, unlike the layout tool's tables, and it
writes no pulse-width or period arcs, which the lane's own sign-off covers. The project's flat timing
now runs in OpenSTA on the sign-off runs' netlists and SPEF. In OpenSTA the top's SPEF must be read
before the lanes' (read after them, it left 2,626 top nets unannotated), and the clock gates' sequential
libraries are read from build copies without the 'when' condition on their combinational arcs, as
sign-off reads them; with the condition, no clock edge passed a gate in shift mode and 28,012 endpoints
were unconstrained.

Runs
----

In the working tree at the commits above, 8 threads for the whole runs, 6 for the top's flow:

::

   SIGNOFF PASS dsc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dsc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lane
     - Top
   * - Setup WNS, functional, SS
     - +55.0 ps
     - +152.3 ps
   * - Hold WNS, functional, FF / SS
     - +10.8 / +29.5 ps
     - +2.2 / +19.5 ps
   * - Setup WNS, shift, SS
     - +4,627 ps
     - +3,924 ps
   * - Port-register skew at SS
     - 15.6 ps
     - 11.7 ps
   * - Clock skew, mean insertion at SS, clock slew at TT
     - 53.3 ps, 254.8 ps, 27.2 ps
     - 31.7 ps, 378.8 ps, 50.5 ps
   * - Worst data slew at SS
     - 245 ps
     - 196 ps
   * - Static drop
     - 0.31%
     - 1.85%
   * - Cells placed / cell area
     - 30,014 / 5,066 um2
     - 41,636 / 6,170 um2 (5,118 hold buffers)
   * - Utilization
     - 53.19%
     - 
   * - Power, workload
     - 36.2 mW
     - 163.2 mW
   * - DRC, routing
     - 0, 0
     - 0, 0
   * - Mutants all / control; coverage lines / branches
     - 90% / 95%; 100% / 100%
     - 93% / 100%; 100% / 99.8%

Flat timing across both levels (``make core-flat-timing``, OpenSTA):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Insertion, skew (35,668 flops)
     - Boundary registers from the mean (3,368)
   * - func, SS
     - +55.0 ps
     - +19.5 ps
     - 372.5 to 430.8 ps, 58.3 ps
     - 20.6 ps (limit 55.6)
   * - func, FF
     - +342.9 ps
     - +2.2 ps
     - 219.4 to 250.3 ps, 30.9 ps
     - 12.2 ps (limit 55.6)
   * - shift, SS
     - +3,924.4 ps
     - +19.5 ps
     - as func
     - 20.6 ps (limit 500)
   * - shift, FF
     - +4,384.0 ps
     - +2.2 ps
     - as func
     - 12.2 ps (limit 500)

The project's own checks on these layouts: scan shift through the lane's 4 chains and the top's 20
(longest 2,856 flops), four-state reset, SLVT 5.64% lane, 4.45% top, 5.34% in all, lane utilization
53.19%, channels 11.832 um with the pixel pins in order (258 pairs), IR sum 0.308% + 1.851% = 2.159%,
read-grant slack +138.2 ps (at an SRAM write-data pin), fabric latency 4 cycles, and all 16 bad-input
cases failing as they must, with the flat timing's own bad-input case.

Rebuild from a clean checkout
-----------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=`` on a fresh clone of 7abcf32 with an empty HOME rebuilt
both levels from committed files and compared both whole runs with runs/signoff.csv:

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flat timing and every own check gave the figures above, every bad-input case failed as it must,
and the whole command ended with exit 0 after 52.5 minutes. Continuous integration on a clean clone of
the same commit passed in 16.5 minutes.
