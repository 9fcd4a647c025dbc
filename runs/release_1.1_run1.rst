Release 1.1: the first release run
==================================

1 The run
---------

Release 1.1 is not made. Its first release run, from commit 1de39ef of main, failed on one project check besides the
release 1.1 targets that ``signoff/pending`` lists: ``worst-paths`` in revision B's ``make signoff`` (section 5). The
check is mended in commit 1dd3055, and release 1.1 is made only by ``make release`` from a clean checkout of a commit
that carries the mend. The layouts of this run are main's, and its figures are main's figures.

Commit 1de39ef lays out release 1.0's frozen RTL again on release 1.0's placement, with plan 1.1's clock tree, repair,
power recovery, port hold floors and clock slew ECO (Release 1.1 layout trials, sections 10 to 13), and keeps release
1.0's physical abstract. It was checked out clean into a folder of its own, with an empty build folder, and ``make
release THREADS=14`` ran there on 2026-12-27 from 15:43 to 18:35 (172 minutes). That target rebuilds revision A's layout (run R128)
and signs it off in a recorded run followed by every project check with its fault (``make signoff``, SO49), then in a
second whole run with the release bars (SO50). It then builds revision B on R128's routed database (B134) and does the
same (``make signoff REVISION=b``, SO51, and the release run SO52). The four sign-off runs ran one after the other, each
on 14 cores; the layout stages ran on 8 threads, as every trial did.

===========  ==========  =========================================  ==================  ===========================
Run          Revision    What ran                                   Verdict             Time
===========  ==========  =========================================  ==================  ===========================
R128         A           Synthesis to GDS from the clean checkout   built               7 minutes
SO49         A           ``signoff run --record`` and every         SIGNOFF OPEN on     39 minutes, and 7 for the
                         project check with its fault               ``goals``; checks   checks
                                                                    passed or open
SO50         A           ``signoff run --release``                  SIGNOFF FAIL on     40 minutes
                                                                    ``goals`` alone
B134         B           The change script on R128                  built               2 minutes
SO51         B           ``signoff run --record`` and every         SIGNOFF PASS;       36 minutes, and 5 for the
                         project check with its fault               checks passed or    checks
                                                                    open but
                                                                    ``worst-paths``
SO52         B           ``signoff run --release``                  SIGNOFF PASS        38 minutes
===========  ==========  =========================================  ==================  ===========================

R128's final DEF has the md5 sum of R125's and R126's (99ffa0f978512b833ed1f78947f73d48), and B134's that of B131's
and B133's (4fd8e542d2fe6f4c5f95f68a55450569), so this run's layouts are those that the partial sign-off runs SO44 and
SO48 read and the whole run SO46 read on revision A. The recorded runs wrote their figures to ``runs/signoff.csv``,
which main now carries, and each release run's ``record`` check found its figures within 2% of them (18 of 18 items in
SO50, 18 of 18 in SO52).

Revision A's recorded run is open, and its release run fails, on the ``goals`` group alone: the three release 1.1
targets that sign-off measures and that ``signoff/pending`` lists, standard-cell power, cell area and wire length.
Revision B's recorded and release runs both gave SIGNOFF PASS, its goals (revision B's setup among them) passed. In revision A's ``make signoff`` every project check passed with its fault but the four target checks
that ``signoff/pending`` lists: clock insertion, the routed tree's slew at the target's 0.14 ns, global-route overflow
and the lanes' registers in their columns. In revision B's every project check passed with its fault but three of
those target checks (clock insertion, tree slew and lanes; global-route overflow is revision A's) and ``worst-paths``,
which is no target and has no row in ``signoff/pending``: so the run is not the release (section 5). Every other group
and check passed in all four runs, among them DRC with the density rules (0), LVS, antennas, IR drop, the mutants (90%
and 80%), coverage (100% of lines and branches), equivalence, the bench and gate-level simulations, and revision B's
``frozen`` table against R128.

2 Release 1.1's targets in this run
-----------------------------------

The targets of release 1.1, each against release 1.0's figure and its own bound. A target missed stays in
``signoff/pending`` with its best figure, its attempts and its cause. No figure of this table is worse than release
1.0's.

=================================================  ===================  ===================  ===============  ===========
Figure                                             Release 1.0          Run at 1de39ef       Target           Result
=================================================  ===================  ===================  ===============  ===========
Standard-cell power (``power_mw`` less             99.92 mW (SO11)      99.64 mW (SO49)      at most 90.0 mW  missed
``macro_power_mw``), the workload's activity
Standard-cell area (``cell_area_um2``)             1,295,115 um2        1,267,402 um2        at most          missed
                                                   (SO11)               (SO49)               1,230,000 um2
Wire length (``wire_length_um``)                   6.847 m (SO11)       6.844 m (SO49)       at most 6.2 m    missed
``clk`` insertion at ss, median over registers     4.884 ns (SO10)      4.865 ns (SO49)      at most 3.9 ns   missed
Clock tree slew at ss, every tree pin after        0.148 ns             0.147 ns             at most 0.14 ns  missed
routing (``make check-clock-slew``)
Global-route overflow                              158 tracks (R23)     55 tracks (R128)     0                missed
Each lane's registers in its column                10% to 88% (R23)     10% to 88% (R128,    at least 80%     missed
                                                                        release 1.0's
                                                                        placement)
