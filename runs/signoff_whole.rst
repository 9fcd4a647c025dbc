Whole sign-off runs on the routed layout
========================================

1 Runs
------

Two whole runs of ``signoff run`` were made on R9's layout, as listed below.

=====  ===========  ==========================================================================  =====================
Run    Date         Configuration and layout                                                    Verdict
=====  ===========  ==========================================================================  =====================
SO3    2026-12-25   A copy of ``signoff/fold_engine.toml`` of commit a72e62c pointed at R9's    Not ended (DRC)
                    build folder, 6 threads
SO4    2026-12-26   ``signoff/fold_engine.toml`` as committed, from ``make signoff`` with       SIGNOFF PASS
                    ``--record``, 8 threads, on ``build/flow`` rebuilt by ``make route`` (its
                    final DEF is byte for byte R9's)
=====  ===========  ==========================================================================  =====================

SO3 ended every check but DRC. It failed ``structure`` on the unread byte-offset bits ``cfg_address[1:0]``, which the
register port never reads because it addresses 32-bit words, and ``mutants`` on a stale pending row. The bits were then
listed under ``[[allow]]`` with that reason and the row removed. Its DRC had reached about two thirds of the KLayout deck
after 56 minutes, against a 90-minute time-out, so the configuration now sets ``patience = 3``.

2 Result of SO4
---------------

SO4 passed every check, in ``func`` and ``shift`` at the three corners. It took 78 minutes, set by DRC (4,665 s with two threads),
which ran alongside the other checks. The figures below are from its report and stand in ``runs/signoff.csv``.

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
Setup slack, ``func``, ss_100C_1v60         +0.507 ns
Hold slack, ``func``, ff_n40C_1v95          +0.115 ns
Setup slack, ``shift``, ss_100C_1v60        +5.960 ns
Placed cells, cell area                     111,189, 1.290 mm\ :sup:`2`
Utilization (cells, taps and SRAMs)         61.8%
Power, workload activity                    268.9 mW (SRAMs 169.3 mW, clock 41.2 mW)
Static IR drop, worst rail                  0.61% (11.0 mV)
DRC markers, router violations              0, 0
Coverage, lines and branches                100%, 100%
Mutants caught, all and control             90% (27 of 30), 80% (16 of 20)
==========================================  ==================================================

The lines of the run are in ``excerpts/signoff_whole.txt``. The SRAM's timing and power are the kit's typical view and
the 8 mW per macro that the specification assumes, so slack on SRAM paths, power and IR drop are estimates. DRC ran
without the kit's density rules (``[decks] density`` is off), and the SRAMs were checked as black boxes.

3 What SO4 does not cover
-------------------------

The design is not signed off by SO4 alone, because two of the project's own checks, run by the same ``make signoff``
on the same layout, fail. Both stand in ``signoff/pending``:

- ``check-clock-slew``: 0.177 ns at 123 pins inside the clock trees at ss_100C_1v60, over the flow's 0.15 ns
  clock-path limit (``clock_slew.rst``).
- ``check-port-budgets``: the ``out_`` paths miss revision B's 5.0 ns output delay by 0.078 ns on this layout, so
  revision A is not laid out to the revision B figures as the plan intended.

Seven mutants survived (three of all, four in control). The figures meet the limits. None of the seven can be caught
through the ports as specified (``mutants.rst``).
