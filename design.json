{
  "top": "puccoon_dsc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/block_walker.sv",
    "rtl/stream_in.sv",
    "rtl/sequencer.sv",
    "rtl/line_buffer.sv",
    "rtl/dw_param.sv",
    "rtl/dw_lane.sv",
    "rtl/reg_file.sv",
    "rtl/pw_array.sv",
    "rtl/pw_weight.sv",
    "rtl/psum_store.sv",
    "rtl/out_param.sv",
    "rtl/requantizer.sv",
    "rtl/out_requant.sv",
    "rtl/stream_out.sv",
    "rtl/puccoon_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "puccoon_dsc_tb",
    "files": [
      "tb/puccoon_dsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=extremes +seed=3",
      "+test=backpressure +seed=4",
      "+test=partial_sums +seed=5",
      "+test=block_cycles +seed=6",
      "+test=config_between +seed=7",
      "+test=illegal_config +seed=8",
      "+test=reset_traffic +seed=9",
      "+test=reset_min +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=narrow +seed=11",
      "+test=output_stall +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puccoon_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
