# READ-GRANT SLACK
# The plan's late change adds a stall at the lane's read grant, fed from the commit unit's pending
# registers, so the read-grant path must keep at least 100 ps of setup slack at sign-off (plan, section
# Late change). This script times the final lane netlist at SS on sign-off's extracted parasitics with
# the functional constraints, and reports the worst setup slack through the read grant's cells, and of
# the paths that start at the pending registers (pend_valid, pend_buffer, pend_word), which the stall
# will read. Only the first is held to the limit. RG_LIMIT (ps) overrides the 100 ps.
set limit [expr {[info exists ::env(RG_LIMIT)] ? $::env(RG_LIMIT) : 100.0}]

proc fail {message} {
  puts "READ GRANT FAIL: $message"
  exit 1
}

foreach name {RG_NETLIST RG_SPEF RG_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is not set or names no file"
  }
}
if {![info exists ::env(RG_LIBS)] || [llength $::env(RG_LIBS)] == 0} {
  fail "RG_LIBS names no Liberty file"
}
foreach library $::env(RG_LIBS) {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}
read_verilog $::env(RG_NETLIST)
if {[catch {link_design dsc_lane} message]} {
  fail "link: $message"
}
if {[catch {read_spef $::env(RG_SPEF)} message]} {
  fail "SPEF: $message"
}
set ::clock_tree_built 1
read_sdc $::env(RG_SDC)
set_propagated_clock [all_clocks]

proc worst_through {cells} {
  set worst ""
  set where ""
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

set grant_cells [get_cells -quiet u_read_grant.*]
set grant_logic [lmap cell $grant_cells {expr {[get_property $cell is_sequential] ? [continue] : $cell}}]
if {[llength $grant_logic] == 0} {
  fail "no combinational cell of the read grant (u_read_grant.*) in the netlist"
}
lassign [worst_through $grant_cells] grant grant_pin
if {$grant eq ""} {
  fail "no timed path through the read grant's cells"
}

# Synthesis merges most of the grant's few gates into the logic around it, so its cells alone do not
# show the path. Every read that the grant starts drives the SRAM's enable and address pins, so the
# worst setup slack at the SRAM inputs counts as the read-grant path too.
set sram_pins {}
foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend sram_pins $pin
    }
  }
}
if {[llength $sram_pins] == 0} {
  fail "no SRAM input pins (fakeram_256x64) in the netlist"
}
set sram ""
foreach pin $sram_pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$sram eq "" || $slack < $sram} {
    set sram $slack
    set sram_pin [get_full_name $pin]
  }
}
if {$sram eq ""} {
  fail "no timed path to the SRAM pins"
}
if {$sram < $grant} {
  set grant $sram
  set grant_pin $sram_pin
}

set pending [get_cells -quiet {u_commit.pend_valid* u_commit.pend_buffer* u_commit.pend_word*}]
if {[llength $pending] < 8} {
  fail "only [llength $pending] pending registers (u_commit.pend_valid, pend_buffer, pend_word) in the netlist"
}
lassign [worst_through $pending] pend pend_pin
if {$pend eq ""} {
  fail "no timed path from the pending registers"
}

puts [format "FIGURE read_grant_slack_ps %.1f (at %s; %d grant cells, %d of them logic, and %d SRAM inputs)" \
  $grant $grant_pin [llength $grant_cells] [llength $grant_logic] [llength $sram_pins]]
puts [format "FIGURE pending_register_slack_ps %.1f (from %s; %d registers)" $pend $pend_pin [llength $pending]]
report_checks -through [get_pins $grant_pin] -digits 1
if {$grant < $limit} {
  fail [format "%.1f ps through the read grant, under the %.1f ps kept for the late change" $grant $limit]
}
puts [format "READ GRANT PASS: %.1f ps, at least %.1f ps" $grant $limit]
