Release 1.1 targets
===================

1 Targets and where they are measured
-------------------------------------

Release 1.1 lays the block out again on the frozen RTL and physical abstract, and must meet the targets below. Each
target that the sign-off command gives a figure for is a ``[[goal]]`` of the configuration, so that ``signoff run``
judges it in its ``goals`` check. The others are project checks in ``scripts/targets.mk``, which ``make signoff`` runs
with the other project checks (``SIGNOFF_CHECKS``). Every project check has a fault target that feeds it a bad input and
passes only if the check then fails. A check whose input is missing or can't be read fails as well.

The targets and their measures are listed below.

============================================  ===========  ==============================================================
Target                                        Bound        Measured by
============================================  ===========  ==============================================================
Standard-cell power, workload activity        90.0 mW      goal ``standard_cell_power_mw`` = ``power_mw - macro_power_mw``
                                                           (revision A)
Standard-cell area                            1,230,000    goal ``cell_area_um2`` (revision A)
                                              um2
Signal wire length                            6.2 m        goal ``wire_length_um`` (revision A)
Setup at ss_100C_1v60, revision A             +0.50 ns     goals ``setup_slack_func_ss_100C_1v60_ns`` and ``_shift_``
Setup at ss_100C_1v60, revision B             +0.15 ns     the same goals in ``fold_engine_revb.toml``
Hold at every corner and mode                 +0.10 ns     goal ``hold_slack_ns``, both revisions
Revision B disturbed cells                    4%           goal ``disturbed_cells_pct`` in ``fold_engine_revb.toml``
``clk`` insertion at ss, median of registers  3.9 ns       ``make clock-insertion-target``, both revisions
Clock tree slew at ss, every tree pin,        0.14 ns      ``make clock-slew-target``, both revisions
routed
Global-route overflow                         0 tracks     ``make grt-overflow-target``, revision A
Each lane's registers in its column           80%          ``make lane-placement-target``, both revisions
Hold at ff_n40C_1v95 of each port group       release 1.0  ``make port-hold-target``, both revisions
Base at revision B's budgets, profile pins    +0.30 ns,    ``make revb-base-target``, revision B, from the change's timing
on the south edge: ``in_``, ``out_``;         +0.15 ns     of the base before repair
profile ports
============================================  ===========  ==============================================================

Power, area and wire length are goals of revision A alone. Revision B's change adds up to 4% of the cells to the same
base, and its own bound on that is the disturbed-cell goal. The disturbed-cell share is taken over the base's placed
cells, counted as revision B's placed cells less those added, plus those removed.

The sign-off command's ``clock_latency_ns`` is the mean clock arrival at the registers, not the median, and its
``clock_slew_ps`` is taken at the registers' clock pins at the typical corner. Neither is the release 1.1 figure, so
both targets are project checks. The command has no figure for global-route overflow, lane placement or hold by port
group. The ``[frozen]`` table has no bound on the count of disturbed cells, so that bound is a goal on the ``frozen``
check's figures.

2 Project checks
----------------

Each check extends the script that already computes its figure with a bound and a non-zero exit on a miss. The checks
and their faults are listed below. Every output goes below ``$(CHECK_BUILD)/checks/targets``.

=============================  =====================================================  ===============================================
Check                          Input and script                                       Fault
=============================  =====================================================  ===============================================
``clock-insertion-target``     the sign-off run's ``timing/func/*/sta.tsv``,          ``clock_insertion_target_fault.sed`` adds 10 ns
                               ``clock_insertion.py --max-median 3.9``                to every ``clk`` register at ss
``clock-slew-target``          ``6_final.odb`` with extracted wires, ``func`` and     ``clock_slew_fault.tcl`` shrinks a leaf driver
                               ``shift`` at ss, ``check_clock_slew.tcl`` at 0.14 ns   of ``clk``
``grt-overflow-target``        ``congestion_post_slew_repair.rpt`` of the stage that  ``grt_overflow_fault.sed`` appends one gcell
                               writes ``5_1_grt.odb``,                                edge one track over capacity
                               ``congestion_classes.py --max-overflow 0``
``lane-placement-target``      the revision's ``final.def``, flip-flops named by      ``lane_placement_fault.sed`` swaps the names of
                               lane, ``lane_placement.py --registers                  lane 0's and lane 5's cells
                               --min-in-column 80``
