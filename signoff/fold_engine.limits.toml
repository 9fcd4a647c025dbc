# ----------------------------------------------------------------
# fold_engine.limits.toml: sign-off limits of the specification
# ----------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["profile_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_flush_cycles"
max = 1536

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

# Outline at RTL freeze: 55% starting utilization, 4519.04 x 1738.08 um
[[goal]]
figure = "die_area_um2"
max = 7855000
