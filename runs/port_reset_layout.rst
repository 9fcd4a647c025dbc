Register port reset and clock slew at the slow corner
=====================================================

This record covers an RTL mend of the register port, the clock slew check read on each corner's own wires, and the new
layout of both revisions that the two need. Run names are those of the runs table (``runs.rst``).

1 Acknowledge during rst_n
--------------------------

Fold engine: interface, sections 3.2 and 7.2, asks that an access open when ``rst_n`` falls is not acknowledged until
the sample domain is out of reset, and is then done on the reset state. The block broke this for an access that the
sample domain finished just before the reset. The acknowledge synchronizer on ``cfg_clk`` was cleared by ``cfg_rst_n``
alone, so an acknowledge already in its first flop reached ``acknowledge_seen`` after ``rst_n`` fell, ``cfg_ack`` rose
one or two ``cfg_clk`` cycles into the reset, and ``cfg_read_data`` took the value from before it.

The synchronizer is now cleared also by ``rst_n`` synchronized to ``cfg_clk`` (asserted asynchronously, released on
``cfg_clk``, bypassed by ``test_mode``). The port side keeps its request through the reset, so the sample domain takes
the access again after the release. The same cause stood on the other side of the crossing: the request synchronizer on
``clk`` is now also cleared by ``cfg_rst_n`` synchronized to ``clk``. These are the design's only two synchronizers of
a level between the domains. Synthesis reports 70,384 cells (sign-off counts 70,372) against release 1.0's 70,319, with
22,940 registers.

The testbench accepted the fault. Its register-port driver closed an access whose ``cfg_ack`` came up to four ``cfg_clk``
edges after ``rst_n`` fell as done before the reset. It now takes as done before the reset only an acknowledge that rose
before ``rst_n`` fell, judged by the times of the two edges, and any ``cfg_ack`` that rises while ``rst_n`` is low or
before the sample domain has left reset is an error. A new test, ``reset_access``, sweeps ``rst_n`` at its minimum
length (18 ``clk`` cycles) in steps of one ``clk`` cycle over the end of reads of ``BOUNDARY_COUNT`` (12 before each
read) and of writes of ``BLANK`` = 3 to lane 5, each followed by an apply and a flush checked word by word. Sign-off
allows twelve bench runs, so the ``reset_sample`` run goes on to ``reset_access``.

On the RTL before the mend the test fails in the simulator (``+test=reset_access +seed=13``, ``BENCH FAIL: 20
errors`` at the error limit, 171 without it) and in the sign-off bench (the ``reset_sample,reset_access`` run, 21 errors).
The first lines:

.. code-block:: text

   ERROR 38463.8 ns: register port: access to 0010 acknowledged before the sample domain left reset (cfg_ack rose 73.1 ns after rst_n fell, with rst_n low)
   ERROR 38463.8 ns: register read 0010: seen 0000000c, expected (value/care)
   ERROR 38543.8 ns: reset_access: BOUNDARY_COUNT read 12 after the reset
   ERROR 238503.8 ns: register port: access to 1a04 acknowledged before the sample domain left reset (cfg_ack rose 78.6 ns after rst_n fell, with rst_n low)
   ERROR 264914.4 ns: reset_access: lane 5 folded 65280 with BLANK = 3 written after the reset

The reads fail at fall offsets 7 to 15 and the writes at 20 to 28; the existing ``reset_sample`` sweep fails too on the
old RTL, with a ``COMMIT`` answered during the reset. With the mend every run passes, in the simulator for eight seeds
and in the sign-off function group (``make function``: bench 16 of 16, mutants and coverage passed). No test fails
without the request synchronizer's part of the mend: at the 160 ns minimum reset that bit clears long before the port
can raise a new request, and the ports do not show it.

2 Clock slew on each corner's wires
-----------------------------------

The clock slew check, the slew ECO's aim, the clock tree and port budget checks, the routed reports and the changes on
the routed database extracted every corner with the platform's typical rules. Sign-off and the hand-off views read the
slow corner on the kit's maximum rules, which give met1 to met4 about 1.37 to 1.40 times the resistance and 1.12 to 1.17
times the capacitance. Each corner is now extracted with its own rules (maximum at ss, nominal at tt, minimum at ff,
``flow/extract_wires.tcl``). The routed timing repair, which extracts once for all corners, takes the maximum rules.

