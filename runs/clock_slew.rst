Clock tree slew at the slow corner
==================================

1 Finding
---------

The flow holds every pin of the clock trees to 0.15 ns at the slow corner (``set_max_transition -clock_path`` in
``flow/cts_setup.tcl``), inside sign-off's 150 ps at the registers' clock pins at the typical corner. The clock slew
check (``make check-clock-slew``) reads the slew at every clock pin of registers, gates and SRAMs and at every pin of
the trees' buffers and inverters, on the routed layout with parasitics extracted from its wires, at ``ss_100C_1v60`` and
``ff_n40C_1v95`` (and, from R23 on, ``tt_025C_1v80``) in ``func`` and ``shift``. On R9's layout it fails at the slow corner:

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
limit at a cost that was not taken; R19's rule, with the ECO stage of section 3, was taken.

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
brought every load of the trees within 0.15 ns at the slow corner. That was an estimate until the cells were legalized
and their nets rerouted, which section 3's ECO stage does.

3 Non-default rule and the ECO stage
------------------------------------

The flow now builds the tree with R19's rule (``-apply_ndr full`` in the tree builder's arguments) and, after
routing and filler placement, runs a scripted ECO on the routed database (``flow/eco_clock_slew.tcl``, stage
``5_4_eco``). On the extracted wires at ``ss_100C_1v60`` it sizes up, one step a pass, the driver of every tree net
with a pin over its aim, until none is over or no driver can grow. A buffer or inverter at the largest size may be
cloned, with half its loads, but only where its net is over the limit itself and its own driver can still grow: a
clone under a clock gate at ``sdlclkp_4`` doubled that gate's load and took its net to 0.194 ns in a trial. The
resized cells are legalized, every net on them and on any cell that legalization moved loses its wires, and
incremental global routing, the detailed router and antenna repair route them again. The wires are then extracted
again and the next round starts, up to six.

=====  ===============================================================  ==========  =========  =========  ==========
Run    Change                                                           Tree slew   Pins over  Setup WNS  Hold (ff)
=====  ===============================================================  ==========  =========  =========  ==========
R21    R19's rule in the flow (commit e17fc18), no ECO                  0.167 ns    16         +0.457     +0.104
R22    R21 and the ECO aiming at the limit itself                       0.150 ns    4          +0.457     +0.125
R23    R21 and the ECO aiming 3 ps under the limit (commit 897fd5b)     0.148 ns    0          +0.457     +0.105
=====  ===============================================================  ==========  =========  =========  ==========

R21 rebuilt R19's layout exactly (same slack, slew and overflow). In R22 the ECO ended with no pin over 0.150 ns on
its own wires, but the metal fill of the finishing stage added up to 1 ps of coupling and four pins read 0.1500 to
0.1504 ns in ``make check-clock-slew``. R23 aims 3 ps under the limit: three rounds resized 16 cells (nine inverters,
two clock inverters, two buffers and three clock gates one or two steps up) and rerouted their nets; its own last
measure was 0.147 ns. The ECO report of R23 (``build/flow/reports/.../5_4_eco.txt``) is excerpted in
``runs/excerpts/eco_clock_slew.txt``.

R23's ``make check-clock-slew``, run on its final database (the typical corner was added to the check after R23 was
built, and read on the same database):

::

    check clock_slew func ss_100C_1v60: PASS 36326 pins (6012 tree cells), worst 0.148 ns at clkbuf_leaf_3__001290_/A, 0 over 0.150 ns
    check clock_slew func tt_025C_1v80: PASS 36326 pins (6012 tree cells), worst 0.099 ns at clkbuf_leaf_3__000947_/A, 0 over 0.150 ns
    check clock_slew func ff_n40C_1v95: PASS 36326 pins (6012 tree cells), worst 0.077 ns at clkbuf_leaf_3__000947_/A, 0 over 0.150 ns
    check clock_slew shift ss_100C_1v60: PASS 36326 pins (6012 tree cells), worst 0.148 ns at clkbuf_leaf_3__001290_/A, 0 over 0.150 ns
    check clock_slew shift tt_025C_1v80: PASS 36326 pins (6012 tree cells), worst 0.099 ns at clkbuf_leaf_3__000947_/A, 0 over 0.150 ns
    check clock_slew shift ff_n40C_1v95: PASS 36326 pins (6012 tree cells), worst 0.077 ns at clkbuf_leaf_3__000947_/A, 0 over 0.150 ns

The same layout passed ``make check-route`` (router DRC 0 in both the routing stage's and the ECO's reports, no
antenna violation, no unrouted net), ``make check-clock-tree`` (SRAM clock pins within -0.119 to +0.128 ns of the
flops' median at ss), ``make equivalence`` and ``make scan-shift``.

4 Result
--------

The flow meets its clock-path limit at the slow corner on R23, 2 ps inside it, and the ``check-clock-slew`` row has left
``signoff/pending``. The margin is small: a later change to the layout can bring pins back over, and the ECO then needs
another round or a larger aim, which its report shows. The tree's latency and skew are R9's (mean register arrival
4.88 ns at ss, SRAM clock pins within 0.13 ns of the flops' median). Revision B freezes this tree.
