Release 1.0.1
=============

1 Release
---------

Release 1.0.1 of the fold engine is commit 622f1a9 of main. It carries the register port's reset mend (Fold engine:
interface, sections 3.2 and 7.2; design review, case C7) on main's layouts, R139 and B138 (``port_reset_layout.rst``),
and hands their views to the top in place of release 1.0's. **Neither revision is signed off**: the project's clock slew
check and clock tree check fail on the clock tree that both revisions share, and revision A also misses release 1.1's
power, area and wire goals (section 2). Each miss stands in ``signoff/pending`` with its figure, attempts and cause.
The clock slew miss had seven different layout attempts and each goal three or more; the SRAM clock pin had none in a
layout run, and its row names the fix to try. The hand-off goes on from these routed databases, the best made so far.

The commit was checked out clean into a folder of its own, with an empty build folder, and ``make release THREADS=14``
ran there on 2026-12-28 from 17:52 to 22:02 (250 minutes). That target rebuilds revision A's layout (run R140) and signs it off in a
recorded run followed by every project check with its fault (``make signoff``, SO57), then in a second whole run with
the release bars (SO58). It then builds revision B on R140's routed database (B139) and does the same (``make signoff
REVISION=b``, SO59, and the release run SO60). The four sign-off runs ran one after the other, each on 14 cores; the
layout stages ran on 8 threads, as every layout run did. Times are from the files' dates in the build folder.

===========  ==========  =========================================  ====================  =========================
Run          Revision    What ran                                   Verdict               Time
===========  ==========  =========================================  ====================  =========================
R140         A           Synthesis to GDS from the clean checkout   built                 9 minutes
SO57         A           ``signoff run --record`` and every         SIGNOFF OPEN on       51 minutes, and 14 for
                         project check with its fault               ``goals``; six        the checks and views
                                                                    listed checks open
SO58         A           ``signoff run --release``                  SIGNOFF FAIL on       57 minutes
                                                                    ``goals``
B139         B           The change script on R140                  built                 3 minutes
SO59         B           ``signoff run --record`` and every         SIGNOFF PASS; five    58 minutes, and 11 for
                         project check with its fault               listed checks open    the checks and views
SO60         B           ``signoff run --release``                  SIGNOFF PASS          50 minutes
===========  ==========  =========================================  ====================  =========================

R140's final DEF is R139's byte for byte (sha1 d21476ce...), and B139's is B138's (7b449dd3...), so the release
layouts are those that SO55 and SO56 read. Neither recorded run moved a figure of ``runs/signoff.csv``, and each release
run's ``record`` check found its figures within 2% of it (18 of 18 items in SO58 and in SO60). The ``lock`` check had
nothing to compare in the release folder, which holds no copy of the locked limits, and is N/A in all four runs; the limits
file that the runs include is the committed one.

2 What fails
------------

The release is made with these misses, each listed in ``signoff/pending`` with its best figure, attempts and cause.

=====================================  =================================  ==========================  ===============
Item                                   Figure (run)                       Bound                       Revisions
=====================================  =================================  ==========================  ===============
``check-clock-slew``: the routed       0.168 ns at ss on the kit's        0.15 ns, the flow's         A and B
tree's slew at every tree pin          maximum rules, 5 pins in each      clock-path limit
                                       mode (SO57, SO59)
``check-clock-tree``: SRAM clock pin   +0.440 ns (A), +0.439 ns (B)       0.30 ns                     A and B
``lane_column[1]`` north ``clk0``      after the flops' median at ss
                                       (SO57, SO59)
Standard-cell power (goal)             100.53 mW (SO57, SO58)             release 1.1's 90.0 mW       A
Cell area (goal)                       1,273,065 um2 (SO57, SO58)         release 1.1's 1,230,000     A
                                                                          um2
