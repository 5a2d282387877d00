set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# SOURCES
set rtl_options [list -top $top -ignore_assertions]
foreach param [expr {[info exists env(SYNTH_PARAMS)] ? $env(SYNTH_PARAMS) : ""}] {
  lappend rtl_options -parameter $param
}
foreach box [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $env(SYNTH_FILES)

# REGISTERS
# Registers pair one to one with the RTL, constant and equal ones included,
# so that the sign-off RTL check and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimized across module borders, but every cell keeps the path of
# its module in its name, which the floorplan uses for regions.
set_keep_hierarchy -all -across

# ESTIMATE
set leak_price [expr {[info exists env(SYNTH_LEAK_PRICE)] ? $env(SYNTH_LEAK_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
