include = "signoff/sme_partition.limits.toml"
design = "designs/sme_partition.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; functional mode holds scan_en and test_mode low"
