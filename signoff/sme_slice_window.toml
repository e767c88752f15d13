# Each partition draws the power of its own run of the same window, which
# make windows copies from that run's report into the second file.
include = ["signoff/sme_slice_base.toml", "build/windows/sme_partition_p$phase.power.toml"]
name = "sme_slice_window_p$phase"

[vars]
phase = "0"

[[mode]]
name = "window"
sdc = ["constraints/sme_slice/window.sdc"]
vars = { phase = "$phase" }

[power]
mode = "window"
workload = "+test=shift +phase=$phase"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
