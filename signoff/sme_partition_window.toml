include = "signoff/sme_partition_base.toml"
name = "sme_partition_window_p$phase"

[vars]
phase = "0"

[[mode]]
name = "window"
sdc = ["constraints/sme_partition/window.sdc"]
vars = { phase = "$phase" }

[power]
mode = "window"
workload = "+test=shift +phase=$phase"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