Setup at ss, revision A / B                        +0.512 / +0.118 ns   +0.649 / +0.209      at least +0.50   met
                                                   (SO11, SO13)         ns (SO49, SO51)      / +0.15 ns
Hold at every corner and mode                      +0.123 ns (SO11,     +0.124 ns (SO49,     at least         met
                                                   SO13)                SO51)                +0.10 ns
Hold at ff of each port group, each revision,      reference (section   all twelve higher    no lower (L2)    met
timed over every path                              7)                   (SO49, SO51)
Revision B disturbed cells                         183, 0.16% (SO13)    168, 0.15% (SO51)    at most 4% of    met
                                                                                             the new base
=================================================  ===================  ===================  ===============  ===========

The lanes' figure is the share of each lane's registers inside its SRAM column (``make lane-placement-target``): lanes
0 to 5 hold 83%, 69%, 88%, 87%, 64% and 10% in R128, and the same script reads the same shares on R23, whose placement
release 1.1 keeps (release 1.0's figure of 11% to 89%, ``excerpts/lane_placement.txt``, counts all of each lane's
cells). The fenced trials held
every lane in its column but closed no layout (Release 1.1 layout trials, sections 1 to 4).

Kept as in release 1.0, each by a committed check with a fault: the outline, every pin of both revisions (layer, shape
and place), the SRAMs' places and orientations, the power grid and its met5 straps, and the LEF view's pins and outline
(``make check-abstract``, passed for both revisions in SO49's and SO51's checks, against ``runs/abstract/``), and the
netlist view's sixteen scan chains, flop by flop (``make scan-order``, which came after the release commit and was run
on the release build's views of both revisions: every chain in release 1.0's order).

3 Main figures
--------------

The figures below are from the recorded runs and the project checks of the release build. The whole list, with each
slack by mode and corner and each port group's start or end point, is in ``excerpts/release_1.1.txt``, written by
``scripts/release_figures.py`` from that build. Slacks are in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95
unless a corner is named.

==========================================  ===========================  ===========================
Figure                                      Revision A (SO49)            Revision B (SO51)
==========================================  ===========================  ===========================
Setup, ``func``, ss / tt / ff               +0.649 / +2.474 / +3.141     +0.209 / +2.041 / +2.648
Hold, ``func``, ss / tt / ff                +0.500 / +0.240 / +0.124     +0.500 / +0.240 / +0.124
Setup, ``shift``, ss / tt / ff              +6.312 / +7.650 / +8.168     +6.312 / +7.650 / +8.168
Hold, ``shift``, ss / tt / ff               +0.535 / +0.240 / +0.124     +0.535 / +0.240 / +0.124
Sample bus budgets, ``in_`` / ``out_``      3.6 / 4.1 ns                 4.5 / 5.0 ns
Port groups' hold at ff, every path         ``in_`` +0.294, ``out_``     ``in_`` +0.294, ``out_``
                                            +0.562, ``profile_`` in      +0.562, ``profile_`` in
                                            +0.379 and out +0.371,       +0.578 and out +0.519,
                                            ``cfg_`` in +0.188 and out   ``cfg_`` in +0.188 and out
                                            +0.564                       +0.564
