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
read_rtl -top $top $env(SYNTH_FILES)

# CONSTRAINTS
read_sdc $env(SYNTH_SDC)

# BUILD
synthesize -effort high

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
