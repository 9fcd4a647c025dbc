Fold engine: integration notes
==============================

1 The block
-----------

The fold engine is delivered as one hard block, ``fold_engine``, and the chip uses four copies in a chain behind its
channelizer. Each copy takes the sample bus on its west edge and passes it unchanged out of its east edge four cycles
later, so the copies are best placed west to east in the order of the chain. The block runs on two asynchronous clocks,
``clk`` at 110 MHz and ``cfg_clk`` at 25 MHz. Its behaviour at the ports is specified in Fold engine: interface, and its
structure, floorplan and timing in Fold engine: plan.

The core is 4,498.8 um wide and 1,716.3 um high (7.721 mm\ :sup:`2`), and the die, 4,519.04 by 1,738.08 um
(7,854,453 um\ :sup:`2`), adds about 10 um on every side: an outline of 2.60:1 at 54.9% starting utilization, frozen with
the RTL (Fold engine: plan, sections 5.1 and 10). The flow's settings fix the die and the core, so a later netlist
changes the utilization and never the outline.
Inside the block signals use met1 to met4, and the LEF obstructs li1 to met5 over the whole block. Met5 holds the block's
supply straps, which are also its supply pins.

2 Ports and edges
-----------------

The ports are placed by group as below. Pins on the west and east edges are on met3, and those on the north and south edges
on met2. Each port has one buffer next to its pin, and its register sits beside that buffer.

=============  ==============================================================  ====  ==================================
Group          Ports                                                           Pins  Edge
=============  ==============================================================  ====  ==================================
Sample input   ``clk``, ``rst_n``, ``in_valid``, ``in_data[191:0]``,           204   West, across the middle
               ``in_channel[5:0]``, ``in_spectrum``, ``in_boundary``,
               ``in_cal``
Pass-through   ``out_`` and the same names                                     202   East, above the profile pins
Profile        ``profile_valid``, ``profile_ready``, ``profile_data[63:0]``,   67    Revision A: east, lower middle.
               ``profile_last``                                                      Revision B: south, eastern third
Register port  ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``,         85    North, west end
               ``cfg_address[15:0]``, ``cfg_write_data[31:0]``, ``cfg_ack``,
               ``cfg_read_data[31:0]``
Test           ``scan_en``, ``test_mode``, ``scan_in[15:0]``,                  34    North, beside the register port
               ``scan_out[15:0]``
=============  ==============================================================  ====  ==================================

The revision B profile pins lie in the eastern third of the south edge, 33 across the last gap of the south SRAM row
(x from 3,721.2 to 3,769.9 um) and 34 across the east corridor (x from 4,464.5 to 4,506.4 um), in bit order from west to
east: ``profile_data[0]`` to ``profile_data[63]``, then ``profile_last``, ``profile_ready`` and ``profile_valid``. Their nets
reach the profile registers through the gap and the corridor. All other pins are the same in both revisions.

3 Clocks and port budgets
-------------------------

The clocks are listed below. They are asynchronous to each other, and the block needs both running during and after each
reset.

=============  ==========  ==========  ============  =================================================================
Clock          Frequency   Period      Pin           Notes
=============  ==========  ==========  ============  =================================================================
``clk``        110 MHz     9.09 ns     West edge     Sample clock. 40 ns in shift mode
``cfg_clk``    25 MHz      40 ns       North edge    Register-port clock, also the shift clock of chain 15
=============  ==========  ==========  ============  =================================================================

The port budgets below are the delays outside the block, with 270 ps of setup uncertainty. They count from the mean clock
arrival at the block's port registers, which the Liberty views give as clock latency. Every input is assumed driven by
``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF.