Clock tree slew, worst of 3 corners x 2     0.147 ns at ss (0.15)        0.147 ns at ss (0.15)
Static IR drop, worst rail                  0.61%, 11.0 mV               0.61%, 11.0 mV
Power, workload activity at tt              268.9 mW, of which 99.6 mW   268.9 mW
                                            of standard cells and 41.3
                                            mW of clock
DRC, density rules included                 0                            0
LVS                                         clean                        clean
Antennas, router violations                 0, 0                         0, 0
Disturbed cells                             --                           115 added, 29 resized, 24
                                                                         moved, 0 removed: 168 (0.15%,
                                                                         limit 4%)
==========================================  ===========================  ===========================

The disturbed-cell count is the sign-off's ``frozen`` check of SO51 against R128's final DEF, and its share is of
R128's 111,802 placed standard cells as the sign-off counts them. The change script's own line reads 166 cells against
all 168,362 instances other than fill (0.10%).

4 Every sign-off figure against release 1.0
-------------------------------------------

Each figure of the recorded runs against release 1.0's recorded runs, SO11 and SO13, as
``scripts/release_compare.py`` reads them from the committed excerpts. "Worse" and "better" are read only where a
figure has a direction; the outline, netlist counts, period, constraint counts, metal per layer and run times are
shown without one.

Revision A:

Written by scripts/release_compare.py from runs/excerpts/signoff_so11_a.txt and runs/excerpts/signoff_so49_a.txt.

