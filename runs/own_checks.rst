Own checks
==========

The project's own scripts measure what the sign-off command does not. Each
was run on the final layout of the clock tree and routing record, and each was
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
       first read ``pc_out_last wrong in 376 samples``)
     - the RTL before that fix
   * - ``check-vt``
     - SLVT share of the cells, at most 32%
     - 7.98% (6,070 of 76,025, taps and fill left out)
     - a netlist with 43.62% SLVT; a garbled entry; a missing file
   * - ``check-clock-tree``
     - insertion and skew of ``clk`` and ``ring_clk`` at SS over every sink,
       SRAM clock pins included, with extracted parasitics (limits 350 and
       80 ps)
     - ``clk`` 12,752 sinks, 233.4 ps, skew 18.7 ps; ``ring_clk`` 531 sinks,
       203.6 ps, skew 8.3 ps
     - the placed database with no tree: 17,453.8 ps and 14,316.0 ps
   * - ``check-ir-macros``
     - each macro's own static drop derived from the grid and the kit's
       resistances, against the measured drop of its net
     - worst 0.083% (factor store); measured net drop 1.67% (VDD)
     - a grid made too weak (136.697%); a measured figure below the
       derivation; a missing report
   * - ``check-views``
     - Liberty views at SS, TT and FF, each written alone from an SDC without
       driving cells, against the extracted flat timing (5 ps or 3%)
     - 646 of 650 arcs agree in every corner; ``rst_n``, ``ring_rst_n``,
       ``scan_in[15]`` and ``scan_out[15]`` setup read 146 to 225 ps
       optimistic
     - no routed database
   * - ``check-abutted``
     - flat timing of two abutted instances across the repeat, ring and scan
       pins
     - ``func`` setup +295.3 ps (SS), hold +76.0 ps (FF); ``shift`` setup
       +9,169.6 ps (SS), hold +52.1 ps (FF)
     - the placed netlist with no tree (hold -596.0 ps); unstitched chains
   * - ``check-scan``
     - shift simulation through all 16 chains of the final netlist
     - 16 chains of 523 to 850 flops, every ``scan_out`` bit right
     - chain 3 with two flops swapped (``SCAN_SHIFT FAIL``)
   * - ``check-floorplan``
     - outline, utilization over the core less the keep-out, keep-out on
       every layer, pin sides, layers and offsets, macro orientation and
       spacing, routing layers
     - passes at floorplan and placement (51.9% starting utilization)
     - C0 turned to R0 and ``rpt_out_data[5]`` moved one track
   * - ``check-cases``
     - the committed bench cases equal a fresh generation from the model
     - no difference
     - one character changed in a status file
   * - ``equivalence``
     - the placed netlist equal to the RTL, SRAMs compared at their pins
     - equivalent, in 46 s
     - an output buffer swapped for an inverter (not equivalent, exit 1); an
       internal gate changed (no answer within the budget, exit 2, a
       failure)
   * - ``model/test_model.py``
     - rounding, saturation, tables, hand-computed values and float agreement
       of the model
     - 15 tests passed
     - ``rhe`` changed to round half up

The four view arcs that miss are the two resets and the ring-clock scan chain.
Their flat timing uses ``set_max_delay -ignore_clock_latency``, while the view
folds the clock latency into every arc, so the view cannot state that bound.
They stand open in ``signoff/pending``.
