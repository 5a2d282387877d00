set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the spine and channel rows, M5 straps up to M6, M6 and M7 straps over the lanes down to
# their M5 supply pins, and an M8 and M9 mesh fed from the bumps. M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so both get
# an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# The core grid's M6 straps cross each lane's M5 supply pins. Both macro grids keep a halo of half the rows'
# halo, so that the core straps still reach the first rail beside each macro.
set halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set lane_cell [[[$block findInst u_lane0] getMaster] getName]
define_pdn_grid -macro -cells $lane_cell -name lanes -voltage_domains CORE \
  -halo $halo
add_pdn_connect -grid lanes -layers {M5 M6}

# SEQUENCER STORE
# M5 straps cross the SRAM's M4 supply rails and join the core grid's M6 straps.
set store_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $lane_cell} {
    lappend store_cells [$master getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $store_cells] -name store -voltage_domains CORE \
  -halo $halo
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
