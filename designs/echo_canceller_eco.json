{
  "top": "echo_canceller",
  "files": [
    "build/eco/sources/rtl/clock_gate.sv",
    "build/eco/sources/rtl/reset_synchronizer.sv",
    "build/eco/sources/rtl/sram_512x32.sv",
    "build/eco/sources/rtl/sine_table.sv",
    "build/eco/sources/rtl/carrier_mixer.sv",
    "build/eco/sources/rtl/halfband_stage.sv",
    "build/eco/sources/rtl/carrier_decimator.sv",
    "build/eco/sources/rtl/channel_coefficients.sv",
    "build/eco/sources/rtl/channel_filter.sv",
    "build/eco/sources/rtl/carrier_registers.sv",
    "build/eco/sources/rtl/lane_multiplier.sv",
    "build/eco/sources/rtl/canceller_lane.sv",
    "build/eco/sources/rtl/reciprocal_table.sv",
    "build/eco/sources/rtl/reference_buffer.sv",
    "build/eco/sources/rtl/canceller_core.sv",
    "build/eco/sources/rtl/carrier_canceller.sv",
    "build/eco/sources/rtl/synchronizer.sv",
    "build/eco/sources/rtl/sram_256x48.sv",
    "build/eco/sources/rtl/converter_input.sv",
    "build/eco/sources/rtl/slot_timer.sv",
    "build/eco/sources/rtl/top_registers.sv",
    "build/eco/sources/rtl/ring_node.sv",
    "build/eco/sources/rtl/register_bridge.sv",
    "build/eco/sources/rtl/sample_fifo.sv",
    "build/eco/sources/rtl/framer_interleave.sv",
    "build/eco/sources/rtl/search_sequencer.sv",
    "build/eco/sources/rtl/sample_capture.sv",
    "build/eco/sources/rtl/pilot_delay_line.sv",
    "build/eco/sources/rtl/peak_tracker.sv",
    "build/eco/sources/rtl/delay_tracker.sv",
    "build/eco/sources/rtl/correlator.sv",
    "build/eco/sources/rtl/delay_estimator.sv",
    "build/eco/sources/rtl/echo_canceller.sv"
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
      "build/eco/sources/tb/framer_model.sv",
      "build/eco/sources/tb/ring_host.sv",
      "build/eco/sources/tb/echo_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/sources/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco/sources/tests/cases",
      "+test=delay_step +seed=2 +cases=build/eco/sources/tests/cases",
      "+test=estimator +seed=3 +also=loop_limit +cases=build/eco/sources/tests/cases",
      "+test=weak_peak +seed=4 +also=full_scale_tone +cases=build/eco/sources/tests/cases",
      "+test=converter_errors +seed=5 +also=realign_pause +cases=build/eco/sources/tests/cases",
      "+test=clamp_direct +seed=6 +also=adjacent_carrier +cases=build/eco/sources/tests/cases",
      "+test=resets +seed=7 +cases=build/eco/sources/tests/cases",
      "+test=ring +seed=8 +also=realign_resets +cases=build/eco/sources/tests/cases",
      "+test=reset_crossing +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +cases=build/eco/sources/tests/cases",
      "+test=framer_pacing +seed=10 +also=realign_cycles +cases=build/eco/sources/tests/cases",
      "+test=estimator_move +seed=11 +cases=build/eco/sources/tests/cases",
      "+test=controls +seed=12 +cases=build/eco/sources/tests/cases"
    ],
    "defines": {}
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/sources/model/top.py",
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
