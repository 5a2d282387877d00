kind = "block"
kit = "asap7"
cells = 52000                       # ceiling, twice the planned 26,000

[limits]
ir_drop_pct = 0.5                   # lane share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# SRAM POWER
[power]
macro_mw.fakeram_256x64 = 5.0

# OUTLINE
# Frozen with the RTL: 172.8 x 88.56 um, routed at the 53% utilization.
[[goal]]
figure = "die_area_um2"
min = 15300.0
max = 15306.0