==========================================  ===========  ======================  ======================
Ports                                       Clock        Revision A              Revision B
==========================================  ===========  ======================  ======================
``in_`` ports                               ``clk``      input 3.6 ns            input 4.5 ns
``out_`` ports                              ``clk``      output 4.1 ns           output 5.0 ns
``profile_`` ports                          ``clk``      4.5 ns in and out       4.5 ns in and out
``cfg_`` ports                              ``cfg_clk``  20 ns in and out        20 ns in and out
``scan_in``, ``scan_out`` (shift mode)      chain clock  10 ns in and out        10 ns in and out
``rst_n``, ``cfg_rst_n``                    own clock    one period, no hold     one period, no hold
==========================================  ===========  ======================  ======================

The block's clock insertion, from the ``clk`` and ``cfg_clk`` pins to its registers, is given below for each corner in
``func``, as release 1.0 gave it, from SO10's reports on revision A (``make clock-insertion``,
``runs/excerpts/clock_insertion_a_release_1.0.txt``); the views handed to the top now are release 1.0.1's, whose figures
section 3.1 gives. Revision B's tree is revision A's, and SO9 gives the same figures. The reference latency is that of
the register whose clock pin the constraints use as the reference of the port delays, and the Liberty views carry it as the clock latency
of every port arc.

================  ===========  ======  =============  ========  ========  =================
Corner            Clock        Sinks   Insertion min  Median    Max       Reference latency
================  ===========  ======  =============  ========  ========  =================
``ss_100C_1v60``  ``clk``      22,851  4.725 ns       4.884 ns  5.047 ns  4.881 ns
``ss_100C_1v60``  ``cfg_clk``  85      1.487 ns       1.494 ns  1.559 ns  1.511 ns
``tt_025C_1v80``  ``clk``      22,851  2.669 ns       2.762 ns  2.846 ns  2.760 ns
``tt_025C_1v80``  ``cfg_clk``  85      0.830 ns       0.836 ns  0.875 ns  0.842 ns
``ff_n40C_1v95``  ``clk``      22,851  1.824 ns       1.890 ns  1.955 ns  1.889 ns
``ff_n40C_1v95``  ``cfg_clk``  85      0.564 ns       0.569 ns  0.596 ns  0.579 ns
================  ===========  ======  =============  ========  ========  =================

The port registers lie close to the reference, as the next table shows for the slow and fast corners. The registers of a
group are those at the end (inputs) or the start (outputs) of the port's paths in the sign-off reports.

================  ====================  ===========  =========  =================  ===================
Corner            Port registers        Clock        Registers  Latency            Against reference
================  ====================  ===========  =========  =================  ===================
``ss_100C_1v60``  ``in_`` capture       ``clk``      203        4.772 to 4.916 ns  -0.109 to +0.035 ns
``ss_100C_1v60``  ``out_`` launch       ``clk``      202        4.804 to 4.932 ns  -0.077 to +0.051 ns
``ss_100C_1v60``  ``profile_`` capture  ``clk``      11         4.740 to 4.899 ns  -0.141 to +0.019 ns
``ss_100C_1v60``  ``profile_`` launch   ``clk``      66         4.761 to 4.852 ns  -0.120 to -0.028 ns
``ss_100C_1v60``  ``cfg_`` capture      ``cfg_clk``  51         1.487 to 1.516 ns  -0.024 to +0.006 ns
``ss_100C_1v60``  ``cfg_`` launch       ``cfg_clk``  33         1.511 to 1.559 ns  +0.000 to +0.048 ns
``ff_n40C_1v95``  ``in_`` capture       ``clk``      203        1.828 to 1.903 ns  -0.061 to +0.014 ns
``ff_n40C_1v95``  ``out_`` launch       ``clk``      202        1.854 to 1.914 ns  -0.035 to +0.025 ns
``ff_n40C_1v95``  ``profile_`` capture  ``clk``      11         1.846 to 1.908 ns  -0.043 to +0.019 ns
``ff_n40C_1v95``  ``profile_`` launch   ``clk``      66         1.860 to 1.900 ns  -0.029 to +0.011 ns
``ff_n40C_1v95``  ``cfg_`` capture      ``cfg_clk``  51         0.564 to 0.580 ns  -0.015 to +0.001 ns
``ff_n40C_1v95``  ``cfg_`` launch       ``cfg_clk``  33         0.579 to 0.596 ns  +0.000 to +0.017 ns
================  ====================  ===========  =========  =================  ===================

