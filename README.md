# Fold engine

The fold engine is one of four identical engines behind the channelizer of a multi-beam pulsar timing back end. It takes
six beams of dual-polarization voltages at one sample per beam per 110 MHz cycle, folds each beam's total intensity into
128-bin profiles of four pulsar slots in twelve 512x32 SRAMs, and streams finished profiles over a 64-bit profile bus
while folding goes on. The input bus leaves the east edge unchanged four cycles later. A register port on its own 25 MHz
clock loads the pulsar coefficients. The block is built flat in sky130 (`sky130_fd_sc_hd`) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: two rows of six SRAMs along the north and south edges, the lanes' logic in the channel between them](runs/routed_1.1.png)

**Release 1.0** is commit 8afde6a. From a clean checkout of it, with an empty build folder, `make release` rebuilt both
revisions' layouts, signed each off in a recorded run followed by every project check with its fault, and then again in
a whole run with the release bars. All four runs gave SIGNOFF PASS with nothing pending, and every project check passed:
revision A in SO11 and SO12 on layout R24, revision B in SO13 and SO14 on layout B6 ([release record](runs/release_1.0.rst)).
Both layouts are byte for byte those of R23 and B5, and CI passed on the release commit in 17.6 minutes. Revision B is
the port change made by a script on revision A's routed database ([its layout](runs/routed_revb.png)).

