{
  "top": "vaslui_slice",
  "files": [
    "build/codes/src/rtl/common/clk_gate.sv",
    "build/codes/src/rtl/common/clk_mux.sv",
    "build/codes/src/rtl/common/sync_bit.sv",
    "build/codes/src/rtl/common/sync_reset.sv",
    "build/codes/src/rtl/slice/cfg_regs.sv",
    "build/codes/src/rtl/slice/coef_fetch.sv",
    "build/codes/src/rtl/slice/coef_ram.sv",
    "build/codes/src/rtl/slice/eigen_hash.sv",
    "build/codes/src/rtl/slice/grad_tensor.sv",
    "build/codes/src/rtl/slice/lb_ram.sv",
    "build/codes/src/rtl/slice/lb_write.sv",
    "build/codes/src/rtl/slice/mac_tree.sv",
    "build/codes/src/rtl/slice/mbist.sv",
    "build/codes/src/rtl/slice/quad_out.sv",
    "build/codes/src/rtl/slice/vaslui_slice.sv",
    "build/codes/src/rtl/slice/window.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vaslui_slice_tb",
    "files": [
      "build/codes/src/tb/vaslui_slice_tb.sv"
    ],
    "inc": [],
    "data": ["build/codes/src/tests/cases/*"],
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
  "model": "build/codes/src/model/vaslui_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/vaslui_slice.tcl", "sdc": ["constraints/vaslui_slice.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