The spread at the port registers lies inside the block's own slacks, so the top sees each engine as a block whose port
timing starts and ends at the reference latency. Between two engines of the chain, revision B leaves the top 0.68 ns at
the slow corner for the wire from one engine's ``out_`` pins to the next engine's ``in_`` pins. The outputs settle
3.82 ns after the first engine's reference arrival (9.09 ns less 0.27 ns less 5.0 ns), and the inputs are needed 4.5 ns
after the second engine's. The top must therefore balance its ``clk`` feed to the four engines' ``clk`` pins, so that
the difference in arrival between neighbouring engines plus the wire delay stays within 0.68 ns for setup. For hold,
both budgets have a minimum delay of zero, so a later arrival at the second engine than at the first must stay under
the wire delay plus the block's hold margins at the fast corner (``out_`` +0.36 ns, ``in_`` +0.14 ns in SO9). Revision
A's budgets leave no time for that connection (4.72 ns against 3.6 ns), although revision A is laid out to meet the
revision B figures.

3.1 Release 1.0.1
~~~~~~~~~~~~~~~~~

The views handed to the top are release 1.0.1's (commit 622f1a9, record in ``runs/``, ``release_1.0.1.rst``), built from
main's layouts: revision A's R140 and revision B's B139, byte for byte the layouts R139 and B138. The release differs
from release 1.0 in one RTL mend of the register port's reset (section 5 and Fold engine: interface, sections 3.2 and
7.2) and lays the block out again (``port_reset_layout.rst``). It keeps release 1.0's physical abstract: the outline,
every pin of both revisions (layer, shape and place), the SRAMs' places and orientations, the power grid with its met5
straps and the LEF view's pins and outline, as ``make check-abstract`` shows. The netlist has four flops more and a new
scan order (section 8). Neither revision is signed off: on the clock tree that both share, the project's clock slew
check fails at the slow corner (0.168 ns at 5 pins against the 0.15 ns clock-path limit) and its clock tree check at one
SRAM clock pin (0.440 ns after the flops' median against 0.30 ns), and revision A also misses release 1.1's power, area
and wire goals. The release's sign-off runs leave revision A open on those goals (SO57) and fail it on them with the
release bars (SO58), and give revision B SIGNOFF PASS in both its runs (SO59, SO60), whose checks leave out
the project's two clock checks. Every other check of the sign-off command and of the project passed in them.

The release's insertion and port registers of revision A, from SO57 (``make clock-insertion``,
``runs/excerpts/clock_insertion_a_release_1.0.1.txt``), are given below; revision B's, from SO59
(``clock_insertion_b_release_1.0.1.txt``), differ from them by at most 0.006 ns. Against release 1.0, the reference
latency of ``clk`` is 0.29, 0.18 and 0.11 ns later at ss, tt and ff, and that of ``cfg_clk`` 0.47, 0.27 and 0.17 ns later.

================  ===========  ======  =============  ========  ========  =================
Corner            Clock        Sinks   Insertion min  Median    Max       Reference latency
================  ===========  ======  =============  ========  ========  =================
``ss_100C_1v60``  ``clk``      22,853  4.916 ns       5.166 ns  5.876 ns  5.169 ns
``ss_100C_1v60``  ``cfg_clk``  87      1.945 ns       1.956 ns  2.033 ns  1.982 ns
``tt_025C_1v80``  ``clk``      22,853  2.802 ns       2.932 ns  3.361 ns  2.936 ns
``tt_025C_1v80``  ``cfg_clk``  87      1.101 ns       1.106 ns  1.138 ns  1.112 ns
``ff_n40C_1v95``  ``clk``      22,853  1.903 ns       1.995 ns  2.292 ns  2.000 ns
``ff_n40C_1v95``  ``cfg_clk``  87      0.739 ns       0.747 ns  0.765 ns  0.750 ns
================  ===========  ======  =============  ========  ========  =================

