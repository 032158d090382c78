Release 1.3 run
===============

Release 1.3 was built by ``make signoff`` from a clean clone of commit
b994dde, with the default of eight threads and an empty build folder. The
target ran the whole flow from synthesis to GDS and the views, then the
whole sign-off of ``ullapool`` and the project's own checks. It took
38 minutes and ended with exit status 0. Its figures are, value for value,
those that the development build of the same commit's flow had recorded in
``runs/signoff.csv``.

Sign-off
--------

The verdict lines of the whole sign-off, with the notes under each check
left out (the README's open items give what they say)::

    signoff 1.6d: ullapool (block, asap7); logs in /var/cache/ullapool/rel13/signoff/ullapool
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    6 of 6 items passed, 84 s
    PASS  bench        16 of 16 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 427 s
    PASS  electrical   13 of 13 items passed, 454 s
    PASS  parasitics   3 of 3 items passed, 459 s
    PASS  slack        42 of 42 items passed, 464 s
    PASS  corners      11 of 11 items passed, 465 s
    PASS  crossings    10 of 10 items passed, 574 s
    PASS  grid         7 of 7 items passed, 648 s
    PASS  power        4 of 4 items passed, 1244 s
    PASS  exceptions   3 of 3 items passed, 1260 s
    PASS  constrained  19 of 19 items passed, 1262 s
    PASS  clocks       16 of 16 items passed, 1262 s
    PASS  sdc          21 of 21 items passed, 1262 s
    PASS  macros       15 of 15 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1510 s
    PASS  rtl          7 of 7 items passed, 1559 s
    PASS  gatesim      24 of 24 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1648 s
    PASS  routing      6 of 6 items passed, 1692 s
    PASS  mutants      2 of 2 items passed, 1707 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_subband_cycles=1771 bench_lanes=2 bench_solver_wait_cycles=0 synth_cells=70589 die_area_um2=28012 core_area_um2=27279 cell_area_um2=11894 wire_length_um=4.3263e+05 power_mw=52.714 period_ns=0.941 setup_slack_ns=0.033952 hold_slack_ns=0.008972 timed_endpoints=68262 exceptions=15 excepted_endpoints=2950 max_delays_ns=18.941 lane_cycles_per_subband=3542
    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off with its release bars (``--release``) ran next on the same
build, in 28 minutes, again with the notes left out::

    signoff 1.6d: ullapool (block, asap7); logs in /var/cache/ullapool/so13_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   13 of 13 items passed, 409 s
    PASS  slack        42 of 42 items passed, 413 s
    PASS  corners      11 of 11 items passed, 413 s
    PASS  crossings    10 of 10 items passed, 466 s
    PASS  macros       15 of 15 items passed, 926 s
    PASS  exceptions   3 of 3 items passed, 1118 s
    PASS  constrained  19 of 19 items passed, 1118 s
    PASS  clocks       16 of 16 items passed, 1119 s
    PASS  sdc          21 of 21 items passed, 1119 s
    PASS  power        4 of 4 items passed, 1286 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  ir           2 of 2 items passed, 1541 s
    PASS  rtl          7 of 7 items passed, 1596 s
    PASS  routing      6 of 6 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 1659 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_subband_cycles=1771 bench_lanes=2 bench_solver_wait_cycles=0 synth_cells=70589 die_area_um2=28012 core_area_um2=27279 cell_area_um2=11894 wire_length_um=4.3263e+05 power_mw=52.714 period_ns=0.941 setup_slack_ns=0.033952 hold_slack_ns=0.008972 timed_endpoints=68262 exceptions=15 excepted_endpoints=2950 max_delays_ns=18.941 lane_cycles_per_subband=3542
    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A third whole sign-off on the same build recorded the figures
(``--record``), since the sign-off takes ``--record`` and ``--release`` only
in separate runs. It passed in 27 minutes, and the file it wrote is byte
for byte the ``runs/signoff.csv`` of the release commit::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ullapool: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ==============
figure                             1.2             1.3
=================================  ==============  ==============
power on the workload, TT          52.21 mW        52.71 mW
setup slack, SS                    +36.7 ps        +34.0 ps
hold slack, FF (both modes)        +9.4 ps         +9.0 ps
shift setup slack, SS              +4.86 ns        +4.60 ns
synthesized cells                  70,589          70,589
placed cells                       76,787          78,186
hold cells                         1,074           1,263
cell area                          11,689 um2      11,894 um2
static drop, VDD and VSS           0.22%, 0.21%    0.22%, 0.21%
=================================  ==============  ==============

The worst setup path is a lane multiplier path, as in 1.2
(``g_lane[1].operand_b_real[12]`` to ``real_real_high[18]``). The worst
hold path runs from the output stage into the data input of an SRAM
(``stage_data[57]`` to ``g_memory[0]``), which the flow repairs to 10 ps on
its own extraction.

Power
-----

The power breakdown of the release run's sign-off, mode ``func`` at TT on
the workload, by ``scripts/power/breakdown.py``, whose sum matched the
sign-off's ``power_mw``:

==========================================  =====  =====  =======
group (mW)                                  1.2    1.3    change
==========================================  =====  =====  =======
SRAM macros                                 4.61   4.61
flops                                       15.78  15.79  +0.01
clock tree and clock gates                  6.37   6.71   +0.34
other buffers, inverters                    1.94   1.96   +0.02
other logic                                 3.51   3.46   -0.05
spare cells                                        0.18   +0.18
fixed macro allowance                       20.00  20.00
total (``power_mw``)                        52.21  52.71  +0.50
leakage, included above                     1.25   1.24   -0.01
==========================================  =====  =====  =======

The 1,436 spare cells draw 180.6 uW at the clock pins of their 194 flops
and 0.2 uW of leakage; their gates do not switch. The clock tree draws
0.34 mW more, since it reaches the spare flops too and was built anew on the
new placement. The 1.2 figures are from the sign-off of its ECO'd layout.

Own checks
----------

::

    FIGURE reset_x_samples 376
    FIGURE reset_x_faults 0
    FIGURE reset_x_ready_cycles 340
    RESET_X PASS
    vt_share: SLVT 7.44% (limit 32%)
    vt_share: PASS
    clock_tree: clk sinks 12922 (macro pins 10), insertion 232.7 ps (limit 350), earliest 217.4 ps, skew 15.3 ps (limit 80)
    clock_tree: clk macro clock pins from 217.4 to 227.8 ps
    clock_tree: ring_clk sinks 587 (macro pins 0), insertion 233.6 ps (limit 350), earliest 226.5 ps, skew 7.1 ps (limit 80)
    clock_tree: PASS
    ir_macros: VDD derived worst 0.0828%, measured 0.22% (build/signoff/ullapool/report.json ir/VDD), measured/derived 2.6
    ir_macros: VSS derived worst 0.0822%, measured 0.21% (build/signoff/ullapool/report.json ir/VSS), measured/derived 2.5
    ir_macros: PASS
    views: func SS 327 port and clock pairs with 652 arcs compared, 6 left out with reasons, largest difference -0.8 ps at scan_out[12] clk setup, 0 faults
    views: func TT 327 port and clock pairs with 652 arcs compared, 6 left out with reasons, largest difference -0.6 ps at scan_out[12] clk setup, 0 faults
    views: func FF 327 port and clock pairs with 652 arcs compared, 6 left out with reasons, largest difference -0.5 ps at scan_out[12] clk setup, 0 faults
    views: shift SS 329 port and clock pairs with 656 arcs compared, 4 left out with reasons, largest difference -0.8 ps at scan_out[12] clk setup, 0 faults
    views: shift TT 329 port and clock pairs with 656 arcs compared, 4 left out with reasons, largest difference -0.6 ps at scan_out[12] clk setup, 0 faults
    views: shift FF 329 port and clock pairs with 656 arcs compared, 4 left out with reasons, largest difference -0.5 ps at scan_out[12] clk setup, 0 faults
    abutted: func SS setup worst slack 303.4 ps, u_east/u_report_slice.rpt_in_ready$_DFF_P_/QN to u_west/u_report_slice.rpt_out_data[36]$_DFFE_PP_/D
    abutted: func SS hold worst slack 176.8 ps, u_west/u_report_slice.rpt_out_data[53]$_DFFE_PP_/QN to u_east/u_report_slice.beat_data[53]$_DFF_P_/D
    abutted: func FF setup worst slack 610.0 ps, u_east/u_report_slice.rpt_in_ready$_DFF_P_/QN to u_west/u_report_slice.rpt_out_data[36]$_DFFE_PP_/D
    abutted: func FF hold worst slack 82.4 ps, u_west/u_report_slice.rpt_out_data[53]$_DFFE_PP_/QN to u_east/u_report_slice.beat_data[53]$_DFF_P_/D
    abutted: shift SS setup worst slack 9081.3 ps, u_west/u_matrix_array.u_ldl.real_real[0][11]$_DFF_P_/QN to u_east/u_output_stage.row_exponents[0][88]$_DFFE_PP_/SI
    abutted: shift SS hold worst slack 164.9 ps, u_west/u_report_slice.spare_data[61]$_DFFE_PP_/QN to u_east/u_idft.weighted_real[17]$_DFF_P_/SI
    abutted: shift FF setup worst slack 9406.4 ps, u_west/u_matrix_array.u_ldl.real_real[0][11]$_DFF_P_/QN to u_east/u_output_stage.row_exponents[0][88]$_DFFE_PP_/SI
    abutted: shift FF hold worst slack 68.6 ps, u_west/u_report_slice.spare_data[61]$_DFFE_PP_/QN to u_east/u_idft.weighted_real[17]$_DFF_P_/SI
    scan_shift: note: 194 spare flops and 4 other flops without scan stand in no chain
    scan_shift: chain lengths 523 to 852, 13291 flops, 892 shift cycles
    FIGURE scan_faults 0
    scan_shift: PASS
    check-lef: build/final/ullapool.lef is the release 1.0 abstract, byte for byte
    checks passed

Spare cells
-----------

The final stage writes ``build/final/spares.txt``: every spare with its
island, master, place and orientation, then each island's box, gates and
flops by clock, then the cover over every fourth row at 2 um steps. 69
islands on a grid of 20.95 x 21.60 um hold 1,436 cells, 1.8% of the 78,186
placed cells, and 28 islands near the ring hold two ``ring_clk`` flops
beside their two ``clk`` flops. An excerpt::

    # spare cells: 1436 in 69 islands
    island  cell                         master                        x_um      y_um orient
    5       spare_5_tie                  TIELOx1_ASAP7_75t_R          4.752   112.050 MX
    5       spare_5_tie_high             TIEHIx1_ASAP7_75t_R          4.482   112.050 MX
    5       spare_5_invx2_0              INVx2_ASAP7_75t_R            4.266   112.320 R0
    5       spare_5_invx2_1              INVx2_ASAP7_75t_R            4.536   112.320 MY
    5       spare_5_bufx2_0              BUFx2_ASAP7_75t_R            4.752   112.320 R0
    5       spare_5_bufx2_1              BUFx2_ASAP7_75t_R            4.914   112.050 R180
    5       spare_5_nand2x1_0            NAND2x1_ASAP7_75t_R          4.320   112.590 MX
    5       spare_5_nand2x1_1            NAND2x1_ASAP7_75t_R          5.238   112.050 MX
    5       spare_5_nor2x1_0             NOR2x1_ASAP7_75t_R           6.102   112.320 R0
    5       spare_5_nor2x1_1             NOR2x1_ASAP7_75t_R           5.562   112.050 R180
    5       spare_5_aoi22x1_0            AOI22x1_ASAP7_75t_R          5.886   112.050 R180
    5       spare_5_aoi22x1_1            AOI22x1_ASAP7_75t_R          3.672   112.320 R0
    5       spare_5_oai22x1_0            OAI22x1_ASAP7_75t_R          3.510   112.860 MY
    5       spare_5_oai22x1_1            OAI22x1_ASAP7_75t_R          4.752   112.590 R180
    5       spare_5_xor2x1_0             XOR2x1_ASAP7_75t_R           5.346   112.590 R180
    5       spare_5_xor2x1_1             XOR2x1_ASAP7_75t_R           6.426   112.050 MX
    5       spare_5_ao22x1_0             AO22x1_ASAP7_75t_R           3.834   112.590 MX
    5       spare_5_invx1_0              INVx1_ASAP7_75t_R            3.672   112.590 R180
    5       spare_5_dffhqnx1_0           DFFHQNx1_ASAP7_75t_R         4.050   112.860 R0
    5       spare_5_dffhqnx1_1           DFFHQNx1_ASAP7_75t_R         6.048   112.590 MX
    5       spare_5_dffhqnx1_2           DFFHQNx1_ASAP7_75t_R         5.022   112.320 MY
    5       spare_5_dffhqnx1_3           DFFHQNx1_ASAP7_75t_R         5.670   112.860 MY
    ...
    # islands
    island     x0_um    y0_um    x1_um    y1_um  gates  flops
    0           3.56     5.13     7.07     5.94     16  clk 2
    1           3.94    25.92     7.02    27.81     16  clk 2
    2           3.40    48.06     6.43    49.41     16  clk 2
    3           3.56    69.66     6.59    71.01     16  clk 2
    4           3.24    90.99     7.13    92.61     16  clk 2
    5           3.51   112.05     7.13   113.13     16  clk 2 ring_clk 2
    15         23.65   113.94    27.97   115.29     16  clk 2 ring_clk 2
    16         23.98   135.27    27.65   136.89     16  clk 2 ring_clk 2
    ...
    # cover
    farthest site from an island 13.70 um (limit 20.0)
    sites without 30 gates and 4 flops of each local clock within 30.0 um, or without an island within 20.0 um: 0

.. image:: spares_1_3.png

The picture shows the cells of the routed layout before fill, with each
island boxed in yellow (``make picture-spares``).

Scan enable
-----------

The final stage reports the tree and the worst paths from the ``scan_en``
pin in shift, on the flow's extraction (``build/final/scan_en.txt``)::

    scan_en tree: 837 cells, 10 levels, largest fanout 43, 13325 SE pins
    shift_slow max  worst slack   4758.6 ps, arrival   5076.8 ps at u_matrix_array.g_lane[1].u_lane.real_imag_high[4]$_DFF_P_/SE
    shift_fast min  worst slack     29.8 ps, arrival    186.5 ps at u_output_stage.narrow_quotient[1][3]$_DFF_P_/SE
    shift_slow min  worst slack     72.7 ps, arrival    325.2 ps at u_output_stage.stage_data[32]$_DFF_P_/SE
    shift_fast max  worst slack   5231.0 ps, arrival   4556.8 ps at u_matrix_array.g_lane[1].u_lane.real_imag_high[4]$_DFF_P_/SE
    shift_fast hold clk to ring_clk registers, worst slack   33.3 ps at u_ring.segment[9]$_SDFF_PP0_/D
    shift_slow hold clk to ring_clk registers, worst slack   95.4 ps at u_ring.u_sync_capture_acknowledge.first_stage$_SDFF_PP0_/SI
    shift_fast hold ring_clk to clk registers, worst slack   19.0 ps at u_config_core.cfg_lambda[15]$_SDFF_PP0_/D
    shift_slow hold ring_clk to clk registers, worst slack   52.5 ps at u_config_core.cfg_weights[76]$_SDFF_PP0_/D
    limit violations on the tree: none

Every SE pin and clock gate test enable is reached (13,291 chain flops, 10
synchronizer flops and 24 clock gates), within the slew and capacitance
limits. The capture paths between the two clocks bound the skew that the
chip may leave between its ``clk`` and ``ring_clk`` pins (integration
notes, Scan).

How the layout came about
-------------------------

The first respin layout, with 68 islands and a single clock for each
island's flops, failed the sign-off's ``crossings``: the status crossing did
not name the new snapshot, and in shift the resets' bypass of their
synchronizers was unlisted (review item R-8). Its other checks passed, with
setup +31.2 ps, hold +6.6 ps at ``scan_in[8]`` and 52.68 mW. The review then
asked for ``ring_clk`` spare flops near the ring, a TIEHI in each island, a
second ``scan_en`` budget against the ring clock and per-clock view arcs
(R-2, R-3, R-6). A routed repair to 13 ps on every path added 1,328 hold
buffers for a 5 ps gain, and that layout was dropped before its sign-off
ended (R-9). The release layout buffers only the ends of input port paths
under 13 ps (three ``ring_in_data`` ends) and repairs the rest only below 0.

What was not run
----------------

- No metal-only change was tried on the spares.
- The sign-off's DRC ran on 59 of 294 windows, and LVS has no device
  extraction.
- The ``scan_en`` and cross-clock figures are the flow's; the sign-off
  reports only the worst path of each corner.
