{
  "top": "rsu",
  "files": [
    "rtl/rsu_clock_gate.sv",
    "rtl/rsu_sync.sv",
    "rtl/rsu_reset_sync.sv",
    "rtl/rsu_cell_index.sv",
    "rtl/rsu_hash.sv",
    "rtl/rsu_key_lane.sv",
    "rtl/rsu_input.sv",
    "rtl/rsu_ring_node.sv",
    "rtl/rsu_ring_core.sv",
    "rtl/rsu_ring.sv",
    "rtl/rsu_fifo.sv",
    "rtl/rsu_macro_clock_gate.sv",
    "rtl/rsu_sram.sv",
    "rtl/rsu_bank.sv",
    "rtl/rsu_drain.sv",
    "rtl/rsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "rsu_tb",
    "files": [
      "tb/rsu_tb_pkg.sv",
      "tb/rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/key_vectors.txt",
      "tests/cases/hash_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=fp_special +seed=3",
      "+test=split_types +seed=4",
      "+test=claim_race +seed=5",
      "+test=flush +seed=6",
      "+test=ring +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_both +seed=10",
      "+test=backpressure +seed=11",
      "+test=split_types +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
