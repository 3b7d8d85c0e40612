{
  "top": "cfr",
  "files": [
    "rtl/cfr.sv",
    "rtl/cfr_cancel.sv",
    "rtl/cfr_class_store.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_config_sync.sv",
    "rtl/cfr_egress.sv",
    "rtl/cfr_excess.sv",
    "rtl/cfr_excess_rom.sv",
    "rtl/cfr_grid_buffer.sv",
    "rtl/cfr_ifft.sv",
    "rtl/cfr_ifft_counter.sv",
    "rtl/cfr_ifft_delay.sv",
    "rtl/cfr_ifft_pair.sv",
    "rtl/cfr_ifft_ram_delay.sv",
    "rtl/cfr_ifft_rotator.sv",
    "rtl/cfr_ifft_stage.sv",
    "rtl/cfr_ingress.sv",
    "rtl/cfr_peak_finder.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_ring_node.sv",
    "rtl/cfr_sequencer.sv",
    "rtl/cfr_sram_256x128.sv",
    "rtl/cfr_sram_256x256.sv",
    "rtl/cfr_sram_256x64.sv",
    "rtl/cfr_sram_rf128x64.sv",
    "rtl/cfr_sram_rf64x64.sv",
    "rtl/cfr_strobe.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_tone_gen.sv",
    "rtl/cfr_tone_sum.sv",
    "rtl/cfr_twiddle_rom.sv",
    "rtl/cfr_twiddle_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=thresholds",
      "+test=classes",
      "+test=saturate",
      "+test=longshort",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commit",
      "+test=ties",
      "+test=powerup",
      "+test=activation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/cfr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
