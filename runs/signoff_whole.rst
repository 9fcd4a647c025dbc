Whole sign-off runs on the routed layout
========================================

1 Runs
------

Six whole runs of ``signoff run`` were made, two on R9's layout, two on R23's and two on revision B's, and one run of the
DRC check alone with the density rules, as listed below.

=====  ===========  ==========================================================================  =====================
Run    Date         Configuration and layout                                                    Verdict
=====  ===========  ==========================================================================  =====================
SO3    2026-12-25   A copy of ``signoff/fold_engine.toml`` of commit a72e62c pointed at R9's    Not ended (DRC)
                    build folder, 6 threads
SO4    2026-12-26   ``signoff/fold_engine.toml`` as committed, from ``make signoff`` with       SIGNOFF PASS
                    ``--record``, 8 threads, on ``build/flow`` rebuilt by ``make route`` (its
                    final DEF is byte for byte R9's)
SO5    2026-12-26   ``signoff/fold_engine.toml`` of commit 897fd5b, from ``make signoff`` with   SIGNOFF PASS
                    ``--record``, 8 threads, on R23 rebuilt from that commit
SO6    2026-12-26   SO5's configuration with ``[decks] density = true``, ``--only drc``, on     PASS (DRC alone)
                    SO5's GDS, 2 threads
SO8    2026-12-26   ``signoff/fold_engine_revb.toml``, from ``make signoff REVISION=b``, on     Stopped in DRC
                    revision B's run B4                                                         (electrical failed)
SO9    2026-12-26   ``signoff/fold_engine_revb.toml`` of commit 560efb2, from ``make signoff     SIGNOFF PASS
                    REVISION=b`` with ``--record``, 8 threads, on revision B's run B5
SO10   2026-12-26   ``signoff/fold_engine.toml`` of commit 074ea47 with ``--release``, 8        SIGNOFF PASS
                    threads, on R23 rebuilt from that commit
=====  ===========  ==========================================================================  =====================

SO3 ended every check but DRC. It failed ``structure`` on the unread byte-offset bits ``cfg_address[1:0]``, which the
register port never reads because it addresses 32-bit words, and ``mutants`` on a stale pending row. The bits were then
listed under ``[[allow]]`` with that reason and the row removed. Its DRC had reached about two thirds of the KLayout deck
after 56 minutes, against a 90-minute time-out, so the configuration now sets ``patience = 3``.

2 Result of SO5
---------------

SO5 passed every check, in ``func`` and ``shift`` at the three corners, in 47 minutes, set by DRC (2,815 s with two
threads). The same ``make signoff`` then ran every project check with its deliberate fault, and all passed: reset,
floorplan, route, scan shift, pass-through latency, clock balance, clock slew at the three corners in both modes, the
revision B port budgets, and equivalence. The project checks ran from the checkout as it stood when the sign-off run
ended (commit c6ad8bb), whose changes since 897fd5b touch no input of the layout or of the sign-off run. The figures
below are from SO5's report and stand in ``runs/signoff.csv``.

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
Setup slack, ``func``, ss_100C_1v60         +0.512 ns
Hold slack, ``func``, ff_n40C_1v95          +0.123 ns (ss +0.516 ns)
Setup slack, ``shift``, ss_100C_1v60        +6.536 ns
Clock skew, port-register skew              0.322 ns, 0.141 ns
Clock-pin slew at the typical corner        86 ps
Placed cells, cell area                     110,943, 1.295 mm\ :sup:`2`
Utilization (cells, taps and SRAMs)         61.9%
Power, workload activity                    269.2 mW (SRAMs 169.3 mW, clock 41.1 mW)
Static IR drop, worst rail                  0.61% (11.0 mV)
DRC markers, LVS                            0, clean
Coverage, lines and branches                100%, 100%
Mutants caught, all and control             90% (27 of 30), 80% (16 of 20)
==========================================  ==================================================

The lines of the run are in ``excerpts/signoff_so5.txt``, written by ``scripts/signoff_excerpt.py`` from its report. The
SRAM's timing and power are the kit's typical view and the 8 mW per macro that the specification assumes, so slack on
SRAM paths, power and IR drop are estimates. SO5's DRC ran without the kit's density rules, and the SRAMs were checked as
black boxes in DRC and LVS. SO6 then ran the DRC check alone with ``[decks] density = true`` on the same GDS and passed
in 2,518 s (``excerpts/signoff_so6_density.txt``). The kit's density deck only bounds each metal from above over the
whole die. The configuration now sets ``density = true``, so later whole runs include it.

3 Result of SO9, revision B
---------------------------

SO9 passed every check of revision B's configuration, ``frozen`` and DRC with the density rules included, in 43
minutes, and the same ``make signoff REVISION=b`` ran every project check that applies to revision B with its fault,
and all passed: route, scan shift, pass-through latency, clock balance, clock slew at the three corners in both modes,
equivalence, and the hand-off views. The figures below are from its report; ``runs/signoff.csv`` holds them under
``fold_engine_revb``.

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
Setup slack, ``func``, ss_100C_1v60         +0.118 ns at the revision B budgets (``profile_ready``)
Hold slack, ``func``, ff_n40C_1v95          +0.123 ns (ss +0.516 ns)
Setup slack, ``shift``, ss_100C_1v60        +6.536 ns
Cells added, resized, moved, removed        105, 70, 8, 0 (183 of 110,943 placed cells, 0.16%; limit 4%)
Nets routed again                           323
Frozen logic, clock trees, pins, outline    0 changes outside the 67 profile pins and ``out_data[0]``'s order
Placed cells, cell area                     111,049, 1.296 mm\ :sup:`2`
Power, workload activity                    269.2 mW
Static IR drop, worst rail                  0.61% (11.0 mV)
DRC markers (density included), LVS         0, clean
Coverage, lines and branches                100%, 100%
Mutants caught, all and control             90% (27 of 30), 80% (16 of 20)
==========================================  ==================================================

The lines of the run are in ``excerpts/signoff_so9_revb.txt``. The change and its runs are recorded in ``revb.rst``.

4 Result of SO10, revision A with the release bars
--------------------------------------------------

SO10 ran the same configuration as SO5, density rules included, with ``--release``, on R23 as rebuilt at commit 074ea47,
and passed every check in 43 minutes. Its ``record`` check found all 17 main figures within 2% of those that SO5 wrote
to ``runs/signoff.csv``, so the layout is SO5's. Revision B was not run with ``--release``. The lines of the run are in
``excerpts/signoff_so10_release_a.txt``.

5 Result of SO4
---------------

SO4, on R9's layout, passed every check of the sign-off run, but two of the project's own checks in the same
``make signoff`` failed: the clock tree slew at the slow corner (0.177 ns at 123 pins against the flow's 0.15 ns,
``clock_slew.rst``) and the ``out_`` paths at revision B's 5.0 ns output delay (-0.078 ns). Its figures are in
``excerpts/signoff_whole.txt``: setup +0.507 ns, hold +0.115 ns at ff_n40C_1v95, 268.9 mW, 0.61% IR drop, DRC 0 (4,665 s),
LVS clean. R23's tree rule and clock slew ECO cured the first, and on R23 the second reads +0.218 ns.

6 Mutants
---------

Seven mutants survived in SO4, SO5, SO9 and SO10 alike (three of all, four in control). The figures meet the limits. None of the
seven can be caught through the ports as specified (``mutants.rst``).

7 Worst paths
-------------

``make worst-paths`` takes the worst setup path of each kind of endpoint at ss_100C_1v60 in ``func``, and the worst hold
paths at ff_n40C_1v95, from a sign-off run's reports, times each again on the routed DEF with that run's parasitics and
constraints, and fails unless every slack agrees with the run's within 1 ps. ``excerpts/worst_paths_a_release_1.0.txt`` is written
from SO10's reports on R23 and ``excerpts/worst_paths_b_release_1.0.txt`` from SO9's on B5. The worst kinds are listed below.

=============================================  =================  =================
Kind of endpoint                               Revision A (SO10)  Revision B (SO9)
=============================================  =================  =================
Detector squares                               +0.512 ns          +0.512 ns
Predictor frequency                            +0.517 ns          +0.517 ns
``profile_ready`` to the profile output        +0.558 ns          +0.118 ns
Aligner                                        +0.588 ns          +0.588 ns
SRAM write port                                +0.716 ns          +0.716 ns
``in_`` ports, at revision A's / B's budget    +1.257 ns          +0.357 ns
``out_`` ports, at revision A's / B's budget   +1.281 ns          +0.360 ns
Crossings, ``cfg_clk`` to ``clk``              +6.536 ns          +6.536 ns
Hold, worst at ff_n40C_1v95                    +0.123 ns          +0.123 ns
=============================================  =================  =================

The clock period is limited by the lanes' arithmetic. The detector's square is a ripple chain of six ``fa_1`` carry
cells at 0.89 to 1.01 ns each, 5.6 ns of a 7.7 ns data path, and the predictor's 72-bit frequency update and the
aligner's product (six ``fa_2`` cells) are within 0.08 ns of it. On each of these the launching register's clock arrives
about 0.49 ns after the capturing one's, behind different clock gates, and the reconvergence credit returns only 0.32 to
0.44 ns of that. For more margin the next steps would be a faster adder for these sums in synthesis (``fa_2`` is about
0.2 ns a stage faster, a carry-lookahead sum faster still) and a tighter balance of the gated branches that feed them.
In revision B the ``profile_ready`` input limits instead, at +0.118 ns: its 4.5 ns input delay leaves 3.4 ns for the
route from the east corridor on the south edge to the credit register.

The project's port budget check (``check-port-budgets``) times with the layout tool's own timer, which read one ``out_``
path of R23 0.34 ns slower than the sign-off's timer in a trial of the worst-path script. Its +0.218 ns on ``out_`` at revision B's budget is
therefore the more cautious figure, and SO9 reads +0.360 ns on the same paths of B5.

8 Release 1.0
-------------

SO11 to SO14 signed off both revisions again for release 1.0, from a clean checkout of commit 8afde6a, with the layouts
of R23 and B5 rebuilt byte for byte. They are recorded in ``release_1.0.rst``, and their lines in
``excerpts/signoff_so11_a.txt``, ``signoff_so12_release_a.txt``, ``signoff_so13_b.txt`` and
``signoff_so14_release_b.txt``.
