Release 1.1 layout trials
=========================

Release 1.1 lays the frozen RTL out again with a placement fence for each lane and a designed ``clk`` trunk to six column
taps (plan, sections 4.6, 5.5 and 5.6). The trials below were run with ``make place PLAN=1.1`` and ``make route
PLAN=1.1``, which build into ``build/flow_1.1``. The default, ``PLAN=1.0``, still builds release 1.0's layout: run R28
rebuilt it after the switch was added, and its final DEF has R23's checksum (1193d65f...). No trial has closed, so
release 1.1 is not made and main's layout, views and sign-off stay release 1.0's.

1 Placement
-----------

Synthesis keeps the module path in every cell name under plan 1.1, so each lane's 10,027 cells join its group by name.
It gives 70,661 cells against release 1.0's 70,319. The equivalence job of the flow (``make equivalence PLAN=1.1
EQUIV_STAGE=3_place``) proved R35's placed netlist, with scan and the placement's buffers, equal to the frozen RTL
(EQUIVALENT, exit 0).
The runs below were judged at placement, with ideal clocks and estimated wires at ss_100C_1v60. HPWL is the
half-perimeter of the signal nets without the clocks, and release 1.0's placement (R23) reads 6.37 m.

=====  =======================================================  ========  =====  =========  ===========================
Run    Change                                                   WNS (ns)  Ends   HPWL (m)   Trial global route
=====  =======================================================  ========  =====  =========  ===========================
R25    Fences, added cells join the group of their loads        -5.958    70     --         8% of the die over 100%
R26    Join only inside the region, west end 280 um, 0.50        -3.183    255    --         28% of the die over 100%
R27    No timing-driven global placement                        -1.732    929    --         1% over 100%, clean
R32    Timing-driven again, its own buffers removed after it;   -0.658    78     9.59       2% over 100%, clean
       join within the column's x span, rows soft-blocked
R34    Density 0.60, no routability inflation                   -1.078    4      6.78       2% over 100%, clean
R35    Corridor 180 um high, west end 180 um                    --        --     --         --
=====  =======================================================  ========  =====  =========  ===========================

In R25 a chain of repair buffers from ``u_flush_sequencer`` to lane 0 joined lane 0, since all its loads were there,
and legalization pulled the whole chain into lane 0's region. The ``nor3b_1`` that drove it was left with 1.3 mm of
unbuffered wire and 11.4 ns of slew. From R26 on, a cell joins a lane only where it already stands. In R26
timing-driven global placement had added 15,000 buffers of its own, which join no group, so the fences pushed them into
the corridor, the strips and the gaps. The placement report read::

    Report: setup WNS      -3.183 ns
    [WARNING GRT-9042] The design is not likely to route: ... The tightest area, (1545.6, 427.8) (1573.2, 455.4) um,
    asks for 1493% of what detailed routing fills with ease; 28% of the die asks for over 100%

R27 placed without timing-driven weights and lost 1 ns of setup against R26's structure. R32 placed with the weights
again and removed the placer's own 5,979 buffers after it, so that the repair buffered the nets anew and its buffers
joined their lanes. The lanes then filled their regions evenly at about 30%, and the signal wires were 50% longer than
release 1.0's. In R34 a density of 0.60 without routability inflation drew each lane together, mostly into the north
half of its column beside its north SRAM (``runs/routed_1.1_trial.png`` shows R35, the same placement with a wider
corridor).

2 Clock trunk and tree
----------------------

The trunk script built 40 ``clkinv_16`` and 6 ``clkbuf_16`` taps in every run, with the taps within 3 ps of each other
at ss on placed wires. The taps' inputs see the clock 2.75 ns after the pin and their outputs 3.03 ns after it, against
2.36 ns and about 2.6 ns in the plan's derivation. Each stage is 0.15 to 0.18 ns, as derived, and the difference is the
pin's first stage and the tap buffer. The trials below were run on R29's placement (the settings of R27) with the tree
builder alone, and judged by the registers' ``clk`` arrival at ss on placed wires.

=====  ==========================================================  ========  ======  ========  ==========
Trial  Tree builder given                                          Min (ns)  Median  Max (ns)  Tree cells
=====  ==========================================================  ========  ======  ========  ==========
T1     Tap nets and the 671 gated nets by name, skew bound 0.3 ns  4.000     5.349   7.210     4,100
T2     As T1, gates may be copied                                  4.000     5.349   7.210     4,100
T3     Tap nets by name only                                       6.090     6.626   7.980     1,593
T5     The whole clock, trunk held, skew bound 0.3 ns              6.078     6.272   6.538     4,938
T6     As T1, slew aim 0.14 ns, clusters of 30                     4.124     5.452   7.619     3,911
T7     As T5, gates may be copied                                  5.485     5.695   6.090     4,364
T9     The whole clock, trunk held, no skew bound                  5.531     5.701   6.066     4,454
=====  ==========================================================  ========  ======  ========  ==========