Wire length (goal)                     6.923 m (SO57, SO58)               release 1.1's 6.2 m         A
``clock-insertion-target``             5.166 ns median at ss (SO57)       release 1.1's 3.9 ns        A and B
``clock-slew-target``                  0.168 ns at ss (SO57)              release 1.1's 0.14 ns       A and B
``lane-placement-target``              lanes 0, 1, 4 and 5 at 45.8%,      release 1.1's 80%           A and B
                                       66.4%, 76.4% and 14.3%
``grt-overflow-target``                2 tracks in 2 gcells (R140)        release 1.1's 0             A
=====================================  =================================  ==========================  ===============

How each run failed or was left open on them:

- SO57, revision A's recorded run: SIGNOFF OPEN, open on ``goals`` alone (the three goals above). Its ``make signoff``
  ran every project check with its fault; all passed but the six listed: ``check-clock-tree``, ``check-clock-slew``,
  ``clock-insertion-target``, ``clock-slew-target``, ``lane-placement-target`` and ``grt-overflow-target``, each
  printed as open.
- SO58, revision A's run with the release bars: SIGNOFF FAIL on ``goals`` alone, with the same three figures. Every
  other check passed, DRC with the density rules (0), LVS and antennas among them.
- SO59, revision B's recorded run: SIGNOFF PASS, setup +0.259 ns at ss (``profile_ready``), hold +0.105 ns at ff, 121
  cells added, 52 resized and 52 moved (0.199%), ``frozen`` passed. Its ``make signoff`` ran every project check with
  its fault; all passed but the five listed: ``check-clock-tree``, ``check-clock-slew``, ``clock-insertion-target``,
  ``clock-slew-target`` and ``lane-placement-target``, each printed as open (global-route overflow is revision A's
  check). Revision B's base target passed.
- SO60, revision B's run with the release bars: SIGNOFF PASS, every check of the sign-off command passed. The two
  checks that fail on revision B are the project's own, which ``make signoff`` runs and the sign-off command does not,
  so this verdict does not make revision B signed off: the requirements ask for SIGNOFF PASS and the project's checks
  passing in the same ``make signoff``, and SO59's checks did not all pass.

``make release`` therefore ended with exit 1, and its list of misses (``build/signoff_release/misses.txt``) read:

::

    signoff run --release (revision A)

That list holds only the steps that exited with an error. The project checks that ``make signoff`` reports as open
leave no line in it, so this record reads them from each ``make signoff``'s own list (``build/signoff_open.txt`` and
``build/revb/signoff_open.txt``).

3 Main figures
--------------

The figures below are from the recorded runs and the project checks of the release build. The whole list, with each
slack by mode and corner and each port group's start or end point, is in ``excerpts/release_1.0.1.txt``, written by
``scripts/release_figures.py`` from that build; the runs' excerpts are ``excerpts/signoff_so57_a.txt`` to
``signoff_so60_b.txt``. Slacks are in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95 unless a corner is named.

==========================================  ===========================  ===========================
Figure                                      Revision A (SO57)            Revision B (SO59)
==========================================  ===========================  ===========================
Setup, ``func``, ss / tt / ff               +0.660 / +2.441 / +3.117     +0.259 / +2.011 / +2.598
Hold, ``func``, ss / tt / ff                +0.509 / +0.227 / +0.105     +0.509 / +0.227 / +0.105
Setup, ``shift``, ss / tt / ff              +5.991 / +7.526 / +8.119     +5.991 / +7.526 / +8.119
Hold, ``shift``, ss / tt / ff               +0.509 / +0.227 / +0.105     +0.509 / +0.227 / +0.105
Sample bus budgets, ``in_`` / ``out_``      3.6 / 4.1 ns                 4.5 / 5.0 ns
``in_`` setup, hold                         +1.326, +0.269               +0.426, +0.269
``out_`` setup, hold                        +1.562, +0.542               +0.661, +0.542
``profile_`` inputs setup, hold             +0.777, +0.358               +0.259, +0.496
``profile_`` outputs setup, hold            +2.506, +0.355               +1.074, +0.524
``cfg_`` inputs, outputs, setup             +17.128, +16.816             +17.128, +16.816
``cfg_`` inputs, outputs, hold              +0.201, +0.508               +0.201, +0.508
Pass-through latency                        4 cycles, 0 mismatches       4 cycles, 0 mismatches
Clock tree slew, worst of 3 corners x 2     **0.168 ns at ss (0.15)**,   **0.168 ns at ss (0.15)**,
                                            5 pins over, missed          5 pins over, missed
