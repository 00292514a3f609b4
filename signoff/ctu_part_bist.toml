# The partition with its power and drop taken in BIST, where every macro is
# accessed each cycle. Only the power and ir groups are run from this file.
include = ["signoff/ctu_part.toml"]

[power]
mode = "bist"
workload = "test=bist"
