{
  "top": "vaslui",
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
    "build/codes/src/rtl/slice/window.sv",
    "build/codes/src/rtl/top/cfg_bcast.sv",
    "build/codes/src/rtl/top/clk_rst.sv",
    "build/codes/src/rtl/top/in_stage.sv",
    "build/codes/src/rtl/top/out_pack.sv",
    "build/codes/src/rtl/top/pkt_decode.sv",
    "build/codes/src/rtl/top/row_seq.sv",
    "build/codes/src/rtl/top/skid_buffer.sv",
    "build/codes/src/rtl/top/stripe_router.sv",
    "build/codes/src/rtl/top/tap.sv",
    "build/codes/src/rtl/top/vaslui.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tck", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low"}],
  "bench": {
    "top": "vaslui_tb",
    "files": [
      "build/codes/src/tb/vaslui_tap_host.sv",
      "build/codes/src/tb/vaslui_tb.sv"
    ],
    "inc": [],
    "data": ["build/codes/src/tests/cases/*"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_change",
      "+test=stalls +seed=1",
      "+test=reset_mid",
      "+test=reset_cdc",
      "+test=bist_mid",
      "+test=tap",
      "+test=bist_requests",
      "+test=packets",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/codes/src/model/vaslui_model.py",
  "macros": ["vaslui_slice", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/vaslui.tcl", "sdc": ["constraints/vaslui.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
