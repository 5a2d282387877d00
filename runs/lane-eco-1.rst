Lane ECO 1: the late change on the signed-off lane
==================================================

The late change (plan, section Late change; interface specification, section Read after write)
is the RTL patch ``eco/0001-read-after-write-rtl.patch``, applied to a copy of the sources by
``make eco-source``. Synthesized with the lane's script and settings it gives 26,600 cells against
the frozen 25,843 and the same 6,772 registers. The patch is combinational, so no register, chain
or clock gate changes.

Patch on the signed-off placement
---------------------------------

``make lane-eco-patch`` (``scripts/eco_patch.py``, ``flow/scripts/eco_lane.tcl``) starts from the
signed-off database. It compares every endpoint's cone in the frozen and the patched netlist,
copies the cones of the changed endpoints from the patched netlist, reuses layout nets that carry
the same value, and proves the patched layout netlist equal to the patched synthesis with the
equivalence checker (proved at the second attempt).

::

   endpoints: 7422, 245 changed in logic, 4014 in structure
   new gates: 1809, 30 of them on spares, 1774 placed in the reserve
   changed endpoints: SRAM addr_in and ce_in 36, stream pending_word 96, filled_words 36,
                      read_word 32, other stream and drain registers 45

No net of the signed-off layout carries the read grant. Synthesis folded the grant into the SRAM
address and enable logic and into every stream register that it steers, so the patch has to
rebuild those cones: 1,809 gates against the 757 that the synthesized netlists differ by. Most of
them belong next to the SRAM pins, at the pair channels' mouths, whose tracks the SRAM pin wires
already fill. Three routes were tried:

.. list-table::
   :header-rows: 1

   * - Try
     - Placement of the new cells
     - Route
     - Router violations left
   * - 1
     - in the reserve, every other cell held
     - the changed nets alone
     - 8,146 after 12 rounds (global route up to 992% near 110.6, 45.6 um)
   * - 2
     - spread by incremental global placement at density 0.5
     - the changed nets alone
     - 7,686 (channels blocked as well: overflow 15,093)
   * - 3
     - padded by 4 sites a side (2 and 8 tried)
     - every signal net again, clock nets kept
     - 53 after 6 rounds (885 at padding 2, 1,684 at 8)

The best try still left 53 violations, and extraction refused it (``RCX-0577 56 faults of the
layout; no parasitics are kept``). The target stays in the make file for the record and is not
part of ``make signoff``.

Patched netlist on the signed-off floorplan
-------------------------------------------

``make lane-eco`` then runs the lane's own flow on the patched netlist in ``build/dsc_lane_eco``.
The floorplan scripts place the outline, the pins, the SRAMs, the grid, the taps and the spare
groups exactly where the signed-off lane has them; the standard cells are placed, treed and routed
anew. It reached the merged GDS and its views in 3.5 minutes on 6 threads:

::

   slow  setup WNS     37.5 ps  TNS        0.0 ps  hold WNS     25.3 ps
   fast  setup WNS    222.9 ps  TNS        0.0 ps  hold WNS      9.7 ps
   cells 31237 (flops 6772, taps 2197 not counted)
   utilization 54.0%

The LEF's pins equal the signed-off LEF's byte for byte, and sign-off's frozen check against the
signed-off DEF passes for pins, pin order and outline (``--only frozen``, 47 s). Its figures show
what kind of ECO this is: ``cells_added 5230, cells_removed 4007, cells_resized 14684,
cells_moved 25803, nets_rerouted 34105``. The partition's outline, pins and views' ports are those
of the frozen lane, and the top is unchanged; but it is a new placement of the lane's cells, not a
metal or spare-cell change, and the frozen placement is not kept.

What this leaves open
---------------------

- An ECO that holds the signed-off placement needs a grant net to mask. The frozen lane has none,
  and the spare groups (96 gates) are far below the 757 gates the change adds at the least.
- Utilization rises from 53.2% to 54.0% with the change's cells, over the 53% target that the
  frozen lane meets.
- Setup at SS falls from +55.0 to +37.5 ps at the router. The read-grant check on the ECO'd lane
  gives its own figure in the sign-off record.
