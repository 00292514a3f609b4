# The top with its power and drop taken in BIST, where every macro of every
# partition is accessed each cycle. Only the power and ir groups are run from
# this file.
include = ["signoff/ctu_top.toml"]

[power]
mode = "bist"
workload = "test=bist"
# Each partition draws its own BIST-mode power, from the partition's run of
# signoff/ctu_part_bist.toml (power and ir groups): 47.81 mW.
macro_mw.ctu_part = 47.81
