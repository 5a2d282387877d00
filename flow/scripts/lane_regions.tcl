# UNIT REGIONS
# Inclusive regions: the unit stays inside, other cells may join it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getBBox]
  }
}
set sram_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set sram_lefts [lsort -integer [lmap box $srams {$box xMin}]]
set sram_rights [lsort -integer [lmap box $srams {$box xMax}]]

# commit unit and read grant, beside the SRAM pins of both pairs
set west_channel [expr {([lindex $sram_rights 0] + [lindex $sram_lefts 1]) / 2}]
set east_channel [expr {([lindex $sram_rights 2] + [lindex $sram_lefts 3]) / 2}]
set commit_box [list $west_channel [expr {$sram_bottom - int(14 * $dbu)}] $east_channel [expr {$sram_bottom - int(2 * $dbu)}]]

# micro-op buffer, at the uop pins near the channel between lane rows
set uop_box [list [expr {[$core xMax] - int(24 * $dbu)}] [$core yMin] [$core xMax] [expr {[$core yMin] + int(18 * $dbu)}]]

set regions [list \
  commit [list $commit_box {u_commit.* u_read_grant.*}] \
  uop_buffer [list $uop_box {u_uop_buffer.*}]]

foreach {name spec} $regions {
  lassign $spec box patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 151 "region $name: no cell matches $patterns"
  }
  utl::info FLW 152 "region $name holds $members cells"
}