Named nets are built one at a time and not balanced against each other, so gated and ungated registers of one column
arrived up to 3.2 ns apart (T1). Without the gated nets the gates drive their banks unbuffered (T3). Given the whole
clock with the trunk held, the tree builder keeps the trunk, builds below the taps and balances everything (T5, T9). The
flow takes T9's form from R31 on.

Below each tap the trees take 2.0 to 2.8 ns, against 1.2 ns in the plan. A path to a late register in T1 passed five
tree cells from the tap to its gate (1.07 ns), the gate (0.46 ns) and five more behind it (1.43 ns), because the
gate's 145 flops were spread over 450 um of the column and the gate stood apart from them. The tree builder branches
two ways at most levels. The registers' mean insertion after the tree was 5.72 ns in R31, 5.52 ns in R32, 5.32 ns in
R34 and 5.13 ns in R35, against release 1.1's target of 3.9 ns (a median) and release 1.0's 4.88 ns.

3 Routing
---------

======  ===================================================================  ====================================
Run     Change                                                               Global route, detailed route
======  ===================================================================  ====================================
R29     Placement of R27, tree of T1                                         10,549 tracks over, stopped
R30     Soft blockages over both SRAM rows and their strips                  4,090 tracks over, stopped
R31     Tree of T9                                                           3,052 tracks over, stopped
R32     Placement of R32, column join                                        11,059 tracks after repair, stopped
R33     North strip over the register port pins left free                    26,865 tracks, stopped
R34     Placement of R34                                                     3,429 tracks after repair, stopped
R35     Corridor 180 um, west end 180 um, no rule below the taps             203 tracks; 0 DRC, 8.05 m
R36     R35 with the tree's rule of double spacing below the taps            144 tracks; 0 DRC, 8.36 m
R37     R36 with every clock gate moved to the centre of its registers       138 tracks; 0 DRC, 8.35 m
R39     R37 with the skew bound of 0.3 ns                                    137 tracks
R41     R37's placement settings, no trunk, release 1.0's tree settings      1,281 tracks; 0 DRC, 8.36 m
R42     R41 at a density of 0.50                                             4,410 tracks; 0 DRC, 9.13 m
R43     R37 with the fences lifted for the tree stage                        441 tracks; 0 DRC, 8.45 m; GDS
R45     R43 with regions for the port stages' registers                      1,804 tracks after repair, stopped
R46     R45 without the profile output's region                              2,385 tracks first; 0 DRC
======  ===================================================================  ====================================

In R29 the router reported that 1,667 nets had to cross the edge between the channel and the north SRAM row, with 1,202
tracks across it. The cells beyond that edge were shared cells that the placer had pushed into the gaps and the north
strip, and repair buffers: in R31, 751 crossing nets had a repair buffer beyond the edge, against 289 in release 1.0,
and 118 of them were on the SRAMs' read data ``dout1``, whose buffers stood in the gap between SRAMs 0 and 1. The repair
had put them at the read pins, outside the region, so they did not join, and legalization took the nearest place outside
every region, in the gap. The column join of R32 mended that. R33 left the north strip free beside the register port's
pins, and the placer filled it with shared cells, so 766 nets crossed into it. From R34 on, the congestion lay along the
80 um corridor (horizontal) and at its edges (vertical), where the shared units' buses and the lanes' connections to them
met: of R34's 3,429 tracks, 1,010 were horizontal in the corridor and 1,250 vertical beside it. R35's 180 um corridor
took the first global route to 220 tracks and let detailed routing finish with no violation, but the signal wires came
to 8.05 m against release 1.0's 6.85 m.

After detailed routing the clock trees were far over the slew limit. R35 had no rule below the taps, and the slew ECO
read 9,422 pins over its aim with the worst at 0.518 ns and left setup at -4.996 ns. R36 put the rule back, and the ECO
read before its first round::

    before: 25466 pins over, setup -4.577 ns at the slow corner
      pass 1: 25466 pins over, worst 0.584 ns at clkbuf_0_lane_column_4__u_beam_lane_u_registers__0026_/A

The worst pins were the inputs of the first buffer behind a clock gate, which the gate drove on its own across the
distance between where the placer had put it, by its enable's logic, and the centre of its registers. R37 moved every
gate to the centre of its registers before the tree was built. The registers' mean insertion fell from 5.13 to 5.02 ns
and the tree from about 4,300 to 3,200 cells, but the routed trees were as far over the limit as before::

    before: 25527 pins over, setup -2.416 ns at the slow corner
      pass 1: 25527 pins over, worst 0.669 ns at lane_column[5].u_beam_lane.u_registers.g_slot[3].g_word[1].u_word_gate.u_cell/CLK

