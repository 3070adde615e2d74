{
  "top": "echo_canceller",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sine_table.sv",
    "rtl/carrier_mixer.sv",
    "rtl/halfband_stage.sv",
    "rtl/carrier_decimator.sv",
    "rtl/channel_coefficients.sv",
    "rtl/channel_filter.sv",
    "rtl/carrier_registers.sv",
    "rtl/lane_multiplier.sv",
    "rtl/canceller_lane.sv",
    "rtl/reciprocal_table.sv",
    "rtl/reference_buffer.sv",
    "rtl/canceller_core.sv",
    "rtl/carrier_canceller.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x48.sv",
    "rtl/converter_input.sv",
    "rtl/slot_timer.sv",
    "rtl/top_registers.sv",
    "rtl/ring_node.sv",
    "rtl/register_bridge.sv",
    "rtl/sample_fifo.sv",
    "rtl/framer_interleave.sv",
    "rtl/search_sequencer.sv",
    "rtl/sample_capture.sv",
    "rtl/pilot_delay_line.sv",
    "rtl/peak_tracker.sv",
    "rtl/delay_tracker.sv",
    "rtl/correlator.sv",
    "rtl/delay_estimator.sv",
    "rtl/echo_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_canceller_tb",
    "files": [
      "tb/framer_model.sv",
      "tb/ring_host.sv",
      "tb/echo_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=delay_step +seed=2 +also=close_steps",
      "+test=estimator +seed=3 +also=loop_limit",
      "+test=weak_peak +seed=4 +also=full_scale_tone",
      "+test=converter_errors +seed=5 +also=realign_pause",
      "+test=clamp_direct +seed=6 +also=adjacent_carrier",
      "+test=resets +seed=7 +also=candidate_replace",
      "+test=ring +seed=8 +also=realign_resets",
      "+test=reset_crossing +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +also=block_saturation",
      "+test=framer_pacing +seed=10 +also=realign_cycles",
      "+test=estimator_move +seed=11 +also=delay_walk",
      "+test=controls +seed=12 +also=block_sums"
    ],
    "defines": {}
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "carrier_canceller"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/echo_canceller.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
