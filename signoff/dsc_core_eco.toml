include = ["signoff/dsc_core.limits.toml", "signoff/dsc_core.sources.toml"]
design = "designs/dsc_core_eco.json"

[files]
synth = "build/dsc_core/synth/dsc_core.v"
def = "build/dsc_core_eco/final/dsc_core.def"
gds = "build/dsc_core_eco/final/dsc_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_core_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/source/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/source/rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "dsc_lane"
lef = "build/dsc_lane_eco/abstract/dsc_lane.lef"
lib = { slow = "build/dsc_lane_eco/abstract/dsc_lane_slow.lib", typical = "build/dsc_lane_eco/abstract/dsc_lane_typ.lib", fast = "build/dsc_lane_eco/abstract/dsc_lane_fast.lib" }
gds = "build/dsc_lane_eco/final/dsc_lane.gds"

# PORT BUDGETS
# The specification gives the scan ports a budget only in shift. In func they
# take the AXI4 budget, which leaves the lanes' scan inputs their outside share.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# TIED OUTPUTS
# Every burst is an aligned line of four 128-bit beats with all bytes written, so the burst type, length and
# size, the write strobes and the address bits below the line are constant.
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arlen", "axi_arsize", "axi_awburst", "axi_awlen", "axi_awsize", "axi_wstrb", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "bursts are aligned 64-byte lines of four full beats, so these fields never change"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every burst is four beats, and the manager counts them itself"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
reason = "asynchronous resets, each into two-stage synchronizers in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring_node.u_inbound_fifo.write_gray", "u_spine.u_ring_node.u_inbound_fifo.read_gray", "u_spine.u_ring_node.u_outbound_fifo.write_gray", "u_spine.u_ring_node.u_outbound_fifo.read_gray"]
reason = "Gray-coded pointers of the ring node's dual-clock FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.u_inbound_fifo.g_entry[*].value", "u_spine.u_ring_node.u_outbound_fifo.g_entry[*].value"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# LATE CHANGE
# The top is not touched by the late change: it takes the ECO'd lane's views and GDS into
# the database of its final stage as it is.
[frozen]
# The top's DEF is unchanged, so the start is the signed-off top as its own sign-off run wrote
# it out, which the frozen check takes as a different layout from the final one.
start = "build/signoff/dsc_core/layout/final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
