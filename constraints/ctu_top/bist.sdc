# The top holds no memories. BIST differs from functional use only inside the
# partitions, whose timing views carry it.
source [file join [file dirname [info script]] func.sdc]