Static IR drop, worst rail                  0.61%, 11.0 mV               0.61%, 11.0 mV
Power, workload activity at tt              269.8 mW, of which 100.5 mW  269.8 mW
                                            of standard cells and 42.5
                                            mW of clock
DRC, density rules included                 0                            0
LVS                                         clean                        clean
Antennas, router violations                 0, 0                         0, 0
Disturbed cells                             --                           121 added, 52 resized, 52
                                                                         moved, 0 removed: 225 (0.199%,
                                                                         limit 4%)
==========================================  ===========================  ===========================

The port hold figures are each group's worst over every path (``make port-hold-target``), and the setup figures the
port paths at the configuration's budgets in the recorded runs. The clock tree slew is the project's check on the kit's
maximum rules at ss; tt reads 0.099 ns and ff 0.072 ns.

4 Views
-------

Each recorded run's ``make views`` wrote and checked its revision's views (``scripts/check_views.py``: ports, pins,
directions, die size, corner and design names agree). Their checksums from the release build are in
``excerpts/release_1.0.1.txt``. Against the views that SO55's and SO56's ``make views`` wrote from
R139 and B138 (``excerpts/views_r139_b138.txt``), every view of both revisions is byte for byte the same but the GDS. A
one-off parse of the two GDS files of each revision, record by record (a short script not kept in the repository),
found 24,221,292 records in revision A's and 24,204,682 in revision B's, the same count in both builds, and no record
that differs but the library header (1) and the structure headers (401), which carry the time of writing.

The clock insertion and port registers of the release build (``make clock-insertion``, from SO57 and SO59) are in
``excerpts/clock_insertion_a_release_1.0.1.txt`` and ``excerpts/clock_insertion_b_release_1.0.1.txt``, and Fold engine:
integration notes, section 3.1, gives them to the top.

5 Every sign-off figure against release 1.0
-------------------------------------------

Each figure of the recorded runs against release 1.0's recorded runs, SO11 and SO13, as ``scripts/release_compare.py``
reads them from the committed excerpts. "Worse" and "better" are read only where a figure has a direction; the outline,
netlist counts, period, constraint counts, metal per layer and run times are shown without one.

Revision A:

Written by scripts/release_compare.py from runs/excerpts/signoff_so11_a.txt and runs/excerpts/signoff_so57_a.txt.

