# Fold engine

The fold engine is one of four identical engines behind the channelizer of a multi-beam pulsar timing back end. It takes
six beams of dual-polarization voltages at one sample per beam per 110 MHz cycle, folds each beam's total intensity into
128-bin profiles of four pulsar slots in twelve 512x32 SRAMs, and streams finished profiles over a 64-bit profile bus
while folding goes on. The input bus leaves the east edge unchanged four cycles later. A register port on its own 25 MHz
clock loads the pulsar coefficients. The block is built flat in sky130 (`sky130_fd_sc_hd`) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: two rows of six SRAMs along the north and south edges, the lanes' logic in the channel between them](runs/routed.png)

The design is **not signed off**. It is placed and routed at full size at 9.09 ns with positive slack at both corners.
A whole sign-off run (SO3) was started on the routed layout and had passed every check that had ended, LVS included, but
two (structure, and a stale pending row under mutants, both since mended) when this was written; DRC had not ended. See Status.

## Targets and results

The table gives each target of the specification against the latest measured figure and the run that made it. Run names
refer to the records in [runs/](runs/).

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sample clock `clk`, setup at ss_100C_1v60, 270 ps uncertainty, 5% OCV | 9.09 ns, slack >= 0 | +0.507 ns | SO2 |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.491 ns (ss), +0.115 ns (ff) | SO2 |
| Register-port clock `cfg_clk`, asynchronous | 40 ns | timed in `func`, all paths met | SO2 |
| Scan shift (`shift` mode) | 40 ns | setup +5.96 ns, hold +0.115 ns | SO2 |
| Sample input `in_*`, west edge | 3.6 ns input delay | met (within the slack above) | SO2 |
| Pass-through `out_*`, east edge | 4.1 ns output delay, exactly 4 cycles | met; 4 cycles in every testbench run | SO2, bench |
| Profile bus `profile_*`, east edge | 4.5 ns in and out | met | SO2 |
| Register port `cfg_*`, north edge | 20 ns in and out | met | SO2 |
| Throughput | 1 sample per beam per cycle | 1.0 (lowest lane) | bench workload |
| Flush of six lanes | at most 1,536 cycles | 1,536 | bench workload |
| Outline | about 2.5:1, 55% starting utilization | 4519.0 x 1738.1 um die, 2.60:1; 55.0% | R1, floorplan check |
| Planned size | about 80,000 cells, `LANES` 3 to 6 | 70,331 synthesized cells at `LANES` = 6 | S1 |
| Full scan, clock gating | every flop on a chain | 22,936 scan flops on 16 chains, 671 clock gates; a pattern shifts through every chain | R1, floorplan check, scan shift |
| Signal layers | met1 to met4 | pins on met2 and met3, routing to met4 | SO2 |
| Router DRC, antennas | none | 0, 0 | SO2 |
| Equivalence of the layout netlist with the RTL | proved | proved (placed netlist) | E1 |
| Static IR drop, 8 mW per SRAM, fed at the met5 strap ends | within 3% per rail | 0.61% on VDD and on VSS (estimate: SRAM power as assumed) | SO3 |
| DRC and LVS of the GDS | clean | LVS clean; DRC not ended | SO3 |
| Revision B (4.5 ns in, 5.0 ns out, profile on the south edge) | ECO on the routed database | not started | -- |

Runs S1, R1, SO2 and SO3 are recorded in [runs/runs.rst](runs/runs.rst). "bench" is the testbench run through
`signoff run --only lock,design,bench` on the RTL of this commit; E1 is `make equivalence` on the placed netlist of R1.
Figures that rest on the SRAM's typical-only Liberty (derated by 10%) are estimates.

## Status

Closed:

- The specification (doc/interface.rst, doc/plan.rst), the review table with R1 to R10 and three later cases, and the
  integration notes.
- The full RTL at six lanes, the reference model and a self-checking testbench of twelve runs that all pass. Mutants:
  27 of 30 caught over all modules and 16 of 20 in control logic; coverage 100% of lines and branches, with one
  unreachable state arm excluded.
- Constraints for `func` and `shift`; synthesis, floorplan, scan replacement and stitching, placement, clock tree,
  routing, fill and GDS at full size, with setup, hold, clocks, electrical, routing and antenna checks of sign-off
  passing on the routed layout (SO2).
- Equivalence of the layout netlist with the RTL, the floorplan and scan check, the route check, the four-state reset
  simulation and the scan shift simulation through all sixteen chains, each with a deliberate fault that it catches, in
  CI.

Open (each stands in [signoff/pending](signoff/pending) where sign-off judges it):

- The whole sign-off run SO3 had not ended (DRC) when this was written. Its structure failure (the unread byte-offset
  bits of `cfg_address`) and its stale pending row are mended but not run again, and `runs/signoff.csv` has not been
  recorded.
- RTL freeze, revision B and the hand-off views (`make views`) are later work.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fold_engine.sv` is the top |
| `model/` | Reference model used by the testbench's scoreboard |
| `tb/` | Self-checking top-level testbench, `tb/pending` lists its known misses |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Layout flow settings and hooks: floorplan, macros, pins, grid, scan, placement, clock tree, routing |
| `scripts/` | The project's own checks (floorplan and scan targets) |
| `signoff/` | Sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | Plan (`plan.rst`), interface (`interface.rst`), review table, integration notes |
| `runs/` | Runs table, run records, pictures and sign-off excerpts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `tests/cases/` | Test inputs the project writes itself |

## Building and testing

The test command is

    make ci

It runs the testbench, mutants and coverage through sign-off (`--only lock,design,bench,mutants,coverage`), synthesis
and the layout flow at full size through routing and GDS, `signoff run --early` on the placed design, the floorplan and
scan check, the route check, a four-state simulation in which no control output may be unknown after reset, and a
scan shift simulation through every chain of the final netlist, each with a deliberate fault that it must catch, and the
equivalence proof of the final netlist against the RTL. `.ci/run` checks the tools and calls it. Other targets: `make place`, `make early`,
`make route`, `make check-floorplan`, `make check-route`, `make reset-unknown`, `make scan-shift`,
`make equivalence`, `make signoff` (the whole sign-off run, outside CI) and `make pictures`.

Required tools, installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, the sky130A PDK (`$PDK_ROOT`) with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). ImageMagick (Debian package `imagemagick`) reduces the committed picture.
`build/` may be a link to a folder elsewhere; nothing under it is committed.
