{
  "top": "sme_partition",
  "files": [
    "rtl/sme_clock_mux.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_ram_64x256.sv",
    "rtl/sme_phase_reg.sv",
    "rtl/sme_char_decode.sv",
    "rtl/sme_group.sv",
    "rtl/sme_cfg_node.sv",
    "rtl/sme_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.64, "target_ns": 0.64}
  ],
  "reset": {"port": "rst_west_n", "active": "low", "sync": true},
  "bench": {
    "top": "sme_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/sme_sync.sv",
      "rtl/sme_reset_sync.sv",
      "rtl/sme_ram_256x256.sv",
      "rtl/sme_ram_2048x39.sv",
      "rtl/sme_ram_128x64.sv",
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
      "rtl/sme_slice.sv",
      "tb/sram/fakeram7_256x256.sv",
      "tb/sram/fakeram7_2048x39.sv",
      "tb/sram/fakeregfile_128x64.sv",
      "model/sme_model_pkg.sv",
      "tb/sme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=long", "+test=frames", "+test=backpressure +seed=2", "+test=flows +seed=3", "+test=core_reset", "+test=fabric_reset", "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7", "+test=config", "+test=random +seed=11", "+test=shift"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sme_model_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/sme_partition/config.tcl", "sdc": ["constraints/sme_partition/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