===============================================  ==================  =====================  =========  ============
Figure                                           Release 1.0 (SO11)  Run at 1de39ef (SO49)  Change     Reading
===============================================  ==================  =====================  =========  ============
``bench_flush_cycles``                           1,536               1,536                  0
``bench_min_flush_cycles``                       1,536               1,536                  0
``bench_max_flush_cycles``                       1,536               1,536                  0
``bench_lane_samples_per_cycle``                 1                   1                      0          same
``bench_min_lane_samples_per_cycle``             1                   1                      0          same
``bench_max_lane_samples_per_cycle``             1                   1                      0          same
``rtl_simulation_s``                             15.82               14.94                  -0.881
``lines_percent``                                100                 100                    0          same
``branches_percent``                             100                 100                    0          same
``mutants_percent``                              90                  90                     0          same
``control_mutants_percent``                      80                  80                     0          same
``synth_cells``                                  70,319              70,319                 0
``logic_cells``                                  69,753              69,753                 0
``registers``                                    22,936              22,936                 0
``crossings``                                    85                  85                     0
``die_area_um2``                                 7,854,450           7,854,450              0
``die_width_um``                                 4,519.0             4,519.0                0
``die_height_um``                                1,738.1             1,738.1                0
``core_area_um2``                                7,721,380           7,721,380              0
``core_width_um``                                4,498.8             4,498.8                0
``core_height_um``                               1,716.3             1,716.3                0
``placed_cells``                                 110,943             111,802                +859       worse
``cell_area_um2``                                1,295,110           1,267,400              -27,710.0  better
``macro_area_um2``                               3,414,460           3,414,460              0
``utilisation_pct``                              61.91               61.55                  -0.3589    better
``wire_length_um``                               6,846,790           6,844,450              -2,340.0   better
``vias``                                         909,775             908,952                -823       better
``wire_length_li1_um``                           0                   0                      0
``wire_length_met1_um``                          2,260,430           2,245,160              -15,270.0
``wire_length_met2_um``                          2,006,250           1,921,170              -85,080.0
``wire_length_met3_um``                          1,759,240           1,778,340              +19,100.0
``wire_length_met4_um``                          820,862             899,780                +78,918.0
``wire_length_met5_um``                          0                   0                      0
``router_violations``                            0                   0                      0          same
``power_mw``                                     269.2               268.9                  -0.298     better
``internal_power_mw``                            124.2               124                    -0.18      better
``switching_power_mw``                           48.81               48.69                  -0.1184    better
``leakage_power_mw``                             0.2133              0.2132                 -8e-06     better
``clock_power_mw``                               41.11               41.34                  +0.2364    worse
``sequential_power_mw``                          29.53               29.51                  -0.0284    better
``combinational_power_mw``                       29.28               28.79                  -0.4807    better
``macro_power_mw``                               169.3               169.3                  -0.026
``pad_power_mw``                                 0                   0                      0
``workload_ns``                                  179,759             179,759                0
``workload_energy_nj``                           48,391              48,337.4               -53.6      better
``ir_drop_pct``                                  0.6109              0.6107                 -0.000167  better
``ir_drop_mv``                                   11                  10.99                  -0.003     better
``drc_violations``                               0                   0                      0          same
``wire_capacitance_ss_100C_1v60_pf``             1,292.3             1,276.3                -16.05     better
``wire_capacitance_tt_025C_1v80_pf``             1,176.3             1,159.7                -16.63     better
``wire_capacitance_ff_n40C_1v95_pf``             1,047.1             1,033.3                -13.84     better
``setup_slack_func_ss_100C_1v60_ns``             0.5117              0.6489                 +0.1372    better
``hold_slack_func_ss_100C_1v60_ns``              0.5161              0.4998                 -0.01625   worse
``setup_slack_func_tt_025C_1v80_ns``             2.405               2.474                  +0.06865   better
``hold_slack_func_tt_025C_1v80_ns``              0.2479              0.2395                 -0.00838   worse
``setup_slack_func_ff_n40C_1v95_ns``             3.096               3.141                  +0.04545   better
``hold_slack_func_ff_n40C_1v95_ns``              0.1229              0.1237                 +0.000837  better
``setup_slack_shift_ss_100C_1v60_ns``            6.536               6.312                  -0.2245    worse
``hold_slack_shift_ss_100C_1v60_ns``             0.5345              0.5346                 +0.000158  better
``setup_slack_shift_tt_025C_1v80_ns``            7.771               7.65                   -0.1207    worse
``hold_slack_shift_tt_025C_1v80_ns``             0.2479              0.2395                 -0.00838   worse
``setup_slack_shift_ff_n40C_1v95_ns``            8.244               8.168                  -0.07571   worse
``hold_slack_shift_ff_n40C_1v95_ns``             0.1229              0.1237                 +0.000837  better
``period_ns``                                    9.09                9.09                   0
``period_clk_ns``                                9.09                9.09                   0
``period_cfg_clk_ns``                            40                  40                     0
``setup_slack_ns``                               0.5117              0.6489                 +0.1372    better
``hold_slack_ns``                                0.1229              0.1237                 +0.000837  better
``clock_arrival_clk_func_ss_100C_1v60_ns``       4.881               4.863                  -0.01773   better
``clock_arrival_cfg_clk_func_ss_100C_1v60_ns``   1.513               1.591                  +0.07852   worse
``clock_arrival_clk_func_tt_025C_1v80_ns``       2.76                2.758                  -0.00264   better
``clock_arrival_cfg_clk_func_tt_025C_1v80_ns``   0.847               0.894                  +0.04702   worse
``clock_arrival_clk_func_ff_n40C_1v95_ns``       1.889               1.887                  -0.00257   better
``clock_arrival_cfg_clk_func_ff_n40C_1v95_ns``   0.5768              0.6093                 +0.03252   worse
``clock_arrival_clk_shift_ss_100C_1v60_ns``      4.881               4.863                  -0.01773   better
``clock_arrival_cfg_clk_shift_ss_100C_1v60_ns``  1.513               1.591                  +0.07852   worse
``clock_arrival_clk_shift_tt_025C_1v80_ns``      2.76                2.758                  -0.00264   better
``clock_arrival_cfg_clk_shift_tt_025C_1v80_ns``  0.847               0.894                  +0.04702   worse
``clock_arrival_clk_shift_ff_n40C_1v95_ns``      1.889               1.887                  -0.00257   better
``clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns``  0.5768              0.6093                 +0.03252   worse
``clock_latency_ns``                             4.881               4.863                  -0.01773   better
``clock_skew_ns``                                0.3218              0.3435                 +0.02171   worse
``port_skew_ns``                                 0.1412              0.1751                 +0.03393   worse
``clock_slew_ps``                                86.21               83.78                  -2.435     better
``timed_endpoints``                              96,638              96,638                 0
``exceptions``                                   22                  22                     0
``excepted_endpoints``                           2,136               2,136                  0
``max_delays_ns``                                49.09               49.09                  0
``all_levels_cells``                             69,753              69,753                 0
``standard_cell_power_mw``                       --                  99.64                  --         only one run
===============================================  ==================  =====================  =========  ============

