include = "signoff/sme_partition_base.toml"

# Power over the back-to-back window of the workload only, as the
# specification's functional load asks.
[power]
workload = "+test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
