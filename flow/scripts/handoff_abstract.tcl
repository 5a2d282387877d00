foreach name {ABSTRACT_ODB ABSTRACT_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF LEF FAIL: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(ABSTRACT_ODB)] || [file size $::env(ABSTRACT_ODB)] == 0} {
  puts "HANDOFF LEF FAIL: no file $::env(ABSTRACT_ODB)"
  exit 1
}
read_db $::env(ABSTRACT_ODB)

# Every layer that the top uses is blocked over the whole die, pins aside.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
if {![file isfile $::env(ABSTRACT_LEF)] || [file size $::env(ABSTRACT_LEF)] == 0} {
  puts "HANDOFF LEF FAIL: no LEF written to $::env(ABSTRACT_LEF)"
  exit 1
}
puts "HANDOFF LEF written: $::env(ABSTRACT_LEF)"
