{
  "top": "dlfb_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_aresetn", "active": "low", "sync": false},
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "tb/dlfb_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/dlfb_top.sdc"]},
  "goal": {"figure": "bench_lane_symbols_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