===============================================  ==================  ====================  =========  ============
Figure                                           Release 1.0 (SO11)  Release 1.0.1 (SO57)  Change     Reading
===============================================  ==================  ====================  =========  ============
``bench_flush_cycles``                           1,536               1,536                 0
``bench_min_flush_cycles``                       1,536               1,536                 0
``bench_max_flush_cycles``                       1,536               1,536                 0
``bench_lane_samples_per_cycle``                 1                   1                     0          same
``bench_min_lane_samples_per_cycle``             1                   1                     0          same
``bench_max_lane_samples_per_cycle``             1                   1                     0          same
``rtl_simulation_s``                             15.82               24.35                 +8.522
``lines_percent``                                100                 100                   0          same
``branches_percent``                             100                 100                   0          same
``mutants_percent``                              90                  90                    0          same
``control_mutants_percent``                      80                  80                    0          same
``synth_cells``                                  70,319              70,372                +53
``logic_cells``                                  69,753              69,723                -30
``registers``                                    22,936              22,940                +4
``crossings``                                    85                  89                    +4
``die_area_um2``                                 7,854,450           7,854,450             0
``die_width_um``                                 4,519.0             4,519.0               0
``die_height_um``                                1,738.1             1,738.1               0
``core_area_um2``                                7,721,380           7,721,380             0
``core_width_um``                                4,498.8             4,498.8               0
``core_height_um``                               1,716.3             1,716.3               0
``placed_cells``                                 110,943             113,310               +2,367.0   worse
``cell_area_um2``                                1,295,110           1,273,060             -22,050.0  better
``macro_area_um2``                               3,414,460           3,414,460             0
``utilisation_pct``                              61.91               61.62                 -0.2856    better
``wire_length_um``                               6,846,790           6,922,800             +76,010.0  worse
``vias``                                         909,775             953,114               +43,339.0  worse
``wire_length_li1_um``                           0                   0                     0
``wire_length_met1_um``                          2,260,430           2,354,690             +94,260.0
``wire_length_met2_um``                          2,006,250           1,992,150             -14,100.0
``wire_length_met3_um``                          1,759,240           1,694,650             -64,590.0
``wire_length_met4_um``                          820,862             881,304               +60,442.0
``wire_length_met5_um``                          0                   0                     0
``router_violations``                            0                   0                     0          same
``power_mw``                                     269.2               269.8                 +0.574     worse
``internal_power_mw``                            124.2               124.3                 +0.155     worse
``switching_power_mw``                           48.81               49.23                 +0.4186    worse
``leakage_power_mw``                             0.2133              0.2133                0          same
``clock_power_mw``                               41.11               42.48                 +1.368     worse
``sequential_power_mw``                          29.53               29.37                 -0.1659    better
``combinational_power_mw``                       29.28               28.68                 -0.5912    better
``macro_power_mw``                               169.3               169.2                 -0.037
``pad_power_mw``                                 0                   0                     0
``workload_ns``                                  179,759             179,759               0
``workload_energy_nj``                           48,391              48,494.2              +103.2     worse
``ir_drop_pct``                                  0.6109              0.6101                -0.000778  better
``ir_drop_mv``                                   11                  10.98                 -0.014     better
``drc_violations``                               0                   0                     0          same
``wire_capacitance_ss_100C_1v60_pf``             1,292.3             1,290.0               -2.27      better
``wire_capacitance_tt_025C_1v80_pf``             1,176.3             1,176.6               +0.27      worse
``wire_capacitance_ff_n40C_1v95_pf``             1,047.1             1,050.5               +3.37      worse
``setup_slack_func_ss_100C_1v60_ns``             0.5117              0.6604                +0.1487    better
``hold_slack_func_ss_100C_1v60_ns``              0.5161              0.5095                -0.006582  worse
``setup_slack_func_tt_025C_1v80_ns``             2.405               2.441                 +0.03601   better
``hold_slack_func_tt_025C_1v80_ns``              0.2479              0.2268                -0.02113   worse
``setup_slack_func_ff_n40C_1v95_ns``             3.096               3.117                 +0.02187   better
``hold_slack_func_ff_n40C_1v95_ns``              0.1229              0.1052                -0.01773   worse
``setup_slack_shift_ss_100C_1v60_ns``            6.536               5.991                 -0.5449    worse
``hold_slack_shift_ss_100C_1v60_ns``             0.5345              0.5095                -0.02498   worse
``setup_slack_shift_tt_025C_1v80_ns``            7.771               7.526                 -0.2448    worse
``hold_slack_shift_tt_025C_1v80_ns``             0.2479              0.2268                -0.02113   worse
``setup_slack_shift_ff_n40C_1v95_ns``            8.244               8.119                 -0.1252    worse
``hold_slack_shift_ff_n40C_1v95_ns``             0.1229              0.1052                -0.01773   worse
``period_ns``                                    9.09                9.09                  0
``period_clk_ns``                                9.09                9.09                  0
``period_cfg_clk_ns``                            40                  40                    0
``setup_slack_ns``                               0.5117              0.6604                +0.1487    better
``hold_slack_ns``                                0.1229              0.1052                -0.01773   worse
``clock_arrival_clk_func_ss_100C_1v60_ns``       4.881               5.169                 +0.2879    worse
``clock_arrival_cfg_clk_func_ss_100C_1v60_ns``   1.513               1.98                  +0.4676    worse
``clock_arrival_clk_func_tt_025C_1v80_ns``       2.76                2.936                 +0.1753    worse
``clock_arrival_cfg_clk_func_tt_025C_1v80_ns``   0.847               1.115                 +0.268     worse
``clock_arrival_clk_func_ff_n40C_1v95_ns``       1.889               2                     +0.111     worse
``clock_arrival_cfg_clk_func_ff_n40C_1v95_ns``   0.5768              0.7501                +0.1733    worse
``clock_arrival_clk_shift_ss_100C_1v60_ns``      4.881               5.169                 +0.2879    worse
``clock_arrival_cfg_clk_shift_ss_100C_1v60_ns``  1.513               1.98                  +0.4676    worse
``clock_arrival_clk_shift_tt_025C_1v80_ns``      2.76                2.936                 +0.1753    worse
``clock_arrival_cfg_clk_shift_tt_025C_1v80_ns``  0.847               1.115                 +0.268     worse
``clock_arrival_clk_shift_ff_n40C_1v95_ns``      1.889               2                     +0.111     worse
``clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns``  0.5768              0.7501                +0.1733    worse
``clock_latency_ns``                             4.881               5.169                 +0.2879    worse
``clock_skew_ns``                                0.3218              0.96                  +0.6382    worse
``port_skew_ns``                                 0.1412              0.6135                +0.4723    worse
``clock_slew_ps``                                86.21               88.47                 +2.255     worse
``timed_endpoints``                              96,638              96,660                +22
``exceptions``                                   22                  22                    0
``excepted_endpoints``                           2,136               2,164                 +28
``max_delays_ns``                                49.09               49.09                 0
``all_levels_cells``                             69,753              69,723                -30
``standard_cell_power_mw``                       --                  100.5                 --         only one run
===============================================  ==================  ====================  =========  ============

