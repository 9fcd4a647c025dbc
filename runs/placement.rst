Placement at 9.09 ns
====================

1 Purpose
---------

The first layout of the full design tests the floorplan (two rows of six SRAMs, lanes in the channel between them) and
shows whether the RTL's pipelining holds 9.09 ns at the slow corner once wires and scan flops are in place.

2 Runs
------

Run P0 placed the RTL as it stood at 19:05 on 2026-12-25, before the last lane edits. Run R1 placed the RTL of commit
4186071 (``make place``, build folder ``build/flow_ci``, 8 threads, 1 minute 33 seconds from synthesis to the report).
Both time the placed design at ``ss_100C_1v60`` with scan flops, clock gates, ideal clocks and wires estimated from the
placement. Lines from R1's report:

.. code-block:: text

   Report: core           4498.80 x 1716.32 um, 7.721 mm2, ratio 2.62
   Report: utilization    60.4% (cells, taps and SRAMs over the core)
   Report: registers      22936 scan flip-flops, 0 plain flip-flops, 671 clock gates
   Report: scan chains    0 scan flip-flops off the chains
   Report: setup WNS      0.347 ns
   Report: hold WNS       0.314 ns (ideal clocks, slow corner)
   [INFO GRT-9041] The design will route. The tightest area, (717.6, 1269.6) (745.2, 1297.2) um, asks for 133%
   of what detailed routing fills with ease; 0% of the die asks for over 100%

3 Paths and cause
-----------------

In P0 (WNS +0.32 ns) the nearest paths were, in order:

- lane 0's accumulator to the north SRAM's ``din0``: 4.2 ns of select, forward mux, 32-bit add and saturation, and
  3.3 ns of buffers over about 1 mm, because the write pins face the outer strip and the wire goes round the macro. This
  is the cost that the plan's floorplan accepts.
- the detector's squares in every lane, +0.39 to +0.45 ns: about 6.85 ns of logic in one ripple chain, an RTL cause
  that leaves little margin for the clock tree.
- the predictor's 72-bit frequency add and the detector's power-to-product path: 1.6 to 2.6 ns of buffers over 0.6 to
  0.9 mm, from lanes 4 and 5 placed 0.35 and 0.76 mm west of their columns.

The placement density was lowered from 0.60 to 0.45 to keep lanes nearer their columns. A placement region for each lane
was not possible, because the flat netlist names only registers by lane.

4 Result
--------

Placed timing meets the bound set for placement (WNS no worse than -0.45 ns, 5% of the period) with margin, so the design went on to the clock tree
and routing unchanged. The congestion estimate shows a single hot spot at the mouth of the gap between SRAMs 0 and 1.
