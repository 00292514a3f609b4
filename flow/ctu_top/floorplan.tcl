# SCAN FLOPS
source [file dirname [info script]]/../scan_swap.tcl
