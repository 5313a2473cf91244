# the kit's whole DRC deck with its extra rules and density rules, on the
# layout of the whole run, in a run of its own (make decks)
include = ["signoff/rcp_common.toml"]

[power]
mode = "func"
workload = "test=workload"

[decks]
extra_rules = true
density = true
