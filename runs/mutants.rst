Surviving mutants
=================

1 Finding
---------

The mutants check of SO4 caught 27 of 30 mutants over all modules (90%, limit 85%) and 16 of 20 in control logic (80%,
limit 70%). The seven survivors were run again alone (``signoff run --only lock,design,bench,mutants``, same draw,
same figures) and studied, to find a test for each. For every survivor the mutated RTL was simulated through all twelve
testbench runs with every output port written at every clock edge. All seven port traces were equal, cycle for cycle,
to those of the unmutated RTL.

2 Survivors
-----------

No test through the ports, as Fold engine: interface specifies them, can tell any of the seven from the design. The
reasons are given below, one line each.

========  ===============================================  ========================================================
Mutant    Fault                                            Why no port test catches it
========  ===============================================  ========================================================
21        Lane 2 ``drained`` stuck at 1                    The flush starts when every lane has drained. Lanes 4
                                                           and 5 take their samples from S4 and always drain last,
                                                           so an early drained pulse of lane 2 changes nothing.
30        Lane 3 ``product_accept`` stuck at 1             The same: only lane 3's drained pulse comes earlier.
105       Lane 0 ``fold_accept`` stuck at 1                The same: only lane 0's drained pulse comes earlier.
93        ``stage[2].apply`` never reset                   It reloads from the reset stage 1 mark at the next edge.
                                                           Until then every reader is in reset or masked by the
                                                           reset valid bit.
2         Coefficient write hold ignores the stages        A coefficient write completes up to three ``clk`` cycles
                                                           earlier, always after the table's copy. Only the
                                                           ``cfg_ack`` time moves, which the interface leaves free.
94        Lane 0 write hold ignores a pending apply        A write in the one cycle when an apply is at S1 is taken
                                                           at that apply, exactly as the same write one cycle
                                                           earlier. The interface does not fix the cycle of an access.
103       Coefficient 5's written flag stuck at 1          Coefficient 5 is copied at every apply. Its staged and
                                                           active values differ only after ``rst_n``, when the
                                                           interface calls the active value unknown until applied.
========  ===============================================  ========================================================

3 Result
--------

No test was added and nothing was changed. Mutants 2 and 94 would be caught only if the interface fixed the cycle in
which a register access completes, which is a change of the specification, not of the testbench. Mutant 94 would
also be caught by an assertion inside the RTL that no lane register is written while an apply travels to that lane.
The frozen RTL has no such assertion and none is added, because Fold engine: plan, section 9.1, checks this rule by the
testbench's apply runs through the ports alone. Mutant 94 shows the one cycle that those runs cannot tell apart. The
sign-off command's own proof did not settle these survivors within its time, so the reasons above rest on reading the
RTL and on the traces, not on a proof.
