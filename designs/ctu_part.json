{
  "top": "ctu_part",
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
    "rtl/ctu_part.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ctu_part_tb",
    "files": [
      "tb/ctu_ref_pkg.sv",
      "tb/ctu_ring_master.sv",
      "tb/ctu_tb_clocks.sv",
      "tb/ctu_tb_traffic.sv",
      "tb/ctu_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=window",
      "+test=credits",
      "+test=table",
      "+test=ring",
      "+test=resets",
      "+test=bist",
      "+test=bist +stuck_path=*u_state_ram2* +stuck_bit=77 +stuck_value=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctu_part/config.mk",
    "sdc": [
      "constraints/ctu_part/flow.sdc"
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