Read worse: placed_cells, wire_length_um, vias, power_mw, internal_power_mw, switching_power_mw, clock_power_mw, workload_energy_nj, wire_capacitance_tt_025C_1v80_pf, wire_capacitance_ff_n40C_1v95_pf, hold_slack_func_ss_100C_1v60_ns, hold_slack_func_tt_025C_1v80_ns, hold_slack_func_ff_n40C_1v95_ns, setup_slack_shift_ss_100C_1v60_ns, hold_slack_shift_ss_100C_1v60_ns, setup_slack_shift_tt_025C_1v80_ns, hold_slack_shift_tt_025C_1v80_ns, setup_slack_shift_ff_n40C_1v95_ns, hold_slack_shift_ff_n40C_1v95_ns, hold_slack_ns, clock_arrival_clk_func_ss_100C_1v60_ns, clock_arrival_cfg_clk_func_ss_100C_1v60_ns, clock_arrival_clk_func_tt_025C_1v80_ns, clock_arrival_cfg_clk_func_tt_025C_1v80_ns, clock_arrival_clk_func_ff_n40C_1v95_ns, clock_arrival_cfg_clk_func_ff_n40C_1v95_ns, clock_arrival_clk_shift_ss_100C_1v60_ns, clock_arrival_cfg_clk_shift_ss_100C_1v60_ns, clock_arrival_clk_shift_tt_025C_1v80_ns, clock_arrival_cfg_clk_shift_tt_025C_1v80_ns, clock_arrival_clk_shift_ff_n40C_1v95_ns, clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns, clock_latency_ns, clock_skew_ns, port_skew_ns, clock_slew_ps.

