{
  "top": "dsc_core",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/spine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "model/dsc_model_pkg.sv",
      "tb/dsc_tb_clocks.sv",
      "tb/dsc_axi_memory.sv",
      "tb/dsc_axi_checker.sv",
      "tb/dsc_cmd_driver.sv",
      "tb/dsc_ring_master.sv",
      "tb/dsc_pixel_agent.sv",
      "tb/dsc_tb.sv"
    ],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=indirect",
      "+test=long_output",
      "+test=axi_stress +seed=5",
      "+test=command",
      "+test=ring",
      "+test=bypass",
      "+test=core_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=random_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsc_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "dsc_lane"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
