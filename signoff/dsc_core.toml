include = "signoff/dsc_core.limits.toml"
design = "designs/dsc_core.json"

[files]
synth = "build/dsc_core/synth/dsc_core.v"

[[mode]]
name = "func"
sdc = ["constraints/dsc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_core_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "dsc_lane"
lef = "build/dsc_lane/abstract/dsc_lane.lef"
lib = { slow = "build/dsc_lane/abstract/dsc_lane_slow.lib", typical = "build/dsc_lane/abstract/dsc_lane_typ.lib", fast = "build/dsc_lane/abstract/dsc_lane_fast.lib" }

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
