{
  "top": "jute_rsg",
  "files": [
    "rtl/bin_reader.sv",
    "rtl/butterfly.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/dft_engine.sv",
    "rtl/fill_writer.sv",
    "rtl/gold_generator.sv",
    "rtl/gold_jump.sv",
    "rtl/jute_rsg.sv",
    "rtl/multiplier_lane.sv",
    "rtl/packet_unit.sv",
    "rtl/pair_address.sv",
    "rtl/pair_rank.sv",
    "rtl/request_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/sequence_source.sv",
    "rtl/shaper_output.sv",
    "rtl/sram_256x64.sv",
    "rtl/stage_planner.sv",
    "rtl/stage_round.sv",
    "rtl/table_rom.sv",
    "rtl/twiddle_fetch.sv",
    "rtl/twiddle_store.sv",
    "rtl/twiddle_unfold.sv",
    "rtl/word_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jute_rsg_tb",
    "files": [
      "tests/jute_rsg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=sweep",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=binding",
      "+test=format",
      "+test=reset",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jute_rsg_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jute_rsg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pilot_cycles_1620",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}