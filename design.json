{
  "top": "batis_duc",
  "files": [
    "rtl/duc_tables_pkg.sv",
    "rtl/fifo_handshake.sv",
    "rtl/sync_2ff.sv",
    "rtl/async_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/thru_pipe.sv",
    "rtl/carrier_ingress.sv",
    "rtl/multiply_accumulate.sv",
    "rtl/channel_filter.sv",
    "rtl/interp3.sv",
    "rtl/mixer_gain.sv",
    "rtl/nco.sv",
    "rtl/carrier_path.sv",
    "rtl/combiner.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_stage.sv",
    "rtl/fft_memory_stage.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft_eighth_twiddle.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft512.sv",
    "rtl/window_multiplier.sv",
    "rtl/power_accumulator.sv",
    "rtl/band_integrator.sv",
    "rtl/welch.sv",
    "rtl/loop_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/regfile.sv",
    "rtl/batis_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "lane0_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane1_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane2_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane3_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batis_duc_tb",
    "files": [
      "tb/batis_duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_lanes",
      "+test=ring",
      "+test=window",
      "+test=loop",
      "+test=dac_stall",
      "+test=lane_errors",
      "+test=test_mode",
      "+test=setting_changes",
      "+test=reset_average +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/batis_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "models/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
