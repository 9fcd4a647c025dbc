# Fold engine

The fold engine is one of four identical engines behind the channelizer of a multi-beam pulsar timing back end. It takes
six beams of dual-polarization voltages at one sample per beam per 110 MHz cycle, folds each beam's total intensity into
128-bin profiles of four pulsar slots in twelve 512x32 SRAMs, and streams finished profiles over a 64-bit profile bus
while folding goes on. The input bus leaves the east edge unchanged four cycles later. A register port on its own 25 MHz
clock loads the pulsar coefficients. The block is built flat in sky130 (`sky130_fd_sc_hd`) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: two rows of six SRAMs along the north and south edges, the lanes' logic in the channel between them](runs/routed.png)

Both revisions are **signed off**. Revision A: the whole sign-off run SO5 on the routed layout R23 gave SIGNOFF PASS,
and every project check of the same `make signoff` passed; it also passes with the release bars (SO10). Revision B, the port change made by a script on revision
A's routed database, did the same in SO9 (`make signoff REVISION=b`), with 183 cells disturbed against a limit of 4%
([its layout](runs/routed_revb.png)). See Status.

## Targets and results

The table gives each target of the specification against the latest measured figure and the run that made it. Run names
refer to the records in [runs/](runs/). Revision A's figures come from SO5 and its project checks, built from commit
897fd5b (R23); revision B's from SO9 and its checks, built from commit 560efb2 (B5). Later commits rebuild both
final DEFs byte for byte.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sample clock `clk`, setup at ss_100C_1v60, 270 ps uncertainty, 5% OCV | 9.09 ns, slack >= 0 | +0.512 ns | SO5 |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.516 ns (ss), +0.123 ns (ff) | SO5 |
| Register-port clock `cfg_clk`, asynchronous | 40 ns | timed in `func`, all paths met | SO5 |
| Scan shift (`shift` mode) at 25 MHz | 40 ns | met in `shift` at every corner, +6.536 ns at ss | SO5 |
| Sample input `in_*`, west edge | 3.6 ns input delay | met; +0.404 ns even at revision B's 4.5 ns | SO5, check-port-budgets |
| Pass-through `out_*`, east edge | 4.1 ns output delay | met; +0.218 ns even at revision B's 5.0 ns | SO5, check-port-budgets |
| Pass-through latency | at most 4 cycles pin to pin, fixed | exactly 4 cycles on the routed netlist, 414 cycles of random input | pass-latency |
| Profile bus `profile_*`, east edge | 4.5 ns in and out | met; estimated +0.049 ns at the south edge of revision B | SO5, check-port-budgets |
| Register port `cfg_*`, north edge | 20 ns in and out | met | SO5 |
| Throughput | 1 sample per beam per cycle | 1.0 (lowest lane) | SO5 bench |
| Flush of six lanes | at most 1,536 cycles | 1,536 | SO5 bench |
| Outline | about 2.5:1, 55% starting utilization | 4519.0 x 1738.1 um die, 2.60:1; 54.9% | floorplan check |
| Planned size | about 80,000 cells, `LANES` 3 to 6 | 70,331 synthesized cells at `LANES` = 6 | S1 |
| Full scan, clock gating | every flop on a chain | 22,936 scan flops on 16 chains, 671 clock gates; a pattern shifts through every chain | floorplan check, scan shift |
| SRAM clock pins balanced against the flops | within 0.30 ns (plan) | -0.119 to +0.128 ns at ss, -0.065 to +0.038 ns at ff | check-clock-tree |
| Clock tree slew | 0.15 ns at every tree pin, every corner (the flow's limit) | 0.148 ns at ss after the clock slew ECO | check-clock-slew |
| Signal layers | met1 to met4 | pins on met2 and met3, routing to met4 | SO5 |
| Router DRC, antennas | none | 0, 0 | R23, SO5 |
| Equivalence of the layout netlist with the RTL | proved | proved (final netlist) | SO5, CI |
| Static IR drop, 8 mW per SRAM, fed at the met5 strap ends | within 3% per rail | 0.61% (11.0 mV) on the worst rail (estimate: SRAM power as assumed) | SO5 |
| DRC and LVS of the GDS | clean | DRC clean, density rules included; LVS clean | SO5, SO6 |
| Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC | built by the Makefile | revision A's, at three corners, agreeing with each other | make views |
| Revision B: `in_` at 4.5 ns, `out_` at 5.0 ns | slack >= 0 | +0.118 ns at ss (on `out_`) | SO9 |
| Revision B: profile bus on the eastern third of the south edge | 67 pins moved, no other pin | 33 pins at the last south gap, 34 at the east corridor; 0 other pin changes | SO9 frozen |
| Revision B: clock tree, flops, SRAMs and other pins frozen | no change | 0 changes to logic beyond buffers and sizes, clock trees, pins and outline | SO9 frozen |
| Revision B: disturbed standard cells | at most 4% | 105 added, 70 resized, 8 moved: 183 of 110,943 (0.16%) | SO9 frozen |
| Revision B: equivalence with the frozen RTL | proved | proved (final netlist) | SO9 |

Runs S1, R23, SO5, SO6, B5 and SO9 are recorded in [runs/runs.rst](runs/runs.rst). `check-*` and `pass-latency` are
the project's checks of `make signoff`, run on R23's layout (and on B5's for revision B).
"bench" is the testbench run inside the sign-off run. Figures that rest on the SRAM's typical-only Liberty (derated by
10%) are estimates.

## Status

The RTL is frozen at commit 48422ad (doc/plan.rst, section 10): 70,331 synthesized cells, a core of 4,498.8 x 1,716.3 um
(7.721 mm2) and a die of 4,519.0 x 1,738.1 um at 54.9% starting utilization, an outline of 2.60:1.

Closed:

- The specification (doc/interface.rst, doc/plan.rst), the review table with R1 to R10 and four later cases, and the
  integration notes.
- The full RTL at six lanes, the reference model and a self-checking testbench of twelve runs that all pass. Mutants:
  27 of 30 caught over all modules and 16 of 20 in control logic; coverage 100% of lines and branches, with one
  unreachable state arm excluded.
- Constraints for `func` and `shift`; synthesis, floorplan, scan replacement and stitching, placement, clock tree,
  routing, a clock slew ECO on the routed database, fill and GDS at full size (R23). The whole sign-off run on it (SO5)
  passes and is recorded in `runs/signoff.csv`; DRC with the kit's density rules passes too (SO6).
- The project's checks, each with a deliberate fault that it catches: floorplan and scan, route, four-state reset
  simulation, scan shift through all sixteen chains, pass-through latency, clock balance, clock slew, the revision B
  port budgets and the hand-off views. Equivalence of the final netlist with the RTL in CI.
- Revision B ([runs/revb.rst](runs/revb.rst)): `eco/revb.tcl` on revision A's routed database moves the profile pins,
  repairs the changed nets with the clock trees and flops frozen, and routes them again; `make revb` builds it, and
  `make signoff REVISION=b` signs it off with `signoff/fold_engine_revb.toml` and its `[frozen]` table (SO9).
- The hand-off views (`make views`, and `make views REVISION=b`): GDS, LEF, netlists, SDC, and Liberty and SPEF at each
  corner.

Open:

- Revision B's `out_` paths keep 0.118 ns at the slow corner. The change did not touch them, since revision A met the
  5.0 ns output delay already; nothing in revision A's flow holds that margin ([doc/plan.rst](doc/plan.rst), section 7).
- The clock slew ECO leaves 2 ps of margin at the slow corner (0.148 ns against 0.15 ns). A later change of the layout can
  bring pins back over; the ECO's report shows it ([runs/clock_slew.rst](runs/clock_slew.rst)).
- Seven mutants survive (27 of 30 and 16 of 20 caught, above the limits). None can be caught through the ports as the
  interface specifies them ([runs/mutants.rst](runs/mutants.rst)), and the bench may not look inside the design, so no
  test was added.
- The SRAMs are black boxes in DRC and LVS, and their timing and power rest on the kit's typical view and the assumed
  8 mW, so SRAM path slack, power and IR drop are estimates.
- Release 1.0 is not made. Revision A passes `signoff run --release` (SO10); revision B has not been run with it.
- No limits file of revision B is locked. Its configuration includes the specification's limits of revision A and adds
  revision B's sample bus budgets, which are tighter.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fold_engine.sv` is the top |
| `model/` | Reference model used by the testbench's scoreboard |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `eco/` | Revision B: the change script on revision A's routed database and its make rules |
| `flow/` | Layout flow settings and hooks: floorplan, macros, pins, grid, scan, placement, clock tree, routing |
| `scripts/` | The project's own checks of the floorplan, routing, clock trees and port budgets |
| `tests/` | Simulations of the final netlist and the RTL; `tests/cases/` holds the deliberate faults |
| `signoff/` | Sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | Plan (`plan.rst`), interface (`interface.rst`), review table, integration notes |
| `runs/` | Runs table, run records, pictures, sign-off excerpts and `signoff.csv` |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |

## Building and testing

The test command is

    make ci

It runs the testbench, mutants and coverage through sign-off (`--only lock,design,bench,mutants,coverage`), synthesis
and the layout flow at full size through routing and GDS, `signoff run --early` on the placed design, the floorplan and
scan check, the route check, a four-state simulation in which no control output may be unknown after reset, the scan
shift and pass-through latency simulations of the final netlist, the clock balance and clock slew checks, the hand-off
views and their check, each with a deliberate fault that it must catch, the equivalence proof of the final netlist
against the RTL, and revision B's change with its route check and equivalence proof. `.ci/run` checks the tools and calls
it.

`make signoff` (outside CI, about an hour) rebuilds the layout, runs the whole sign-off with `--record`, and
then every project check with its fault and the hand-off views, and fails if any of them failed. `make revb` builds
revision B on revision A's routed database, and `REVISION=b` points `make signoff`, `make views` and the layout checks at
it. `make views` writes the
hand-off views into `build/views` (doc/integration.rst, section 9). Other targets: `make place`, `make route`,
`make early`, `make check-floorplan`, `make check-route`, `make check-clock-tree`, `make check-clock-slew`,
`make check-port-budgets`, `make reset-unknown`, `make scan-shift`, `make pass-latency`, `make equivalence` and
`make pictures`. Layout stages are redone when the content of their source files changes.

Required tools, installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator, the sky130A PDK (`$PDK_ROOT`) with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). ImageMagick (Debian package `imagemagick`) reduces the committed picture.
`build/` may be a link to a folder elsewhere; nothing under it is committed.