Revision B:

Written by scripts/release_compare.py from runs/excerpts/signoff_so13_b.txt and runs/excerpts/signoff_so59_b.txt.

===============================================  ==================  ====================  =========  ============
Figure                                           Release 1.0 (SO13)  Release 1.0.1 (SO59)  Change     Reading
===============================================  ==================  ====================  =========  ============
``bench_flush_cycles``                           1,536               1,536                 0
``bench_min_flush_cycles``                       1,536               1,536                 0
``bench_max_flush_cycles``                       1,536               1,536                 0
``bench_lane_samples_per_cycle``                 1                   1                     0          same
``bench_min_lane_samples_per_cycle``             1                   1                     0          same
``bench_max_lane_samples_per_cycle``             1                   1                     0          same
``rtl_simulation_s``                             17.33               28.86                 +11.54
``lines_percent``                                100                 100                   0          same
``branches_percent``                             100                 100                   0          same
``mutants_percent``                              90                  90                    0          same
``control_mutants_percent``                      80                  80                    0          same
``synth_cells``                                  70,319              70,372                +53
``logic_cells``                                  69,753              69,723                -30
``registers``                                    22,936              22,940                +4
``crossings``                                    85                  89                    +4
``cells_added``                                  105                 121                   +16        worse
``cells_removed``                                0                   0                     0          same
``cells_resized``                                70                  52                    -18        better
``cells_moved``                                  8                   52                    +44        worse
``nets_rerouted``                                323                 916                   +593       worse
``die_area_um2``                                 7,854,450           7,854,450             0
``die_width_um``                                 4,519.0             4,519.0               0
``die_height_um``                                1,738.1             1,738.1               0
``core_area_um2``                                7,721,380           7,721,380             0
``core_width_um``                                4,498.8             4,498.8               0
``core_height_um``                               1,716.3             1,716.3               0
``placed_cells``                                 111,049             113,432               +2,383.0   worse
``cell_area_um2``                                1,296,090           1,274,520             -21,570.0  better
``macro_area_um2``                               3,414,460           3,414,460             0
``utilisation_pct``                              61.92               61.64                 -0.2794    better
``wire_length_um``                               6,907,080           6,989,900             +82,820.0  worse
``vias``                                         911,374             954,587               +43,213.0  worse
``wire_length_li1_um``                           0                   0                     0
``wire_length_met1_um``                          2,266,360           2,360,810             +94,450.0
``wire_length_met2_um``                          2,030,590           2,014,250             -16,340.0
``wire_length_met3_um``                          1,772,280           1,714,520             -57,760.0
``wire_length_met4_um``                          837,856             900,321               +62,465.0
``wire_length_met5_um``                          0                   0                     0
``router_violations``                            0                   0                     0          same
``power_mw``                                     269.2               269.8                 +0.586     worse
``internal_power_mw``                            124.2               124.3                 +0.161     worse
``switching_power_mw``                           48.84               49.27                 +0.4257    worse
``leakage_power_mw``                             0.2133              0.2133                +1e-06     worse
``clock_power_mw``                               41.11               42.48                 +1.368     worse
``sequential_power_mw``                          29.53               29.37                 -0.1663    better
``combinational_power_mw``                       29.3                28.73                 -0.5779    better
``macro_power_mw``                               169.3               169.2                 -0.037
``pad_power_mw``                                 0                   0                     0
``workload_ns``                                  179,759             179,759               0
``workload_energy_nj``                           48,397.1            48,502.5              +105.4     worse
``ir_drop_pct``                                  0.6109              0.6102                -0.000777  better
``ir_drop_mv``                                   11                  10.98                 -0.014     better
``drc_violations``                               0                   0                     0          same
``wire_capacitance_ss_100C_1v60_pf``             1,303.5             1,301.9               -1.56      better
``wire_capacitance_tt_025C_1v80_pf``             1,186.6             1,187.6               +1         worse
``wire_capacitance_ff_n40C_1v95_pf``             1,056.4             1,060.5               +4.06      worse
``setup_slack_func_ss_100C_1v60_ns``             0.1184              0.259                 +0.1406    better
``hold_slack_func_ss_100C_1v60_ns``              0.5161              0.5093                -0.00674   worse
``setup_slack_func_tt_025C_1v80_ns``             1.938               2.011                 +0.07296   better
``hold_slack_func_tt_025C_1v80_ns``              0.2475              0.2268                -0.02069   worse
``setup_slack_func_ff_n40C_1v95_ns``             2.601               2.598                 -0.00289   worse
``hold_slack_func_ff_n40C_1v95_ns``              0.1227              0.1052                -0.01756   worse
``setup_slack_shift_ss_100C_1v60_ns``            6.536               5.991                 -0.5449    worse
``hold_slack_shift_ss_100C_1v60_ns``             0.5345              0.5093                -0.02514   worse
``setup_slack_shift_tt_025C_1v80_ns``            7.771               7.526                 -0.2448    worse
``hold_slack_shift_tt_025C_1v80_ns``             0.2475              0.2268                -0.02069   worse
``setup_slack_shift_ff_n40C_1v95_ns``            8.244               8.119                 -0.1252    worse
``hold_slack_shift_ff_n40C_1v95_ns``             0.1227              0.1052                -0.01756   worse
``period_ns``                                    9.09                9.09                  0
``period_clk_ns``                                9.09                9.09                  0
``period_cfg_clk_ns``                            40                  40                    0
``setup_slack_ns``                               0.1184              0.259                 +0.1406    better
``hold_slack_ns``                                0.1227              0.1052                -0.01756   worse
``clock_arrival_clk_func_ss_100C_1v60_ns``       4.881               5.169                 +0.2879    worse
``clock_arrival_cfg_clk_func_ss_100C_1v60_ns``   1.513               1.98                  +0.4676    worse
``clock_arrival_clk_func_tt_025C_1v80_ns``       2.76                2.936                 +0.1753    worse
``clock_arrival_cfg_clk_func_tt_025C_1v80_ns``   0.847               1.115                 +0.268     worse
``clock_arrival_clk_func_ff_n40C_1v95_ns``       1.889               2                     +0.111     worse
``clock_arrival_cfg_clk_func_ff_n40C_1v95_ns``   0.5768              0.7501                +0.1733    worse
``clock_arrival_clk_shift_ss_100C_1v60_ns``      4.881               5.169                 +0.2879    worse
``clock_arrival_cfg_clk_shift_ss_100C_1v60_ns``  1.513               1.98                  +0.4676    worse
``clock_arrival_clk_shift_tt_025C_1v80_ns``      2.76                2.936                 +0.1753    worse
``clock_arrival_cfg_clk_shift_tt_025C_1v80_ns``  0.847               1.115                 +0.268     worse
``clock_arrival_clk_shift_ff_n40C_1v95_ns``      1.889               2                     +0.111     worse
``clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns``  0.5768              0.7501                +0.1733    worse
``clock_latency_ns``                             4.881               5.169                 +0.2879    worse
``clock_skew_ns``                                0.3226              0.9604                +0.6378    worse
``port_skew_ns``                                 0.1414              0.6133                +0.4719    worse
``clock_slew_ps``                                86.21               88.47                 +2.255     worse
``timed_endpoints``                              96,638              96,660                +22
``exceptions``                                   22                  22                    0
``excepted_endpoints``                           2,136               2,164                 +28
``max_delays_ns``                                49.09               49.09                 0
``all_levels_cells``                             69,753              69,723                -30
``disturbed_cells_pct``                          --                  0.1986                --         only one run
===============================================  ==================  ====================  =========  ============