Read worse: placed_cells, clock_power_mw, hold_slack_func_ss_100C_1v60_ns, hold_slack_func_tt_025C_1v80_ns, setup_slack_shift_ss_100C_1v60_ns, setup_slack_shift_tt_025C_1v80_ns, hold_slack_shift_tt_025C_1v80_ns, setup_slack_shift_ff_n40C_1v95_ns, clock_arrival_cfg_clk_func_ss_100C_1v60_ns, clock_arrival_cfg_clk_func_tt_025C_1v80_ns, clock_arrival_cfg_clk_func_ff_n40C_1v95_ns, clock_arrival_cfg_clk_shift_ss_100C_1v60_ns, clock_arrival_cfg_clk_shift_tt_025C_1v80_ns, clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns, clock_skew_ns, port_skew_ns.

Revision B:

Written by scripts/release_compare.py from runs/excerpts/signoff_so13_b.txt and runs/excerpts/signoff_so51_b.txt.

===============================================  ==================  =====================  =========  ============
Figure                                           Release 1.0 (SO13)  Run at 1de39ef (SO51)  Change     Reading
===============================================  ==================  =====================  =========  ============
``bench_flush_cycles``                           1,536               1,536                  0
``bench_min_flush_cycles``                       1,536               1,536                  0
``bench_max_flush_cycles``                       1,536               1,536                  0
``bench_lane_samples_per_cycle``                 1                   1                      0          same
``bench_min_lane_samples_per_cycle``             1                   1                      0          same
``bench_max_lane_samples_per_cycle``             1                   1                      0          same
``rtl_simulation_s``                             17.33               16.84                  -0.486
``lines_percent``                                100                 100                    0          same
``branches_percent``                             100                 100                    0          same
``mutants_percent``                              90                  90                     0          same
``control_mutants_percent``                      80                  80                     0          same
``synth_cells``                                  70,319              70,319                 0
``logic_cells``                                  69,753              69,753                 0
``registers``                                    22,936              22,936                 0
``crossings``                                    85                  85                     0
``cells_added``                                  105                 115                    +10        worse
``cells_removed``                                0                   0                      0          same
``cells_resized``                                70                  29                     -41        better
``cells_moved``                                  8                   24                     +16        worse
``nets_rerouted``                                323                 244                    -79        better
``die_area_um2``                                 7,854,450           7,854,450              0
``die_width_um``                                 4,519.0             4,519.0                0
``die_height_um``                                1,738.1             1,738.1                0
``core_area_um2``                                7,721,380           7,721,380              0
``core_width_um``                                4,498.8             4,498.8                0
``core_height_um``                               1,716.3             1,716.3                0
``placed_cells``                                 111,049             111,924                +875       worse
``cell_area_um2``                                1,296,090           1,268,650              -27,440.0  better
``macro_area_um2``                               3,414,460           3,414,460              0
``utilisation_pct``                              61.92               61.57                  -0.3554    better
``wire_length_um``                               6,907,080           6,904,210              -2,870.0   better
``vias``                                         911,374             910,237                -1,137.0   better
``wire_length_li1_um``                           0                   0                      0
``wire_length_met1_um``                          2,266,360           2,247,410              -18,950.0
``wire_length_met2_um``                          2,030,590           1,944,660              -85,930.0
``wire_length_met3_um``                          1,772,280           1,795,140              +22,860.0
``wire_length_met4_um``                          837,856             917,004                +79,148.0
``wire_length_met5_um``                          0                   0                      0
``router_violations``                            0                   0                      0          same
``power_mw``                                     269.2               268.9                  -0.295     better
``internal_power_mw``                            124.2               124                    -0.176     better
``switching_power_mw``                           48.84               48.73                  -0.1182    better
``leakage_power_mw``                             0.2133              0.2132                 -8e-06     better
``clock_power_mw``                               41.11               41.35                  +0.2359    worse
``sequential_power_mw``                          29.53               29.51                  -0.0289    better
``combinational_power_mw``                       29.3                28.83                  -0.4758    better
``macro_power_mw``                               169.3               169.3                  -0.026
``pad_power_mw``                                 0                   0                      0
``workload_ns``                                  179,759             179,759                0
``workload_energy_nj``                           48,397.1            48,344.2               -52.9      better
``ir_drop_pct``                                  0.6109              0.6108                 -0.000166  better
``ir_drop_mv``                                   11                  10.99                  -0.003     better
``drc_violations``                               0                   0                      0          same
``wire_capacitance_ss_100C_1v60_pf``             1,303.5             1,287.5                -15.98     better
``wire_capacitance_tt_025C_1v80_pf``             1,186.6             1,170.1                -16.55     better
``wire_capacitance_ff_n40C_1v95_pf``             1,056.4             1,042.6                -13.82     better
``setup_slack_func_ss_100C_1v60_ns``             0.1184              0.2086                 +0.09022   better
``hold_slack_func_ss_100C_1v60_ns``              0.5161              0.4998                 -0.01625   worse
``setup_slack_func_tt_025C_1v80_ns``             1.938               2.041                  +0.103     better
``hold_slack_func_tt_025C_1v80_ns``              0.2475              0.2395                 -0.007915  worse
``setup_slack_func_ff_n40C_1v95_ns``             2.601               2.647                  +0.04636   better
``hold_slack_func_ff_n40C_1v95_ns``              0.1227              0.1237                 +0.001002  better
``setup_slack_shift_ss_100C_1v60_ns``            6.536               6.312                  -0.2245    worse
``hold_slack_shift_ss_100C_1v60_ns``             0.5345              0.5346                 +0.000158  better
``setup_slack_shift_tt_025C_1v80_ns``            7.771               7.65                   -0.1207    worse
``hold_slack_shift_tt_025C_1v80_ns``             0.2475              0.2395                 -0.007915  worse
``setup_slack_shift_ff_n40C_1v95_ns``            8.244               8.168                  -0.07571   worse
``hold_slack_shift_ff_n40C_1v95_ns``             0.1227              0.1237                 +0.001002  better
``period_ns``                                    9.09                9.09                   0
``period_clk_ns``                                9.09                9.09                   0
``period_cfg_clk_ns``                            40                  40                     0
``setup_slack_ns``                               0.1184              0.2086                 +0.09022   better
``hold_slack_ns``                                0.1227              0.1237                 +0.001002  better
``clock_arrival_clk_func_ss_100C_1v60_ns``       4.881               4.863                  -0.01765   better
``clock_arrival_cfg_clk_func_ss_100C_1v60_ns``   1.513               1.591                  +0.07852   worse
``clock_arrival_clk_func_tt_025C_1v80_ns``       2.76                2.758                  -0.00261   better
``clock_arrival_cfg_clk_func_tt_025C_1v80_ns``   0.847               0.894                  +0.04702   worse
``clock_arrival_clk_func_ff_n40C_1v95_ns``       1.889               1.887                  -0.00256   better
``clock_arrival_cfg_clk_func_ff_n40C_1v95_ns``   0.5768              0.6093                 +0.03252   worse
``clock_arrival_clk_shift_ss_100C_1v60_ns``      4.881               4.863                  -0.01765   better
``clock_arrival_cfg_clk_shift_ss_100C_1v60_ns``  1.513               1.591                  +0.07852   worse
``clock_arrival_clk_shift_tt_025C_1v80_ns``      2.76                2.758                  -0.00261   better
``clock_arrival_cfg_clk_shift_tt_025C_1v80_ns``  0.847               0.894                  +0.04702   worse
``clock_arrival_clk_shift_ff_n40C_1v95_ns``      1.889               1.887                  -0.00256   better
``clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns``  0.5768              0.6093                 +0.03252   worse
``clock_latency_ns``                             4.881               4.863                  -0.01765   better
``clock_skew_ns``                                0.3226              0.3433                 +0.02074   worse
``port_skew_ns``                                 0.1414              0.1751                 +0.03371   worse
``clock_slew_ps``                                86.21               83.78                  -2.435     better
``timed_endpoints``                              96,638              96,638                 0
``exceptions``                                   22                  22                     0
``excepted_endpoints``                           2,136               2,136                  0
``max_delays_ns``                                49.09               49.09                  0
``all_levels_cells``                             69,753              69,753                 0
``disturbed_cells_pct``                          --                  0.1503                 --         only one run
===============================================  ==================  =====================  =========  ============

