{
  "top": "dfs_detector",
  "files": [
    "rtl/apb_regs.v",
    "rtl/bin_detect.v",
    "rtl/burst_vote.v",
    "rtl/clock_gate.v",
    "rtl/core_regs.v",
    "rtl/fft128.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_rotate_w8.v",
    "rtl/fft_stage_flop.v",
    "rtl/fft_stage_sram32.v",
    "rtl/fft_stage_sram64.v",
    "rtl/fft_twiddle.v",
    "rtl/fit_adder.v",
    "rtl/frame_scheduler.v",
    "rtl/overlap_buffer.v",
    "rtl/pulse_log.v",
    "rtl/reset_sync.v",
    "rtl/slope_fit.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_1r1w_128x64.v",
    "rtl/sram_1r1w_32x46.v",
    "rtl/sram_1r1w_64x64.v",
    "rtl/sync_2ff.v",
    "rtl/timebase.v",
    "rtl/track_bank.v",
    "rtl/track_merge.v",
    "rtl/track_queue.v",
    "rtl/track_sum_pass.v",
    "rtl/twiddle_rom_128.v",
    "rtl/twiddle_rom_32.v",
    "rtl/vote_stream.v",
    "rtl/window.v",
    "rtl/window_rom.v",
    "rtl/dfs_detector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfs_detector_tb",
    "files": [
      "tb/dfs_detector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracks +case=tracks16",
      "+test=jitter",
      "+test=collide",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=floor",
      "+test=votes",
      "+test=twiddle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_period_cycles",
    "claimed": 320
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
