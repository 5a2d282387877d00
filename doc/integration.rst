Integration notes
=================

These notes are for the SoC team that places two Dihing-DSC cores. The ports and the protocols are
in :doc:`interface`, and the floorplan and grid in :doc:`floorplan`.

Placement and pins
------------------

- The core is a hard macro of 397.872 x 193.32 um, frozen with the RTL (plan, section RTL freeze).
- The AXI4, command and ring ports are on the north edge over about 92 um around the spine, on M5
  above the spine and M7 over the lanes. ``clk`` and ``rst_n`` are on the north edge too.
- The pixel-tile bus enters on the west edge and leaves on the east edge at the height of the channel
  between the north and south lanes, on M4 and M6. Bit *n* of ``pix_in_data`` and of
  ``pix_out_data`` sit at the same height. The order is the file ``flow/dsc_core/pixel_pins.txt``, one
  pair a line from south to north, and ``make core-pin-order`` holds the layout to it.
- The test ports are on the south edge under the spine.
- Signals use M1 to M7. M8 and M9 carry only the power mesh, so the SoC's routing above the core is
  free on M8 and M9 apart from the mesh and its bumps.

Timing budgets
--------------

The core was closed against these outside delays, counted from the mean clock arrival at the port
registers, with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load on every port:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay, in and out
   * - AXI4
     - 445 ps
   * - Command
     - 555 ps
   * - Pixel tile
     - 390 ps
   * - Ring (``clk_ring``)
     - 5 ns
   * - Test, shift mode at 100 MHz
     - 5 ns

Every input is captured in a flop and every output comes from a flop, so the budgets do not chain
through the core. The pixel bus's three stages inside the outline are counted on by both neighbours.

Clocks and resets
-----------------

- ``clk`` is 900 MHz and ``clk_ring`` 100 MHz, asynchronous to each other.
- ``rst_n`` must be held low for at least 64 ``clk`` cycles and ``rst_ring_n`` for at least 8
  ``clk_ring`` cycles. Both may be asserted and released at any time, without regard to the clocks.
- ``rst_n`` is also the reset of the AXI4 interface. The network interface on the other side must be
  reset by the same signal, so that no transaction survives a core reset.
- ``rst_ring_n`` must reset the whole ring, the master and every node together (see the interface
  specification, section Register ring).

Ring master
-----------

The ring master must keep one request outstanding to each core, resend a refused request, resend a
taken request whose response has not come within 128 ring cycles, and leave at least two idle ring
cycles in every 32.

Power
-----

The core's grid ends in an M8 and M9 mesh of 1.6 um straps at a 7.2 um pitch. The IR-drop budget
assumes a bump array of 50 um pitch for each rail, the rails offset by 25 um, each bump a 16 um pad. Its
17 SRAMs draw about 5 mW each.

Hand-off views
--------------

The hand-off consists of the signed-off top and lane databases, the partition budgets (this document
and the lane's port budget in :doc:`plan`), the pixel pin order, and the GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC of both levels. Today the lane's LEF and Liberty views are built
(``make lane-abstract``) and the top's views are not. The design is not yet signed off, and the README
lists what is open.
