{
  "top": "kolwezi_dpd",
  "files": [
    "rtl/adapt.sv",
    "rtl/adapt_basis.sv",
    "rtl/adapt_block_shift.sv",
    "rtl/adapt_coefficient_update.sv",
    "rtl/adapt_complex_multiplier.sv",
    "rtl/adapt_fft_datapath.sv",
    "rtl/adapt_multiplier.sv",
    "rtl/adapt_sequencer.sv",
    "rtl/adapt_twiddle_rom.sv",
    "rtl/adapt_window.sv",
    "rtl/ahb_bridge_core.sv",
    "rtl/ahb_slave.sv",
    "rtl/capture.sv",
    "rtl/capture_window.sv",
    "rtl/cfr_allocator.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_multiplier.sv",
    "rtl/cfr_peak_detector.sv",
    "rtl/cfr_peak_scaler.sv",
    "rtl/cfr_pulse_generator.sv",
    "rtl/cfr_registers.sv",
    "rtl/cfr_rsqrt_table.sv",
    "rtl/cfr_stage.sv",
    "rtl/cfr_subtractor.sv",
    "rtl/clock_gate.sv",
    "rtl/control_regs.sv",
    "rtl/dpd.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_basis_multiplier.sv",
    "rtl/dpd_coefficients.sv",
    "rtl/dpd_multiplier.sv",
    "rtl/dpd_tap.sv",
    "rtl/input_stage.sv",
    "rtl/kolwezi_dpd.sv",
    "rtl/output_stage.sv",
    "rtl/pulse_store.sv",
    "rtl/register_bus.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kolwezi_dpd_tb",
    "files": [
      "tb/kolwezi_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=registers",
      "+test=windows",
      "+test=phase",
      "+test=peaks",
      "+test=bypass",
      "+test=converge",
      "+test=conflicts",
      "+test=update"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kolwezi.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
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