Read worse: cells_added, cells_moved, nets_rerouted, placed_cells, wire_length_um, vias, power_mw, internal_power_mw, switching_power_mw, leakage_power_mw, clock_power_mw, workload_energy_nj, wire_capacitance_tt_025C_1v80_pf, wire_capacitance_ff_n40C_1v95_pf, hold_slack_func_ss_100C_1v60_ns, hold_slack_func_tt_025C_1v80_ns, setup_slack_func_ff_n40C_1v95_ns, hold_slack_func_ff_n40C_1v95_ns, setup_slack_shift_ss_100C_1v60_ns, hold_slack_shift_ss_100C_1v60_ns, setup_slack_shift_tt_025C_1v80_ns, hold_slack_shift_tt_025C_1v80_ns, setup_slack_shift_ff_n40C_1v95_ns, hold_slack_shift_ff_n40C_1v95_ns, hold_slack_ns, clock_arrival_clk_func_ss_100C_1v60_ns, clock_arrival_cfg_clk_func_ss_100C_1v60_ns, clock_arrival_clk_func_tt_025C_1v80_ns, clock_arrival_cfg_clk_func_tt_025C_1v80_ns, clock_arrival_clk_func_ff_n40C_1v95_ns, clock_arrival_cfg_clk_func_ff_n40C_1v95_ns, clock_arrival_clk_shift_ss_100C_1v60_ns, clock_arrival_cfg_clk_shift_ss_100C_1v60_ns, clock_arrival_clk_shift_tt_025C_1v80_ns, clock_arrival_cfg_clk_shift_tt_025C_1v80_ns, clock_arrival_clk_shift_ff_n40C_1v95_ns, clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns, clock_latency_ns, clock_skew_ns, port_skew_ns, clock_slew_ps.

