Clock tree slew at the slow corner
==================================

1 Finding
---------

The flow holds every pin of the clock trees to 0.15 ns at the slow corner (``set_max_transition -clock_path`` in
``flow/cts_setup.tcl``), inside sign-off's 150 ps at the registers' clock pins at the typical corner. The clock slew
check (``make check-clock-slew``) reads the slew at every clock pin of registers, gates and SRAMs and at every pin of
the trees' buffers and inverters, on the routed layout with parasitics extracted from its wires, at ``ss_100C_1v60`` and
``ff_n40C_1v95`` in ``func`` and ``shift``. On R9's layout it fails at the slow corner:

::

    check clock_slew func ss_100C_1v60: FAIL 36326 pins (6012 tree cells), worst 0.177 ns at clkbuf_3_0__f__000773_/A, 123 over 0.150 ns
    check clock_slew func ff_n40C_1v95: PASS 36326 pins (6012 tree cells), worst 0.085 ns at clkbuf_3_0__f__000773_/A, 0 over 0.150 ns

The register, clock gate and SRAM clock pins are within 0.143 ns. The pins over the limit are inputs of the trees' own
cells on nets above the leaves, mostly behind clock gates, with 150 to 460 um of wire. At ``ss_100C_1v60`` the kit's
largest clock buffer (``clkbuf_16``) gives 0.178 ns of slew into 0.098 pF, which is about 450 um of met3 or met4, so
these nets cannot meet the limit by sizing alone. The tree builder sizes on its own estimate (0.143 ns at most after
the tree), and routing adds up to 35 ps.

2 Attempts
----------

Nine changes were tried on the layout of commit 0348833, each built to GDS and read with the same report. One met the
limit at a cost that was not taken, and the flow stays as in R9.

=====  ================================================================  ==========  =========  =========  ==========
Run    Change                                                            Tree slew   Pins over  Setup WNS  Hold (ff)
=====  ================================================================  ==========  =========  =========  ==========
R9     None                                                              0.177 ns    87          +0.446     +0.096
R10    Each slow tree net's driver one size up, three passes on the      0.193 ns    32          +0.450     +0.100
       global routes (599 cells)
R11    Tree builder aimed at 0.10 ns, layout built to the revision B     0.168 ns    --          +0.458 B   +0.124
       port budgets
R12    Tree nets above the leaves on met3 and met4, revision B budgets   0.176 ns    90          +0.589 B   +0.129
R13    R12 and at most 200 um between two cells of the tree              0.188 ns    --          +0.462 B   +0.109
R14    R12 and every tree net over 250 um split after the tree           0.334 ns    --          +0.080 B   +0.064
R15    Tree built to 0.11 ns on every clock path (cts_setup.tcl)         0.128 ns    0           +0.031     +0.123
R16    Tree built to 0.12 ns on every clock path                         0.152 ns    --          -0.675     +0.109
R19    Non-default rule (double spacing) on every tree net above the     0.167 ns    16          +0.457     +0.104
       leaves
R20    R19 and R10's upsizing, but not behind a gate or a largest cell   0.220 ns    --          +0.459     +0.104
=====  ================================================================  ==========  =========  =========  ==========

Tree slew is the largest at an input of a tree cell, and pins over counts those inputs over 0.15 ns, from the route
report at the slow corner (-- where it was not counted). B marks setup timed at the revision B port budgets.

In R10 the upsized drivers loaded their own drivers more, and where those were already the largest size (a clock gate or
a ``clkinv_16``) the net above got slower. R11 and R13 moved the clock latency from 4.9 to 5.6 and 6.2 ns without
curing the upper nets. R14's splitting added stages on one side of gated branches, spread the registers' arrivals over
1.7 ns and took 4,991 hold buffers. R11 to R14 also left three or four pins of the ``scan_en`` and ``test_mode`` trees
over the 0.5 ns slew limit (0.91 ns in R12), which R9 meets, so none of them could be taken.

R15 and R16 start from R9's placement. R15 meets the limit, but the tree grows from 6,012 to 11,764 cells, the clock
latency from 4.9 to 9.8 ns (more than a period), the cells from 111,189 to 124,967, and setup keeps 31 ps. R16, built
to a slightly looser aim, missed setup by 0.675 ns and the limit again. A tree of twice the latency and power, with
setup on a knife edge and no repeatable margin between two close settings, was judged worse than R9's, which passes
every clock check of sign-off.

R19 halves the coupling on the upper nets. It cuts the pins over the limit from 87 to 16 at no cost in timing or cells,
with 158 tracks of global-route overflow against 7, which the router cleared. The 16 lie on six nets, each behind a
small driver (``inv_2`` to ``clkinv_8``) that could be one size up. R20 upsized 215 drivers on the global routes, but
the larger inputs slowed the nets above them, up to the clock gates, which have no larger size (0.220 ns).

A last trial resized cells in place on R19's routed database, with its extracted wires kept and no new routing. Twelve
drivers one size up, over three passes from the slow nets towards their clock gates (three of the gates among them),
brought every load of the trees within 0.15 ns at the slow corner. This is an estimate until the cells are legalized
and their nets rerouted, which needs a scripted ECO stage on the routed database that is not written yet.

3 Result
--------

The miss stands in ``signoff/pending`` under ``check-clock-slew`` with its figure. Sign-off's own clock checks pass
on R9's layout (SO2, SO4). It is left open. R19's rule followed by that ECO stage is the likely cure, and R15's setting
the fallback should the limit have to be met as it stands. Revision B freezes the clock tree, so the choice must be made
on revision A first.
