# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same size and Vt, with SE on scan_en.
# The masters differ in pin count, so the instance is rebuilt under its own
# name rather than swapped in place. Synchronizer stages stay plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizer_stages {*.stage1$* *.stage2$*}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set keep_plain 0
  foreach pattern $synchronizer_stages {
    if {[string match $pattern $plain_name]} {
      set keep_plain 1
    }
  }
  if {$keep_plain} {
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 101 "no scan flop for [$master getName]"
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

utl::info FLW 102 "swapped $swapped flops to scan flops"