Of 30,698 tree pins, 25,527 were over the ECO's aim of 0.147 ns on the routed wires, while the tree builder had aimed at
0.13 ns on its estimate, and release 1.0's routed tree had 16 such pins. The worst pin above is driven by
``clkbuf_leaf_34_clk_tap_5``, a ``buf_1`` that the tree stage left driving the one gate 185 um away. Why the tree
builder chose cells that small here, and why the routed trees of these trials are so much slower than their estimate,
has not been found in full. The flow's own clock report points at the tree stage: on placed wires, right after the
tree and its repair, the gates' clock pins already reached 0.238 ns of slew in R31 and 0.581 ns in R37, and the tree
cells' inputs 0.305 and 0.280 ns, while the tree builder aims its 0.13 ns at the registers' clock pins. Release 1.0's
final report reads 0.145 and 0.148 ns there. Release 1.0's tree was built with a skew bound, which these trials dropped (trial T9), but R39, R37
with the bound of 0.3 ns restored, gave the same tree to the cell (mean insertion 5.020 ns, 3,193 tree cell inputs), so
the bound is not the cause. R35 to R37 were stopped in the slew ECO, which could not converge, and R39 after its global
route.

The clock report right after the tree stage, on placed wires at ss, compares the three trees below. R41 placed as R35
to R37 and left the trunk out (``CLOCK_TRUNK=0``), with release 1.0's tree builder settings.

=====================================  ==================  ==================  ===================
Figure after the tree stage            Release 1.0 (R23)   Trunk, R37          Release 1.0's tree,
                                                                               fenced, R41
=====================================  ==================  ==================  ===================
``clk`` registers, mean arrival        4.998 ns            5.020 ns            4.264 ns
Registers' arrival spread              4.896 to 5.090 ns   4.820 to 5.713 ns   4.101 to 4.436 ns
Slew at registers, worst               0.133 ns            0.210 ns            0.202 ns
Slew at gate clock pins, worst         0.138 ns            0.581 ns            0.214 ns
Slew at tree cell inputs, worst        0.143 ns            0.280 ns            0.326 ns
Routed tree pins over 0.147 ns         16 (R19)            25,527              25,222
=====================================  ==================  ==================  ===================

With the lanes fenced and drawn together, the tree builder's own tree from the pin reaches the registers 0.73 ns
earlier than in release 1.0 and 0.76 ns earlier than the designed trunk with its column trees. The trunk is therefore
no gain over the stock tree on this placement. Both trees on the fenced placement leave slews well over the aim already
on placed wires, which release 1.0's did not, and both are far over after routing, so the placement of these trials is a
cause and the trunk is not. R42 repeated R41 at a density of 0.50: the mean arrival came to 4.830 ns, the slews stayed
at 0.21 ns, and the ECO read 26,954 routed pins over its aim.

The cause is the fences. Trials T13 to T16 ran the tree stage alone on R35's placement:

======  ==============================================================  =========  =========  =========  ==========
Trial   Tree stage                                                      Mean (ns)  Regs (ns)  Tree (ns)  Tree cells
======  ==============================================================  =========  =========  =========  ==========
T13     Release 1.0's tree, fences made inclusive for the stage         4.659      0.265      0.737      6,003
T14     Trunk, fences made inclusive for the stage                      5.651      0.277      0.658      6,650
T15     Release 1.0's tree, fences lifted for the stage                 5.291      0.132      0.144      5,769
T16     Trunk, fences lifted for the stage                              5.518      0.132      0.185      6,593
======  ==============================================================  =========  =========  =========  ==========

Regs and Tree are the worst slews at the registers' clock pins and at the tree cells' inputs. The tree builder puts no
new cell inside an exclusive fence, so with the lanes fenced it built every tree from the corridor and the strips with
about 3,200 cells. Inclusive fences let it place about 6,000 cells inside the lanes, but legalization then had to push
them through lanes packed at 0.60 and the slews grew worse. With the fences lifted for the stage, the trees met their
aims as release 1.0's did. R43 takes that into the flow: the fences are lifted before the tree stage and set again
after its legalization, where the tree's cells join their lanes. The insertion of 5.3 to 5.5 ns with sound slews is
later than release 1.0's 5.0 ns at the same stage.

R43 ran the whole flow to GDS with the fences lifted for the tree stage. The routed trees are sound again: the slew ECO
read 626 pins over its aim before its first round, against 25,000 in R35 to R42, and left 108 over the limit of 0.15 ns
(worst 0.361 ns). Its final report::

    Report: cells          117838, 1353298 um2 (26463 buffers, 317 antenna diodes)
    Report: setup WNS      -3.286 ns (slow)
    Report: hold WNS       0.467 ns (slow), 0.069 ns (fast)
    Report: clock clk registers           22851 pins, arrival 5.221 to 5.942 ns (mean 5.605), slew up to 0.148 ns
    Report: overflow       441 tracks over capacity in 307 gcells (global route)
    Report: router DRC     0 violations (2 reports)

