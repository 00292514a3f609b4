{
  "top": "ctu_top",
  "files": [
    "rtl/ctu_pkg.sv",
    "rtl/ctu_part_pkg.sv",
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_sram.sv",
    "rtl/ctu_bist_collar.sv",
    "rtl/ctu_sync.sv",
    "rtl/ctu_async_fifo.sv",
    "rtl/ctu_ring_node.sv",
    "rtl/ctu_bist.sv",
    "rtl/ctu_part_regs.sv",
    "rtl/ctu_in_queue.sv",
    "rtl/ctu_admit.sv",
    "rtl/ctu_lookup.sv",
    "rtl/ctu_seq_check.sv",
    "rtl/ctu_window.sv",
    "rtl/ctu_park_store.sv",
    "rtl/ctu_part_ctrl.sv",
    "rtl/ctu_part.sv",
    "rtl/ctu_clock_mux.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_top_regs.sv",
    "rtl/ctu_hash.sv",
    "rtl/ctu_round_robin.sv",
    "rtl/ctu_spine_lane.sv",
    "rtl/ctu_ingress.sv",
    "rtl/ctu_spine_arbiter.sv",
    "rtl/ctu_merge_queue.sv",
    "rtl/ctu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctu_top_tb",
    "files": [
      "tb/ctu_ref_pkg.sv",
      "tb/ctu_ring_master.sv",
      "tb/ctu_tb_traffic.sv",
      "tb/ctu_tb_clocks.sv",
      "tb/ctu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=even",
      "+test=directed",
      "+test=random +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_window",
      "+test=bist_flush",
      "+test=bist +stuck_path=*g_part[5]*u_park_ram1* +stuck_bit=9",
      "+test=bist +stuck_path=*g_part[2]*u_bitmap_ram3* +stuck_bit=40 +stuck_value=1 +stuck_addr=77"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctu_ref_pkg.sv",
  "macros": [
    "ctu_part",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctu_top/config.mk",
    "sdc": [
      "constraints/ctu_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
