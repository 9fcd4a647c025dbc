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
