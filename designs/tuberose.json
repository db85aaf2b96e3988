{
  "top": "tuberose",
  "files": [
    "rtl/tuberose_pkg.sv",
    "rtl/adc_handover.sv",
    "rtl/adc_receiver.sv",
    "rtl/angle_solver.sv",
    "rtl/channel_group.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/coefficient_bank.sv",
    "rtl/group_control.sv",
    "rtl/halfband_chain.sv",
    "rtl/history_ring.sv",
    "rtl/host_fifo_read.sv",
    "rtl/host_receiver.sv",
    "rtl/instant_sequencer.sv",
    "rtl/mac_control.sv",
    "rtl/mac_lane.sv",
    "rtl/output_link.sv",
    "rtl/packet_decoder.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_timer.sv",
    "rtl/solver_divider.sv",
    "rtl/solver_multiplier.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tach_timestamp.sv",
    "rtl/tuberose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CORE_CLK",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ADC_DCLK",
      "period_ns": 38.147,
      "target_ns": 38.147
    },
    {
      "port": "HOST_CLK",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "SCAN_CLK",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "RESET_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tuberose_tb",
    "files": [
      "tb/tuberose_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_adc",
      "+test=config_busy",
      "+test=phase63",
      "+test=slow_brake",
      "+test=queue_full",
      "+test=settle_s2",
      "+test=scan_capture",
      "+test=late_step",
      "+test=residue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "channel_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tuberose/config.mk",
    "sdc": [
      "constraints/tuberose_func.sdc",
      "constraints/tuberose_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_instant",
    "claimed": 264
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
