{
  "top": "giewont_mtb",
  "files": [
    "rtl/giewont_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mul_reduce.sv",
    "rtl/tile_regfile.sv",
    "rtl/mds_row.sv",
    "rtl/const_add.sv",
    "rtl/tile_ctrl.sv",
    "rtl/hash_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_ingest.sv",
    "rtl/config_decoder.sv",
    "rtl/job_scheduler.sv",
    "rtl/sequencer.sv",
    "rtl/digest_collector.sv",
    "rtl/broadcast_stage.sv",
    "rtl/node_address.sv",
    "rtl/giewont_mtb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "giewont_mtb_tb",
    "files": [
      "tb/giewont_mtb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 45,
    "plusargs": [
      "+test=errors",
      "+test=reset_transfer",
      "+test=reset_random +seed=3",
      "+test=stream_1",
      "+test=stream_2",
      "+test=stream_4",
      "+test=traffic +seed=7",
      "+test=stream_16",
      "+test=stream_128",
      "+test=mixed_256_4",
      "+test=mixed_128_1",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/giewont_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "hash_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/giewont_mtb/config.mk",
    "sdc": [
      "constraints/giewont_mtb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_permutation",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}