The port registers lie close to the reference, as the next table shows.

================  ====================  ===========  =========  =================  ===================
Corner            Port registers        Clock        Registers  Latency            Against reference
================  ====================  ===========  =========  =================  ===================
``ss_100C_1v60``  ``in_`` capture       ``clk``      203        5.036 to 5.232 ns  -0.133 to +0.063 ns
``ss_100C_1v60``  ``out_`` launch       ``clk``      202        5.047 to 5.299 ns  -0.122 to +0.130 ns
``ss_100C_1v60``  ``profile_`` capture  ``clk``      11         4.996 to 5.162 ns  -0.173 to -0.007 ns
``ss_100C_1v60``  ``profile_`` launch   ``clk``      66         5.074 to 5.120 ns  -0.094 to -0.049 ns
``ss_100C_1v60``  ``cfg_`` capture      ``cfg_clk``  51         1.945 to 1.977 ns  -0.037 to -0.006 ns
``ss_100C_1v60``  ``cfg_`` launch       ``cfg_clk``  33         1.968 to 2.033 ns  -0.014 to +0.051 ns
``tt_025C_1v80``  ``in_`` capture       ``clk``      203        2.846 to 2.984 ns  -0.089 to +0.048 ns
``tt_025C_1v80``  ``out_`` launch       ``clk``      202        2.848 to 3.031 ns  -0.088 to +0.095 ns
``tt_025C_1v80``  ``profile_`` capture  ``clk``      11         2.844 to 2.937 ns  -0.092 to +0.001 ns
``tt_025C_1v80``  ``profile_`` launch   ``clk``      66         2.876 to 2.905 ns  -0.059 to -0.031 ns
``tt_025C_1v80``  ``cfg_`` capture      ``cfg_clk``  51         1.101 to 1.120 ns  -0.011 to +0.008 ns
``tt_025C_1v80``  ``cfg_`` launch       ``cfg_clk``  33         1.119 to 1.138 ns  +0.007 to +0.026 ns
``ff_n40C_1v95``  ``in_`` capture       ``clk``      203        1.932 to 2.041 ns  -0.068 to +0.041 ns
``ff_n40C_1v95``  ``out_`` launch       ``clk``      202        1.931 to 2.075 ns  -0.069 to +0.075 ns
``ff_n40C_1v95``  ``profile_`` capture  ``clk``      11         1.935 to 2.003 ns  -0.065 to +0.003 ns
``ff_n40C_1v95``  ``profile_`` launch   ``clk``      66         1.966 to 1.984 ns  -0.035 to -0.016 ns
``ff_n40C_1v95``  ``cfg_`` capture      ``cfg_clk``  51         0.739 to 0.752 ns  -0.011 to +0.003 ns
``ff_n40C_1v95``  ``cfg_`` launch       ``cfg_clk``  33         0.746 to 0.765 ns  -0.003 to +0.015 ns
================  ====================  ===========  =========  =================  ===================

4 Supply
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V, and the SRAMs' ``vccd1`` and ``vssd1`` are joined to it inside.
Its pins are the met5 straps below.

=========  =====  ========  ==============  ========================================================================
Net        Layer  Width     Pitch (net)     Extent
=========  =====  ========  ==============  ========================================================================
``VDD``    met5   3.2 um    27.2 um         Horizontal, from the west edge of the die to the east edge
``VSS``    met5   3.2 um    27.2 um         Horizontal, 13.6 um from the ``VDD`` straps, same extent
=========  =====  ========  ==============  ========================================================================

The straps are shared with the top's grid. The top continues them at the block's west and east edges, at the same width
and positions as the LEF gives, and places no other met5 over the block.

