Lane ECO 2: the read-after-write compare read from registers
=============================================================

After run signoff-3 the late change met sign-off at every level, but the read-grant path kept only
+60.4 ps of setup slack at SS, against the 100 ps that the plan keeps for it (plan, section Late
change). This run finds the cause, changes the late change's RTL patch and lays the lane out again,
in the working tree on the sources of the commit that records it.

Cause
-----

The worst path of ``make eco-read-grant`` in signoff-3 ran from a stream's ``memory`` flag through its
fan-out buffers into the mux that selected the row a refill reads (``memory ? read_word : pending
word``), then through the 7-bit compare with a pending commit's row, which synthesis had built as a
chain of seven AO221 gates, the OR of the eight pending commits, the grant mask and the pair's address
mux, and last through six hold buffers into an SRAM address pin:

::

   272.9  clock at the stream's memory flag
  +153.7  clock to output, inverter and fan-out buffer of the flag
  +109.4  AO32 row mux and inverter
  +293.4  seven AO221 and one OA331: the row compare
  +131.9  OR of the eight commits, the hold mask, the grant's fan-out
  +120.5  the pair's address mux
  +138.6  six hold buffers at the SRAM pin (its hold at FF)
  1220.4  arrival, 1280.8 required: +60.4 ps

The hold buffers stay: the SRAM needs them at FF. The compare came last in a path that started at the
mux select.

Change
------

``eco/0001-read-after-write-rtl.patch`` now hands the commit unit the registers that name the rows
(the stream's next memory word, its next two pending words, the memory flag and the second-word flag)
instead of the selected rows. The commit unit compares each pending commit's row with every candidate
straight from its register, the row after an odd memory word as the pending row before the commit's
own row (computed from the table's registers), and the memory flag, the word's odd bit and the
second-word flag select among the compares at the last gates. The rule of the interface
specification (section Read after write) is unchanged:

- The ECO'd lane's placed netlist, synthesized from the new patch, was proved equal to the previous
  patched RTL by the equivalence checker (``build/trial/equiv_old``, exit 0, registers free).
- ``make lane-read-after-write``: the directed test fails on the frozen RTL (2 of 9 reads returned
  the old word in each of two kernels) and passes on the patched RTL (0 of 9, 18 cycles in which a
  read met a pending commit on its rows).
- The sign-off bench keeps 16.00 MACs a cycle.

Synthesis gives 27,378 cells against 26,596 with the previous patch: four compares for each pending
commit and stream instead of two. The configuration's goal on ``synth_cells`` moved from 26,850 to
28,400 with that reason.

Slew
----

The first layout of the new netlist (``make lane-eco``) left one slew miss at sign-off:
``rebuffer3628/A`` at 326.5 ps against 320 ps, at SS in both modes. Global route's timing repair
had put an INVx11 behind an INVx2 of its own, after the stage's last design repair. The late
change's lane now runs one more design repair on global-route parasitics before detailed routing
(``flow/scripts/lane_route_slew.tcl``, set by ``LANE_ROUTE_SLEW_REPAIR=1`` in ``lane-eco`` only,
which leaves the frozen lane's route stage and its key as signed off): it found 9 slew misses,
resized 41 cells and added 61 buffers, and the router ended with no violation.

The layout repeats exactly: on 6 and on 8 threads the final DEF was the same file.

Result
------

Whole sign-off of the ECO'd lane on the new layout (``signoff run signoff/dsc_lane_eco.toml
--record``, 8 threads), against run signoff-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - this run
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)
   * - Setup SS / hold FF (ps)
     - +42.5 / +10.8
     - +53.2 / +10.6
   * - Shift setup SS (ps)
     - +4,606
     - +4,624
   * - Read-grant slack (``make eco-read-grant``, sign-off's SS parasitics)
     - +60.4, a miss
     - +153.1, met (worst SRAM input g_pair[1].u_pair.u_even.u_macro/addr_in[6])
   * - Pending-register slack (reported, not bound)
     - +70.3
     - +90.0
   * - Synthesized / placed cells
     - 26,596 / 31,237
     - 27,378 / 32,225
   * - Utilization, port skew, IR drop
     - 53.96%, 20.8 ps, 0.26%
     - 54.58%, 15.6 ps, 0.31%
   * - Mutants (all, control), coverage
     - 87%, 95%, 100% and 100%
     - 87%, 95%, 100% and 100%
   * - Frozen pins, pin order, outline
     - pass
     - pass
   * - cells added / removed / resized / moved, nets rerouted
     - 5,230 / 4,007 / 14,684 / 25,803 / 34,105
     - 6,430 / 4,219 / 14,319 / 25,611 / 34,907

Surviving mutants: 3, 25 and 100 as before, and 21 and 28 in the new compare (a commit's buffer
compare and a resident stream's first-row hold), which the port-level bench does not reach, as 18
and 22 of the previous patch did not.

The project's own checks on the ECO'd lane, new in ``make eco-checks``: scan shift through its four
chains (longest 1,696 flops), four-state reset of the core on the patched sources (401 cycles, no
unknown control sample), SLVT share of the core with the ECO'd lanes 6.11%, and the fabric latency
on the patched sources, 4 cycles.

Flat timing across both levels on this layout, which the working tree's run could not finish, is in
run signoff-4 (the same layout, rebuilt from a clean checkout): func setup +53.2 ps at SS and hold
+9.7 ps at FF, shift setup +4,355.5 ps, all passing; the lane-boundary port registers lie up to 41.9
ps from the mean arrival at SS, because this lane's clock tree is one level deeper than the frozen
lane's (signoff-4, Port registers across the levels).
