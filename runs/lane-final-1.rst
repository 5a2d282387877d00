Lane final 1: first routed lane and its whole sign-off
=====================================================

The lane taken from its placed database through the clock tree, timing repair, global and detailed
routing, fill and the GDS merge (``make lane-final``, 8 threads), then the lane's whole sign-off with
``signoff run signoff/dsc_lane.toml -j 8``. RTL and scripts are the working tree of 2026-12-22
23:52. The tree is built from BUFx12, BUFx8 and BUFx4 with its skew bounded at 40 ps, clock wires on
M4 and M5, and the SRAM clock pins hung on the register tree after it is built. Signal routing is M2
to M5. The whole flow takes about two and a half minutes.

Sign-off found four classes of miss. Two were the layout's, and both are fixed below. The others
come from the spine and the testbench, which run around the lane where it stands in the core.

SRAM clock pins
---------------

The clock check failed at every corner on one leaf of the tree:

::

   FAIL  clocks       7 of 10 items passed
     fail port_skew/func/SS/clk: 0.060076 ns (at most 0.05555), u_ports.fab_wd_data[28]$_SDFF_PP0_/CLK
          at 0.3149, mean 0.2548; 5 of 428 port registers over
     fail slew/func/TT: 134.67 ps (at most 60), u_ports.fab_wd_data[28]$_SDFF_PP0_/CLK; 19 of 6772 pins over

The post-tree script connected each SRAM clock pin to the leaf net whose register stands nearest the
pin. Both macros of pair 1 landed on one BUFx4 leaf (``clknet_leaf_106_clk``) that also drives 11
registers of the fabric interface. Each SRAM clock pin is 25 fF (Liberty, 0.025 pF), about forty
register clock pins, and it sits at the north end of the macro's pin edge, 10 to 16 um from the leaf
buffer. The leaf's edges slowed to 134.7 ps at TT, its registers arrived 60 ps after the mean, and
the SRAMs were clocked up to 352 ps at SS against 222 to 280 ps for the registers.

Each SRAM now gets a BUFx8 of its own at its clock pin, driven from the net that feeds the nearest
leaf buffer, so the SRAM is clocked at the depth of the register leaves and the leaf keeps only its
registers. The SRAM inputs then need less hold padding.

Unread inputs
-------------

Structure listed 26 unread inputs: ``test_mode`` and micro-op bits 40 and 23 to 0. The interface
specification (micro-op fields) marks those bits reserved and ignored, and the lane's clock gates take
their test enable from ``scan_en``. They are listed under ``[[allow]]`` with that reason.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SRAM on a leaf net
     - SRAM on its own buffer
   * - Setup WNS, SS
     - +45.6 ps
     - +50.1 ps
   * - Hold WNS, FF
     - +10.3 ps
     - +10.0 ps
   * - Clock skew
     - 74.8 ps
     - 28.3 ps
   * - Port register skew, SS
     - 60.1 ps (limit 55.6)
     - 14.2 ps
   * - Clock slew at a register, TT
     - 134.7 ps (limit 60)
     - 27.5 ps
   * - Hold buffers from the post-tree repair
     - 1,156
     - 883
   * - Utilization
     - 51.1%
     - 50.9%

The fix was judged with ``--only timing,structure``, which passed (build/signoff_runs/lane_timing2).
Detailed routing ended with no violation in both runs, and drc, lvs, routing, equiv and rtl passed.

Not the layout's
----------------

::

   FAIL  bench        12 of 15 items passed
   FAIL  gatesim      0 of 24 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL dsc_lane (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
   structure, clocks, record

The failing bench runs (core reset, ring reset, random start) fail on the RTL, in assertions and
checks of the spine's ring node and command port. The gate simulations fail from the third random
start and from all ones at 14 ns, in the spine ring node's assertion on its pass count, before the
ring reset has reached it. Coverage and mutants cannot run while a bench run fails. The record check
wants a first row in runs/signoff.csv.
