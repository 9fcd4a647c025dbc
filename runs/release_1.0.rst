Release 1.0
===========

1 Release
---------

Release 1.0 of the fold engine is commit 8afde6a of main. It was checked out clean into a folder of its own, with an
empty build folder, and ``make release`` ran there with 8 threads. That target rebuilds revision A's layout (run R24)
and signs it off in a recorded run followed by every project check with its fault (``make signoff``, SO11), then in a
second whole run with the release bars (SO12). It then builds revision B on R24's routed database (B6) and does the same
(``make signoff REVISION=b``, SO13, and the release run SO14). The four sign-off runs ran one after the other. Each
recorded run rebuilt the hand-off views of its revision and checked them. A first release run, at commit 98680d3, was
stopped during its first sign-off run when revision B's SDC views were found to carry revision A's sample bus budgets
(Fold engine: design review, case C6), and 8afde6a carries the fix.

===========  ==========  =========================================  =============  ================================
Run          Revision    What ran                                   Verdict        Time
===========  ==========  =========================================  =============  ================================
R24          A           Synthesis to GDS from the clean checkout   built          3 minutes
SO11         A           ``signoff run --record`` and every         SIGNOFF PASS,  45 minutes, and 6 for the
                         project check with its fault               all passed     checks
SO12         A           ``signoff run --release``                  SIGNOFF PASS   46 minutes
B6           B           The change script on R24                   built          1 minute
SO13         B           ``signoff run --record`` and every         SIGNOFF PASS,  50 minutes, and 7 for the
                         project check with its fault               all passed     checks
SO14         B           ``signoff run --release``                  SIGNOFF PASS   45 minutes
===========  ==========  =========================================  =============  ================================

R24's final DEF has the md5 sum of R23's (1193d65fc1d116f22f68ac9f9ae5a4b2), and B6's that of B5's
(ab6f57b5fc853dabab8707f4d5840d64), so the release layouts are those that SO5 and SO9 signed off. Neither recorded run
moved a figure of ``runs/signoff.csv``, and each release run's ``record`` check found all 17 main figures within 2% of
it. Nothing stands in ``signoff/pending``.

2 Main figures
--------------

The figures below are from the recorded runs and the project checks of the same release build. The whole list, with
each slack by mode and corner and each port group's start or end point, is in ``excerpts/release_1.0.txt``, written by
``scripts/release_figures.py`` from that build. Slacks are in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95 unless
a corner is named.

==========================================  ===========================  ===========================
Figure                                      Revision A (SO11)            Revision B (SO13)
==========================================  ===========================  ===========================
Setup, ``func``, ss / tt / ff               +0.512 / +2.405 / +3.096     +0.118 / +1.938 / +2.601
Hold, ``func``, ss / tt / ff                +0.516 / +0.248 / +0.123     +0.516 / +0.247 / +0.123
Setup, ``shift``, ss / tt / ff              +6.536 / +7.771 / +8.244     +6.536 / +7.771 / +8.244
Hold, ``shift``, ss / tt / ff               +0.534 / +0.248 / +0.123     +0.534 / +0.247 / +0.123
Sample bus budgets, ``in_`` / ``out_``      3.6 / 4.1 ns                 4.5 / 5.0 ns
``in_`` setup, hold                         +1.257, +0.145               +0.357, +0.145
``out_`` setup, hold                        +1.281, +0.363               +0.360, +0.363
``profile_`` inputs setup, hold             +0.558, +0.298               +0.118, +0.692
``profile_`` outputs setup, hold            +2.825, +0.224               +1.454, +0.310
``cfg_`` inputs, outputs, setup             +16.557, +17.407             +16.557, +17.407
Pass-through latency                        4 cycles, 0 mismatches       4 cycles, 0 mismatches
Clock tree slew, worst of 3 corners x 2     0.148 ns at ss (0.15)        0.148 ns at ss (0.15)
Static IR drop, worst rail                  0.61%, 11.0 mV               0.61%, 11.0 mV
Power, workload activity at tt              269.2 mW                     269.2 mW
DRC, density rules included                 0                            0
LVS                                         clean                        clean
Antennas, router violations                 0, 0                         0, 0
Disturbed cells                             --                           105 added, 70 resized, 8 moved,
                                                                         0 removed: 183 (0.16%, limit 4%)
==========================================  ===========================  ===========================

The disturbed-cell count is the sign-off's ``frozen`` check of SO13 against R24's final DEF. Its denominator, 110,943,
is the count of R24's placed standard cells as the sign-off counts them: logic, buffers, clock tree cells and antenna
diodes, without the 12 SRAMs, the 56,548 tap cells and the fill. The change script's own line counts against all
167,503 instances other than fill, taps and SRAMs included, and leaves out moves of cells that it also resized, so it
reads 176 (0.11%).

3 Views
-------

Each recorded run's ``make views`` wrote and checked its revision's views. Their checksums from the release build are
in ``excerpts/release_1.0.txt`` (``build/views/SHA256SUMS`` and ``build/revb/views/SHA256SUMS``). Against earlier builds
of the same layouts (revision A's views of SO10's rebuild, revision B's written at commit 10311fb), every view of both
revisions is byte for byte the same but the GDS. In
revision A's GDS, 426 library and structure header records differ, which carry the time of writing, and a parse of
both files found no other record that differs.

4 Not signed off, or resting on an estimate
-------------------------------------------

- The SRAMs are black boxes in DRC and LVS. Their timing rests on the kit's typical-only view with a 10% derate, and
  their power on the assumed 8 mW each, so SRAM path slack, power and IR drop are estimates.
- Seven mutants survive, 27 of 30 and 16 of 20 caught, above the limits (``mutants.rst``).
- Margins under 150 ps: revision B's ``profile_ready`` input keeps +0.118 ns at ss_100C_1v60, and the clock slew ECO
  leaves 2 ps under the flow's 0.15 ns limit.
- Global routing leaves 158 tracks over capacity, which detailed routing clears (``routing.rst``, section 5), and two
  slack figures quoted by the review of the signed-off layouts stay unexplained (section 6 there).
- Lane 5's cells sit 0.72 mm west of its SRAM column on average (``excerpts/lane_placement.txt``).
