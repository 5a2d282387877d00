Lane final 3: port buffers at the pins, and the frozen outline
===============================================================

The lane taken again from the floorplan to GDS with ``make lane-final`` (8 threads), its views with
``make lane-abstract LANE_ABSTRACT_STAGE=6_final``, and its whole sign-off with ``--record``. RTL as
at commit dee97d1 (unchanged since lane-final-2); flow as at commit 1645bae.

What the top's run showed
-------------------------

The top's first whole run (core-route-1) failed the electrical check on the lane's outputs:

::

   fail slew/func/SS: 110 pins over; worst u_lane3/scan_out[2] 0.5016 ns (at most 0.32), wire22096/A 0.5016 ns

Every pin over was a lane output (45 bits of ``fab_wd_data`` and the scan outputs, in each copy) and
the top repeater behind it. In the lane's final database the port buffers of those pins stood far
from the pins, all of which are on the east edge at x = 179.47 um:

.. list-table::
   :header-rows: 1

   * - Port
     - Port buffer at (um)
     - Distance to the pin
   * - ``fab_wd_data[87]``
     - 79.5, 45.9 (BUFx2)
     - 100 um
   * - ``fab_wd_data[40]``
     - 71.0, 48.6 (BUFx4f)
     - 108 um
   * - ``scan_out[2]``
     - 6.5, 17.3 (BUFx3)
     - 173 um

Global placement sees a port buffer on two two-pin nets, so any point on the line between the logic
and the pin has the same wire length, and the buffers stayed near the logic. The wire from buffer to
pin then belonged to the port: the lane's Liberty view gave these pins 33 to 39 fF of the lane's own
wire, and at the top's load their transition passed 320 ps. The lane's own sign-off could not see it,
since its port load is 5 fF. The scan outputs' buffers are placed by the chain stitch, beside the last
flop of the chain, wherever that is.

Fix
---

``flow/scripts/lane_port_buffers.tcl`` moves every port buffer that is alone on its port's net to the
row beside its pin, after global placement and again after the chains are restitched behind the
tree; the repair after placement, and a repair_design added after the tree, buffer the wire between
the logic and the port buffer inside the lane. 426 buffers moved. Afterwards:

.. list-table::
   :header-rows: 1

   * - Port
     - Port buffer at (um), pin at x = 172.56
   * - ``fab_wd_data[87]``
     - 171.1, 49.1
   * - ``fab_wd_data[40]``
     - 171.3, 55.9
   * - ``scan_out[2]``
     - 170.1, 19.2

Outline
-------

The same run narrows the die from 179.712 to 172.8 um (3,200 sites; core 170.64 x 87.48 um), the
outline that a trial in lane-final-2 had routed at 53.1%. It is the outline frozen at RTL freeze.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - lane-final-2 (179.712 um)
     - lane-final-3 (172.8 um)
     - Target
   * - Setup WNS, functional, SS / TT / FF
     - +52.7 / +211.6 / +249.8 ps
     - +47.9 / +214.2 / +260.2 ps
     - met
   * - Hold WNS, functional, SS / TT / FF
     - +27.4 / +16.7 / +10.0 ps
     - +28.2 / +17.2 / +10.1 ps
     - met
   * - Setup WNS, shift, SS
     - +4,631 ps
     - +4,616 ps
     - met
   * - Port-register skew, SS
     - 14.8 ps
     - 15.8 ps
     - at most 55.6 ps
   * - Clock skew / mean insertion at SS / clock slew at TT
     - 30.4 / 255.5 / 27.4 ps
     - 54.0 / 258.3 / 29.6 ps
     - slew at most 60 ps
   * - Worst slew, SS
     - below 320 ps
     - 247 ps
     - at most 320 ps
   * - Utilization (``make checks-utilization``, 5_2_route)
     - 51.0%
     - 53.04%
     - 53%, within 0.5 points
   * - Cells placed / cell area with taps
     - 30,020 / 5,047 um2
     - 29,962 / 5,045 um2
     -
   * - Static drop
     - 0.34%
     - 0.26%
     - at most 0.5%
   * - SLVT share of cells (``make checks-slvt``, final netlist)
     - 5.4%
     - 4.68%
     - at most 25%
   * - Read-grant path, SS (``make checks-read-grant``)
     - +178 ps
     - +123.0 ps (worst at an SRAM address pin)
     - at least 100 ps
   * - Power, workload
     - 36.3 mW
     - 36.2 mW
     -
   * - Routing and DRC
     - 0
     - 0
     - 0

The read-grant figure of lane-final-2 was read by hand from the grant's own cells. The script that
now measures it also takes the worst setup slack at the SRAMs' enable and address pins, since
synthesis merges the grant's few gates into the logic around it; that is where the 123.0 ps lies.

Sign-off
--------

::

   SIGNOFF PASS dsc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check wrote the 13 figures to runs/signoff.csv. The run's folder is build/signoff/dsc_lane,
where the top's levels check reads it. Views for the top were written from this database, one corner
a session.
