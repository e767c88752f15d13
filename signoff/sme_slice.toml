include = "signoff/sme_slice.limits.toml"
design = "design.json"

[files]
synth = "build/sme_slice/1_synth.v"
def = "build/sme_slice/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/sme_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]
lib = { slow = "build/lib/fakeram7_64x256.lib", typical = "build/lib/fakeram7_64x256.lib", fast = "build/lib/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]
lib = { slow = "build/lib/fakeram7_256x256.lib", typical = "build/lib/fakeram7_256x256.lib", fast = "build/lib/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.sv"]
lib = { slow = "build/lib/fakeram7_2048x39.lib", typical = "build/lib/fakeram7_2048x39.lib", fast = "build/lib/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "sme_partition"
lef = "build/sme_partition/abstract/sme_partition.lef"
lib = { slow = "build/sme_partition/abstract/sme_partition_SS.lib", typical = "build/sme_partition/abstract/sme_partition_TT.lib", fast = "build/sme_partition/abstract/sme_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; functional mode holds scan_en and test_mode low"

# Scan ports in functional mode, and functional ports while the chains shift.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fabric_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Mutation runs

[[mutants.keep]]
module = "sme_core_regs"
reason = "Yosys writes the word merge of buffer_next as a 32-bit select with a negative base (wdata_q[-32w +: 256]), which Verilator reads as all zeros for every word but 0, so rule and node writes store zeros"

[[mutants.keep]]
module = "sme_reset_sync"
reason = "a lost-reset mutant puts the second flop's asynchronous clear behind an OR with its select, and Verilator then clears that flop only at the next clock edge, so s_axis_tready stays high one cycle into a core reset"
