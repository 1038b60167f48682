{
  "top": "h2r_span",
  "files": [
    "rtl/lib/clock_gate.sv",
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
    "rtl/span/h2r_span.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6296,
      "target_ns": 8.6296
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
      "rtl/lib/clock_mux.sv",
      "rtl/top/soft_reset.sv",
      "rtl/top/clk_rst.sv",
      "rtl/top/tx_timer.sv",
      "rtl/top/adc_rx.sv",
      "rtl/top/dac_tx.sv",
      "rtl/top/ring_if.sv",
      "rtl/top/chip_regs.sv",
      "rtl/top/pad_ring.sv",
      "rtl/top/h2r_top.sv",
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
    "instance": "dut.u_span_a",
    "plusargs": [
      "+test=workload",
      "+test=data",
      "+test=bist +then=echo_lms",
      "+test=taps",
      "+test=reset_span +then=rails",
      "+test=disable +then=echo_gap",
      "+test=offset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/h2r/span.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/h2r_span/config.mk",
    "sdc": [
      "constraints/h2r_span/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_echo_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
