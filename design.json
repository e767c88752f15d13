{
  "top": "sme_slice",
  "files": [
    "rtl/sme_clock_mux.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_sync.sv",
    "rtl/sme_reset_sync.sv",
    "rtl/sme_ram_64x256.sv",
    "rtl/sme_ram_256x256.sv",
    "rtl/sme_ram_2048x39.sv",
    "rtl/sme_ram_128x64.sv",
    "rtl/sme_phase_reg.sv",
    "rtl/sme_char_decode.sv",
    "rtl/sme_group.sv",
    "rtl/sme_cfg_node.sv",
    "rtl/sme_partition.sv",
    "rtl/sme_wide_reg.sv",
    "rtl/sme_queue.sv",
    "rtl/sme_ingress.sv",
    "rtl/sme_key_extract.sv",
    "rtl/sme_tree.sv",
    "rtl/sme_feeder.sv",
    "rtl/sme_rules.sv",
    "rtl/sme_verdict.sv",
    "rtl/sme_ahb.sv",
    "rtl/sme_core_regs.sv",
    "rtl/sme_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.64, "target_ns": 0.64},
    {"port": "fabric_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sme_tb",
    "files": ["model/sme_model_pkg.sv", "tb/sme_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=long", "+test=frames", "+test=backpressure +seed=2", "+test=flows +seed=3", "+test=core_reset", "+test=fabric_reset", "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7", "+test=config", "+test=random +seed=11", "+test=shift"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sme_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram7_256x256", "fakeram7_2048x39", "fakeregfile_128x64", "sme_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/sme_slice/config.tcl", "sdc": ["constraints/sme_slice/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
