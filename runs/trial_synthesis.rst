Trial synthesis at six lanes
============================

1 Purpose
---------

The first synthesis of the full RTL counts the cells, so that ``LANES`` can be set within 3 to 6 nearest the planned
80,000 cells, and shows whether 9.09 ns is within reach before layout.

2 Run
-----

Run S1 synthesized ``fold_engine`` with ``LANES`` = 6 from the RTL of commit 4186071 at the slow corner
(``ss_100C_1v60``), with the SRAM's typical view, every register kept by name and the functional SDC (``make place``,
build folder ``build/flow_ci``). The synthesis log reports:

.. code-block:: text

   70331 cells, 22936 of them registers, area 4240719.1; the clock of 9.09 ns is met with 0.11 ns to spare,
   by an estimate of the layout (wires, clock tree, buffers at the ports)
   the latest path runs from lane_column[2].u_beam_lane.u_detector.power[2] to ...u_detector.product[41]

3 Result
--------

The results are listed below.

=================================  ==============================
Figure                             Value
=================================  ==============================
Cells                              70,331
Registers                          22,936
Standard-cell area                 0.836 mm\ :sup:`2` (LEF sizes)
SRAM area                          3.414 mm\ :sup:`2`
Estimated slack at 9.09 ns         +0.11 ns
=================================  ==============================

Six lanes give 70,331 cells, the count nearest 80,000 within the accepted range, so ``LANES`` stays at 6. The planned
size of the block is corrected to about 70,000 synthesized cells. Scan replacement, repair and the clock tree bring it to
about 110,000 placed cells (run R1).

An earlier trial of the lane alone had shown the detector's squares and the aligner's 16 x 16 multiply at up to 7 ns of
logic a stage. Both were split into partial products over more stages before this run, and the detector's power-to-scale
product is still the latest path here.
