include = "signoff/sme_partition.limits.toml"
design = "designs/sme_partition.json"

[files]
synth = "build/sme_partition/1_synth.v"
def = "build/sme_partition/8_final.def"
gds = "build/sme_partition/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sme_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_partition/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]
lib = { slow = "build/lib/fakeram7_64x256.lib", typical = "build/lib/fakeram7_64x256.lib", fast = "build/lib/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; functional mode holds scan_en and test_mode low"

# Port budgets of the partition, which holds them at all four of its places.
[[timing.port]]
name = "rst_west_n"
modes = ["func"]
input_ns = [0.025, 0.465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "feed_west_*"
modes = ["func"]
input_ns = [0.025, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pause_west*"
modes = ["func"]
input_ns = [0.025, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_west_*"
modes = ["func"]
input_ns = [0.025, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_west"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_west_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_west_*"
modes = ["func"]
output_ns = [-0.025, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_east"
modes = ["func"]
input_ns = [0.025, 0.045]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_east_*"
modes = ["func"]
input_ns = [0.025, 0.045]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_east_*"
modes = ["func"]
input_ns = [0.025, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_east_n"
modes = ["func"]
output_ns = [0.0, 0.015]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "feed_east_*"
modes = ["func"]
output_ns = [0.0, 0.015]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pause_east*"
modes = ["func"]
output_ns = [0.0, 0.015]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_east_*"
modes = ["func"]
output_ns = [-0.025, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
name = "rst_west_n"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "feed_west_*"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pause_west*"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_west_*"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_east"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_east_*"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_east_*"
modes = ["shift"]
input_ns = [0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_west"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_west_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_west_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_east_n"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "feed_east_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pause_east*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_east_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
