# SPARE CELLS
# The plan's late change adds a stall at the read grant that compares the pending commits' buffers
# and rows with each read. Three groups of spare gates stand in the reserved area for it: at the
# mouth of each pair channel, beside the SRAM pins, and in the middle of the commit unit's region.
# Each group has comparators (XOR2, XNOR2), the gates of an equality tree (NAND2, NOR2, AND4, OR4,
# AND2, OR2), and-or gates for the grant (AO22, OAI22) and inverters, with every input tied low by a
# tie cell of the group. Spares and ties are dont_touch, so repair leaves them; no spare is a flop,
# so neither the clock tree nor the scan chains see them. Created after global placement, before
# repair and legal placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set group_cells {
  XOR2x1_ASAP7_75t_L 4 XNOR2x1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4
  AND4x1_ASAP7_75t_L 2 OR4x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 4
}
set spares_per_tie 8
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} {
  utl::error FLW 171 "no tie cell TIELOx1_ASAP7_75t_L"
}

# Group centres from the SRAM row: the two pair channels' mouths, 3 um below the row, and the
# middle between them, 8 um below the row.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 172 "found [llength $srams] SRAMs, not 4"
}
set srams [lsort -integer -index 0 $srams]
set row_bottom [tcl::mathfunc::min {*}[lmap box $srams {lindex $box 1}]]
set channels {}
foreach {west east} $srams {
  lappend channels [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
}
set centres [list \
  [list [lindex $channels 0] [expr {$row_bottom - int(3 * $dbu)}]] \
  [list [lindex $channels 1] [expr {$row_bottom - int(3 * $dbu)}]] \
  [list [expr {([lindex $channels 0] + [lindex $channels 1]) / 2}] [expr {$row_bottom - int(8 * $dbu)}]]]

set created 0
set group 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set index 0
  set tie_net ""
  foreach {master_name count} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 173 "no spare master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      if {$index % $spares_per_tie == 0} {
        set tie [odb::dbInst_create $block $tie_master "spare_tie_${group}_[expr {$index / $spares_per_tie}]"]
        set tie_net [odb::dbNet_create $block "spare_low_${group}_[expr {$index / $spares_per_tie}]"]
        [$tie findITerm L] connect $tie_net
        $tie setLocation [expr {$centre_x - int(4 * $dbu)}] [expr {$centre_y + ($index / $spares_per_tie) * int(0.54 * $dbu)}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
      }
      set spare [odb::dbInst_create $block $master "spare_${group}_$index"]
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      # a 4 x 8 grid of 1.08 um by 0.54 um steps around the centre
      set x [expr {$centre_x + (($index % 4) - 2) * int(1.08 * $dbu)}]
      set y [expr {$centre_y + (($index / 4) - 4) * int(0.54 * $dbu)}]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      $spare setDoNotTouch 1
      incr index
      incr created
    }
  }
  incr group
}
global_connect
utl::info FLW 170 "$created spare cells in [llength $centres] groups, inputs tied low"
