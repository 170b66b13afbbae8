{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_sram_256x64.sv",
    "rtl/chest_sram_256x128.sv",
    "rtl/chest_cfg_bridge.sv",
    "rtl/chest_regs.sv",
    "rtl/chest_seq.sv",
    "rtl/chest_gold.sv",
    "rtl/chest_ingress.sv",
    "rtl/chest_twiddle.sv",
    "rtl/chest_butterfly.sv",
    "rtl/chest_xf.sv",
    "rtl/chest_front_dot.sv",
    "rtl/chest_noise_floor.sv",
    "rtl/chest_denoise.sv",
    "rtl/chest_doppler.sv",
    "rtl/chest_interp.sv",
    "rtl/chest_egress.sv",
    "rtl/chest_out.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "chest_tb",
    "files": ["tb/chest_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=tags",
      "+test=restart",
      "+test=regs",
      "+test=doppler",
      "+test=extreme",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min",
      "+test=reset_xfer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chest_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/chest_func.sdc"]},
  "goal": {"figure": "bench_rs_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
