{
  "top": "lzd_top",
  "files": [
    "rtl/common/lzd_pkg.sv",
    "rtl/common/lzd_clock_gate.sv",
    "rtl/common/lzd_reset_sync.sv",
    "rtl/common/lzd_sram_256x128.sv",
    "rtl/common/lzd_sram_256x256.sv",
    "rtl/common/lzd_sram_256x32.sv",
    "rtl/common/lzd_sram_64x256.sv",
    "rtl/common/lzd_sync.sv",
    "rtl/slice/lzd_bit_reader.sv",
    "rtl/slice/lzd_copy_engine.sv",
    "rtl/slice/lzd_decode.sv",
    "rtl/slice/lzd_fetch_requester.sv",
    "rtl/slice/lzd_history.sv",
    "rtl/slice/lzd_huffman_decoder.sv",
    "rtl/slice/lzd_literal_fifo.sv",
    "rtl/slice/lzd_literal_unit.sv",
    "rtl/slice/lzd_segment_builder.sv",
    "rtl/slice/lzd_slice.sv",
    "rtl/slice/lzd_slice_control.sv",
    "rtl/slice/lzd_stream_fetch.sv",
    "rtl/slice/lzd_table_builder.sv",
    "rtl/slice/lzd_tans_decoder.sv",
    "rtl/slice/lzd_token_sequencer.sv",
    "rtl/top/lzd_async_fifo_read.sv",
    "rtl/top/lzd_async_fifo_write.sv",
    "rtl/top/lzd_axi_out_reg.sv",
    "rtl/top/lzd_completion.sv",
    "rtl/top/lzd_data_reg.sv",
    "rtl/top/lzd_dispatcher.sv",
    "rtl/top/lzd_fifo.sv",
    "rtl/top/lzd_irq.sv",
    "rtl/top/lzd_read_engine.sv",
    "rtl/top/lzd_reg_file.sv",
    "rtl/top/lzd_round_robin.sv",
    "rtl/top/lzd_slice_link.sv",
    "rtl/top/lzd_top.sv",
    "rtl/top/lzd_write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lzd_tb",
    "files": [
      "tb/lzd_axi_memory.sv",
      "tb/lzd_irq_monitor.sv",
      "tb/lzd_reg_driver.sv",
      "tb/lzd_reset_monitor.sv",
      "tb/lzd_scoreboard.sv",
      "tb/lzd_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed_r1_short_tokens",
      "+test=directed_r2_match_only",
      "+test=r3_boundaries",
      "+test=errors",
      "+test=r8_latency",
      "+test=reset_cfg",
      "+test=reset_core",
      "+test=reset_min",
      "+test=completion_order",
      "+test=stored_and_small",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzd/decoder.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "lzd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/lzd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
