../../rtl/sme_clock_mux.sv
../../rtl/sme_clock_gate.sv
../../rtl/sme_sync.sv
../../rtl/sme_reset_sync.sv
../../rtl/sme_ram_64x256.sv
../../rtl/sme_ram_256x256.sv
../../rtl/sme_ram_2048x39.sv
../../rtl/sme_ram_128x64.sv
../../rtl/sme_phase_reg.sv
../../rtl/sme_char_decode.sv
../../rtl/sme_group.sv
../../rtl/sme_cfg_node.sv
../../rtl/sme_partition.sv
../../rtl/sme_wide_reg.sv
../../rtl/sme_queue.sv
../../rtl/sme_ingress.sv
../../rtl/sme_key_extract.sv
../../rtl/sme_tree.sv
../../rtl/sme_feeder.sv
../../rtl/sme_rules.sv
../../rtl/sme_verdict.sv
../../rtl/sme_ahb.sv
../../rtl/sme_core_regs.sv
../../rtl/sme_slice.sv
../../tb/sram/fakeram7_64x256.sv
../../tb/sram/fakeram7_256x256.sv
../../tb/sram/fakeram7_2048x39.sv
../../tb/sram/fakeregfile_128x64.sv
fourstate_tb.sv