The block's IR run feeds the straps only at their west and east ends, with 8 mW on each SRAM, so the drop along met5 is
part of the block's own figure. The block's share of the drop is 3% per rail, counted from the strap ends, and its
estimate is under 1% (Fold engine: plan, section 6). The estimate rests on the specification's SRAM power and the SRAM's
typical-only model. The top's drop from its supply to the strap ends adds to the block's, and must come from the chip's
budget beyond the block's share.

5 Resets
--------

The reset rules for the top are these:

- ``rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any time and released in any phase of their clocks.
  The block synchronizes each release itself.
- Each reset must be held low for at least 4 cycles of ``cfg_clk`` and 16 cycles of ``clk``, 160 ns at the nominal clocks,
  with both clocks running.
- Either reset may be asserted alone, also during a register access. The outcomes are given in Fold engine: interface,
  sections 3.2 and 7.2.
- A domain leaves reset at the second rising edge of its clock after its reset rises, and accepts its first transfer at the
  third.
- While ``rst_n`` is low the block passes no samples through (``out_valid`` stays low), so the engines behind it in the
  chain see no samples either. After ``rst_n`` the block clears its banks (Fold engine: interface, section 5.1) and
  folds from the first accepted boundary after the clear.
- With ``test_mode`` high the reset synchronizers are bypassed, and the reset pins drive the registers directly. Both
  resets must be held high during a scan shift.

6 Profile bus
-------------

A beat is transferred at a rising edge of ``clk`` at which ``profile_valid`` and ``profile_ready`` are both high. Once
``profile_valid`` is high, it stays high with ``profile_data`` and ``profile_last`` unchanged until the beat is taken.
``profile_ready`` may take any value in any cycle and may depend on ``profile_valid`` within the cycle, because no output
of the block depends on ``profile_ready`` within the cycle.

A flush sends 1,536 beats (512 for each lane pair, with an odd ``LANES`` rounded up), the last with ``profile_last``
high, in the order and format of Fold engine: interface, section 5.7. With ``profile_ready`` held high it takes 1,536
cycles. Back-pressure slows the flush, and a boundary that arrives while a flush is still pending is refused and counted
as an overrun. With ``profile_ready`` held high, sub-integrations of 1,600 cycles (25 spectra of 64 samples) or more
never overrun (Fold engine: plan, section 3.4). A reset of the sample domain withdraws a beat that is waiting and
abandons the flush, so the receiver must discard a flush that has not ended with ``profile_last``.

7 Register port
---------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``, with a 16-bit byte address and 32-bit
data. The host raises ``cfg_req`` only while ``cfg_ack`` is low, holds address, write flag and data until it sees
``cfg_ack`` high, and then lowers ``cfg_req``. The handshake, the access time and the register map are given in Fold
engine: interface, sections 6 and 7.

8 Scan and test
---------------

The block has full scan and clock gating. The test ports take the values below in the two modes that are signed off.

=========  ===========  =============  ===================  ====================================================
Mode       ``scan_en``  ``test_mode``  Clocks               Use
=========  ===========  =============  ===================  ====================================================
func       0            0              9.09 ns and 40 ns    Normal operation
shift      1            1              40 ns both           Scan shift at 25 MHz
=========  ===========  =============  ===================  ====================================================

There are 16 chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk`` domain and shift on
``clk``, and chain 15 holds the ``cfg_clk`` domain and shifts on ``cfg_clk``. Chains 0 to 14 hold 1,523 or 1,524 flops each and chain
15 holds 85, 22,936 in all (run R9), and the netlist view gives their order. In release 1.0.1 (section 3.1) chain 15
holds 87, 22,940 in all, in another order, since the register port's reset mend added four flops and the block was
placed again. With ``test_mode`` high every clock gate is open. In
functional use the top holds ``scan_en`` and ``test_mode`` at 0.

9 Hand-off views
----------------

Each revision is handed to the top as the set of views below, built from its own routed database. Revision A's come from
the flow's final database, revision B's from the database that its change script leaves. The views agree with each
other and with the layout, as ``scripts/check_views.py`` checks: the netlist's 592 port bits are the LEF's signal pins
and each Liberty file's pins, with the same directions, the LEF's size is the die, and each file names its corner and
design.

