# RELEASE THE ECO RESERVE
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
source $::env(LANE_FLOW_DIR)/scripts/lane_scan_stitch.tcl

# PORT BUFFERS
source $::env(LANE_FLOW_DIR)/scripts/lane_port_buffers.tcl

# SPARE CELLS
source $::env(LANE_FLOW_DIR)/scripts/lane_spares.tcl
