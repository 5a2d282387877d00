Lane synthesis 1: size and queue depth
======================================

The first synthesis of the full lane, at the slow corner with LVT and SLVT cells, scan-ready flops
(DFFHQN) and the register policy that keeps every register. RTL and scripts of commit b9211b5, each
depth synthesized with ``make lane-synth LANE_PARAMS=QUEUE_DEPTH=N`` in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Clock estimate at 1111 ps
   * - 4
     - 25,843
     - 6,772
     - 6,874.5
     - met, 2 ps
   * - 5
     - 26,820
     - 7,168
     - 7,053.0
     - met, 0 ps
   * - 6
     - 27,774
     - 7,564
     - 7,244.5
     - met, 4 ps
   * - 7
     - 28,429
     - 7,948
     - 7,394.4
     - met, 5 ps
   * - 8
     - 29,902
     - 8,332
     - 7,597.0
     - met, 1 ps

::

   Note: [FLOW-040] 25843 cells, 6772 of them registers, area 6874.5; the clock of 1111 ps is met
         with 2 ps to spare, by an estimate of the layout

Depth 4 lies 157 cells under the planned 26,000 and depth 5 lies 820 over, so ``QUEUE_DEPTH`` stays
at its default of 4. The lane's planned size needs no correction. Each entry of depth costs about
400 registers (six 64-bit queues) and 950 cells.

The synthesis estimate leaves almost no margin. Its latest paths are the 34-bit address update of a
strided stream and the MAC's stage-1 to stage-2 adder. Placement (lane-placement-1) shows where they
land once wires are known.

The spine and the pixel pipeline, synthesized alone with the lanes as boxes, gave 17,741 cells
against the planned 14,000 (8,964 registers, 77 clock gates, +141 ps by the same estimate). The
largest item is the write-beat queues behind the eight write-beat credits of each lane (4 lanes x 8
beats x 128 bits, about 4,100 flops with their read multiplexers). The planned size of the top level
is corrected to about 18,000 in the plan.

Not checked here: timing after placement, and equivalence (both in lane-placement-1).
