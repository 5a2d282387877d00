Top route 5: the top laid out anew on the mended AXI4 manager
=============================================================

Two faults of the AXI4 manager port were mended in the spine's RTL (commit 98bb0d9), after RTL
freeze, with the locked testbench's failing runs as their reason:

- W beats waited for the AW handshake, because a burst entered the W order queue only when its AW was
  accepted. A subordinate that raises AWREADY only once WVALID is high, which AXI4 allows (write
  transaction dependencies), hung the write kernel of ``test=axi_stress,seed=5`` ("the kernel did not
  complete within 40480 cycles"). A burst now enters the order queue when its AW is granted into the
  output register, so its beats are offered from the cycle in which its AWVALID is high.
- ARVALID, AWVALID and WVALID were reset through the spine's two-flop synchronizer and stayed high
  for the first two ``clk`` edges at which ``rst_n`` was low (``test=core_reset,seed=9``: "a valid is
  high while rst_n is low"). They are now their registers anded with the ``rst_n`` pin. The registers
  are still reset synchronously, so leaving reset stays synchronous, and the scan flops keep no
  asynchronous reset.

On the RTL before the mend both runs failed and the other 14 passed; after it all 16 pass, the
coverage and mutant runs of the top pass, and ``make bench-depths`` passes at queue depths 2 and 8.
The lanes are not touched: their stages were rebuilt on this machine from the same sources, and
their DEFs are byte for byte those of run signoff-7 (SHA-256 66501e94... frozen, b029a94d... with
the late change). Their GDS files differ only in the library dates of their headers.

The top ran from synthesis to GDS with the flow of release 1.2, 8 threads, in about 12 minutes. The
flow is deterministic: a second run from synthesis, after a comment in the SDC changed, gave the same
setup report byte for byte. Two layouts were judged.

- **Try 1, release 1.2's flow unchanged.** The top's own sign-off passed (setup +70.5 ps at SS, hold
  +2.7 ps at FF), but the flat timing of both levels failed hold at FF by 1.4 ps (TNS -3.3 ps) on
  three configuration returns: ``u_lane3/cfg_rdata[27]`` and ``[29]`` and ``u_lane1/cfg_rvalid`` into
  the spine's lane port registers. The top's own sign-off read the same paths at +10.0, +11.2 and
  +10.5 ps. The top times a path out of a lane from the lane's fast view, and that view reads these
  paths 11 to 12 ps longer than the flat timing, where the capture registers sit on late leaves (289.9
  ps at FF against the launch register's 228.9 ps).
- **Try 2, adopted (commits e977271, 00c467d).** The hold ECO on the routed top gives the 808
  registers that lane outputs reach 12 ps more hold uncertainty while it repairs
  (``flow/scripts/core_lane_hold.tcl``, a layout constraint only; sign-off and the flat timing keep
  the specification's 8 ps). It inserted 93 delay cells and the flat hold at FF went to +4.7 ps; the
  top's setup stayed at +70.3 ps. Only the routing stage and the export ran again.

Result
------

Sign-off of the top (``signoff run signoff/dsc_core.toml --record``, after the lane's own run on
this machine): SIGNOFF PASS, 29 checks passed. Flat timing from ``make core-flat-timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-7)
     - Try 1
     - Try 2 (adopted)
   * - Setup, func SS
     - +169.1 ps
     - +70.5 ps
     - +70.3 ps
   * - Hold, func FF
     - +3.2 ps
     - +2.7 ps
     - +2.7 ps
   * - Setup, func TT (estimate)
     - +276.9 ps
     - +226.5 ps
     - +226.5 ps
   * - Flat hold FF / flat setup SS
     - +4.0 / +55.0 ps
     - -1.4 / +55.0 ps
     - +4.7 / +55.0 ps
   * - Port registers from the mean, the top's own, SS / FF
     - 35.1 / 22.0 ps
     - 48.5 / 37.8 ps
     - 48.5 / 37.8 ps (limit 55.6)
   * - Port registers across both levels, SS / FF
     - 33.6 / 18.3 ps
     - 44.2 ps / not printed after the FF miss
     - 44.2 / 31.9 ps
   * - Placed cells, fill and taps aside (census)
     - 22,765
     - 22,613
     - 22,687
   * - Hold buffers / setup repair / design repair / clock tree (census)
     - 921 / 587 / 1,419 / 638
     - 1,154 / 16 / 1,576 / 651
     - 1,228 / 16 / 1,576 / 651
   * - Cell area
     - 4,603.4 um2
     - 4,593.4 um2
     - 4,597.8 um2
   * - Power of the whole core, TT
     - 160.0 mW
     - 160.0 mW
     - 160.0 mW
   * - Global-route overflow
     - 1 track
     - 3 tracks on 3 gcell edges
     - the same
   * - Detailed-route violations
     - 0
     - 0
     - 0

Reading the result
------------------

- The worst setup path is the one of release 1.2, ``axi_arready`` into the enable of lane 3's
  request-queue clock gate, whose clock pin sits near the root. It lost 99 ps: the input now passes
  two delay cells (53.3 and 31.8 ps, by the layout tool at SS) that the hold repair after the tree
  put between the port buffer and the net's fan-out. The path keeps +70.3 ps.
- The hold census of try 2 by class (ends in brackets): pixel inputs 439 (267), AXI4 inputs 223 (142),
  scan shift 181 (157), command inputs 122 (65), other spine 99 (77), lane configuration returns 75
  (57), sequencer store 53 (40), lane fabric returns 35 (19), ring 1 (1). The pixel inputs took 165
  more buffers than in release 1.2, so the hold buffers stand 23% over the target of about 1,000. The
  port clocking left 297 input registers at the mean, where the paths from and into them would not
  let them move ahead (the tree stage's log); the cause of the extra pixel buffers was not traced
  further. Of try 2's 74 more buffers, 70 are on scan paths into the lane port registers, which the
  larger margin covers as well as their data paths.
- The overflow lies inside the spine beside the sequencer store (x 183.0 to 188.1 um, y 94.1 to
  125.4 um), on nets of the issue queue and the AXI4 beat queues; it is not the channel edge of
  release 1.2. Detailed routing closes with no violation.
- The port registers stand further from the mean than in release 1.2, within the limit: the
  worst at SS is the spine's ``fab_rd_data[3]`` register of lane 1, 48.5 ps after the mean.

These stay open in the README. The worst hold and the port-register spread pass with less margin
than in release 1.2; a placement that settles the pixel and ``axi_arready`` leaves is the next step
at the top.
