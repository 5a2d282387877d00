{
  "top": "dsc_core",
  "files": ["build/eco/source/rtl/common/*.sv", "build/eco/source/rtl/lane/*.sv", "build/eco/source/rtl/spine/*.sv"],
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
      "build/eco/source/model/dsc_model_pkg.sv",
      "build/eco/source/tb/dsc_tb_clocks.sv",
      "build/eco/source/tb/dsc_axi_memory.sv",
      "build/eco/source/tb/dsc_axi_checker.sv",
      "build/eco/source/tb/dsc_cmd_driver.sv",
      "build/eco/source/tb/dsc_ring_master.sv",
      "build/eco/source/tb/dsc_pixel_agent.sv",
      "build/eco/source/tb/dsc_tb.sv"
    ],
    "inc": ["build/eco/source/tb"],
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
  "model": "build/eco/source/model/dsc_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "dsc_lane"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