None of these figures misses a limit of the specification. Those read worse than release 1.0's are main's layout's,
which SO55 and SO56 read the same on R139 and B138, and none was worked on for this release. Their causes were not read
one by one; main's layout differs from release 1.0's in the register port's four flops more and a new placement, the
clock slew ECO's repeaters and copies, and the tree's rule only where routing needs it (``port_reset_layout.rst``).
Among them: 1.37 mW more of clock power, ``clk`` 0.29 ns and ``cfg_clk`` 0.47 ns later at ss, a clock skew of 0.960
ns against 0.322 ns (one SRAM clock pin in it is the listed miss of ``check-clock-tree``), and a port skew of 0.613 ns
against 0.141 ns. Section 3.1 of the integration notes gives the port registers' latency against the reference.

6 Not checked, or open
----------------------

The list below gives what is open, rests on an estimate or was not checked in this release.

- Neither revision is signed off: the misses of section 2, each in ``signoff/pending``.
- The ``lock`` check of the sign-off runs was N/A in the release folder. ``signoff lock`` in the main checkout at the
  release's records found none of the 4 locked files missing or changed (LOCK PASS).
- ``make release`` lists as misses only the steps that exit with an error; a project check that ``make signoff``
  reports as open leaves no line in that list, so section 2 reads them from each ``make signoff``'s own list.
- The SRAMs are black boxes in DRC and LVS. Their timing rests on the kit's typical-only view with a 10% derate, and
  their power on the assumed 8 mW each on top of their Liberty's, so SRAM path slack, power and IR drop are estimates.
- Seven mutants survive, 27 of 30 and 16 of 20 caught, above the limits (``mutants.rst``).
- No test catches the request synchronizer's half of the reset mend (cleared by ``cfg_rst_n``), and the synthesis
  warning on the AND of two reset synchronizers' outputs (SV-265) rests on reasoning, with no proof (README, open list).
- Margins under 150 ps: hold at ff keeps +0.105 ns in both revisions (SO57, SO59).
- CI ran on later commits, which change only records and documents against 622f1a9; it was not run on 622f1a9
  itself.
