# Fold engine

The fold engine is one of four identical engines behind the channelizer of a multi-beam pulsar timing back end. It takes
six beams of dual-polarization voltages at one sample per beam per 110 MHz cycle, folds each beam's total intensity into
128-bin profiles of four pulsar slots in twelve 512x32 SRAMs, and streams finished profiles over a 64-bit profile bus
while folding goes on. The input bus leaves the east edge unchanged four cycles later. A register port on its own 25 MHz
clock loads the pulsar coefficients. The block is built flat in sky130 (`sky130_fd_sc_hd`) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: two rows of six SRAMs along the north and south edges, the lanes' logic in the channel between them](runs/routed.png)

**Release 1.0** is commit 8afde6a. From a clean checkout of it, with an empty build folder, `make release` rebuilt both
revisions' layouts, signed each off in a recorded run followed by every project check with its fault, and then again in
a whole run with the release bars. All four runs gave SIGNOFF PASS with nothing pending, and every project check passed:
revision A in SO11 and SO12 on layout R24, revision B in SO13 and SO14 on layout B6 ([release record](runs/release_1.0.rst)).
Both layouts are byte for byte those of R23 and B5, and CI passed on the release commit in 17.6 minutes. Revision B is
the port change made by a script on revision A's routed database ([its layout](runs/routed_revb.png)).