===========  =====================================================================================  ====================
View         Contents                                                                               Copies
===========  =====================================================================================  ====================
GDS          The whole layout, SRAMs included                                                       One a revision
LEF          Outline, signal pins with their placement, met5 supply pins, obstructions over the     One a revision
             block from li1 to met5
Liberty      Timing model in func mode, written with no driving cell at the inputs                  Each revision and
                                                                                                    corner
Netlist      Verilog netlist with scan stitched and the SRAMs as instances                          One a revision
SPEF         Parasitics, max RC at the slow corner, min RC at the fast, nominal at the typical      Each revision and
                                                                                                    corner
SDC          The block's constraints                                                                Each revision and
                                                                                                    mode
===========  =====================================================================================  ====================

The files are named as below, in ``build/views`` for revision A and ``build/revb/views`` for revision B.

===================================  ==============================================================================
File                                 View
===================================  ==============================================================================
``fold_engine.gds``                  GDS
``fold_engine.lef``                  LEF
``fold_engine_CORNER.lib``           Liberty
``fold_engine.v``                    Netlist without fill and tap cells
``fold_engine.pg.v``                 Netlist with supply connections
``fold_engine_CORNER.spef``          SPEF
``fold_engine_func.sdc``,            SDC
``fold_engine_shift.sdc``
===================================  ==============================================================================

9.1 Rebuilding and checksums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` builds revision A's views from a clean checkout, running the layout flow first where its results are
missing, and ``make views REVISION=b`` builds revision B's after ``make revb``. Each folder holds a ``SHA256SUMS`` file
of its views, and the release record in ``runs/`` lists both files as they came from the release rebuild. Rebuilt from
one commit, every view comes out byte for byte the same except the GDS, whose library and structure headers carry the
time of writing (release 1.0, section 3 of its record).

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each corner's parasitics and Liberty view are written in a
session of that corner alone, from wires extracted with the kit's RC rules for the corner (max, nom and min). The
Liberty arcs leave out the driving cell of the inputs, so the top adds its own. The model leaves out path exceptions
with ``-through`` or ``-to`` (the scan outputs' cut setup), so it can be tighter there than the block. Arcs that pass
through an SRAM rest on the SRAM's typical-only model with a 10% derate, so their figures are estimates. The SDC views
are the modes' constraints as the timer reads them on the built tree: the port delays that the constraints count from
the clocks' mean arrival are written against the clock pin of a register at that arrival (``-reference_pin``), so they
hold for this layout only.

9.2 Assumptions of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views hold only where the top meets the assumptions below, each given in full in the section named.

==========================  ==========================================================================================
Assumption                  Value
==========================  ==========================================================================================
Input drivers               ``sky130_fd_sc_hd__buf_4`` on every input (section 3)
Output loads                20 fF on every output (section 3)
Clock insertion             4.88 ns at ss, 2.76 ns at tt, 1.89 ns at ff for ``clk``, with the port registers within
                            -0.14 to +0.05 ns of it (section 3)
Engine to engine            At revision B's budgets, 0.68 ns at ss for the wire and the clock arrival difference
                            from one engine's ``out_`` pins to the next engine's ``in_`` pins (section 3)
Supply feed                 The met5 straps fed at their west and east ends only, at the LEF's widths and
                            positions, with no other met5 over the block (section 4)
IR drop                     3% per rail is the block's share, counted from the strap ends; its estimate is under 1%
                            (section 4)
Scan chains                 16 chains, 0 to 14 of 1,523 or 1,524 flops on ``clk`` and chain 15 of 85 on
                            ``cfg_clk``, in the order of the netlist view (section 8)
Reset lengths               At least 4 cycles of ``cfg_clk`` and 16 cycles of ``clk``, with both clocks running
                            (section 5)
Test ports in use           ``scan_en`` and ``test_mode`` held at 0 (section 8)
==========================  ==========================================================================================
