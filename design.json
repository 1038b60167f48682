{
  "top": "h2r_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_2p.sv",
    "rtl/span/multiply_24x12.sv",
    "rtl/span/booth_multiply.sv",
    "rtl/span/rate_conv.sv",
    "rtl/span/echo_lane.sv",
    "rtl/span/echo_ctrl.sv",
    "rtl/span/tx_encoder.sv",
    "rtl/span/sample_queue.sv",
    "rtl/span/timing_rec.sv",
    "rtl/span/ffe.sv",
    "rtl/span/dfe_slicer.sv",
    "rtl/span/eq_port.sv",
    "rtl/span/viterbi.sv",
    "rtl/span/descrambler.sv",
    "rtl/span/elastic_store.sv",
    "rtl/span/span_ctrl.sv",
    "rtl/span/span_bist.sv",
    "rtl/span/h2r_span.sv",
    "rtl/top/soft_reset.sv",
    "rtl/top/clk_rst.sv",
    "rtl/top/tx_timer.sv",
    "rtl/top/adc_rx.sv",
    "rtl/top/dac_tx.sv",
    "rtl/top/ring_if.sv",
    "rtl/top/chip_regs.sv",
    "rtl/top/pad_ring.sv",
    "rtl/top/h2r_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6296,
      "target_ns": 8.6296
    },
    {
      "port": "clk_conv",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "clk_ring",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "h2r_tb",
    "files": [
      "tb/adc_driver.sv",
      "tb/dac_monitor.sv",
      "tb/echo_path.sv",
      "tb/payload_checker.sv",
      "tb/ring_host.sv",
      "tb/h2r_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=offset",
      "+test=workload",
      "+test=data",
      "+test=idle +then=return_data,history_gap",
      "+test=one_span +then=adc_hold",
      "+test=reset_chip",
      "+test=reset_span +then=rails",
      "+test=reset_adc +then=adc_drop",
      "+test=taps +then=history,gate",
      "+test=bist +then=echo_lms,bist_reset",
      "+test=disable +then=reenable,echo_gap",
      "+test=tail"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/h2r/span.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "h2r_span"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/h2r_top/config.mk",
    "sdc": [
      "constraints/h2r_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_symbols",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