**Main** differs from release 1.0 in one RTL mend and in its layout. The register port answered an access during
`rst_n` when the sample domain had acknowledged it just before the reset, with the data from before it. Each
synchronizer of the port's crossing is now also cleared by the other domain's reset (commit f8af788; Fold engine:
interface, section 3.2; design review, case C7), and the testbench's `reset_access` test, which fails on the old RTL,
passes. The layout is plan 1.1's: release 1.0's floorplan and physical abstract, the tree's rule where routing needs
it, the base repair split between the tree stage and a setup stage on routed wires, power recovery before detailed
routing, hold floors at the ports, and revision B's repair held to the nets that it moves. It is laid out again with the
mended RTL, every check and every change on the routed database now extracts each corner with its own rules (the slow
corner on the kit's maximum rules, as sign-off and the views read it), and the slew ECO holds the tree's upper nets to
met3 and met4 and puts repeaters on nets whose driver can't grow ([record](runs/port_reset_layout.rst)). The routed setup
stage also gives the sinks of an input's buffer tree that hang behind a detour a buffer of their own nearer the pin,
and a last stage puts delay cells on the shortest hold paths. The layouts are R139 and B138 (commit 5d88745;
[revision B](runs/routed_revb_1.1.png)), rebuilt byte for byte by a clean checkout's CI build.

**Release 1.0.1** is commit 622f1a9, made from main's layouts as release 1.0 was made: from a clean checkout of it, with
an empty build folder, `make release` rebuilt R139 and B138 byte for byte (as R140 and B139), ran each revision's
recorded sign-off with every project check and its fault (SO57, SO59), then a whole run with the release bars (SO58,
SO60), and built and checked both revisions' hand-off views ([release record](runs/release_1.0.1.rst)). Its views are
those handed to the top ([integration notes](doc/integration.rst), section 3.1, with its clock insertion and port
registers), in place of release 1.0's, whose register port has the fault above. **Neither revision is signed off.** The project's clock slew check fails on the tree that both revisions
share, 0.168 ns at 5 pins at the slow corner on the kit's maximum rules against the flow's 0.15 ns clock-path limit,
after seven trials, and its clock tree check fails at one SRAM clock pin (lane 1, north), 0.440 ns after the flops'
median at ss against 0.30 ns, behind a repeater of the slew ECO; revision A also misses release 1.1's power, area and
wire goals. All of these are listed in `signoff/pending` with their causes, and the release record lists them as what
fails. The sign-off runs leave revision A open on those goals (SO57: setup +0.660 ns, hold +0.105 ns at ff, DRC 0, LVS
clean, 269.8 mW, 0.61% of IR drop) and fail it on them with the release bars (SO58); revision B gets SIGNOFF PASS from both
its recorded run (SO59: setup +0.259 ns at ss, hold +0.105 ns at ff, 0.199% of cells disturbed) and its run with the
release bars (SO60), whose checks leave out the project's two clock checks that fail.

Release 1.1 was not made.
Its targets stay in `signoff/pending` with their attempts and causes: standard-cell power (90 mW), cell area (1,230,000
um2), wire length (6.2 m), `clk` insertion (3.9 ns), the routed tree's slew (0.14 ns), global-route overflow (0) and
the lanes' registers in their columns (80%). They stand in the sign-off configuration as goals and in `make signoff` as
checks ([runs/targets.rst](runs/targets.rst)). Release 1.0 is rebuilt from its own commit, 8afde6a, with its records;
main's `make route PLAN=1.0` lays out release 1.0's plan with the mended RTL and no longer gives its bytes.

## Targets and results

The table gives each target of the specification against release 1.0.1's sign-off runs, from a clean checkout of commit
622f1a9: revision A's from SO57 and the project checks of the same `make signoff` (layout R140, byte for byte R139),
revision B's from SO59 and its checks (layout B139, byte for byte B138). Release 1.0's figures, all met, stand in its [record](runs/release_1.0.rst). Run names refer to the records in
[runs/](runs/).

| Target (specification) | Required | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sample clock `clk`, setup at ss_100C_1v60, 270 ps uncertainty, 5% OCV | 9.09 ns, slack >= 0 | +0.660 ns | +0.259 ns (`profile_ready`) | SO57, SO59 |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.105 ns at ff | +0.105 ns at ff | SO57, SO59 |
| Register-port clock `cfg_clk`, asynchronous | 40 ns | met, crossings +5.992 ns | met | SO57, SO59 |
| Scan shift (`shift` mode) at 25 MHz | 40 ns | +5.991 ns at ss, hold +0.105 ns at ff | +5.991 ns at ss, hold +0.105 ns at ff | SO57, SO59 |
| Sample input `in_*`, west edge | A: 3.6 ns, B: 4.5 ns input delay | +1.326 ns | +0.426 ns | SO57, SO59 |
| Pass-through `out_*`, east edge | A: 4.1 ns, B: 5.0 ns output delay | +1.562 ns | +0.661 ns | SO57, SO59 |
| Profile bus `profile_*` | 4.5 ns in and out; A: east edge, B: south edge, eastern third | +0.777 ns in, +2.506 ns out | +0.259 ns in, +1.074 ns out | SO57, SO59 |
| Register port `cfg_*`, north edge | 20 ns in and out | +17.128 ns in, +16.816 ns out | the same | SO57, SO59 |
| Pass-through latency | at most 4 cycles pin to pin, fixed | exactly 4 cycles, 414 cycles of random input | the same | pass-latency |
| Throughput | 1 sample per beam per cycle | 1.0 (lowest lane) | the same netlist | SO57 bench |
| Flush of six lanes | at most 1,536 cycles | 1,536 | the same netlist | SO57 bench |
| Die area (outline frozen with the RTL) | at most 7,855,000 um2, about 2.5:1, 55% starting utilization | 7,854,453 um2, 4519.04 x 1738.08 um, 2.60:1, 54.9% | the same outline | SO57, floorplan check |
| Planned size | about 80,000 cells, `LANES` 3 to 6 | 70,372 synthesized cells at `LANES` = 6 | the same | SO57 |
| Full scan, clock gating | every flop on a chain | 22,940 scan flops on 16 chains, 671 clock gates; a pattern shifts through every chain | the same | floorplan check, scan-shift |
| Clock tree slew | 0.15 ns at every tree pin, every corner and mode (the flow's limit) | **0.168 ns at ss** on the kit's maximum rules, 5 pins over, missed; 0.099 ns at tt, 0.072 ns at ff | the same tree | check-clock-slew |
| Clock insertion `clk` (for the top) | given to the top | 5.16, 2.93, 1.99 ns at ss, tt, ff (median) | the same tree | clock-insertion |
| Power, workload activity | reported | 269.8 mW: 169.2 mW of SRAM, 100.5 mW of standard cells | 269.8 mW | SO57, SO59 |
| Static IR drop, fed at the met5 strap ends | within 3% per rail | 0.61% (11.0 mV), an estimate | 0.61% | SO57, SO59 |
| DRC (density rules included), LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | SO57, SO59 |
| Equivalence of the layout netlist with the RTL | proved | proved | proved | SO57, SO59, CI |
| Revision B: profile bus moved, other pins, clock trees and logic frozen | 67 pins moved, no other change | | 33 pins at the last south gap, 34 at the east corridor; 0 other changes | SO59 frozen |
| Revision B: disturbed standard cells | at most 4% | | 121 added, 52 resized, 52 moved: 225 cells, 0.199% | SO59 frozen |
| Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC | built and consistent | three corners, two modes | three corners, two modes | make views |

The run names are those of [runs/runs.rst](runs/runs.rst). `check-*`, `pass-latency`, `clock-insertion` and
`scan-shift` are the project's checks in `make signoff`. "bench" is the testbench run inside the sign-off run. Figures
that rest on the SRAM's typical-only Liberty (derated by 10%) or on its assumed power are estimates. The misses in bold
are listed in `signoff/pending` with their causes.

## Status

The RTL was frozen at commit 48422ad (Fold engine: plan, section 10), and the outline with it: a core of
4,498.8 x 1,716.3 um and a die of 4,519.04 x 1,738.08 um, fixed in the flow's settings. Since then the RTL has changed
once, for the register port's reset (commit f8af788), with no change of ports, outline or physical abstract.

Closed:

- The specification ([Fold engine: interface](doc/interface.rst), [Fold engine: plan](doc/plan.rst)), the
  [design review](doc/design_review.rst) with cases R1 to R10, four later cases, two cases after sign-off and two after
  release 1.0, and the [integration notes](doc/integration.rst).
- The full RTL at six lanes, the reference model and a self-checking testbench of twelve runs that all pass, one of
  them going on to the `reset_access` test of the register port's reset. Mutants: 27 of 30 caught over all modules and
  16 of 20 in control logic; coverage 100% of lines and branches, with one unreachable state arm excluded.
- Constraints for `func` and `shift`; synthesis, floorplan, scan replacement and stitching, placement, clock tree,
  routing, a clock slew ECO on the routed database, fill and GDS at full size.
- Revision B ([runs/revb.rst](runs/revb.rst)): `eco/revb.tcl` on revision A's routed database moves the profile pins,
  repairs the changed nets with the clock trees and flops frozen, and routes them again.
- Release 1.0: both revisions signed off with the release bars from one clean checkout, and their hand-off views built
  and checked (GDS, LEF, netlists, SDC per mode, Liberty and SPEF per corner).
- The project's checks, each with a deliberate fault that it catches: floorplan and frozen outline, scan, route,
  four-state reset simulation, scan shift through all sixteen chains, pass-through latency, clock balance, clock slew,
  port budgets, the hand-off views with each revision's budgets, the worst paths against the sign-off run, and clock
  insertion.
- The register port's reset mend with the test that failed before it, every check and change on the routed database
  reading each corner on its own wire rules, and both revisions laid out again (R139, B138).
- Release 1.0.1 from one clean checkout of commit 622f1a9: both revisions' recorded and release runs, every project
  check with its fault, and their hand-off views built and checked ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)).
