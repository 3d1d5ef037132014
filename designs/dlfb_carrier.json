{
  "top": "dlfb_carrier",
  "files": [
    "rtl/dlfb_pkg.sv",
    "rtl/common/dlfb_clkgate.sv",
    "rtl/common/dlfb_sram.sv",
    "rtl/common/dlfb_sync.sv",
    "rtl/carrier/dlfb_carrier.sv",
    "rtl/carrier/dlfb_codeword_size.sv",
    "rtl/carrier/dlfb_ilv_mem.sv",
    "rtl/carrier/dlfb_ilv_rd.sv",
    "rtl/carrier/dlfb_ilv_wr.sv",
    "rtl/carrier/dlfb_ingress.sv",
    "rtl/carrier/dlfb_map_lane.sv",
    "rtl/carrier/dlfb_mapper.sv",
    "rtl/carrier/dlfb_pack_out.sv",
    "rtl/carrier/dlfb_pack_ring.sv",
    "rtl/carrier/dlfb_packer.sv",
    "rtl/carrier/dlfb_regions.sv",
    "rtl/carrier/dlfb_regs.sv",
    "rtl/carrier/dlfb_scrambler.sv",
    "rtl/carrier/dlfb_symbols.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "tb/dlfb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carrier/config.mk",
    "sdc": [
      "flow/carrier/dlfb_carrier.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}