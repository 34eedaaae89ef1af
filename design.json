{
  "top": "dbe",
  "files": [
    "rtl/dbe_pkg.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_sync.sv",
    "rtl/dbe_reset_sync.sv",
    "rtl/dbe_sram_256x256.sv",
    "rtl/dbe_sram_256x64.sv",
    "rtl/dbe_sram_256x32.sv",
    "rtl/dbe_stream_in.sv",
    "rtl/dbe_ctrl.sv",
    "rtl/dbe_stall.sv",
    "rtl/dbe_box_pixel.sv",
    "rtl/dbe_solver.sv",
    "rtl/dbe_box_coef.sv",
    "rtl/dbe_boost.sv",
    "rtl/dbe_resample.sv",
    "rtl/dbe_stream_out.sv",
    "rtl/dbe_regs.sv",
    "rtl/dbe_cdc.sv",
    "rtl/dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dbe_tb",
    "files": ["tb/dbe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=dec_small,rec_small",
      "+test=roundtrip,split_roundtrip",
      "+test=eps_limits",
      "+test=stress,split_stress +seed=1",
      "+test=stress,split_stress +seed=2",
      "+test=swap,split_swap",
      "+test=split_signs,split_coring,split_commit",
      "+test=last_strip,row_budget",
      "+test=resets",
      "+test=ahb",
      "+test=corners",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbe_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dbe_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 0.889},
  "lineage": {"kind": "own", "documents": []}
}
