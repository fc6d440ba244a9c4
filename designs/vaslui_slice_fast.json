{
  "top": "vaslui_slice",
  "files": [
    "rtl/common/clk_gate.sv",
    "rtl/common/clk_mux.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/slice/cfg_regs.sv",
    "rtl/slice/coef_fetch.sv",
    "rtl/slice/coef_ram.sv",
    "rtl/slice/eigen_hash.sv",
    "rtl/slice/grad_tensor.sv",
    "rtl/slice/lb_ram.sv",
    "rtl/slice/lb_write.sv",
    "rtl/slice/mac_tree.sv",
    "rtl/slice/mbist.sv",
    "rtl/slice/quad_out.sv",
    "rtl/slice/vaslui_slice.sv",
    "rtl/slice/window.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vaslui_slice_tb",
    "files": [
      "tb/vaslui_slice_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edge0",
      "+test=edge7",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=reset",
      "+test=bist",
      "+test=hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vaslui_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/vaslui_slice.tcl", "sdc": ["constraints/vaslui_slice.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
