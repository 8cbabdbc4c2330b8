{
  "top": "twill_fde",
  "files": [
    "rtl/twill_clock_gate.sv",
    "rtl/twill_config_core.sv",
    "rtl/twill_engine.sv",
    "rtl/twill_engine_delay.sv",
    "rtl/twill_engine_sram_delay.sv",
    "rtl/twill_engine_stage.sv",
    "rtl/twill_input_stage.sv",
    "rtl/twill_output_stage.sv",
    "rtl/twill_reset_sync.sv",
    "rtl/twill_ring.sv",
    "rtl/twill_ring_crossing.sv",
    "rtl/twill_ring_node.sv",
    "rtl/twill_ring_registers.sv",
    "rtl/twill_sequencer.sv",
    "rtl/twill_slicer.sv",
    "rtl/twill_sram_1p_256x32.sv",
    "rtl/twill_sram_1p_256x64.sv",
    "rtl/twill_sram_2p_256x32.sv",
    "rtl/twill_synchronizer.sv",
    "rtl/twill_tap_apply.sv",
    "rtl/twill_tap_carry_save.sv",
    "rtl/twill_tap_init.sv",
    "rtl/twill_tap_product_sum.sv",
    "rtl/twill_tap_unit.sv",
    "rtl/twill_tap_update.sv",
    "rtl/twill_twiddle_multiplier.sv",
    "rtl/twill_twiddle_rom.sv",
    "rtl/twill_twiddle_stage.sv",
    "rtl/twill_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "twill_fde_tb",
    "files": [
      "tb/twill_fde_tb_model.sv",
      "tb/twill_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=multipath",
      "+test=ring",
      "+test=strobes +case=missing",
      "+test=qam1024 +case=identity",
      "+test=config +case=multipath",
      "+test=crossing +case=multipath",
      "+test=reset_core +case=multipath",
      "+test=reset_ring +case=qam4",
      "+test=ring_events +case=multipath",
      "+test=reset_min +seed=1 +case=identity",
      "+test=reset_min +seed=2 +case=qam4",
      "+test=reset_sweep +case=identity"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/twill_model/datapath.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/twill_fde.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
