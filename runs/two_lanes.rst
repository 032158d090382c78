Placement at two lanes
======================

With ``LANES`` = 2 and the kept reset bypass, synthesis gave 69,592 cells
(13,273 registers, 13,740 um2 of cells). The outline at 52% over the core less
the keep-out is 134.784 x 203.040 um, and detailed placement reached 57.1%.
Every flop is swapped to its scan twin (SDFH), and the clock gates are in the
netlist. The chains are not yet stitched.

Timing at SS after detailed placement, ideal clocks, 5% on-chip variation on
cells and nets and 10% on the macros, 28 ps setup uncertainty::

   worst slack max 12.23
   tns max 0.00
   u_matrix_array.u_ldl.u_recip.correction[26]/D  required 873.44  actual 861.21

The static drop with default activity was 1.83% on VDD and 1.81% on VSS,
within the 2% limit but with little margin; it is judged again on the routed
layout with the workload's activity.

.. image:: place_two_lanes.png

Not run at this stage: the clock tree, hold, routing and DRC.
