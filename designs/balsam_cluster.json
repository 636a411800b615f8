{
  "top": "balsam_cluster",
  "files": [
    "rtl/common/bit_sync.v",
    "rtl/common/cb_sram.v",
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/skid_buffer.v",
    "rtl/common/sync_fifo.v",
    "rtl/common/tbl_sram.v"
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
    "files": [],
    "inc": [],
    "data": [
      "build/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/balsam_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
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
