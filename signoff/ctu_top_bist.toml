# The top with its power and drop taken in BIST, where every macro of every
# partition is accessed each cycle. Only the power and ir groups are run from
# this file.
include = ["signoff/ctu_top.toml"]

[power]
mode = "bist"
workload = "test=bist"
