Own checks
==========

The project's own scripts measure what the sign-off command does not. The
results below are from the release layout (runs, release). Each check was
seen to fail once on a bad input, made in a scratch copy and never committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Check (make target)
     - What it measures
     - Result on the final layout
     - Seen to fail on
   * - ``check-reset-x``
     - four-state simulation of the RTL from an unknown start: no control
       output unknown after reset, and the handshake outputs low
     - 0 faults in 376 samples (after ``pc_out_last`` got its reset; it
       first read ``pc_out_last wrong in 376 samples`` on an earlier RTL)
     - the RTL before that fix
   * - ``check-vt``
     - SLVT share of the cells, at most 32%
     - 7.32% (5,632 of 76,990, taps and fill left out)
     - a netlist with 43.62% SLVT; a garbled entry; a missing file
   * - ``check-clock-tree``
     - insertion and skew of ``clk`` and ``ring_clk`` at SS over every sink,
       SRAM clock pins included, with extracted parasitics (limits 350 and
       80 ps)
     - ``clk`` 12,752 sinks, 236.9 ps, skew 28.0 ps; ``ring_clk`` 531 sinks,
       212.7 ps, skew 6.4 ps
     - the placed database with no tree: 17,453.8 ps and 14,316.0 ps
   * - ``check-ir-macros``
     - each macro's own static drop derived from the grid and the kit's
       resistances, against the measured drop of its net
     - worst 0.083% (factor store); the drop of the placed grid with every
       cell at its share, 1.79% (VDD)
     - a grid made too weak (136.697%); a measured figure below the
       derivation; a missing report
   * - ``check-views``
     - Liberty views at SS, TT and FF, each written alone from an SDC without
       driving cells, against the extracted flat timing (5 ps or 3%)
     - 652 arcs at each corner, largest difference 0.5 ps (SS), 0.4 ps (TT),
       0.3 ps (FF); six arcs timed on neither side, each with its written
       reason; clock insertion through the view equal to the flat block's
     - no routed database; the ``rst_n`` arc moved by 40 ps; 20 ps more
       ``clk`` insertion in the view; an arc left out with no reason
   * - ``check-abutted``
     - flat timing of two abutted instances across the repeat, ring and scan
       pins
     - ``func`` setup +201.1 ps (SS), hold +88.8 ps (FF); ``shift`` setup
       +9,148.0 ps (SS), hold +68.4 ps (FF)
     - the placed netlist with no tree (hold -596.0 ps); unstitched chains
   * - ``check-scan``
     - shift simulation through all 16 chains of the final netlist
     - 16 chains of 523 to 850 flops, every ``scan_out`` bit right
     - chain 3 with two flops swapped (``SCAN_SHIFT FAIL``)
   * - ``check-floorplan``
     - the frozen outline, utilization over the core less the keep-out,
       keep-out on every layer, pin sides, layers and offsets against the
       frozen pin table, macro orientation and spacing, routing layers
     - passes at floorplan and placement (51.3% starting utilization)
     - C0 turned to R0 and ``rpt_out_data[5]`` moved one track;
       ``scan_in[15]`` moved one track in the pin table; a die width of
       138.240 um in the settings
   * - hand-off abstract (``make views``)
     - the LEF abstract against the layout: every pin where the layout has
       it, east pins at their west partners' offsets and layers,
       obstructions and pins covering M1 to M6 outside the keep-out, nothing
       in the keep-out on any layer
     - 333 pins, 95 east and west pairs, 525 obstructions on M1 to M7
     - one M3 obstruction taken out; ``scan_out[15]`` moved one track and an
       M8 shape put in the keep-out
   * - hand-off SDC (``make views``)
     - each mode's stand-alone SDC read alone gives the same setup and hold
       slack at every port as its source
     - ``func`` and ``shift`` equal at all 331 ports
     - the reference pin of ``clk`` pointed at another register
   * - ``check-cases``
     - the committed bench cases equal a fresh generation from the model
     - no difference
     - one character changed in a status file
   * - ``equivalence``
     - the placed netlist equal to the RTL, SRAMs compared at their pins
     - equivalent, in 50 s on a clean clone
     - an output buffer swapped for an inverter (not equivalent, exit 1); an
       internal gate changed (no answer within the budget, exit 2, a
       failure)
   * - ``model/test_model.py``
     - rounding, saturation, tables, hand-computed values and float agreement
       of the model
     - 16 tests passed
     - ``rhe`` changed to round half up

Before the closing changes, the views missed 4 of 650 arcs at every corner:
``rst_n``, ``ring_rst_n``, ``scan_in[15]`` and ``scan_out[15]`` setup read 146
to 225 ps optimistic. The two scan ports were timed on ``clk`` though their
chain runs on ``ring_clk``, and now are timed on their own clock. The two
resets were bounded in the flat block by ``set_max_delay
-ignore_clock_latency``, which a view cannot state. The views and the flat
block are now both timed without that bound, as recovery checks against the
reset's own clock, so that like is compared with like.
