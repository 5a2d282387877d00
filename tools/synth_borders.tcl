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
read_rtl {*}$rtl_options $env(SYNTH_FILES)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The named modules keep their ports, so that the nets at their borders carry the values
# that the RTL gives those ports. The late change takes its patch points and its new logic
# from such borders.
set_keep_hierarchy -ports {*}$env(SYNTH_KEEP_PORTS)

# ESTIMATE
set leak_price [expr {[info exists env(SYNTH_LEAK_PRICE)] ? $env(SYNTH_LEAK_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort high

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
write_register_record $out/registers.tsv
