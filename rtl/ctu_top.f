rtl/ctu_pkg.sv
rtl/ctu_part_pkg.sv
rtl/ctu_clock_gate.sv
rtl/ctu_sram.sv
rtl/ctu_bist_collar.sv
rtl/ctu_sync.sv
rtl/ctu_async_fifo.sv
rtl/ctu_ring_node.sv
rtl/ctu_bist.sv
rtl/ctu_part_regs.sv
rtl/ctu_in_queue.sv
rtl/ctu_admit.sv
rtl/ctu_lookup.sv
rtl/ctu_seq_check.sv
rtl/ctu_window.sv
rtl/ctu_park_store.sv
rtl/ctu_part_ctrl.sv
rtl/ctu_part.sv
rtl/ctu_clock_mux.sv
rtl/ctu_reset_sync.sv
rtl/ctu_top_regs.sv
rtl/ctu_hash.sv
rtl/ctu_round_robin.sv
rtl/ctu_spine_lane.sv
rtl/ctu_ingress.sv
rtl/ctu_spine_arbiter.sv
rtl/ctu_merge_queue.sv
rtl/ctu_top.sv
