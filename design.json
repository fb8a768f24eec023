{
  "top": "faience_rro",
  "files": [
    "rtl/rro_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32_rw.sv",
    "rtl/sram_512x32_write_read.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/rx_fifo.sv",
    "rtl/crc8.sv",
    "rtl/crc32.sv",
    "rtl/mpdu_parser.sv",
    "rtl/staging_buffer.sv",
    "rtl/amsdu_splitter.sv",
    "rtl/update_queue.sv",
    "rtl/defrag.sv",
    "rtl/reorder_engine.sv",
    "rtl/descriptor_store.sv",
    "rtl/release_sequencer.sv",
    "rtl/reorder_core.sv",
    "rtl/counters.sv",
    "rtl/regs_lite.sv",
    "rtl/regs_core.sv",
    "rtl/regs.sv",
    "rtl/faience_rro.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "lite_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "rx_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faience_rro_tb",
    "files": [
      "tb/faience_rro_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=backpressure",
      "+test=bank",
      "+test=bar_latency",
      "+test=counters",
      "+test=defrag",
      "+test=errors",
      "+test=random_mix",
      "+test=reset_crossings",
      "+test=resets +verilator+rand+reset+2",
      "+test=teardown",
      "+test=window",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rro_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
