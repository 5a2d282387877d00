Top route 1: clock tree, scan, routing and flat timing
======================================================

The top taken from synthesis to the merged GDS, with the four lanes as macros from the final lane's
views (``build/dsc_lane/abstract`` rewritten from the routed lane) and the final lane's GDS. The working
tree of 2026-12-23 02:05 UTC, ``make core-final`` and ``make core-flat-timing``, 6 threads. Sign-off is
the whole run of the same layout (``build/signoff_runs/core_full``).

Scan and clock tree
-------------------

The floorplan hook swaps 8,964 spine flops to SDFH and keeps the 32 synchronizer stages plain. After
global placement the chains are stitched by location: three core chains of 2,852 to 2,857 flops in
west, middle and east bands (16 to 18), the ring chain of 400 flops on ``clk_ring`` (19), and the
lanes' chains from ``scan_in`` to ``scan_out`` (0 to 15). The layout flow reads
``constraints/dsc_core_flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free, so that the
enable gets a buffer tree and the shift paths get hold repair.

The tree balances the lanes' clock pins by the insertion delay of their views (227 to 272 ps at SS),
with a 30 ps skew bound. The sequencer store leaves the macro tree and is clocked from a register
leaf. At SS the lane clock pins are reached at about 103 ps and the spine registers at a mean of
382 ps, so the spine's port registers beside each lane are clocked with the lane's own.

Hold at the ports
-----------------

The first tree left 950 hold misses after repair, down to -68 ps, and the repair reported no room for
more hold cells. The input port registers need about 40 ps of data delay at FF: the budget counts from
the mean arrival, and 5% OCV on a 216 ps tree alone is 22 ps. The density map showed the cause at the
west mouth:

::

   110.3% bin 1 10   103.3% bin 0 9   99.9% bin 2 9   (10 um bins, cells over sites)

Its fence was filled to 35% by the pixel stage, and the hold buffers of 258 input bits had nowhere to
go. Filling the west fence to 20% (48 um long) gave them room. The same run also lost 13 port buffers
to setup repair (``axi_*ready``, ``axi_bvalid``, ``axi_rvalid``, ``ring_in_valid`` and five
``ring_in_data`` bits feed logic before their registers), which sign-off's ``port_buffers`` failed.
The port buffers are now ``dont_touch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps, SS)
     - Hold WNS (ps, FF)
     - Hold buffers
     - Overflow (tracks)
     - DRC
   * - West fence at 35%, port buffers free
     - +197.7 (global route)
     - -79 (global route)
     - 2,098
     - 228
     - 0
   * - West fence at 20%
     - +126
     - +6.4
     - 10,957
     - 267
     - 0
   * - Port buffers dont_touch
     - +148.1
     - +5.1
     - 9,981
     - 235
     - 0

The remaining overflow lies at the east mouth, as after placement. Detailed routing finished with no
violation.

Results
-------

The router's extraction of the final top:

::

   slow  setup WNS    148.1 ps  TNS        0.0 ps  hold WNS     20.9 ps  TNS        0.0 ps
   fast  setup WNS    325.4 ps  TNS        0.0 ps  hold WNS      5.1 ps  TNS        0.0 ps

Flat timing (``scripts/flat_timing.tcl``) links the final lane netlist under each lane instance and
reads sign-off's parasitics of both levels (the lane's under each instance by ``read_spef -path``),
one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS
   * - func
     - SS
     - +25.2
     - +14.2
     - 0
   * - func
     - FF
     - +335.5
     - +4.4
     - 0
   * - shift
     - SS
     - +3,643.1
     - +14.2
     - 0
   * - shift
     - FF
     - +4,230.8
     - +4.4
     - 0

The worst setup path lies inside a lane (``u_lane0/g_stream[2].u_stream.step0`` to ``address[32]``),
23 ps below the lane's own figure. No loaded net lacks parasitics, and no endpoint is unconstrained
beyond the reset synchronizers' first stages (bounded by set_max_delay alone) and the unread
``axi_rlast``. The script failed as it must on the top's SPEF of the previous layout (37,558 loaded
nets without parasitics) and on a missing lane SPEF.

The whole sign-off run on the same layout gives SIGNOFF FAIL, with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack (every mode and corner)
     - +155.7 ps, +4.4 ps
   * - Port skew, clock skew, clock slew
     - 9.7 ps, 27.2 ps, 52.7 ps
   * - Static IR drop
     - 1.79% (12.5 mV)
   * - Router markers, DRC
     - 0, 0
   * - Power
     - 163.7 mW

It fails four checks:

- electrical: 45 ``fab_wd_data`` and 9 ``scan_out`` pins of the lane views reach up to 502 ps against
  320 ps, and so do the repeaters that they drive. The views give these pins 33 to 39 fF of the lane's
  own wire, so the lane's drivers stand far from the pins, which the top cannot mend.
- electrical: ``axi_awready``, ``axi_bvalid``, ``axi_rvalid`` and ``axi_wready`` still feed logic
  beside their port buffers, which timing repair left on the port nets.
- structure: ``axi_rlast`` is unread. It is now listed under ``[[allow]]``, after this run.
- levels and record: the lane's whole run says FAIL, and this run was made without ``--record``.

The top has 45,920 cells with taps (6,438 um2, 9,981 of them hold buffers) beside 64,022 um2 of
macros.

Not run here: the scan shift simulation through the top's chains, and an ECO stage, which nothing
yet needs.
