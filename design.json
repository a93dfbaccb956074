{
  "top": "rebinner",
  "files": [
    "rtl/rebinner_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/view_sram.sv",
    "rtl/carry_save_adder.sv",
    "rtl/reciprocal.sv",
    "rtl/weight_unit.sv",
    "rtl/lane.sv",
    "rtl/fill_port.sv",
    "rtl/view_bank.sv",
    "rtl/output_stage.sv",
    "rtl/window_select.sv",
    "rtl/window_plan.sv",
    "rtl/conjugate_address.sv",
    "rtl/position_sequencer.sv",
    "rtl/metal_revision.sv",
    "rtl/config_regs.sv",
    "rtl/config_sync.sv",
    "rtl/rebinner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rebinner_tb",
    "files": [
      "tb/rebinner_ref_pkg.sv",
      "tb/rebinner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/position_vectors.hex",
      "tests/cases/saturation_vectors.hex"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "EXPECTED_ALL_LAYER_REVISION": 1,
      "EXPECTED_METAL_REVISION": 0
    },
    "seconds": 16,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=partial +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=reset_min +seed=7",
      "+test=reset_min +seed=9",
      "+test=three_views +seed=11",
      "+test=idle +seed=10",
      "+test=saturation +seed=12",
      "+test=saturation_sweep +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rebinner_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_view_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Morris, Constantinides and Cheung, Migrating functionality from ROMs to embedded multipliers"
    ]
  }
}
