{
  "top": "grenadier",
  "files": [
    "rtl/axil_regs.v",
    "rtl/block_records.v",
    "rtl/chain_control.v",
    "rtl/clock_gate.v",
    "rtl/core_status.v",
    "rtl/lane_aligner.v",
    "rtl/cdc_sync.v",
    "rtl/lane_fifo.v",
    "rtl/reset_sync.v",
    "rtl/lane_receiver.v",
    "rtl/ram_sp256x64.v",
    "rtl/replay_reader.v",
    "rtl/replay_start_queue.v",
    "rtl/replay_writer.v",
    "rtl/replay_buffer.v",
    "rtl/front_end.v",
    "rtl/bin_mask.v",
    "rtl/prefix_adder.v",
    "rtl/ram_tp128x64.v",
    "rtl/ram_tp64x64.v",
    "rtl/sdf_butterfly.v",
    "rtl/booth_encoder.v",
    "rtl/carry_save_adder.v",
    "rtl/product_sum.v",
    "rtl/twiddle_rom.v",
    "rtl/twiddle_rotator.v",
    "rtl/fft_pipeline.v",
    "rtl/ifft_pipeline.v",
    "rtl/position_counter.v",
    "rtl/carry_save_level.v",
    "rtl/square_scale_subtract.v",
    "rtl/stage_window.v",
    "rtl/grenadier_stage.v",
    "rtl/output_stream.v",
    "rtl/grenadier.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "lane0_strobe",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "lane1_strobe",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "lane2_strobe",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grenadier_tb",
    "files": [
      "tb/grenadier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=tests/cases/two_stage",
      "+test=idle +cases=tests/cases/two_stage",
      "+test=spacing +cases=tests/cases/two_stage",
      "+test=sweep +cases=tests/cases/two_stage",
      "+test=skew +cases=tests/cases/two_stage",
      "+test=stall +cases=tests/cases/two_stage",
      "+test=strobe_stop +cases=tests/cases/two_stage",
      "+test=reset_core +cases=tests/cases/two_stage",
      "+test=reset_ctrl +cases=tests/cases/two_stage",
      "+test=regwrite +cases=tests/cases/two_stage",
      "+test=errors +cases=tests/cases/two_stage",
      "+test=jitter +cases=tests/cases/two_stage"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/grenadier_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "grenadier_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/two_stage/config.mk",
    "sdc": [
      "constraints/grenadier.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "GRENADIER_STAGES": 2
  }
}
