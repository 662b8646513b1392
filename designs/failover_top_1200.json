{
  "top": "failover_top",
  "files": [
    "rtl/failover_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/ecc_decode.sv",
    "rtl/pipe_liveness.sv",
    "rtl/pipe_table.sv",
    "rtl/pipe_maint_buffer.sv",
    "rtl/failover_pipe.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_slave.sv",
    "rtl/east_strip.sv",
    "rtl/ecc_encode.sv",
    "rtl/failover_top.sv",
    "rtl/master_liveness.sv",
    "rtl/north_block.sv",
    "rtl/reset_distribution.sv",
    "rtl/reset_handshake.sv",
    "rtl/reset_sync.sv",
    "rtl/restore_path.sv",
    "rtl/saturating_counter.sv",
    "rtl/south_strip.sv",
    "rtl/spine_row.sv",
    "rtl/status_registers.sv",
    "rtl/sync_2ff.sv",
    "rtl/walker.sv",
    "rtl/west_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "failover_tb",
    "files": [
      "tb/failover_tb_pkg.sv",
      "tb/failover_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=virus_workload",
      "+test=model_table",
      "+test=model_events",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=walker",
      "+test=liveness_reads",
      "+test=uncorrectable_status",
      "+test=ready_gate",
      "+test=one_edge_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/failover_model.py",
  "macros": [
    "failover_pipe",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/floorplan.tcl",
    "sdc": [
      "constraints/failover_top_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 7.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
