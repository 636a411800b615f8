{
  "top": "balsam_part",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/balsam_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/balsam_part/config.mk",
    "sdc": [
      "constraints/balsam_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_encode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