Read worse: cells_added, cells_moved, placed_cells, clock_power_mw, hold_slack_func_ss_100C_1v60_ns, hold_slack_func_tt_025C_1v80_ns, setup_slack_shift_ss_100C_1v60_ns, setup_slack_shift_tt_025C_1v80_ns, hold_slack_shift_tt_025C_1v80_ns, setup_slack_shift_ff_n40C_1v95_ns, clock_arrival_cfg_clk_func_ss_100C_1v60_ns, clock_arrival_cfg_clk_func_tt_025C_1v80_ns, clock_arrival_cfg_clk_func_ff_n40C_1v95_ns, clock_arrival_cfg_clk_shift_ss_100C_1v60_ns, clock_arrival_cfg_clk_shift_tt_025C_1v80_ns, clock_arrival_cfg_clk_shift_ff_n40C_1v95_ns, clock_skew_ns, port_skew_ns.

5 Why this run is not the release
---------------------------------

``make signoff REVISION=b`` ran ``worst-paths``, which writes the worst path of each kind of endpoint from the sign-off
run and times each again on the database to agree with it within 1 ps. It failed:

::

    worst_paths: FAIL .../signoff/fold_engine_revb/timing/func/ff_n40C_1v95/sta.tsv: no hold endpoint of kind profile_in

