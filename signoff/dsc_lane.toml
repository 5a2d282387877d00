include = "signoff/dsc_lane.limits.toml"
design = "designs/dsc_lane.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
