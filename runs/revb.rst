Revision B
==========

1 Change
--------

Revision B moves the 67 profile pins from the east edge to the eastern third of the south edge and tightens the sample
bus budgets to 4.5 ns in and 5.0 ns out. ``make revb`` runs ``eco/revb.tcl`` on revision A's routed database (R23's
``5_route.odb``), and the flow's own finishing stages fill and stream the result as the flow variant ``revb``. The
script does the following.

- It marks every register, clock gate and clock tree cell and every clock net dont_touch, so that no repair reaches the
  clock trees or the flops, and clears those marks again before it writes the database.
- It places 33 profile pins across the last gap of the south SRAM row (x from 3,721.2 to 3,769.9 um) and 34 across the
  east corridor (4,464.5 to 4,506.4 um), on met2, and removes the wires of their nets.
- It reads the constraints with ``constraints/revb_ports.sdc`` after them, routes globally, and repairs slew,
  capacitance and then setup (0.25 ns of margin, the cells of failing paths alone) and hold (no padding of endpoints
  that meet).
- It legalizes the new and resized cells with every frozen cell locked, routes again every net of a changed cell, and
  repairs antennas.
- On the extracted wires it sizes up, one step a round, the driver of every net that it routed whose slew is over
  0.425 ns, and legalizes and routes again, until none is over.
- It counts the cells added, resized, moved and removed against revision A, and stops if a frozen cell has moved.

2 Runs
------

The runs below were made on R23's database. Slack is the script's own, from wires extracted after its routing at
``ss_100C_1v60``, at the revision B budgets.

=====  ==================================================  =========  =====  =====  =======  ==========  ==========
Run    Repair                                              Disturbed  in\_   out\_  profile  Hold (ff)   Result
=====  ==================================================  =========  =====  =====  =======  ==========  ==========
B1     Slew, setup (0.05 ns margin) and hold (0 margin)    2,379      0.376  0.440  0.436    0.126       Not taken
       over the whole design
B2     B1, with setup on failing paths alone and no hold   157        0.414  0.102  0.024    0.125       Not taken
       padding
B3     B2, with 0.25 ns of setup margin                    175        0.414  0.122  0.241    0.125       SO7
B4     B3, with 20% slew and capacitance margin, and       168        0.414  0.121  0.233    0.125       SO8
       revision A's dont_touch marks restored
B5     B4, with the slew rounds on the routed nets         176        0.414  0.121  0.245    0.125       SO9
=====  ==================================================  =========  =====  =====  =======  ==========  ==========

Disturbed counts the cells added, resized, moved or removed, against 167,503 cells of revision A without fill (taps and
SRAMs included). B1's repair resized 2,613 cells on paths that met already, because the router resizes every cell on a
timing pass unless told to keep to failing paths, and padded 193 endpoints that met hold. B2 kept the change small but
left the profile paths 24 ps, and B3's larger setup margin bought them 0.24 ns for 18 more cells.

SO7 ran ``signoff run signoff/fold_engine_revb.toml --only frozen,sdc,constrained,exceptions,slack,clocks,electrical,
placement,routing,antenna`` on B3. Slack, placement, antenna, sdc and exceptions passed. It found three things, which B4
and the configuration then mended:

- ``frozen`` placement: six cells that repair resized had also moved on legalization. The specification allows moved
  cells within the 4%, so the configuration no longer holds placement, and the script counts them.
- ``frozen`` pin_order: ``out_data[0]`` is now the first pin of the east edge after its corner, since the profile pins
  below it have left. It is listed under ``except`` with the profile pins.
- ``electrical``: the slew at ``profile_data[60]`` was 0.5018 ns at ss against 0.5 ns, on a net that the script's
  repair, on global routes, had sized with no margin for the detailed route.

SO8, the whole run of ``make signoff REVISION=b`` on B4, passed ``frozen`` (logic, clock trees, pins apart from the
listed ones, pin order and outline), ``slack`` at the revision B budgets and every other check that ended, but failed
``electrical`` again: six pins at 0.624 ns on the net from revision A's port buffer of ``profile_data[55]`` (a
``buf_2`` that now drives 340 um down the corridor to the buffer that repair put beside the new pin). The flow's own
extraction read 0.564 ns there, so the repair on global routes had underestimated the wire. B5 adds the slew rounds on
the extracted wires: its first round sized up ten drivers, from a worst of 0.560 ns to 0.420 ns. SO8 was stopped in
its DRC when B5 was built.

3 Result
--------

SO9, the whole run of ``make signoff REVISION=b`` on B5, gave SIGNOFF PASS, and every project check of the same run
passed (``signoff_whole.rst``). Its ``frozen`` check counts 105 cells added, 70 resized, 8 moved and none removed, 183
against the 110,943 placed cells of revision A (0.16%, limit 4%), and finds no change of logic beyond buffers and sizes,
of the clock trees, of the outline, or of any pin but the profile pins. Setup slack at the revision B budgets is
+0.118 ns at ss_100C_1v60, on the path from ``profile_ready`` to ``u_profile_output.credit_return``, and hold +0.123 ns
at ff_n40C_1v95. The change script's own count
(176) leaves out moves of cells that it also resized, which sign-off counts in both columns.

The ``profile_ready`` input keeps the least margin. Its pin now lies in the east corridor on the south edge, and after
its 4.5 ns input delay the path takes 3.4 ns of buffers and logic to the credit register (``excerpts/worst_paths_b_release_1.0.txt``,
written by ``make worst-paths REVISION=b`` from SO9's reports). The ``in_`` and ``out_`` paths keep +0.357 ns and
+0.360 ns at their revision B budgets. An earlier version of this record put the +0.118 ns on the ``out_`` paths. The
figure is SO9's, but its endpoint was not read from the report then.