The check's figures at ss on both rules, before and after, are given below. R130 is main's layout before the change
(commit f2e225b rebuilt, R125's final DEF byte for byte), and R136 the new layout.

======  ==========================  ==========================
Layout  ss, platform typical rules  ss, kit maximum rules
======  ==========================  ==========================
R130    0.147 ns, no pin over       0.165 ns, 341 pins over
R136    0.165 ns, 4 pins over       0.168 ns, 7 pins over
======  ==========================  ==========================

The limit is the flow's 0.15 ns on clock paths, and tt and ff pass on R136 (0.099 and 0.072 ns). R136's worst pins
belong to three gated trees: behind the clock gates ``__000865_``, ``__001251_`` and ``__001293_``. They are over on
both rules alike, because the rounds of the slew ECO with the metal fill, which run after the setup stage, size cells and
reroute their nets there, where no copy, gate buffer or repeater is made.

3 Attempts at the limit
-----------------------

Each trial below rebuilt the layout from the tree stage or from the slew ECO with the new RTL. "Before" counts the tree
pins over the ECO's aim on the routed wires, "main" is the ECO's worst pin after its main rounds and "fill" after its
rounds with the metal fill. Setup and hold are the routed report's, on the new extraction.

=====  ===========================================================  ======  =========  =========  =========  ===========
Run    Change                                                       Before  Main (ns)  Fill (ns)  Setup      Hold ff
=====  ===========================================================  ======  =========  =========  =========  ===========
R131   extraction on each corner's rules alone                      640     0.201      1.116      +0.090     -0.114
R132   tree priced on the maximum rules, upper nets on met3, met4   60      0.402      1.804      -5.653     -0.531
R133   R132 with the ECO's copies numbered on, far copies back      60      0.362      0.382      -0.065     +0.102
R134   the builder's own tree, copies numbered on                   640     0.201      0.508      +0.407     +0.015
R135   R134 with the upper nets on met3 and met4                    759     0.190      0.201      +0.353     +0.095
R136   R135 with a repeater on nets whose driver can't grow         759     0.150      0.168      +0.417     +0.099
R137   R136 with the main rounds aiming 8 ps under the limit        1,497   0.177      0.178      +0.345     +0.082
=====  ===========================================================  ======  =========  =========  =========  ===========

R131's rounds with the fill ran as a second call of the ECO script, whose copies took the names of the first call's
copies (``eco_clock_slew_1`` and on) and moved them about 1 mm from their loads. The ECO now numbers its copies and gate
buffers on from those in the database, and takes back a copy that legalization puts over 20 um from the cell that it
copies. Pricing the tree on the maximum rules (R132, R133) cut the pins over before the ECO tenfold but built a deeper
tree (38 levels against 35) whose registers' mean arrival was 6.41 ns against R136's 5.39 ns, with 8,000 more cells
and setup lost. It was dropped, and its hook, which read the kit's maximum rules for the tree stage's estimates, is not
in the tree. Holding the tree's nets above the leaves to met3 and met4 (``tools/clock_layers.tcl``), whose resistance
is a seventh of met1 and met2's, and a ``clkbuf_16`` halfway along a net of up to four loads whose driver can neither
grow nor be cloned (``CLOCK_SLEW_REPEATER``) brought the main rounds to the limit (R136). R137 aimed the main rounds at
0.142 ns to leave room for the fill's 7 ps and ended worse, at a repeater's input. R136's settings are kept, and
``check-clock-slew`` is listed in ``signoff/pending`` with these figures. ``make ci`` runs it as a listed item: it
prints its figure and CI goes on.

4 The first layout: R136 and B136
---------------------------------

R136 is ``make route`` at commit 8f799f2, and its final DEF (5815dd64...) came out the same from the first build of those
settings and from a clean checkout of commit fbfff40 with an empty build folder (CI's build). Its routed report:

.. code-block:: text

   Report: cells          113264, 1270737 um2 (25680 buffers, 106 antenna diodes)
   Report: setup WNS      0.417 ns (slow)
   Report: hold WNS       0.459 ns (slow), 0.099 ns (fast)
   Report: clock clk registers           22853 pins, arrival 5.131 to 6.094 ns (mean 5.394), slew up to 0.147 ns
   Report: clock tree cell inputs         6921 pins, slew up to 0.168 ns
   Report: overflow       2 tracks over capacity in 2 gcells (global route)
   Report: router DRC     0 violations (2 reports)

The placement is new, since the netlist changed, so the netlist view's scan chains no longer follow release 1.0's order.
``runs/abstract/scan_order.txt`` records R136's chains, and ``make scan-order`` compares each rebuilt view with it.

Sign-off ran as ``make release`` does, from commit fbfff40, in the build that made R136: revision A's recorded whole
run SO53 with every project check, then revision B's change B136, its recorded run SO54 and its checks. The release
runs were not made (revision B's was stopped as it began). Both recorded runs fail the release bars already, and revision A's run took 62 minutes beside a CI
build, which left no time for four runs in the session.

SO53 meets every limit of the specification, and fails its ``goals`` check on release 1.1's goals only:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 867 s
   FAIL  goals        4 of 9 items passed, 0 s
   standard_cell_power_mw fail 100.23 (at most 90)          listed
   cell_area_um2 fail 1.2707e+06 (at most 1.23e+06)          listed
   wire_length_um fail 6.9147e+06 (at most 6.2e+06)          listed
   setup_slack_func_ss_100C_1v60_ns fail 0.36042 (at least 0.5)
   hold_slack_ns fail 0.089832 (at least 0.1)
   SIGNOFF FAIL fold_engine (not signed off): 28 passed; failed: goals

The setup and hold goals, which main's layout before the mend met (+0.649 and +0.124 ns, SO49), are listed in
``signoff/pending`` since, so the same run now reads as open. Against SO49: clock skew 0.961 ns (0.344), port skew
0.615 ns (0.175), clock power 42.50 mW (41.34), standard-cell power 100.23 mW (99.64), cell area 1,270,737 um2
(1,267,402), wire 6.915 m (6.844), placed cells 113,264 (111,802), median ``clk`` insertion at ss 5.164 ns (4.865).

The worst setup path of SO53 is an ``in_`` path, ``in_valid`` to the clock gate of ``u_sample_feed.s1_beam[0]``, at
+0.360 ns under revision A's 3.6 ns. SO49 read the same kind at +1.189 ns: the clock gate's clock and the reference
keep their 1.31 ns apart on both, but the path through the input buffer tree takes 3.32 ns against 2.45 ns, in more and
smaller stages. At revision B's 4.5 ns that path misses by 0.554 ns (SO54). The routed setup stage, which now reads the
slow corner on the maximum rules, read the base at revision B's budgets at -0.826 ns and repaired it to -0.724 ns, where
on R125's typical wires it had passed. Which of the stages on the routed database that now read the maximum rules
lengthened the path was not found.

Revision A's project checks in that ``make signoff``: every check and its fault ran. Passed: route, scan shift,
pass-through latency, equivalence, views, clock insertion, physical abstract, port group hold, scan order, four-state
reset, floorplan (after its mend, below) and every fault. Open under their rows in ``signoff/pending``: clock tree (one
SRAM clock pin, section 3 and the row), clock slew, and the release 1.1 targets of insertion, slew, lane placement and
overflow. Missed: the port budget check (revision B's budgets on revision A, ``in_`` -0.522 ns), since listed, and the
worst-path report and its fault, which failed on the new synchronizers' names and passed when run again by hand on SO53
after their mend (commit a3e7896). The floorplan check took a scan flop's domain from its instance name and failed the
new synchronizer on ``cfg_clk``; it now follows the clock pin to its port (commit b01da99), and it ran after that mend.

Revision B's change on R136 (B136, final DEF 99722797..., the same from CI's clean build) moved the 67 profile pins and
disturbed 182 cells (95 added, 38 resized, 49 moved, 0.161%), with the clock trees, flops and other pins frozen. Its
own timer read the base at revision B's budgets at ``in_`` -0.429 ns and ``out_`` -0.119 ns before it began, and it
repairs only the nets that it moves. SO54 fails its slack check on that and release 1.1's goals:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 874 s
   setup/func/ss_100C_1v60 fail -0.55429 ns (at least 0), in_valid to u_sample_feed.s1_beam[0].u_gate.u_cell/GATE; 5 of 47135 endpoints miss
   setup_slack_func_ss_100C_1v60_ns fail -0.55429 (at least 0.15)
   hold_slack_ns fail 0.089832 (at least 0.1)
   disturbed_cells_pct pass 0.16069 (at most 4)
   SIGNOFF FAIL fold_engine_revb (not signed off): 28 passed; failed: slack, goals

Every other check passed, ``frozen`` with no change outside the moved pins. ``profile_ready`` keeps +0.120 ns at ss and
the profile outputs +1.524 ns; ``out_`` +0.293 ns. The three misses are listed in ``signoff/pending`` since.

Revision B's project checks ran after SO54. Passed: route faults, scan shift, pass-through latency, equivalence, views,
worst paths (46 paths), clock insertion, physical abstract (release 1.0's), port group hold (every group above release
1.0's), scan order and every fault. Open under their rows: route (the setup miss), clock tree, clock slew, and the
release 1.1 targets of insertion, slew and lane placement. Missed, and listed since: the base check
(``revb-base-target``), ``in_`` +0.005 ns against its 0.30 ns bound. The views' checksums of both revisions are in
``excerpts/views_r136_b136.txt``.


5 Revision B's input paths and the hold goal
--------------------------------------------

Revision B's miss was traced in R136's databases stage by stage, by walking the buffer tree of ``in_valid`` from its
pin. At the end of placement the tree was short: the input buffer at 208 um from the west pin, the sinks near the pin
first, the east beams' clock gates last. The tree stage moves each clock gate to the centre of its registers
(``flow/clock_trunk.tcl``), which spreads the feed's six beam gates from x = 315 um to x = 3,476 um, and its timing
repair then grew the tree as one chain: 2.4 mm east along y = 1,240 um to the gate of beam 3, and from there 2.3 mm
back west to six sinks near the pin (the clock gates of beams 0, 1 and 2, the side gate, ``s1_valid`` and the logic of
``s1_apply``). Those six were the five endpoints that SO54 read under zero, and the worst, beam 0's gate at x = 315 um,
hung 4.7 mm of chain behind a pin 0.7 mm away. No later stage changes a tree's shape: the routed setup stage could only
size its cells, from -0.826 to -0.724 ns at revision B's budgets.

The routed setup stage now first walks each ``in_`` port's tree (``flow/port_trees.tcl``, ``PORT_TREE_SHORTCUTS``),
prices each sink by the tree's wire length from the pin to a cell that could drive it plus twice the distance from that
cell to the sink, and moves a sink that a cell of the same polarity would bring more than 500 um nearer onto a
``buf_8`` of its own beside that cell. Tree cells left without a load are taken out. The clock slew ECO's last pass
then resizes tree cells after that stage's hold repair, and sign-off had read R136's worst hold at ff at +0.090 ns
(SO53), under release 1.1's goal of 0.10 ns, where the layout's timer read +0.099 ns. A last stage
(``flow/eco_hold.tcl``, ``HOLD_GUARD_MIN``) puts a ``dlygate4sd1_1`` beside each register whose D or SCD input keeps
under 0.12 ns of hold at ff, where its setup at ss keeps at least 1.0 ns.

R138 is the first of these on R136's routed database (a worktree of commit c7d1e3b with the scripts of commit 12210ab, run from the
slew ECO's main rounds), and B137 its revision B change. R139 is ``make route`` at commit 5d88745, with both stages,
and B138 ``make revb`` on it. The routed setup stage's report, at revision B's budgets with the base check's margins
(``in_`` 4.8 ns, ``out_`` 5.3 ns) and then at the functional ones:

======  ===============================  ======================  ===================  ==========  ===========
Run     Port trees                       Base budgets, before    After their repair   Setup       Hold ff
======  ===============================  ======================  ===================  ==========  ===========
R136    none                             -0.835 ns               -0.756 ns            +0.436 ns   +0.060 ns
R138    6 sinks, 3 buffers, 14 cells     -0.373 ns               -0.003 ns            +0.686 ns   +0.060 ns
R139    the same as R138                 -0.373 ns               -0.003 ns            +0.686 ns   +0.060 ns
======  ===============================  ======================  ===================  ==========  ===========

The hold column is the stage's own, before the slew ECO's last pass. On the routed report R138 reads setup +0.675 ns
and hold +0.099 ns at ff, and R139, whose hold stage put 16 delay cells in (setup 7.3 to 7.7 ns at each, none left
for want of setup), +0.675 ns and +0.120 ns. The base check passes on both (``in_`` +0.350 ns, ``out_`` +0.284 ns at
revision B's budgets, against -0.522 and -0.104 ns on R136). Revision B's change read the base at ``in_`` +0.789 ns,
``out_`` +0.514 ns and profile +0.491 ns once its pins moved (B136: +0.005, +0.365, +0.405 ns), and its route check
passed on B137 with setup +0.192 ns.

6 Sign-off of R139 and B138
---------------------------

SO55 (``make signoff`` on R139, commit 5d88745) meets every limit of the specification: setup +0.660 ns at ss
(``u_reset_sync`` to the profile output's pin gate), hold +0.105 ns at ff, DRC 0, LVS clean, 269.8 mW, IR drop 0.61%.
Its goals check failed on release 1.1's listed power (100.53 mW), cell area (1,273,065 um2) and wire length (6.923 m),
and on the rows of the setup and hold goals, which now pass (``nothing fails under the pending row``); those rows were
taken out after it (commit 0c393da). Every project check passed but the listed ones: clock tree (the SRAM pin, +0.440
ns), clock slew (0.168 ns, 5 pins), and the targets of insertion, slew, lane placement and overflow. The base check
passed (``in_`` +0.350 ns, ``out_`` +0.284 ns at revision B's budgets). Excerpt: ``excerpts/signoff_so55_a.txt``.

SO56 (``make signoff REVISION=b`` on B138, commit 0c393da) gives SIGNOFF PASS with nothing pending: setup +0.259 ns at
ss (``profile_ready``), ``in_`` +0.426 ns, ``out_`` +0.661 ns, hold +0.105 ns at ff, 121 cells added, 52 resized and 52
moved (0.199%), ``frozen`` passed. Its project checks passed but the listed clock tree, clock slew, insertion, slew and
lane placement targets; the base target passed (``in_`` +0.789 ns). Excerpt: ``excerpts/signoff_so56_b.txt``; views:
``excerpts/views_r139_b138.txt``.

7 Not checked, or open
----------------------

``.ci/run`` from a clean clone of commit 26bc009, with an empty build folder and an empty HOME, passed in 34.6 minutes.
It rebuilt R136 and B136 byte for byte (5815dd64... and 99722797...) and ran ``check-clock-tree``, ``check-clock-slew``
and revision B's ``check-route`` as listed items, each printed as open.

The list below gives what is open or was not checked.

- Neither revision was run to the end with the release bars: revision B's release run was started after SO56 and
  stopped unfinished when the session's time ran out; revision A's would fail on its listed goals.
- The clock tree misses the flow's 0.15 ns limit at ss on the maximum rules (R139: 5 pins, 0.168 ns), and one SRAM clock
  pin lies 0.440 ns after the flops' median at ss against the clock tree check's 0.30 ns. Both are listed.
- No test fails without the request synchronizer's half of the RTL mend (section 1).
- Synthesis warns (SV-265) that the two synchronizer flops of each side of the crossing are cleared by the AND of two
  reset synchronizers' outputs of their own clock. Both outputs rise only at that clock's edges and fall only at a
  reset, so the AND gives no pulse outside a reset. This was reasoned, not checked; sign-off's crossing check passed
  (7 of 7 items).
- The routed timing repair extracts one set of wires for all corners, now on the maximum rules, so inside it the fast
  corner's hold is read on the maximum rules too; the setup stage reads both corners on their own rules after it.
- The hook that priced the tree on the maximum rules (R132, R133) is not in the tree.
