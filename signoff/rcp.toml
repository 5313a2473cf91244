include = ["signoff/rcp_common.toml"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The kit's extra rules take over 40 GB beside the other checks of the
# whole run, which then no longer fits in 48 GB. They run on the same
# layout in a deck run of their own (signoff/rcp_decks.toml, make decks).
[decks]
extra_rules = false
