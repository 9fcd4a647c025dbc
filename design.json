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
    {
      "port": "clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fold_engine_tb",
    "files": [
      "model/fold_engine_model_pkg.sv",
      "tb/fold_engine_scoreboard_pkg.sv",
      "tb/fold_engine_settings_pkg.sv",
      "tb/fold_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=datapath +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers +seed=4",
      "+test=reset_sample,reset_access +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_port +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=slot_commit +seed=8",
      "+test=derivative +seed=9",
      "+test=coefficient +seed=10",
      "+test=apply_missed +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_marker +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fold_engine_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
