{
  "top": "vaslui",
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
    "rtl/slice/window.sv",
    "rtl/top/cfg_bcast.sv",
    "rtl/top/clk_rst.sv",
    "rtl/top/in_stage.sv",
    "rtl/top/out_pack.sv",
    "rtl/top/pkt_decode.sv",
    "rtl/top/row_seq.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/stripe_router.sv",
    "rtl/top/tap.sv",
    "rtl/top/vaslui.sv"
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
      "tb/vaslui_tap_host.sv",
      "tb/vaslui_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/*"],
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
  "model": "model/vaslui_model.py",
  "macros": ["vaslui_slice", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/vaslui.tcl", "sdc": ["constraints/vaslui.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