- Closure records: the global-route overflow by place and its causes, the slack from global route to sign-off
  ([runs/routing.rst](runs/routing.rst)), and the worst path of each kind of endpoint
  ([runs/signoff_whole.rst](runs/signoff_whole.rst), section 7).

Open, and known weaknesses:

- Revision A misses release 1.1's power, area and wire goals (SO57, SO58; listed).
- One SRAM clock pin (lane 1, north) arrives 0.440 ns after the flops' median at ss, against the clock tree check's
  0.30 ns, behind a repeater that the slew ECO put on its path after the SRAM clock delays were aimed.
- The routed tree misses the flow's 0.15 ns clock-path slew limit at the slow corner on the kit's maximum rules: 0.168
  ns at 5 pins of three gated trees, with tt and ff inside it (R139; `check-clock-slew` in `signoff/pending`). Release
  1.0's 0.148 ns was read on the platform's typical rules, on which main's layout before the mend read 0.147 ns and the
  maximum rules 0.165 ns. Sign-off's own limit, 0.15 ns at the registers at the typical corner, is met.
- Margins under 150 ps: in release 1.0 revision B's `profile_ready` input keeps +0.118 ns at the slow corner (main's
  release 1.0.1: +0.259 ns, SO59), and in release 1.0.1 hold keeps +0.105 ns at ff in both revisions (SO57, SO59).
- The request synchronizer's half of the reset mend (cleared by `cfg_rst_n`) is caught by no test: at the 160 ns
  minimum reset that level clears long before the port can raise a new request, so the ports do not show it.
- Synthesis warns that each synchronizer flop of the register port is cleared by the AND of two reset synchronizers'
  outputs on its own clock (SV-265). Both outputs rise only at that clock's edges and fall only asynchronously, at a
  reset, so the AND gives no pulse outside a reset; no check of the project proves this.
- Seven mutants survive (27 of 30 and 16 of 20 caught, above the limits). None can be caught through the ports as the
  interface specifies them ([runs/mutants.rst](runs/mutants.rst)), and the testbench may not look inside the design.
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the kit's typical view, so SRAM path slack is an
  estimate. Their power is counted twice over: sign-off adds the specification's assumed 8 mW to each instance on top of
  the power that the SRAM's own Liberty gives at the workload's activity, 14.1 mW a macro and 169.3 mW in all (SO11). The
  power and IR drop figures are therefore more cautious than the specification's assumption of 8 mW a macro.