**Main after release 1.0** carries the work toward release 1.1: the same frozen RTL and physical abstract, laid out again
to recover power, area and margin. Fenced lanes with a designed `clk` trunk (plan, sections 4.6, 5.5 and 5.6) routed
cleanly but closed no layout (runs R25 to R63); plan 1.1 keeps release 1.0's placement and changes the stages after it
([trials' record](runs/release_1.1_layout.rst), sections 10 to 13): the tree's rule where routing needs it, the base
repair split between the tree stage and a setup stage on routed wires, power recovery before detailed routing, hold
floors at the ports, the clock slew ECO run again with the metal fill, and revision B's repair held to the nets that it
moves. Since commit c6b2116 the flow builds plan 1.1 by default into `build/flow` ([its layout](runs/routed_1.1.png),
[revision B](runs/routed_revb_1.1.png)); `make route PLAN=1.0` builds release 1.0's layout, byte for byte, into
`build/flow_1.0`, and `make route PLAN=1.1 LANE_FENCES=1` the fenced plan.

**Release 1.1 is not made.** Its first release run, `make release` from a clean checkout of commit 1de39ef
([its record](runs/release_1.1_run1.rst)), rebuilt plan 1.1's layouts byte for byte (R128, B134) and read revision A
at +0.649 ns of setup and +0.124 ns of hold over every corner and mode, with 99.64 mW of standard-cell power, 1,267,402
um2 of cells, 6.844 m of wire, a median `clk` insertion of 4.865 ns at ss and 55 tracks of global-route overflow (SO49,
SO50), and revision B at +0.209 ns with 168 cells disturbed (0.15%; SO51, SO52). No figure of release 1.1's targets
table is worse there than release 1.0's, and every port group holds more at ff than release 1.0's. But the run failed
on one project check besides the release 1.1 targets that `signoff/pending` lists: `worst-paths` found no hold path
from `profile_ready` in revision B's sign-off table, where no such path is the worst at its end. Commit 1dd3055 mends
the report, and release 1.1 needs `make release` again (about three hours) from a commit with the mend. The targets
that plan 1.1 misses stay in `signoff/pending` with their attempts and causes: standard-cell power (90 mW), cell area
(1,230,000 um2), wire length (6.2 m), `clk` insertion (3.9 ns), the routed tree's slew (0.14 ns), global-route overflow
(0) and the lanes' registers in their columns (80%). Outside that table sign-off reads some figures of plan 1.1 slightly
worse than release 1.0's, each well inside its limit: clock power, clock and port skew, `cfg_clk`'s arrival, hold at
ss and tt and setup in the shift mode (the run's record, section 6). Every figure in this README comes from release
1.0, commit 8afde6a, unless it names a later run, and that commit still rebuilds release 1.0 with its records. Release
1.1's targets stand in the sign-off configurations as goals and in `make signoff` as checks
([runs/targets.rst](runs/targets.rst)), so main is not signed off at release 1.1's targets.

## Targets and results

The table gives each target of the specification against the release runs' figures. Revision A's come from SO11 and the
project checks of the same `make signoff`, revision B's from SO13 and its checks, all at commit 8afde6a. Run names refer
to the records in [runs/](runs/).

| Target (specification) | Required | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sample clock `clk`, setup at ss_100C_1v60, 270 ps uncertainty, 5% OCV | 9.09 ns, slack >= 0 | +0.512 ns | +0.118 ns (`profile_ready`) | SO11, SO13 |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.123 ns at ff | +0.123 ns at ff | SO11, SO13 |
| Register-port clock `cfg_clk`, asynchronous | 40 ns | met, crossings +6.536 ns | met | SO11, SO13 |
| Scan shift (`shift` mode) at 25 MHz | 40 ns | +6.536 ns at ss, hold +0.123 ns at ff | the same | SO11, SO13 |
| Sample input `in_*`, west edge | A: 3.6 ns, B: 4.5 ns input delay | +1.257 ns | +0.357 ns | SO11, SO13 |
| Pass-through `out_*`, east edge | A: 4.1 ns, B: 5.0 ns output delay | +1.281 ns | +0.360 ns | SO11, SO13 |
| Profile bus `profile_*` | 4.5 ns in and out; A: east edge, B: south edge, eastern third | +0.558 ns in, +2.825 ns out | +0.118 ns in, +1.454 ns out | SO11, SO13 |
| Register port `cfg_*`, north edge | 20 ns in and out | +16.557 ns in, +17.407 ns out | the same | SO11, SO13 |
| Pass-through latency | at most 4 cycles pin to pin, fixed | exactly 4 cycles, 414 cycles of random input | the same | pass-latency |
| Throughput | 1 sample per beam per cycle | 1.0 (lowest lane) | the same netlist | SO11 bench |
| Flush of six lanes | at most 1,536 cycles | 1,536 | the same netlist | SO11 bench |
| Die area (outline frozen with the RTL) | at most 7,855,000 um2, about 2.5:1, 55% starting utilization | 7,854,453 um2, 4519.04 x 1738.08 um, 2.60:1, 54.9% | the same outline | SO11, floorplan check |
| Planned size | about 80,000 cells, `LANES` 3 to 6 | 70,319 synthesized cells at `LANES` = 6 | the same | SO11 |
| Full scan, clock gating | every flop on a chain | 22,936 scan flops on 16 chains, 671 clock gates; a pattern shifts through every chain | the same | floorplan check, scan-shift |
| Clock tree slew | 0.15 ns at every tree pin, every corner and mode (the flow's limit) | 0.148 ns at ss | 0.148 ns at ss | check-clock-slew |
| Clock insertion `clk` (for the top) | given to the top | 4.88, 2.76, 1.89 ns at ss, tt, ff | the same | clock-insertion |
| Power, workload activity | reported | 269.2 mW: 169.3 mW of SRAM, 99.9 mW of standard cells | 269.2 mW | SO11, SO13 |
| Static IR drop, fed at the met5 strap ends | within 3% per rail | 0.61% (11.0 mV), an estimate | 0.61% | SO11, SO13 |
| DRC (density rules included), LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | SO11, SO13 |
| Equivalence of the layout netlist with the RTL | proved | proved | proved | SO11, SO13, CI |
| Revision B: profile bus moved, other pins, clock trees and logic frozen | 67 pins moved, no other change | | 33 pins at the last south gap, 34 at the east corridor; 0 other changes | SO13 frozen |
| Revision B: disturbed standard cells | at most 4% | | 105 added, 70 resized, 8 moved: 183 of 110,943 (0.16%) | SO13 frozen |
| Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC | built and consistent | three corners, two modes | three corners, two modes | make views |

The run names are those of [runs/runs.rst](runs/runs.rst), and the release record lists every figure by mode and corner.
`check-*`, `pass-latency`, `clock-insertion` and `scan-shift` are the project's checks in `make signoff`. "bench" is the
testbench run inside the sign-off run. The count of disturbed cells is against revision A's 110,943 standard cells
without fill and tap cells. Figures that rest on the SRAM's typical-only Liberty (derated by 10%) or on its assumed
power are estimates.

## Status

The RTL is frozen at commit 48422ad (Fold engine: plan, section 10), and the outline with it: a core of
4,498.8 x 1,716.3 um and a die of 4,519.04 x 1,738.08 um, now fixed in the flow's settings.

Closed:

- The specification ([Fold engine: interface](doc/interface.rst), [Fold engine: plan](doc/plan.rst)), the
  [design review](doc/design_review.rst) with cases R1 to R10, four later cases and two cases after sign-off, and the
  [integration notes](doc/integration.rst).
- The full RTL at six lanes, the reference model and a self-checking testbench of twelve runs that all pass. Mutants:
  27 of 30 caught over all modules and 16 of 20 in control logic; coverage 100% of lines and branches, with one
  unreachable state arm excluded.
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
- Closure records: the global-route overflow by place and its causes, the slack from global route to sign-off
  ([runs/routing.rst](runs/routing.rst)), and the worst path of each kind of endpoint
  ([runs/signoff_whole.rst](runs/signoff_whole.rst), section 7).

Open, and known weaknesses:

- Margins under 150 ps: in release 1.0 revision B's `profile_ready` input keeps +0.118 ns at the slow corner, and the
  clock slew ECO leaves 2 ps under the flow's 0.15 ns ([runs/clock_slew.rst](runs/clock_slew.rst)); on main's plan 1.1
  revision B keeps +0.209 ns and the tree 3 ps (SO51).
- Seven mutants survive (27 of 30 and 16 of 20 caught, above the limits). None can be caught through the ports as the
  interface specifies them ([runs/mutants.rst](runs/mutants.rst)), and the testbench may not look inside the design.
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the kit's typical view, so SRAM path slack is an
  estimate. Their power is counted twice over: sign-off adds the specification's assumed 8 mW to each instance on top of
  the power that the SRAM's own Liberty gives at the workload's activity, 14.1 mW a macro and 169.3 mW in all (SO11). The
  power and IR drop figures are therefore more cautious than the specification's assumption of 8 mW a macro.
- Global routing leaves 158 tracks over capacity in 154 gcells, which the detailed router clears with no violation.
  The cause-level fix (the clock rule on the longer tree nets only) was not taken for release 1.0
  ([runs/routing.rst](runs/routing.rst), section 5). Two slack figures quoted by the review of the signed-off layouts
  (+0.056 ns and +0.498 ns) are in none of R23's reports and stay unexplained (section 6 there).
- Lane 5's cells sit 0.72 mm west of its SRAM column on average, with 11% of them inside the column, and lane 4's
  0.18 mm (R23 and R24, whose DEFs are the same, `runs/excerpts/lane_placement.txt`; the first placement, P0, had 0.35 and 0.76 mm for lanes 4 and 5).
  The flat netlist names only registers by lane and gives the placer no grouping by lane. Timing closes, but the lanes'
  long wires cost buffers.
- The project's port budget check times with the layout tool's own timer, which reads some port paths slower than the
  sign-off's timer ([tools/README.rst](tools/README.rst), section 4); its figures are the more cautious ones.
- Release 1.1 is open. Its plan and review (plan, sections 4.6, 5.5, 5.6 and 8; review cases L1 to L13), the
  synthesis that names every cell by module, the lane fences, the designed trunk, the target checks, the check that
  the physical abstract is release 1.0's and the check of the scan order are in place. Plan 1.1 is main's default
  layout, and its first release run (commit 1de39ef, [its record](runs/release_1.1_run1.rst)) failed on the
  `worst-paths` report of revision B, since mended, besides the seven targets that `signoff/pending` lists with their
  attempts and best figures: standard-cell power, cell area, wire length, `clk` insertion, the routed tree's slew,
  global-route overflow and the lane placement. The power, area, wire and insertion targets each had three or more
  different attempts, and the records give causes that make them unlikely on this floorplan: the registers, gates and
  logic take 56.2 mW set by the frozen RTL, the clock tree's power follows its sinks, and the trunk and a gate alone
  take about 3.86 ns against the 3.9 ns median (sections 4 to 6 of the trials' record).
- Port groups' hold is timed over every path of each group (`make port-hold-target`), since sign-off's slack table
  holds only each endpoint's worst path; timed so, release 1.0's revision B reads `profile_ready` at +0.442 ns where
  its release record reads the table's +0.692 ns (trials' record, section 13).
- Revision B's change keeps the nets that it routes under 0.425 ns of slew on the flow's extraction, reading the cells'
  pins only. On the trial bases R70 and R75 sign-off, which times the slow corner with maximum RC, read two to five
  profile output nets to the south edge over its 0.5 ns limit (SO24, SO28), on nets of the repair that plan 1.1 runs
  after the change's routing. Under plan 1.1 the change now repeats its slew rounds after that repair, and
  sign-off's electrical group passed on B20, B21, B119, B125, B131 and B134 (SO33, SO35, SO43, SO45, SO48, SO51); release
  1.0's revision B,
  which has no such repair, is rebuilt byte for byte. The aim is still read on the flow's extraction, not at maximum
  RC: at 0.40 ns sign-off read three pins of the change's nets at 0.531 ns on the base with hold floors at the ports
  (R97, SO38), so the rounds now aim at 0.36 ns.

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
1.0's, the check that the netlist view's scan chains keep release 1.0's order, each with a deliberate fault that it must
catch, the equivalence proof of the final netlist against the RTL, and
revision B's change with its route check and equivalence proof. `.ci/run` checks the tools and calls it.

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
release runs one after the other (3.5 hours for release 1.0; 2.9 hours with `THREADS=14` for release 1.1's first release run). Layout stages are redone when the content of their source files
changes.

Required tools, installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator, the sky130A PDK (`$PDK_ROOT`) with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). ImageMagick (Debian package `imagemagick`) reduces the committed picture.
`build/` may be a link to a folder elsewhere; nothing under it is committed.
