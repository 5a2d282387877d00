Testbench 2: mutant survivors and the directed tests
====================================================

The testbench after the first mutant checks of both levels, with the seven directed tests of the
protocol models added inside the twelve existing runs. The RTL is unchanged. Figures come from
``signoff run signoff/dsc_lane.toml --only bench,mutants`` and the same for ``dsc_core``, both at
``-j 6``, and from ``--only coverage`` at each level.

The lane check had caught 24 of 30 mutants, short of its bar of 26. Every survivor sat in a
configuration that no run used: an indirect stream on S2 or S3, Q3 as the index queue of another
stream, Q3 read at full rate, single-word refills on S1 and an empty memory read on S3. The core
check passed, but its survivors showed the same holes plus MAC addends from Q0 and Q1 and a
micro-op that pops and writes Q2.

Survivors and the tests that catch them
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes at the ports
     - Test (run)
   * - lane 5: Q3 popped by an index pop of Q1
     - S3 loses a data word for each index word
     - S3 indirect on index queue Q1 (``indirect``)
   * - lane 19: Q3 looks empty after each pop
     - a bubble after every micro-op that reads Q3
     - the MAC kernel timed with S3 and S1 in, S0 out, at 16 MACs a cycle (``workload``)
   * - lane 21, core 108: S2 never indirect; lane 94, 96: index handshake
     - wrong or missing line addresses
     - S2 indirect on index queue Q3 fed from buffer 3, S3 indirect (``indirect``)
   * - lane 100, 109: refill count of S1
     - three words or none pushed for a single-word refill
     - S1 read with stride 2, S0 with stride -3 (``bypass``)
   * - lane 107: ``COUNT0`` of zero on S3
     - lines read for an empty stream
     - S3 memory read with ``COUNT0`` 0 beside the long output (``long_output``)
   * - core 1: bit 2 of the index shift of S3
     - wrong line addresses for scales from 10
     - the S3 indirect stream uses scale 11 (``indirect``)
   * - core 3: MAC addend from a queue
     - the addend reads 0
     - MACs with src_c on Q1 and Q0 (``bypass``)
   * - core 98: reservation of a queue that is popped and written
     - the queue runs out of room and the kernel hangs
     - a MAC chain that pops and writes Q2 (``bypass``)

Directed tests
--------------

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - How it is driven at the core ports
   * - 1 Back-to-back fills against refill
     - ``bursts``
     - S0 reads 8 lines with a fixed R latency and no interleave, S2 writes them back, and at least
       8 R beats must arrive back to back
   * - 2 Reservation with a stalled kernel
     - ``long_output``
     - The kernel adds Q0 and Q1 while the R beats of S1 are held, then ``MOVED`` of S0 is read.
       Held W beats would also hold the spine's request slots, so that reads stop before the buffer
       is full. Every lane reads 32 lines with 4 words moved, against a bound of 8 x lines at most
       256 plus ``MOVED``.
   * - 3 Write stream longer than the output
     - ``core_reset``
     - The reference model predicts a kernel that waits for ever, ``cmd_irq`` stays low for 1,200
       cycles, ``STATUS`` shows it running, and a core reset ends it
   * - 4, 5 and 6 Resident reads after pending commits
     - ``command``
     - Kernel A wraps its S2 output so that its last commits are words 0 to 7. Kernel B's CTRL
       registers are written while A runs, its START waits in the command port, and B reads S2
       from word 0 together with S0 on the same pair. Three passes with different R latencies.
   * - 7 Commits waiting for drained entries
     - ``long_output``
     - W is held until the S2 buffer and Q4 are full, then taken one beat in four cycles, in place
       of withheld write-beat credits

Two new checks were seen to fail on a modified copy of the RTL, run in the four-state simulator. An
``END`` that does not wait for the memory write count fails test 3 (``cmd_irq rose for a kernel
whose write stream is longer than its output``), and a read stream that ignores the room in its
buffer fails test 2 (``lane 0 read 40 lines while its stream had moved only 4 words``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, ``dsc_lane``, all
     - 24 of 30 (80 %)
     - 27 of 30 (90 %)
   * - mutants, ``dsc_lane``, control
     - 14 of 20 (70 %)
     - 19 of 20 (95 %)
   * - mutants, ``dsc_core``, all
     - 26 of 30 (86.7 %)
     - 28 of 30 (93.3 %)
   * - mutants, ``dsc_core``, control
     - 18 of 20 (90 %)
     - 20 of 20 (100 %)
   * - coverage, ``dsc_lane``, lines and branches
     - 100 % and 100 %
     - 100 % and 100 %
   * - coverage, ``dsc_core``, lines and branches
     - 100 % and 99.8 %
     - 100 % and 99.8 %
   * - all twelve runs in the sign-off simulator
     - 11.7 s
     - 10.7 to 13.2 s over three runs

Coverage was first measured with the bench as it stood and already passed at both levels. The one
branch missed at the top is the ``default`` arm of the ring node's core state machine, which no
state code reaches. Every run also passes in the four-state simulator.

Survivors left
--------------

- Lane 3 and lane 101 remove the reset of the execute pipeline's targets and of a stream's
  ``landing`` flag. Both registers load zeros from reset-cleared registers in the first or second
  cycle of a reset, so any reset of more than three cycles clears them. The specification's minimum
  is 64 cycles.
- Lane 24 changes bit 15 of the element step. A resident stream uses only the low eight address
  bits, and memory streams step by one line, so no output changes.
- Lane 31 pops Q0 only when S2 is an indirect stream whose index queue is Q2, its own data queue.
  The reference model does not accept a stream indexed by its own queue, and the result would rest
  on the order in which a micro-op and the stream fill that queue.
- Core 22 starts one synchronizer stage of the ring's inbound FIFO at 1. The FIFO's full flag is
  the same for both values while the write pointer is at reset, and the stage is reloaded on the
  first ring edge after reset.
- Core 30 lets a resident read stream generate addresses while ``END`` waits. Refills are held off
  by the same condition, and ``END`` clears the address state.

Not covered: at the core ports, ``BEGIN`` reaches the lanes several cycles after the previous
``END`` retires, so tests 4 to 6 still pass when ``END`` no longer waits for the commit unit (tried
on a modified RTL). The pending-commit hazard can only be shown at the lane's own ports.