Sign-off's slack table holds each endpoint's worst path only, and on B134 no hold path from ``profile_ready`` is the
worst at its endpoint; the port hold check had met the same gap on B131 and was mended before this run (Release 1.1
layout trials, section 13), but this report was not. Commit 1dd3055 times such a port kind from its ports on the
database and requires the table's worst at the path's end to be no higher than the path: on SO51 ``profile_ready``'s
worst hold path reads +0.5775 ns, to ``u_profile_output.read_pointer[3]``'s D pin, where the table's worst is
+0.3996 ns from another start. Its fault gained a case that takes the hold rows from ``profile_ready`` out and raises
those at the profile output unit, and fails as it must in both revisions (run by hand on SO49's and SO51's folders).
``excerpts/worst_paths_b.txt`` is that report, written by the mended script on SO51's folder after the run. Release
1.1 needs ``make release`` again from a clean checkout of a commit with the mend; the layouts are the same.

6 Figures worse than release 1.0's
----------------------------------

No figure of the targets table (section 2) is worse than release 1.0's, and the release rule that no figure may be is
read on that table. Outside it sign-off reads the figures below worse than release 1.0's, each well inside its limit.
Their causes were not read apart from one another, and none of them was worked on.

- Clock power at the workload, 41.34 against 41.11 mW, within a standard-cell power 0.28 mW lower. Plan 1.1's tree
  has the rule on the upper half of its levels only (trials, section 10), and the slew ECO grows the trunk's cells and
  adds copies beside their drivers (section 12); how much each adds was not read.
- Clock skew, 0.344 against 0.322 ns, and port skew, 0.175 against 0.141 ns.
- ``cfg_clk``'s arrival, 1.591 against 1.513 ns at ss in each mode, and one ``cfg_`` launch register 0.247 ns past the
  reference latency (Fold engine: integration notes, section 3.1).
- Hold at ss and tt, +0.500 and +0.240 against +0.516 and +0.248 ns, while the worst hold over every corner and mode,
  at ff, is higher (+0.1237 against +0.1229 ns).
- Setup in the shift mode, +6.31 against +6.54 ns at ss, on the scan paths, whose budget is a 40 ns period.
- Placed cells, 111,802 against 110,943, within 27,713 um2 less cell area.
- Revision B's disturbed cells, 168 against 183, are fewer, but two of their parts are more: 115 cells added against
  105 and 24 moved against 8, with 29 resized against 70 (SO51 against SO13).

7 Port groups' hold
-------------------

