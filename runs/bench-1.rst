Testbench 1: repeated ring response after a reset
=================================================

The first full testbench on the complete RTL (``signoff run signoff/dsc_core.toml --only
lock,design,bench``). Two runs failed on the ring, and the random-start run on RTL assertions.

::

   fail run/test=core_reset,seed=9: BENCH FAIL 16707506 ring: response 0x816c80a0 0x00006000
        repeats the response of ring cycle 1606
   fail run/test=ring_reset,seed=10: BENCH FAIL 38595425 ring: response 0x81008107 0x8000000c
        repeats the response of ring cycle 3782
   fail run/test=random_start,...: %Error: dsc_cmd_port.sv:128: Assertion failed

Repeated response
-----------------

A core reset clears the write pointer of the outbound ring FIFO about 3 ns after ``rst_n`` falls,
while the ring half of the crossing learns of the reset through its own two-stage synchronizer. The
pointer step and the synchronized reset can reach the ring half in the same ring cycle, because the
pointer changes after the reset pin. In that cycle the FIFO still compared the read pointer with the
new write pointer, offered an entry that had already been sent, and the response-insertion logic,
which only the ring reset clears, sent it again. The ring reset showed the same through its
synchronizer into ``clk``.

The read side of the FIFO now offers nothing while its own reset is asserted (commit 01b6dc3). Both
runs pass, and the bench fails on a copy of the RTL from before the fix.

Assertions from a random start
------------------------------

The RTL's assertions disable on the synchronized reset, which itself starts random, so for the first
two or three edges they judged registers that the reset had not yet cleared. The bench now holds
assertions off through the power-up reset and turns them on when it ends (commit 50aa796). The lane's
assertions also used ``disable iff (!rst_n)``, which stays enabled while the reset is still unknown in a
four-state run, and now test for a known high reset (commit dee97d1).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (commit 50aa796)
   * - bench, ``dsc_core``
     - 13 of 16 items
     - 16 of 16
   * - bench, ``dsc_lane`` (tested as ``dut.u_lane0``)
     - 12 of 15 items
     - 15 of 15
   * - ``FIGURE macs_per_cycle``
     - 16.00
     - 16.00

All twelve runs take 13 s together in the simulator that sign-off uses, and each passes in the
four-state simulator too. Not covered by the bench: the round-robin order between lanes (not visible
at the ports), fabric latency (the project's script), ``scan_out``, and depths other than 4.
