Clock tree and routing
======================

1 Purpose
---------

The placed design of run R1 is taken through the clock tree, timing repair at both corners, global and detailed routing,
antenna repair, fill and GDS, to see every class of violation early.

2 Runs
------

Runs R2 to R9 (``make route``, build folder ``build/flow_route``, 8 threads) each changed one cause found in the run
before. The last of them, R9, reported:

.. code-block:: text

   Report: cells          111189, 1290446 um2 (24232 buffers, 110 antenna diodes)
   Report: utilization    61.8% (cells, taps and SRAMs over the core)
   Report: setup WNS      0.446 ns (slow)
   Report: hold WNS       0.446 ns (slow), 0.096 ns (fast)
   Report: clock clk registers           22851 pins, arrival 4.763 to 5.081 ns (mean 4.921), slew up to 0.143 ns
   Report: test nets      26687 pins, slew up to 0.438 ns, 0 over 0.5 ns
   Report: overflow       7 tracks over capacity in 7 gcells (global route)
   Report: router DRC     0 violations
   Report: antennas       0 nets over the ratio

R21 to R23 then took the clock tree's non-default rule and the clock slew ECO stage into the flow
(``clock_slew.rst``). R23, the layout of commit 897fd5b, reports (whole report in ``excerpts/routed_report.txt``):

.. code-block:: text

   Report: cells          110943, 1295115 um2 (24119 buffers, 105 antenna diodes)
   Report: utilization    61.9% (cells, taps and SRAMs over the core)
   Report: setup WNS      0.457 ns (slow)
   Report: hold WNS       0.464 ns (slow), 0.105 ns (fast)
   Report: clock clk registers           22851 pins, arrival 4.726 to 5.026 ns (mean 4.881), slew up to 0.144 ns
   Report: clock tree cell inputs         6012 pins, slew up to 0.148 ns
   Report: test nets      26686 pins, slew up to 0.436 ns, 0 over 0.5 ns
   Report: overflow       158 tracks over capacity in 154 gcells (global route)
   Report: router DRC     0 violations (2 reports)
   Report: antennas       0 nets over the ratio

3 Causes and fixes
------------------

The causes below were read from the paths and reports of each run, and the fix went into the next one.

================================  ====================================================================================
Seen                              Fix
================================  ====================================================================================
Port budgets timed from an ideal  The stage's own repair is skipped; the constraints are read again on the built tree
clock after the tree              (``clock_tree_built``) and repair runs in the post-tree hook
SRAM clock pins up to 0.6 ns      Clock buffers (26) in front of each early pin until it lies within half a buffer's delay
ahead of the registers            of the registers' mean arrival (R9: 4.914 against 4.921 ns)
Global-route overflow             Layer adjustments set in the global-route hook only, so that placement is not
                                  inflated; overflow fell from 3,186 tracks in an early run to 7 in R9
Slew of the test nets             A repair pass on the nets held by case analysis, which the stock repair skips; the
(``test_mode`` at the clock       worst fell from 1.20 ns to 0.44 ns
gates' ``SCE`` pins, 1.20 ns)
Clock tree slew over the flow's   Double-spaced rule on the tree's nets above the leaves, then a scripted ECO on the
0.15 ns at ss (R9: 0.177 ns)      routed database that sizes up their drivers and reroutes them (R23: 0.148 ns)
Fill streamed to layers that the  Fill mapped to the kit's fill datatype in a run-time copy of the layer table
kit's decks do not read
Pins only on the pin purpose      Pin shapes copied from datatype 16 to 20 in the GDS
================================  ====================================================================================

4 Sign-off checks on the routed design
--------------------------------------

Run SO2 ran ``signoff run --only slack,electrical,clocks,routing,antenna`` on R9's final DEF (excerpt in
``excerpts/route_signoff_partial.txt``). All five groups pass: setup slack +0.507 ns at ``ss_100C_1v60``, hold slack
+0.115 ns at ``ff_n40C_1v95``, clock skew 0.318 ns, port-register skew 0.163 ns, clock-pin slew 86 ps at the typical
corner, no router violation and no antenna violation. The run before it (SO1, on R8) failed ``electrical`` on 2,765 pins
over the 0.5 ns slew limit, all on the ``test_mode`` net, which led to the test-net repair above.

The checks of the decks (DRC, LVS), power and IR drop, equivalence, structure, crossings and gate-level simulation were
not run on this layout. A whole sign-off run has not been made.

5 Global-route overflow of R23
------------------------------

R9 began detailed routing with 7 tracks over capacity. Since the clock trees' double-spacing rule (R21 to R23) the
global route leaves 158 tracks over capacity in 154 gcells. ``make grt-overflow`` puts each overflowing gcell of R23's
global-routed database into a place, a layer and the clock nets that cross it (``excerpts/grt_overflow.txt``), and draws
them over the SRAMs with the guides of the clock nets that carry the rule (``grt_overflow.png``). The places are listed
below.