``port-hold-target``           the sign-off run's layout, ff parasitics and           ``port_hold_fault.sed`` turns the ``in_``
                               effective constraints, timed over every path of each   group's hold slack negative in the timed
                               group by ``port_hold.tcl``; ``release_figures.py       table
                               --port-hold`` with
                               ``tests/cases/port_hold_release_1.0.txt``
=============================  =====================================================  ===============================================

The existing ``check-clock-slew`` keeps the flow's 0.15 ns clock-path limit at every corner. The port group reference
holds the worst hold slack of every port group at ff_n40C_1v95 of release 1.0, from SO11 (revision A) and SO13
(revision B), ``cfg_`` included, and is compared at the ps. Since commit 8e64bda both the reference and the check time
every path of each group, where they read sign-off's slack table before, which holds each endpoint's worst path only
(Release 1.1 layout trials, section 13).

3 Reading on release 1.0
------------------------

Every project check and its fault ran on the build of release 1.0 (commit 8afde6a, runs SO11 to SO14), read in place
and written elsewhere. The goals are read from the figures of the recorded runs SO11 and SO13. Release 1.0 was not laid
out for these targets, so most of them fail there, which shows each check failing on a real layout. The port group
hold check passes, since its reference is that same build.

======================================  ===============================================  ===============================================
Target                                  Revision A (R24, SO11)                           Revision B (B6, SO13)
======================================  ===============================================  ===============================================
Standard-cell power                     99.92 mW, fail                                   --
Standard-cell area                      1,295,115 um2, fail                              --
Signal wire length                      6.847 m, fail                                    --
Setup at ss, ``func`` / ``shift``       +0.512 / +6.536 ns, pass                         +0.118 / +6.536 ns, fail
Hold at every corner and mode           +0.123 ns, pass                                  +0.123 ns, pass
Disturbed cells                         --                                               183 of 110,944, 0.165%, pass
``clk`` insertion at ss, median         4.884 ns of 22,851 registers, fail            4  .884 ns, fail
Clock tree slew at ss                   0.148 ns, 226 pins over 0.14 ns in each          0.148 ns, 219 pins over 0.14 ns in each
                                        mode, fail                                       mode, fail
Global-route overflow                   158 tracks in 154 gcells, fail                   (revision A's base)
Lane registers in their columns         lanes 1, 4 and 5 at 68.6%, 64.4% and 10.1%,   t  he same, fail
                                        fail
Port group hold at ff                   six groups equal to the reference, pass          six groups equal to the reference, pass
======================================  ===============================================  ===============================================

Each fault target passed on both revisions. Revision A's lines are below, without the file names.

::

    clock_insertion: FAIL median clk insertion at ss_100C_1v60 14.884 ns (22851 registers), above the 3.900 ns bound
    check clock_slew func ss_100C_1v60: FAIL 36326 pins (6012 tree cells), worst 1.568 ns at clkbuf_21_21__f_clk/A, 232 over 0.140 ns
    congestion_classes: FAIL global-route overflow 159 tracks in 155 gcells, above the bound of 0
    lane_placement: FAIL 4 lanes with under 80% of their registers in column: lane 0 0.0%, lane 1 68.6%, lane 4 64.4%, lane 5 0.0%
    release_figures: FAIL hold at ff_n40C_1v95 below the reference for revision a: in_ inputs -0.881 ns (reference +0.145)

With no build folder, each check failed on its missing input. The goals were not judged by the sign-off command on
release 1.0, because that takes a whole run. ``signoff run --only lock,goals`` read both configurations, and each goal
then failed only for want of its figures.

4 Not checked
-------------

The router has not yet been seen to finish a global route without overflow, so it is not known whether it then writes
an empty congestion report or none. The overflow check fails on a missing report. Nothing in ``signoff/pending`` lists
the misses above.

``make revb-base-target`` was added later, for plan section 8's check of the base. On release 1.0's build it reads the
line that the revision B change wrote before its repairs and fails, as the pending list records::

    revb_base: FAIL in_ +0.486, out_ +0.183, profile +0.098 ns; under the bounds (0.30 ns for in_ and out_, 0.15 ns for
    profile): out_ +0.183 ns, profile +0.098 ns

Its fault, the same line with ``in_`` at -0.500 ns, fails it as it must. The figures are the layout tool's, whose timer
read some port paths slower than sign-off's (Tools, section 4).
