# SCAN FLOP SWAP
# Each DFFHQN of the spine becomes the SDFH of the same size and Vt, with SE on scan_en. The masters differ in
# pin count, so the flop is rebuilt under its own name. Both stages of every synchronizer stay plain flops and
# off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.stage[12]\$} $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 201 "No scan flop for [$master getName]"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 202 "Swapped $swapped flops to scan flops, kept $kept synchronizer stages"