=====================================================  ======  ======  ==============================================
Place                                                  Gcells  Tracks  Edges
=====================================================  ======  ======  ==============================================
Gap between north SRAMs 0 and 1                        45      45      Vertical, met2
Gap between south SRAMs 1 and 2, and the gap mouths    11      12      6 horizontal, 5 vertical
Channel along an SRAM row                              5       5       3 horizontal, 2 vertical
Channel middle, lane columns 0 to 4                    93      96      73 horizontal, mostly met1, 20 vertical
Outer strips, pin rows, west clearance, east           0       0
corridor, feed stages
=====================================================  ======  ======  ==============================================

The two clusters have different causes. In the gap between north SRAMs 0 and 1, the nets that cross are those of the
register port, whose pins lie on the north edge's west half: the read data registers of ``u_config_port``, the
operation data of ``u_register_bus`` and the staged coefficients, with their repair buffers and scan links. They run
on met2 down the gap to the register bus in the channel, and only 10 of the 45 gcells are crossed by a clock net with
the rule. In the channel, 89 of the 90 gcells that rule nets cross have no more overflow than the number of rule nets
crossing, so each would clear if those nets took one default track. The rule nets run mostly on met3 there (110 wires
against 20 on met1), and push the other horizontal wires down to met1, where the overflow is counted.

Detailed routing is safe on them for three reasons. Every edge is over the adjusted capacity only, and the global router
reports that all of them still have free tracks, since the flow holds back 30% of met1, 20% of met2 and 10% of
met3 for the detailed router. The detailed router converged in the flow's own run, with 9,972, 2,553, 1,537, 534, 310
and then 0 violations over its iterations, and R23 ends with no router violation. SO5's DRC of the GDS is clean. In a
repeat of R23's detailed routing on a copy, with the violations written after each iteration (same counts as the flow's
log), 1,098 of the 9,972 first-iteration violations lay within 14 um of an overflowing gcell, 8,285 were in the channel
middle and 130 in the gaps. That repeat is not part of the flow and is not rebuilt by make.

A cause-level fix was judged on fresh global routes of copies of R23's database, which read 271 tracks with the rule as
it is (the flow's incremental route reads 158), so only the ratios carry over. Without the rule they read 18 tracks,
with the rule kept on tree nets whose pins span 150 um or more 186, and at 300 um or more 39. Keeping the rule on the
longer nets alone would cut the channel's overflow, but it moves the tree's wires, and the clock slew ECO keeps only
2 ps under the 0.15 ns limit on the present ones. It was not taken for release 1.0, because R23's overflow is cleared
by the detailed router with no violation, and the change would mean a new layout of both revisions and their sign-off
again. The gap between north SRAMs 0 and 1 would keep 13 tracks even with no rule at all. Limiting the clock nets to
met3 and met4 changed nothing in the global router.

6 Slack at global route against the final report
------------------------------------------------

``make grt-slack`` times R23's global-routed database on estimated wires and its final database on extracted wires, and
splits the worst paths on both sides into clock, cell and wire parts (``excerpts/grt_vs_final_slack.txt``). The figures
that the flow and sign-off report for R23 are listed below.

===================================================================  ==========
Report                                                               Setup WNS
===================================================================  ==========
Global-route stage, after its repair (``5_global_route.rpt``)        +0.480 ns
``make grt-slack`` on the global-routed database                     +0.477 ns
Flow's final report (``routed_report.txt``)                          +0.457 ns
Sign-off, SO5 and SO10                                               +0.512 ns
===================================================================  ==========

The global route's worst endpoint is the predictor's ``frequency[62]`` in lane 2 (+0.477 ns), which reads +0.488 ns on
the final layout. The final worst is the detector's ``square_value[14]`` in lane 4, +0.484 ns at global route and
+0.457 ns on the final layout. No data cell on either path was resized between the two, and no step of either data path
changed by 20 ps or more. The clock tree reads 0.18 to 0.27 ns faster on the final extraction than on the global-route
estimate, and the difference falls on launch and capture nearly alike: the detector's path loses 0.032 ns of skew and
0.022 ns of reconvergence credit and gains 0.031 ns of cell delay. The sign-off timer reads the clock arrivals as the
global-route estimate did and the data path 0.06 ns faster, which gives its +0.512 ns. The repair at global route prints
slacks of +0.047 and +0.073 ns in its iteration rows, against the margin that it keeps in hand, and +0.480 ns in its
final row.

The review of the signed-off layouts (Fold engine: design review, section 3) quoted +0.056 ns at global route and
+0.498 ns in the flow's report. Neither figure is in any of R23's logs or reports, so both stay unexplained and open.