Release 1.1 must hold each port group at ff no lower than release 1.0 (case L2). ``make port-hold-target`` times every
hold path of each group on the sign-off run's own layout, fast-corner parasitics and effective constraints, with the
timer that the run used (``scripts/port_hold.tcl``), and compares with ``tests/cases/port_hold_release_1.0.txt``, the
same timing of release 1.0's SO11 and SO13. Release 1.0's record (section 2) read the groups from each run's slack
table, which holds only each endpoint's worst path; every group reads the same either way but revision B's
``profile_ready``, whose worst hold path, +0.442 ns, ends where another start is worse, and which that table read at
+0.692 ns. On B131 the table had no row from ``profile_ready`` at all, which is how this was found (Release 1.1 layout
trials, section 13).

Both revisions' checks in the recorded runs' ``make signoff``, on SO49 and SO51:

::

    port_hold a cfg_      in   +0.188 ns at cfg_write_data[16]   reference +0.138 ns at cfg_address[2]       PASS
    port_hold a cfg_      out  +0.564 ns at cfg_read_data[2]     reference +0.323 ns at cfg_read_data[2]     PASS
    port_hold a in_       in   +0.294 ns at in_data[22]          reference +0.145 ns at in_data[11]          PASS
    port_hold a out_      out  +0.562 ns at out_data[65]         reference +0.363 ns at out_data[159]        PASS
    port_hold a profile_  in   +0.379 ns at profile_ready        reference +0.298 ns at profile_ready        PASS
    port_hold a profile_  out  +0.371 ns at profile_data[51]     reference +0.224 ns at profile_data[37]     PASS
    release_figures: PASS hold at ff_n40C_1v95 of 6 port groups no lower than the reference, revision a

    port_hold b cfg_      in   +0.188 ns at cfg_write_data[16]   reference +0.138 ns at cfg_address[2]       PASS
    port_hold b cfg_      out  +0.564 ns at cfg_read_data[2]     reference +0.323 ns at cfg_read_data[2]     PASS
    port_hold b in_       in   +0.294 ns at in_data[22]          reference +0.145 ns at in_data[11]          PASS
    port_hold b out_      out  +0.562 ns at out_data[65]         reference +0.363 ns at out_data[159]        PASS
    port_hold b profile_  in   +0.578 ns at profile_ready        reference +0.442 ns at profile_ready        PASS
    port_hold b profile_  out  +0.519 ns at profile_data[37]     reference +0.310 ns at profile_data[37]     PASS
    release_figures: PASS hold at ff_n40C_1v95 of 6 port groups no lower than the reference, revision b

8 Views
-------

Each recorded run's ``make views`` wrote and checked its revision's views. Their checksums from this run's build are
in ``excerpts/release_1.1_run1.txt`` (``build/views/SHA256SUMS`` and ``build/revb/views/SHA256SUMS``), which
``scripts/release_figures.py`` wrote at the end of the run. They are not handed off, since the run is not the release. The LEF views are
release 1.0's in content (``make check-abstract``); the Liberty, SDC, SPEF and netlist views are new, and Fold engine:
integration notes, section 3.1, says what the top will time again with them once the release is made, with the new
insertion at each corner.

9 Not signed off, or resting on an estimate
-------------------------------------------

- Seven targets of release 1.1 are missed and stay in ``signoff/pending``, each with its best figure, the attempts
  made and their cause: standard-cell power, cell area, wire length, ``clk`` insertion, the routed tree's slew at
  0.14 ns, global-route overflow and the lanes' registers in their columns. Revision A's release run fails on the first
  three alone, and the recorded runs' project checks list the other four as open.
- The SRAMs are black boxes in DRC and LVS. Their timing rests on the kit's typical-only view with a 10% derate, and
  their power counts the specification's assumed 8 mW on top of what the SRAM's own Liberty gives at the workload's
  activity, 14.1 mW a macro and 169.3 mW in all (SO49), so SRAM path slack, power and IR drop are estimates, and power
  and IR drop are more cautious than the specification's 8 mW a macro.
- Seven mutants survive, 27 of 30 and 16 of 20 caught, above the limits (``mutants.rst``).
- The routed tree meets the flow's 0.15 ns limit after the clock slew ECO with 3 ps to spare (0.147 ns), and the ECO
  stage stays in the flow.
- Global routing leaves 55 tracks over capacity, which detailed routing clears.
