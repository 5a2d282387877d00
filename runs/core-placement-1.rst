Top placement 1: pixel bus at the channel mouths
================================================

The top taken through synthesis, floorplan, grid, pins and detailed placement, with the four lanes as
macros from the placed lane's abstract (no clock tree inside the lane). Commit 19e158d,
``make core-place core-check core-pin-order``, 4 threads. Setup at SS and hold at FF, ideal clocks,
5% OCV, 10% on the SRAM, 35 ps and 8 ps uncertainty.

Congestion at the channel mouths
--------------------------------

The first run with the real lane views met setup (+69.0 ps), but a trial global route overflowed by
427 tracks, all horizontal and all at the two channel mouths:

::

   Tightest area (388.7, 94.6) (391.0, 96.9) um: 113% of what detailed routing can fill

The picture of the west mouth showed the cause. The flow buffers the ports after our placement hook,
and its 258 pixel input buffers piled against the inner edge of the ``u_pix_west`` fence, so each bit
ran from the pin through the fence to its buffer and back to its flop. The east mouth had the same with
the output buffers. Pins placed after the grid, skipping tracks that would start against a strap, and
wider fences took it to 293 tracks. Buffering the ports in our hook and putting the pixel port buffers
into the mouth fences took it to 98.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold WNS (ps, no tree)
     - Overflow (tracks)
     - Cells
   * - Real lane views, flow's port buffers
     - +69.0
     - -14.6
     - 427
     - 20,892
   * - Pins after the grid, wider fences
     - +169.3
     - -14.6
     - 293
     - 21,563
   * - Port buffers inside the mouth fences
     - +197.3
     - -16.3
     - 98
     - 20,674
   * - Lane views of the resized lane (179.7 x 88.6 um), north pins on every second M7 track
     - +191.2
     - -16.1
     - 156
     - 20,552

Result
------

::

   Startpoint: u_spine.u_cmd_port.kernel_cycles[0]$_DFFE_PP_
   Endpoint:   u_spine.u_cmd_port.kernel_cycles[31]$_DFFE_PP_
     ... 877.0 data arrival, 1068.3 required, 191.2 slack (MET)

The die is 411.696 x 193.32 um, set by the lane outline, with a 44.064 um spine and an 11.832 um
channel. SLVT is 0.1% of cells. The top's most critical port path is ``axi_wready`` into the load enable
of the 128-bit W register (about 150 loads), which met with 69 to 197 ps depending on the buffer tree
that repair built.

The remaining overflow (156 tracks, all with free tracks) sits at the inner edge of the east mouth
fence, where the 258 output nets and the incoming stage nets cross. We leave it to the global route
after the tree. Hold misses are expected before the tree: of 447, 258 are the ``u_pix_west`` flops next
to their pins, 141 AXI4 input registers, 40 the SRAM's data inputs (50 ps hold) and 8 the command port.

The floorplan check and the pixel pin-order check pass, and each failed on a planted fault (a lane in
the wrong orientation, a scan pin moved to the north edge, a swapped or missing pin-order line, a pin
moved by one track). The early sign-off on the synthesized netlist passes lock, sdc, constrained and
exceptions.

Not run here: the clock tree, routing, hold repair, scan at the top and the IR drop.
