# the kit's whole DRC deck with its extra rules and density rules, on the
# layout of the whole run, in a run of its own (make decks)
include = ["signoff/rcp_common.toml"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[decks]
extra_rules = true
density = true