The worst setup path runs from ``in_data[183]`` through 20 buffers to ``u_sample_feed.s1_beam[5].word[23]``, an S1
register that the placer drew east toward lane 5, away from its pin, and the next from the reset synchronizer to lane
2's registers (-0.962 ns). The plan puts S1 at the west pins and S4 at the east pins, but under the fences nothing holds
them there. ``runs/routed_1.1_trial.png`` shows R43.

R45 and R46 tried inclusive regions for the port stages' registers on top of R43: S1's 203 registers in the west end,
S4's 222 at the east edge, and in R45 the profile output's 1,252 in the south-east corner. R45 stopped in global routing,
crowded at the corner's edge (145% at x 4,195 um, 1,804 tracks over after repair), and R46, without the profile region,
read -4.404 ns of routed setup before the slew ECO, against R43's -3.342 ns, and was stopped there. Neither was kept:
holding the registers alone draws their logic after them into the same corners.

4 Power of the fenced layout
----------------------------

R47 built R43's layout again after one change: the trunk's nets had each taken the name of the cell that drives them,
and sign-off's gate-level stage stopped on R43's netlist before it could time or simulate anything::

    ERROR: Cannot add cell `\clk_branch_east_1' because a signal with the same name was already created

The trunk script now names each net after its driver with ``_net`` behind it. R47's final report is R43's figure for
figure (setup -3.286 ns, hold +0.069 ns at ff, 441 tracks of overflow, 1,353,298 um2, mean ``clk`` arrival 5.605 ns).
Sign-off's power check alone (``signoff run --only power``, SO15) ran on R47's layout at the workload's activity, so
this is the first release 1.1 trial with a measured power. The breakdown by cell kind is summed from the check's
per-instance table, SRAMs left out, by ``scripts/power_breakdown.py`` (``runs/excerpts/power_breakdown_so11_so15.txt``;
the run's report is in ``runs/excerpts/signoff_so15_power.txt``).

===========================================  ==============  ==============
Standard-cell power at the workload          Release 1.0     R47 (SO15)
                                             (SO11)
===========================================  ==============  ==============
``power_mw`` less ``macro_power_mw``         99.9 mW         113.3 mW
Clock tree cells                             38.0 mW         38.0 mW
Registers                                    29.5 mW         29.6 mW
Logic                                        23.7 mW         25.9 mW
Data buffers (repair, hold, ports)           5.7 mW          16.8 mW
Clock gates                                  3.0 mW          3.1 mW
===========================================  ==============  ==============

The fences cost 13.4 mW: 11.1 mW in data buffers, whose count rose from 22,095 to 25,149 and which drive the longer
nets between the corridor and the lanes, and 2.2 mW in logic that the repair made larger on the failing paths. The clock
tree costs the same with the lanes held to their columns as without them, although its wire was 627 mm against 688 mm
at the tree stage: the power of the tree is set by its 22,875 sinks and the leaves that reach them, not by where the
lanes stand. Release 1.1's power target of 90.0 mW would need 9.9 mW less than release 1.0, and the release 1.0
breakdown shows where that could come from: registers, gates and logic together take 56.2 mW and are set by the frozen
RTL and its activity, so the clock tree and the data buffers, 43.7 mW together, would have to lose 23% of their power.

5 Release 1.0's placement and flow, one change at a time
--------------------------------------------------------

Trials T17 to T26 ran the tree stage alone on release 1.0's placed database (the default plan's ``3_place.odb``, byte
for byte R23's), with release 1.0's tree builder settings (``-max_slew 0.13 -max_skew 0.3 -apply_ndr full``) and one
change each, to see whether the tree builder can give a tree with less insertion or power without the fences. Each was
judged on placed wires at ss after legalization. The clock power is the layout tool's ``Clock`` group at its default
activity, which ranks the trees but is not sign-off's figure.

=====  ===============================================  ======  =======  ======  =====  =========  ===========
Trial  Change from release 1.0's settings               Min     Median   Max     Tree   Tree wire  Clock power
                                                        (ns)    (ns)     (ns)    cells  (mm)       (mW)
=====  ===============================================  ======  =======  ======  =====  =========  ===========
T17    None (release 1.0's tree again)                  4.896   4.999    5.090   5,986  688        29.0
T18    Clusters of 30 sinks, 100 um across at most      5.342   5.524    5.612   9,198  730        29.5
T19    Only ``clkbuf_4``, ``_8``, ``_16``, root         8.215   8.308    8.498   6,204  684        31.3
       ``clkbuf_16``
T20    Only ``clkbuf_8``, ``_16``                       8.488   8.633    8.807   6,139  697        35.7
T21    ``clkinv_4``, ``_8``, ``_16`` and ``clkbuf_8``,  5.530   5.652    5.780   5,706  679        31.1
       ``_16``
T22    Cells up to 300 um apart                         4.820   4.944    5.044   6,977  695        28.8
T23    Clusters up to 200 um across                     5.156   5.266    5.389   7,820  707        28.8
T24    Clusters of 64, up to 400 um across              5.315   5.486    5.572   6,990  697        28.2
T25    New cells may drive their whole load limit       4.896   4.999    5.090   5,986  688        29.0
T26    No inverters                                     7.341   7.530    7.712   7,404  715        32.6
=====  ===============================================  ======  =======  ======  =====  =========  ===========

T17 gives release 1.0's tree to the cell (5,960 buffers, latency 4,663 to 4,847 ps in the tree builder's own report),
so the trials compare against it. No setting comes near the targets: the best median is T22's 4.944 ns, 55 ps
earlier than release 1.0, for 1,000 more tree cells, and the lowest clock power is T24's, 3% under release 1.0, with
the registers 0.49 ns later. The tree builder's own choice of cells, mostly ``buf_6`` to ``buf_12`` and inverters, is
the fastest: the ``clkbuf`` cells alone give trees over 8 ns deep. The tree wire stays between 679 and 730 mm in every
trial.

Three runs of release 1.0's whole flow, in a scratch folder, tried to give area back. R48 added power recovery
(``repair_timing -recover_power 100``) to the repair after global routing, at setup margins of 0.45 and 0 ns. Both
times the repair reported that it saved no area, took its round back, and left every cell as it was (slack +0.480 ns at
that stage). R49 set a price of area for the repairs through the environment, which the flow turned out not to read: its final DEF
is R23's to the byte. R51 had the repairs give all slack beyond a setup margin of 0.45 ns to area and power (a setting of
the layout tool's repairs, made from the floorplan on by a trial hook outside the repository) and raised the flow's
setup margin from 0 to 0.45 ns to match. The margin cost more area than the spending gave back:

=====================================  ===============  ===============
Figure, routed                         Release 1.0      R51
                                       (R23)
=====================================  ===============  ===============
Standard-cell area                     1,295,115 um2    1,303,575 um2
Buffers                                24,119           24,211
Setup WNS at ss                        +0.457 ns        +0.536 ns
Hold WNS at ff                         +0.105 ns        +0.067 ns
``clk`` registers, mean arrival        4.881 ns         5.220 ns
Global-route overflow                  158 tracks       43 tracks
=====================================  ===============  ===============

None of the three is kept. Of R23's 1,295,115 um2, about 979,000 um2 stand after synthesis and the scan swap (the
floorplan's design area less the twelve SRAMs), and the tree, the ports and the repairs add about 316,000 um2, so a cut
to 1,230,000 um2 would have to remove a fifth of what the layout adds, with the setup margin kept.

6 Where the clock and power targets stand
-----------------------------------------

The figures below come from release 1.0's tree stage (R23's ``4_1_cts`` report) and the trunk trials (R31 to R47).

- In release 1.0 the clock reaches the clock inputs of the 671 gates at 4.17 ns on average and the registers at 5.00 ns,
  so a gate and the trees behind it take about 0.83 ns. Traced back from each register's clock pin in R23's tree,
  22,314 of the 22,936 registers sit behind a gate, so the median register is a gated one.
- The designed trunk reaches the tap outputs 3.03 ns after the pin in every run, at 0.15 to 0.18 ns a stage on met3, as
  derived in the plan. A gate beside its tap, with the 0.83 ns behind it, would then see the median register at 3.86
  ns, and the gates of a column stand up to about 770 um from its tap (half the column's width and half the channel's
  height).
- The target of 3.9 ns for the median is therefore about the insertion of the trunk and the gates alone, with no tree
  between tap and gate. No trial came near it: 5.5 to 5.6 ns with the trunk (R43, R47), 5.29 ns with the tree
  builder's own tree on the fenced lanes (T15) and 4.94 ns at best on release 1.0's placement (T22).
- Power: see section 4. The fences add data buffers and leave the clock tree's power where it was.

7 Revision B with a repair on routed wires
------------------------------------------

Release 1.0's revision B (B6, SO13) ends at +0.118 ns of setup at ss on the ``profile_ready`` path, against release
1.1's +0.15 ns. The change script repairs the ports on global routes with 0.25 ns in hand, and B6's report shows where
that margin went::

    repaired: in_ 0.486 ns, out_ 0.306 ns, profile 0.279 ns
    result: in_ 0.414 ns, out_ 0.121 ns, profile 0.245 ns

The routed nets took 0.19 ns off the ``out_`` ports. Under plan 1.1 the change now repairs setup once more after its
detailed routing, on extracted wires (``tools/routed_repair.tcl``, with the same margin of 0.25 ns), with every
register, gate and clock tree cell locked in place. The first try moved a register and a clock buffer in the repair's
own legalization, which the change script caught and stopped on (``frozen cells moved``), and the lock was added.

B7 ran that change on release 1.0's routed base (R23's, rebuilt by the default plan), in a scratch folder beside the
build, so that the default plan's revision B stays release 1.0's::

    routed repair: in_ 0.428 ns, out_ 0.285 ns, profile 0.280 ns
    cells: 163 added, 89 resized, 6 moved, 0 removed; 258 disturbed against 167503 start cells (0.15%, limit 4%)
    result: in_ 0.414 ns, out_ 0.278 ns, profile 0.279 ns

Sign-off's slack, clocks, electrical, frozen, routing and antenna groups ran on B7's finished layout (SO16, ``signoff run
--only``, against release 1.0's final layout as the frozen start), and all six passed
(``runs/excerpts/signoff_so16_revb_b7.txt``). Setup at ss_100C_1v60 is +0.194 ns, still on
``profile_ready`` into ``u_profile_output.credit_return``, a register that release 1.0 placed at x = 2,179 um, in the
middle of the channel, 1.5 mm from the profile pins of revision B. That meets release 1.1's +0.15 ns for revision B on
release 1.0's base. The base check at revision B's budgets before the change (``make revb-base-target``) is not
changed by this and still fails on release 1.0's base (``out_`` +0.183, profile +0.098 ns).

8 Port registers beside their pins
----------------------------------

The plan puts each port's register beside its pin (plan, section 5.4), S1 at the west pins and S4 at the east pins,
and the ``profile_ready`` register in the south-east corner for both revisions (plan, section 8), but in release 1.0
the median S1 register stood at x = 2,641 um and ``u_profile_output.credit_return`` at x = 2,179 um, and in R43 the
placer drew an S1 register of beam 5 east, 20 buffers from its pin. ``flow/port_registers.tcl`` moves these registers
after global placement and leaves their logic where it was: every register that an ``in_`` port reaches through
buffers and inverters alone to the west edge in the pin's row (202), every register that drives an ``out_`` port so to
the east edge (194 in release 1.0's netlist, 178 under plan 1.1), and ``credit_return``, two cells of logic behind
``profile_ready``, to the south-east corner of the channel. It runs only with ``PORT_REGISTERS=1``.

R52 ran release 1.0's flow with it, and B8 revision B's change on R52's base, with the repair on routed wires:

=====================================================  ===============  ===============
Figure                                                 Release 1.0      R52, B8
                                                       (R23, B6)
=====================================================  ===============  ===============
Setup WNS at ss, routed                                +0.457 ns        +0.311 ns
Hold WNS at ff, routed                                 +0.105 ns        +0.069 ns
Standard-cell area                                     1,295,115 um2    1,313,735 um2
``clk`` registers, mean arrival                        4.881 ns         5.533 ns
Global-route overflow                                  158 tracks       213 tracks
Base at revision B's budgets, pins moved: ``out_``     +0.183 ns        -0.058 ns
Base at revision B's budgets, pins moved: profile      +0.098 ns        +0.125 ns
Revision B after its change (change's timer)           +0.121 ns (B6)   +0.274 ns (B8)
=====================================================  ===============  ===============

Moving ``credit_return`` gained 27 ps on the profile ports, short of the base check's +0.15 ns, and the ``out_`` ports
lost 0.24 ns: the registers at the east edge are the farthest from the clock pin, the tree reaches them late to
balance them, and a late launch eats an output budget that counts from the mean arrival. The tree itself came out
0.65 ns later, since its sinks now span the die to both edges. R53 ran plan 1.1 with the same script, on top of R47:
the tree stage left an ``out_`` path at -1.63 ns, and global routing stopped with 513 nets to cross into the north SRAM
row beside the register port, where 342 tracks lead. Neither is kept, and ``PORT_REGISTERS`` is off by default.

9 The base's repair, and the tree's rule, on release 1.0's flow
---------------------------------------------------------------

Revision B can't move the port registers or their clock, so the plan repairs the base for revision B's budgets before
the change (plan, section 8). ``BASE_REPAIR=1`` has the repairs after the tree read ``constraints/base_repair.sdc``
after the constraints: ``in_`` at 4.80 ns and ``out_`` at 5.30 ns (revision B's budgets and the base check's 0.30 ns),
and the profile ports at 5.15 ns (their own 4.5 ns, the base check's 0.15 ns, and the 0.47 ns that moving the pins to
the south edge cost release 1.0's base). Sign-off never reads it. R54 ran release 1.0's flow from the tree stage with
it, B9 revision B's change on R54's base, and SO17 and SO18 sign-off's slack, clocks and electrical groups on each
revision (``signoff run --only``; SO18 with the frozen group too):

==================================================  ================  ================
Figure                                              Release 1.0       R54, B9
==================================================  ================  ================
Base at revision B's budgets, pins moved: ``in_``   +0.486 ns         +0.709 ns
Base at revision B's budgets, pins moved: ``out_``  +0.183 ns         +0.708 ns
Base at revision B's budgets, pins moved: profile   +0.098 ns         +0.641 ns
Revision B after its change, change's timer         +0.121 ns (B6)    +0.435 ns (B9)
Revision B setup at ss, sign-off                    +0.118 ns (SO13)  +0.295 ns (SO18)
Revision A setup at ss, sign-off                    +0.512 ns (SO11)  +0.291 ns (SO17)
Hold at ff, sign-off, both revisions                +0.123 ns         +0.122 ns
Standard-cell area                                  1,295,115 um2     1,287,271 um2
Global-route overflow                               158 tracks        283 tracks
Tree cell inputs, worst slew after the slew ECO     0.148 ns          0.195 ns
==================================================  ================  ================

The base check passes on R54 with room on every port group, and revision B keeps it. But revision A's worst path,
inside lane 5's detector (``sample_beam[8]`` to ``part_low[10]``), came out at +0.291 ns against release 1.0's +0.512
ns and release 1.1's +0.50 ns: the repair spends its rounds differently once the port paths fail its budgets, and
internal paths of release 1.0's flow land within about 0.2 ns of each other from run to run (R51, R52, R54). The slew
ECO also left one gate's first tree buffer at 0.195 ns, over the layout's 0.15 ns limit at ss, which sign-off's own
clock slew limit passed. Plan 1.1 repairs its base so (``BASE_REPAIR`` is on under plan 1.1); the default plan stays
release 1.0's.

Release 1.0's 158 tracks of overflow lie mostly where the tree's rule of double spacing crowds the middle of the
channel (plan, section 5.6), so R55 to R58 changed the tree stage alone:

=====  ===================================================  ==========  ===========  ==========  ===========  ===========
Run    Tree stage                                           Overflow    Worst tree   Pins over   Registers,   Area (um2)
                                                            (tracks)    slew after   0.15 ns     mean
                                                                        the ECO      after ECO   arrival
=====  ===================================================  ==========  ===========  ==========  ===========  ===========
R23    Release 1.0: aim 0.13 ns, rule on every level        158         0.148 ns     0           4.881 ns     1,295,115
R55    Aim 0.12 ns                                          400         0.175 ns     4           5.057 ns     1,304,067
R56    Rule on the upper half of the levels                 7           0.266 ns     17          4.921 ns     1,290,949
R57    Aim 0.12 ns, rule on the upper half                  3           0.220 ns     --          5.073 ns     1,307,400
R58    Rule on the upper half and on every net above the    105         0.200 ns     2           4.892 ns     1,295,326
       leaves over 100 um (1,085 of 3,879 more)
=====  ===================================================  ==========  ===========  ==========  ===========  ===========

The rule on every level is what keeps the routed tree inside the slew limit, and it is also what overflows: with the
rule on the upper half only, global routing comes within 3 to 7 tracks of zero, but the slew ECO can't bring the
routed tree back (157 pins over its aim before its first round in R56, up to 0.27 ns after it). A tighter aim adds
about 1,000 tree cells and overflows further. The pins that stay over after the ECO are the inputs of the first
buffer behind a clock gate, as in R36 and R37, which the gate drives alone over the way to its registers. None of the
five is kept.

To bring revision A's setup back after the base repair, the flow under plan 1.1 now repairs the routed base once more
after the clock slew ECO, on extracted wires at both corners with the clock trees held (``flow/eco_setup.tcl`` with
``tools/routed_repair.tcl``), aiming at 0.45 ns of setup on the layout's timer and 0.10 ns of hold. R61 ran it on R54's
routed base, B10 revision B's change on R61, and SO19 sign-off's slack, clocks and electrical groups on R61:

=====================================================  ===============  ===============  ===============
Figure                                                 Release 1.0      R54, B9          R61, B10
=====================================================  ===============  ===============  ===============
Revision A setup at ss, sign-off                       +0.512 ns        +0.291 ns        +0.373 ns
Hold at ff, sign-off                                   +0.123 ns        +0.122 ns        +0.141 ns
Base at revision B's budgets, pins moved: ``out_``     +0.183 ns        +0.708 ns        +0.713 ns
Base at revision B's budgets, pins moved: profile      +0.098 ns        +0.641 ns        -0.037 ns
Revision B after its change, change's timer            +0.121 ns        +0.435 ns        +0.279 ns
Standard-cell area                                     1,295,115 um2    1,287,271 um2    1,300,307 um2
=====================================================  ===============  ===============  ===============

The setup repair on routed wires took the layout's own figure from +0.235 to +0.433 ns and hold at ff from +0.122 to
+0.148 ns, and sign-off read revision A at +0.373 ns, on a path from the reset synchronizer into the profile output's
clock gate, still short of +0.50 ns. It also cost the profile ports 0.68 ns at revision B's pin places, where the base
check then failed. The cause is the hold margin: the repair padded hold on the profile outputs, whose minimum output
delay is 0, and ``profile_data[0]`` was driven by a ``buf_1`` hold buffer (``hold56789``) beside its east pin, which
could not drive the wire to the south edge. R62 repeated R61 with hold repaired only where it fails, B11 revision B's
change on R62, and SO20 and SO21 sign-off's groups on each revision:

=====================================================  ===============  ===============
Figure                                                 Release 1.0      R62, B11
=====================================================  ===============  ===============
Revision A setup at ss, sign-off                       +0.512 ns        +0.375 ns (SO20)
Revision B setup at ss, sign-off                       +0.118 ns        +0.338 ns (SO21)
Hold at ff, sign-off, both revisions                   +0.123 ns        +0.122 ns
Base at revision B's budgets, pins moved: ``in_``      +0.486 ns        +0.712 ns
Base at revision B's budgets, pins moved: ``out_``     +0.183 ns        +0.709 ns
Base at revision B's budgets, pins moved: profile      +0.098 ns        +0.636 ns
Standard-cell area                                     1,295,115 um2    1,287,950 um2
Revision B's disturbed cells                           0.16%            0.11%
Global-route overflow                                  158 tracks       283 tracks
Tree cell inputs, worst slew after the slew ECO        0.148 ns         0.195 ns
=====================================================  ===============  ===============

R62 passes the base check and revision B's setup target, with 0.6% less cell area than release 1.0, but revision A
stays at +0.375 ns on the reset synchronizer's path into the profile output's clock gate, which the layout's timer reads
about 0.1 ns better than sign-off. R63 raised the repair's setup margin from 0.45 to 0.60 ns and ended at the same
+0.431 ns on the layout's timer, so it was stopped there. The flow under plan 1.1 now repairs hold there only where it
fails. The two repairs on routed wires, revision B's and the base's, were first two scripts with one call each, and are now
one procedure (``tools/routed_repair.tcl``) that locks every dont_touch cell in place for both. Run again with it, B7
gave the same figures to the cell (258 disturbed, ``out_`` +0.278 ns) and R62's stage the same +0.432 ns. R62 is not a release candidate: it has none of plan 1.1's lane fences or trunk, its global-route overflow and
routed clock slew are worse than release 1.0's, and revision A's setup misses +0.50 ns. R60 ran plan 1.1 as it now stands, with the
fences, the trunk, the base repair and this stage: the flow's timer, which reads the base repair's tighter port budgets,
gave -7.24 ns before the stage and -7.86 ns after it, on the ports whose registers the placer draws away from their
pins (section 8), with 103 tree pins over the slew limit after the slew ECO and 320 tracks of overflow.

10 State
--------

=================================================  ===============  ===================  ==============================
Figure                                             Release 1.0      Best trial           Release 1.1 target
=================================================  ===============  ===================  ==============================
Standard-cell power at the workload                99.9 mW (SO11)   113.3 mW (R47,       at most 90.0 mW
                                                                    SO15)
Signal wire length, routed                         6.85 m           8.05 m (R35)         at most 6.2 m
``clk`` insertion at ss, registers, routed         4.88 ns          5.61 ns (R43, mean)  at most 3.9 ns (median)
``clk`` insertion at ss, registers, placed wires   5.00 ns (R23)    4.94 ns (T22,        --
                                                                    median)
Global-route overflow                              158 tracks       138 (R37)            0
Standard-cell area, routed                         1,295,115 um2    1,340,571 (R35)      at most 1,230,000 um2
Setup at ss, revision A, routed                    +0.457 ns        -3.286 ns (R43)      at least +0.50 ns (sign-off)
Setup at ss, revision B, sign-off                  +0.118 ns        +0.338 ns (B11,      at least +0.15 ns
                                                   (SO13)           SO21)
Lane registers in their column                     10% to 89%       100% (fenced)        at least 80%
Base at revision B's budgets, pins moved:          +0.183 ns        +0.709 ns (R62)      at least +0.30 ns
``out_``
Base at revision B's budgets, pins moved:          +0.098 ns        +0.636 ns (R62)      at least +0.15 ns
profile ports
=================================================  ===============  ===================  ==============================

No fenced trial closed timing after routing, so none was signed off in full. The fences do what the plan asked of them,
every lane in its column, but they cost wire length, congestion at the corridor and 13.4 mW of standard-cell power
(R47), and the trunk and column trees are later than release 1.0's tree. The plan's estimates of 1.2 ns below each tap
and of a corridor of 80 um were both wrong, and the insertion target is about the trunk and the gates alone (section
6). Of the targets, revision B's setup was met in trials on release 1.0's flow (B7, B9, B11), and the base check with
the base repaired for revision B (R54, R62), where revision A's setup fell to +0.291 and +0.375 ns. Global-route overflow came within 3
tracks of zero with the tree's rule on half its levels (R57), where the routed tree broke the slew limit. The next trials should
find a way to hold the port stages beside their pins that R45 and R46 did not (regions for their registers alone made
it worse), bring the corridor's overflow to zero, and cut the data buffers that the fences add.
