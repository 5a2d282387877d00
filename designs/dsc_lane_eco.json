{
  "top": "dsc_lane",
  "files": ["build/eco/source/rtl/common/dsc_clock_gate.sv", "build/eco/source/rtl/common/dsc_sram_256x64.sv", "build/eco/source/rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dsc_tb",
    "instance": "dut.u_lane0",
    "files": [
      "build/eco/source/rtl/common/dsc_async_fifo.sv",
      "build/eco/source/rtl/common/dsc_sram_128x64.sv",
      "build/eco/source/rtl/common/dsc_sync.sv",
      "build/eco/source/rtl/macros/fakeram7_128x64.sv",
      "build/eco/source/rtl/spine/*.sv",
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
