# LANE TIMING VIEWS FROM THE FINAL LANE
# One corner a session: the final lane's DEF with the cell and SRAM LEFs, that corner's Liberty, the
# lane's extracted parasitics and the view constraints (the functional SDC without set_driving_cell,
# which the timing model would otherwise count into every arc from the clock port), then the timing
# model of the lane with its clock's source latency at zero. Run by OpenROAD, which times the lane as
# sign-off does (tools/README.rst says why).
foreach name {VIEW_LEFS VIEW_DEF VIEW_LIBS VIEW_SPEF VIEW_SDC VIEW_OUT VIEW_LIBRARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LANE VIEW FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_LIBS) $::env(VIEW_DEF) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "LANE VIEW FAIL: no file $file"
    exit 1
  }
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_clock_min_period
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_OUT)
if {![file isfile $::env(VIEW_OUT)] || [file size $::env(VIEW_OUT)] == 0} {
  puts "LANE VIEW FAIL: no view written to $::env(VIEW_OUT)"
  exit 1
}
puts "LANE VIEW written: $::env(VIEW_OUT)"
