{
  "top": "balsam_cluster",
  "files": [
    "rtl/common/bit_sync.v",
    "rtl/common/cb_sram.v",
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/skid_buffer.v",
    "rtl/common/sync_fifo.v",
    "rtl/common/tbl_sram.v",
    "rtl/part/balsam_part.v",
    "rtl/part/bank_arbiter.v",
    "rtl/part/cb_bank.v",
    "rtl/part/col_packer.v",
    "rtl/part/column_map.v",
    "rtl/part/core_solve.v",
    "rtl/part/ctl_slave.v",
    "rtl/part/dsp_port.v",
    "rtl/part/encoder.v",
    "rtl/part/ft_station.v",
    "rtl/part/rate_matcher.v",
    "rtl/part/ret_port.v",
    "rtl/part/rm_divider.v",
    "rtl/part/rm_fetch.v",
    "rtl/part/rm_out_fifo.v",
    "rtl/part/rm_packer.v",
    "rtl/part/rm_row.v",
    "rtl/part/rm_setup.v",
    "rtl/part/rm_walker.v",
    "rtl/part/sched_seq.v",
    "rtl/part/shift_lane.v",
    "rtl/top/balsam_cluster.v",
    "rtl/top/cluster_regs.v",
    "rtl/top/collector.v",
    "rtl/top/ctl_master.v",
    "rtl/top/dispatcher.v",
    "rtl/top/in_port.v",
    "rtl/top/mapper.v",
    "rtl/top/order_queue.v",
    "rtl/top/out_port.v",
    "rtl/top/output_path.v",
    "rtl/top/param_divider.v",
    "rtl/top/ret_buffer.v",
    "rtl/top/scrambler.v",
    "rtl/top/staging_buffer.v",
    "rtl/top/symbol_gearbox.v",
    "rtl/top/tb_params.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_ctl",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "balsam_tb",
    "files": [
      "tb/balsam_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=errors",
      "+test=limits_blocks",
      "+test=limits_hold",
      "+test=rates",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_read",
      "+test=row_starts",
      "+test=short_packets",
      "+test=single_blocks",
      "+test=table",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/balsam_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "balsam_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/balsam_cluster/config.mk",
    "sdc": [
      "constraints/balsam_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ]
}