- In release 1.0 global routing leaves 158 tracks over capacity in 154 gcells (main's R139: 2 tracks), which the
  detailed router clears with no violation.
  The cause-level fix (the clock rule on the longer tree nets only) was not taken for release 1.0
  ([runs/routing.rst](runs/routing.rst), section 5). Two slack figures quoted by the review of the signed-off layouts
  (+0.056 ns and +0.498 ns) are in none of R23's reports and stay unexplained (section 6 there).
- Lane 5's cells sit 0.72 mm west of its SRAM column on average, with 11% of them inside the column, and lane 4's
  0.18 mm (R23 and R24, whose DEFs are the same, `runs/excerpts/lane_placement.txt`; the first placement, P0, had 0.35 and 0.76 mm for lanes 4 and 5).
  The flat netlist names only registers by lane and gives the placer no grouping by lane. Timing closes, but the lanes'
  long wires cost buffers.
- The project's port budget check times with the layout tool's own timer, which reads some port paths slower than the
  sign-off's timer ([tools/README.rst](tools/README.rst), section 4); its figures are the more cautious ones.
- Release 1.1 was not made. Its plan and review (plan, sections 4.6, 5.5, 5.6 and 8; review cases L1 to L13), the
  synthesis that names every cell by module, the lane fences, the designed trunk, the target checks and the check that
  the physical abstract is release 1.0's are in place, and plan 1.1 is main's layout. Seven targets stay in
  `signoff/pending` with their attempts and best figures: standard-cell power, cell area, wire length, `clk` insertion,
  the routed tree's slew, global-route overflow and the lane placement. The power, area, wire and insertion targets
  each had three or more different attempts, and the records give causes that make them unlikely on this floorplan:
  the registers, gates and logic take 56.2 mW set by the RTL, the clock tree's power follows its sinks, and the trunk
  and a gate alone take about 3.86 ns against the 3.9 ns median (sections 4 to 6 of the trials' record).
- Port groups' hold is timed over every path of each group (`make port-hold-target`), since sign-off's slack table
  holds only each endpoint's worst path; timed so, release 1.0's revision B reads `profile_ready` at +0.442 ns where
  its release record reads the table's +0.692 ns (trials' record, section 13).
- Revision B's change holds the nets that it routes under 0.425 ns of slew, and 0.36 ns after the repair that plan 1.1
  runs after its routing, reading the cells' pins only. These aims were set on the flow's typical extraction, where
  sign-off, at maximum RC, read three of the change's pins at 0.531 ns with an aim of 0.40 ns (R97, SO38). The change now
  reads the slow corner on the kit's maximum rules, as sign-off does, so the same aims hold more margin than before.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fold_engine.sv` is the top |
| `model/` | Reference model used by the testbench's scoreboard |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `eco/` | Revision B: the change script on revision A's routed database and its make rules |
| `flow/` | Layout flow settings and hooks: floorplan, macros, pins, grid, scan, placement, clock tree, routing |
| `scripts/` | The project's own checks of the floorplan, routing, clock trees, port budgets and views, and the reports of the runs |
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
views and their check, the check that the physical abstract (outline, pins, SRAM places, power grid, LEF view) is release
1.0's, the check that the netlist view's scan chains keep the recorded layout's order (`runs/abstract/scan_order.txt`),
each with a deliberate fault that it must catch, the equivalence proof of the final netlist against the RTL, and
revision B's change with its route check and equivalence proof. `.ci/run` checks the tools and calls it. A check that fails under a row of its own in `signoff/pending` (now
`check-clock-slew` and `check-clock-tree`) runs, prints its figure and is reported as open, as `make signoff` reports it.

`make signoff` (outside CI, about an hour) rebuilds the layout, runs the whole sign-off with `--record`, and
then every project check with its fault and the hand-off views, and fails if any of them failed. A project check that
fails under a row of its own in `signoff/pending` is reported as open, as the sign-off run reports its listed items. `make revb` builds
revision B on revision A's routed database, and `REVISION=b` points `make signoff`, `make views` and the layout checks at
it. `make views` writes the
hand-off views into `build/views` ([Fold engine: integration notes](doc/integration.rst), section 9). Other targets: `make place`, `make route`,
`make early`, `make check-floorplan`, `make check-route`, `make check-clock-tree`, `make check-clock-slew`,
`make check-port-budgets`, `make reset-unknown`, `make scan-shift`, `make pass-latency`, `make equivalence` and
`make pictures`, and reports that read the layout or the last sign-off run: `make worst-paths`, `make clock-insertion`,
`make grt-overflow`, `make grt-slack` and `make lane-placement`. `make release` makes both revisions' recorded and
release runs one after the other (3.5 hours for release 1.0; 2.9 hours with `THREADS=14` for release 1.1's first release run, 4.2 hours for release 1.0.1). Layout stages are redone when the content of their source files
changes.

Required tools, installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator, the sky130A PDK (`$PDK_ROOT`) with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). ImageMagick (Debian package `imagemagick`) reduces the committed picture.
`build/` may be a link to a folder elsewhere; nothing under it is committed.
