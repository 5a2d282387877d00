Sign-off 1: make signoff from a clean checkout
==============================================

``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=`` on a fresh clone of commit 7df7860, with an empty
HOME and a plain ``build/`` folder, so that every level was built from committed files alone: the
lane to GDS and its views, the lane's whole sign-off, the top to GDS on those views, the check of the
committed bump points, the top's whole sign-off, then the project's own checks and their bad-input
cases. With ``SIGNOFF_RECORD`` empty, both whole runs compared their figures with runs/signoff.csv,
which lane-final-3 and core-route-2 had written, instead of writing them.

Result
------

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dsc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both records pass, so the rebuild repeats the figures of lane-final-3 and core-route-2 within 2% (the
router's own extraction read the same slacks to the tenth of a picosecond: lane +43.3 / +10.1 ps, top
+116.4 / +4.5 ps). The top's levels check read this run's own lane run. The flat timing, the clock
figures across both levels and every own check gave the figures of core-route-2:

::

   FLAT TIMING func  slow setup WNS     15.1 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps
   FLAT CLOCK func  slow lane boundary: 3368 port registers, 405.4 to 481.7 ps, at most 47.9 ps from the mean (...), limit 55.6 ps
   FLAT TIMING func  fast setup WNS    337.4 ps  TNS        0.0 ps  hold WNS      4.8 ps  TNS        0.0 ps
   SCAN SHIFT PASS (dsc_lane, 4 chains, 1955 cycles)
   RESET X PASS
   FIGURE slvt_share_pct 4.56
   FIGURE lane_utilization_pct 53.04
   PIXEL CHANNEL PASS
   FIGURE read_grant_slack_ps 123.0 (...)
   SCAN SHIFT PASS (dsc_core, 20 chains, 3126 cycles)
   FIGURE ir_drop_sum_pct 2.113
   FIGURE fabric_latency_cycles 4

The pixel pin order matched the committed order (258 pairs). Every bad-input case failed as it must.
The whole of ``make signoff`` took 50.6 minutes of wall time on 8 threads; of that, the lane's whole
sign-off took 13 minutes (mutants the longest) and the top's 26 minutes (DRC on 160 of 800 windows,
1,576 s). Continuous integration (``.ci/run``) on a clean clone of the same commit, with an empty HOME,
passed in 19.5 minutes with coverage included.
