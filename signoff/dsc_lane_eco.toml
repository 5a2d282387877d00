include = "signoff/dsc_lane.limits.toml"
design = "designs/dsc_lane_eco.json"

[files]
synth = "build/eco/synth/dsc_lane.v"
def = "build/dsc_lane_eco/final/dsc_lane.def"
gds = "build/dsc_lane_eco/final/dsc_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/source/rtl/macros/fakeram_256x64.sv"]

# PORT BUDGETS
# The outside of the lane edge takes 55% of the period and the inside 45%, as for the frozen lane.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# UNREAD INPUTS
# Micro-op bits 40 and 23 to 0 are reserved and ignored, and the lane's
# clock gates take their test enable from scan_en, so test_mode reaches no
# cell inside the lane.
[[allow]]
what = "unread_input"
names = ["test_mode", "uop_data[0]", "uop_data[1]", "uop_data[2]", "uop_data[3]", "uop_data[4]", "uop_data[5]", "uop_data[6]", "uop_data[7]", "uop_data[8]", "uop_data[9]", "uop_data[10]", "uop_data[11]", "uop_data[12]", "uop_data[13]", "uop_data[14]", "uop_data[15]", "uop_data[16]", "uop_data[17]", "uop_data[18]", "uop_data[19]", "uop_data[20]", "uop_data[21]", "uop_data[22]", "uop_data[23]", "uop_data[40]"]
reason = "reserved micro-op bits are ignored, and test_mode is not needed inside the lane"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The lane is tested where it stands in the core, and its activity comes
# from the bench's sustained workload.
# LANE TESTBENCH
# The directed protocol tests on the patched sources, where a read of a word with a pending
# commit must return the new word.
[[extra_bench]]
top = "dsc_lane_tb"
files = ["build/eco/source/model/dsc_model_pkg.sv", "build/eco/source/tb/lane/dsc_lane_fabric_agent.sv", "build/eco/source/tb/lane/dsc_lane_tb.sv"]
inc = ["build/eco/source/tb/lane"]
timescale = "1ns/1ps"
defines = []
plusargs = [
  "+test=fill_against_refill",
  "+test=reservation",
  "+test=short_write",
  "+test=resident_after_commit",
  "+test=odd_neighbor",
  "+test=reads_against_commits",
  "+test=commits_wait_drain",
]

[power]
workload = "test=workload"

# LATE CHANGE
# The late change as a patch on the signed-off lane (make lane-eco, run lane-eco-3): its outline
# and pins, which the top and its views keep, and its placement and clock tree stay as signed
# off. The patch takes nine spare gates (spare_1_11, spare_1_20, spare_1_21, spare_1_24,
# spare_1_25, spare_1_28 to spare_1_31), which keep their places and sizes, so no start cell is
# moved or removed and nothing is excepted.
[frozen]
start = "build/dsc_lane/final/dsc_lane.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# The patched synthesis adds about 1,540 cells to the frozen 25,843 (27,382), almost all of them
# the compares of eight pending commits against four candidate rows of each stream and the
# drain's row, which read from registers so that the read grant keeps its slack (plan, section
# Late change). A thousand more would mean that the change reached beyond the commit unit and
# the read grant.
[[goal]]
figure = "synth_cells"
max = 28400
