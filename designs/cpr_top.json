{
  "top": "cpr_top",
  "files": [
    "rtl/lib/cpr_clock_gate.sv",
    "rtl/lib/cpr_sync.sv",
    "rtl/lib/cpr_sram_64x256.sv",
    "rtl/tile/cpr_delay.sv",
    "rtl/tile/cpr_derotator.sv",
    "rtl/tile/cpr_fourth_power.sv",
    "rtl/tile/cpr_pair_partial.sv",
    "rtl/tile/cpr_phase_select.sv",
    "rtl/tile/cpr_refinement.sv",
    "rtl/tile/cpr_round_even.sv",
    "rtl/tile/cpr_seed_angle.sv",
    "rtl/tile/cpr_sincos.sv",
    "rtl/tile/cpr_slicer.sv",
    "rtl/tile/cpr_square.sv",
    "rtl/tile/cpr_test_phase.sv",
    "rtl/tile/cpr_tile.sv",
    "rtl/tile/cpr_vector_cordic.sv",
    "rtl/top/cpr_combiner.sv",
    "rtl/top/cpr_core_control.sv",
    "rtl/top/cpr_delay_address.sv",
    "rtl/top/cpr_delay_read.sv",
    "rtl/top/cpr_feeder.sv",
    "rtl/top/cpr_output.sv",
    "rtl/top/cpr_pass_through.sv",
    "rtl/top/cpr_register_bus.sv",
    "rtl/top/cpr_register_core.sv",
    "rtl/top/cpr_top.sv",
    "rtl/top/cpr_unwrap.sv",
    "rtl/top/cpr_valid_tags.sv",
    "rtl/top/cpr_window_add.sv"
  ],
  "inc": [
    "rtl/tile"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "tests/tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_length",
      "+test=reset_settings",
      "+test=reset_slip",
      "+test=reset_release +verilator+rand+reset+2",
      "+test=settings",
      "+test=slips",
      "+test=windows",
      "+test=registers",
      "+test=pass_through"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram7_64x256",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_top/config.mk",
    "sdc": [
      "constraints/cpr_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
