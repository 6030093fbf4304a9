{
  "top": "pfe_top",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/lib/pfe_clock_gate.sv",
    "rtl/lib/pfe_ram_256x64.sv",
    "rtl/lib/pfe_ram_64x256.sv",
    "rtl/lib/pfe_regfile_128x64.sv",
    "rtl/lib/pfe_reset_sync.sv",
    "rtl/lib/pfe_revision.sv",
    "rtl/lib/pfe_sync2.sv",
    "rtl/slice/pfe_slice.sv",
    "rtl/slice/pfe_slice_ack_merger.sv",
    "rtl/slice/pfe_slice_allocator.sv",
    "rtl/slice/pfe_slice_bist.sv",
    "rtl/slice/pfe_slice_command_queue.sv",
    "rtl/slice/pfe_slice_expander.sv",
    "rtl/slice/pfe_slice_groups.sv",
    "rtl/slice/pfe_slice_issue_queue.sv",
    "rtl/slice/pfe_slice_picker.sv",
    "rtl/slice/pfe_slice_priority.sv",
    "rtl/slice/pfe_slice_quiet_timer.sv",
    "rtl/slice/pfe_slice_range_count.sv",
    "rtl/slice/pfe_slice_retire.sv",
    "rtl/slice/pfe_slice_rotating_picker.sv",
    "rtl/top/pfe_top.sv",
    "rtl/top/pfe_top_bist.sv",
    "rtl/top/pfe_top_broadcast.sv",
    "rtl/top/pfe_top_counters.sv",
    "rtl/top/pfe_top_crossing.sv",
    "rtl/top/pfe_top_drain.sv",
    "rtl/top/pfe_top_intake.sv",
    "rtl/top/pfe_top_march.sv",
    "rtl/top/pfe_top_records.sv",
    "rtl/top/pfe_top_ring.sv",
    "rtl/top/pfe_top_tap.sv",
    "rtl/top/pfe_top_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_tb_ring.sv",
      "tb/pfe_tb_tap.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall",
      "+test=ranges",
      "+test=errors",
      "+test=wrap",
      "+test=core_reset",
      "+test=ring",
      "+test=tap_bist",
      "+test=bist_fault +ram_fault=_ram.u_macro",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "pfe_slice",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfe_top/config.mk",
    "sdc": [
      "constraints/pfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flush_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
