{
  "top": "fold_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_bank.sv",
    "rtl/detector.sv",
    "rtl/predictor.sv",
    "rtl/aligner.sv",
    "rtl/accumulator.sv",
    "rtl/lane_registers.sv",
    "rtl/beam_lane.sv",
    "rtl/sample_feed.sv",
    "rtl/coefficient_table.sv",
    "rtl/config_port.sv",
    "rtl/register_bus.sv",
    "rtl/flush_sequencer.sv",
    "rtl/profile_output.sv",
    "rtl/fold_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 9.09, "target_ns": 9.09},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fold_engine_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": []
  },
  "spec": "doc/plan.rst",
  "model": "model/fold_engine_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
