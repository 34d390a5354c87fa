{
  "top": "havant_sltx",
  "files": [
    "rtl/ahb_bridge.sv",
    "rtl/cb_request.sv",
    "rtl/clock_gate.sv",
    "rtl/congestion_limiter.sv",
    "rtl/crc_parallel.sv",
    "rtl/crc_rewind.sv",
    "rtl/csr.sv",
    "rtl/gold_offset.sv",
    "rtl/gold_sequence.sv",
    "rtl/ldpc_encoder.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_schedule_rom.sv",
    "rtl/limiter_cache.sv",
    "rtl/limiter_desc_path.sv",
    "rtl/limiter_slot_path.sv",
    "rtl/power_log_rom.sv",
    "rtl/qam_mapper.sv",
    "rtl/rate_match_extract.sv",
    "rtl/rate_match_fetch.sv",
    "rtl/rate_match_reader.sv",
    "rtl/rate_match_setup.sv",
    "rtl/rate_matcher.sv",
    "rtl/re_fetch.sv",
    "rtl/re_map.sv",
    "rtl/re_output.sv",
    "rtl/replay_store.sv",
    "rtl/reset_sync.sv",
    "rtl/sci_ingress.sv",
    "rtl/sci_stream.sv",
    "rtl/seq_divider.sv",
    "rtl/seq_mac.sv",
    "rtl/sl_fifo.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/symbol_builder.sv",
    "rtl/sync_2ff.sv",
    "rtl/tb_ingress.sv",
    "rtl/tb_planner.sv",
    "rtl/havant_sltx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "havant_sltx_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/stream_check.sv",
      "tb/havant_sltx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=basic",
      "+case=coding",
      "+case=wide",
      "+case=limits",
      "+case=tags +test=cbr_reads",
      "+case=reset",
      "+case=reset +stall=1 +seed=4",
      "+case=coding +stall=1 +seed=2",
      "+case=limits +stall=1 +seed=5",
      "+case=partial +test=ahb_reset +seed=3",
      "+case=workload",
      "+case=wide +ready_one_in=6 +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
