Feed stage placement
====================

1 Finding
---------

The plan places the four feed stages along the bus corridor, S1 at the west pins, S2 and S3 at one and two thirds of
the width and S4 beside the ``out_`` pins (doc/plan.rst, section 3.1). In R9 the placer did otherwise. Each stage's
registers follow the beam words to their lanes, so every stage spreads over the die, as the register positions of R9's
final database show.

=====  =========  ==================================================
Stage  Registers  x of the registers (um): 10%, median, 90%
=====  =========  ==================================================
S1     203        362, 2,291, 3,612
S2     222        404, 2,305, 3,654
S3     222        945, 2,333, 3,681
S4     222        990, 2,795, 3,711
=====  =========  ==================================================

The pass-through meets its revision A budget, but the ``out_`` paths from S4's western registers run about 3.5 mm to the
east pins and miss the revision B output delay of 5.0 ns by 0.078 ns (``check-port-budgets`` on R9).

2 Trials
--------

A hook before global placement put each stage's registers and clock gates as a block in the middle of the channel at
the plan's places, held them there for global placement and released them for legalization. Two block shapes were
built to GDS from R9's synthesis and floorplan.

=====  ======================================  =========  =========  ==========  ============  ============
Run    Block of each stage                     Setup WNS  Hold (ff)  Overflow    Test nets     Tree slew
=====  ======================================  =========  =========  ==========  ============  ============
R9     None                                    +0.446     +0.096     7 tracks    0.438 ns      0.177 ns
R17    4 columns of 64 rows, 44 x 174 um       +0.155     +0.119     1,285       0.617 ns (9)  0.190 ns
R18    2 columns, every other row, 609 um      +0.082     +0.118     40          0.483 ns      0.180 ns
=====  ======================================  =========  =========  ==========  ============  ============

Test nets gives the largest slew on the ``scan_en`` and ``test_mode`` trees, with the count over 0.5 ns. In R18 the
stages sit where the plan puts them (S4 between 4,399 and 4,437 um), and at the revision B budgets the ``out_`` paths
gain 1.656 ns of slack and the ``in_`` paths keep 0.275 ns. The profile estimate at the south edge falls to -0.103 ns,
because the per-mm delay measured on this layout's longer pass-through routes is 0.90 against 0.755 ns/mm, and the
setup margin of the whole block falls from 0.446 to 0.082 ns.

3 Result
--------

R18 was not taken for revision A. It would not have passed either project check that fails on R9 (clock slew, and the
revision B profile estimate), it halves the setup margin, and a new whole sign-off run did not fit before this record.
Revision A stays at R9. The blocked placement of R18 is the starting point for meeting the plan's stage places.
