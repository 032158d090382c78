Release 1.4 run
===============

Release 1.4 was built by ``make signoff`` from a clean clone of commit
da51cb1, with the default of eight threads and an empty build folder. The
target rebuilt the 1.3 layout from synthesis to GDS and its views, ran the
whole sign-off of ``ullapool`` and the project's own checks on it, then made
the metal-only change of 1.4 on that layout in ``build/patched``, ran the
whole sign-off of ``ullapool_metal`` and the own checks on the changed
layout. It took 83 minutes and ended with exit status 0. The rebuilt 1.3
database, DEF and netlist are byte for byte those of the 1.3 release build,
and the changed layout's DEF and plan those of the development build of the
same commit. The ``ullapool`` figures are, value for value, the 1.3 rows of
``runs/signoff.csv``, and the ``ullapool_metal`` figures those that the
development build had recorded.

Sign-off
--------

The verdict lines of both whole sign-offs, with the notes under each check
left out (the README's open items give what they say)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  electrical   13 of 13 items passed, 405 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  slack        42 of 42 items passed, 422 s
    PASS  corners      11 of 11 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  crossings    10 of 10 items passed, 523 s
    PASS  grid         7 of 7 items passed, 565 s
    PASS  exceptions   3 of 3 items passed, 1072 s
    PASS  constrained  19 of 19 items passed, 1073 s
    PASS  clocks       16 of 16 items passed, 1073 s
    PASS  sdc          21 of 21 items passed, 1073 s
    PASS  macros       15 of 15 items passed, 1094 s
    PASS  routing      6 of 6 items passed, 1351 s
    PASS  power        4 of 4 items passed, 1376 s
    PASS  gatesim      24 of 24 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  rtl          7 of 7 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1587 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  design       14 of 14 items passed, 234 s
    PASS  bench        16 of 16 items passed, 333 s
    PASS  parasitics   3 of 3 items passed, 369 s
    PASS  electrical   13 of 13 items passed, 369 s
    PASS  placement    4 of 4 items passed, 374 s
    PASS  slack        42 of 42 items passed, 383 s
    PASS  corners      11 of 11 items passed, 392 s
    PASS  frozen       13 of 13 items passed, 398 s
    PASS  grid         7 of 7 items passed, 423 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  crossings    10 of 10 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  macros       15 of 15 items passed, 1060 s
    PASS  exceptions   3 of 3 items passed, 1098 s
    PASS  clocks       16 of 16 items passed, 1099 s
    PASS  constrained  19 of 19 items passed, 1099 s
    PASS  sdc          21 of 21 items passed, 1100 s
    PASS  equiv        6 of 6 items passed, 1109 s
    PASS  routing      6 of 6 items passed, 1428 s
    PASS  power        4 of 4 items passed, 1454 s
    PASS  gatesim      24 of 24 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1595 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  rtl          7 of 7 items passed, 1872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 101 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ullapool_metal: 31 passed; not applicable: antenna, rebuilt, levels

``--release`` then ran on ``ullapool_metal`` in a sign-off of its own on the
same build, in 30 minutes. Every check passed again; the frozen, goals,
faults and record checks and the verdict::

    signoff 1.6d: ullapool_metal (block, asap7); logs in build/so14_release
    PASS  frozen       13 of 13 items passed, 477 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 111 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ullapool_metal: 31 passed; not applicable: antenna, rebuilt, levels

``--record`` ran in a third sign-off, in 27 minutes, and left
``runs/signoff.csv`` as the release commit holds it (``git status`` clean),
so the ``ullapool`` rows stay as 1.3 recorded them. Every check passed; the
same lines::

    signoff 1.6d: ullapool_metal (block, asap7); logs in build/so14_record
    PASS  frozen       13 of 13 items passed, 370 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 116 s
    SIGNOFF PASS ullapool_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen figures
--------------

The sign-off compares the changed layout with the rebuilt 1.3 DEF. Every
kept item passed: base layers (the same cells in the same places, fill
included), clock tree, ports, pins, pin order and outline, and the layers
V0, V6, M7, V7, M8, V8 and M9.

=================  =====  =====
figure             goal   1.4
=================  =====  =====
cells_added        0      0
cells_removed      0      0
cells_moved        0      0
cells_resized      0      0
nets_rerouted      kept   96
=================  =====  =====

Masks
-----

``check-layers`` compares the 1.3 and 1.4 GDS layer by layer, as flat
geometry. Ten layers differ, the masks that the change costs, and every
other layer is the same (``build/patched/final/layers.txt``)::

    layer          gds  base shapes  changed shapes  xor shapes    xor um2
    M2           20/0       1167992         1168127        3550      3.046
    V1           21/0       2819876         2819927         661      0.214
    V2           25/0        510902          511005        1113      0.361
    M3           30/0        888643          889419        3501      4.312
    V3           35/0        221005          221401         806      0.348
    M4           40/0        351695          353224        2121     16.283
    V4           45/0        163626          164155         597      0.344
    M5           50/0        165723          166954        1381     18.589
    V5           55/0         31876           32031         173      0.133
    M6           60/0         34310           34546         258     13.300
    layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
    layers that differ outside M2,M3,M4,M5,M6,V1,V2,V3,V4,V5: none
    
    layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
    layers that differ outside M2,M3,M4,M5,M6,V1,V2,V3,V4,V5: none

M1 is unchanged: each new V1 via's M1 enclosure lies inside a cell pin. The
sign-off's frozen comparison counts those vias on M1, so its frozen layers
leave M1 out.

The 96 rerouted nets are every net that gained or lost a pin
(``build/patched/metal/changed_nets.txt``); every other net keeps its 1.3
wiring. They are 50 new nets of the change (``eco_*``), 10 spare tie-low
nets whose spares left them, and 36 nets of the 1.3 layout: the taps, and
the old D nets of the nine segment registers, which now feed the new gates
in front of them::

    _013075_ _013080_ _021641_ _021659_ _030796_ _034332_ _034847_ _034880_
    _034955_ _044836_ _047962_ _057081_ _057253_ _057254_ _057255_ _057256_
    _057257_ _057258_ _057259_ _058179_ _058677_ _059073_ _059074_ _059241_
    _059404_ _065080_ _066097_ _066098_ net2674 net2718 net2965 net3008
    net3986 net6298 net7002 net7295

No logic of the 1.3 layout is left dead: every old D net feeds the gate
that takes its place, so no input had to be tied. The unused inputs of the
used spares are tied to their island's tie-low or joined to another input
of the same gate.

Spare cells
-----------

The change takes 46 gates and 4 ``clk`` flops from 10 of the 69 islands.
Each group takes the free spares of its kind nearest to its taps, its
flops and its other gates; the ring's gates stay next to the segment
registers, and each lane's next to its narrowing logic.

======  ==========  ==================================================  ======  ======
island  serves      cells used                                          used    free
                                                                        gates   gates
======  ==========  ==================================================  ======  ======
6       ring        AOI22 2, NOR2 2, INVx2 2, INVx1 1                   7       9
7       ring        AOI22 2, INVx2 2, INVx1 1                           5       11
13      lane 0      NAND2 2, NOR2 2, OAI22 2, INVx2 2, INVx1 1, flop 1  9       7
14      lane 0      AOI22 1                                             1       15
16      ring        AOI22 2, INVx2 1                                    3       13
17      ring        AO22 1, AOI22 2, NOR2 1, INVx2 1, and the           6       10
                    constant-1 inverter (INVx1)
25      core        NAND2 1                                             1       15
26      core        AOI22 1, NOR2 2, OAI22 1, INVx2 1, INVx1 1, flop 2  6       10
33      lane 1      NAND2 1, NOR2 2, OAI22 1, flop 1                    4       12
43      lane 1      AOI22 2, NOR2 1, INVx2 1                            4       12
======  ==========  ==================================================  ======  ======

1,386 spares are left. With the used ones taken out, every standard-cell
site still finds 30 gates and 4 flops of each local clock within 30 um, so a
second change of the same size fits (``build/patched/final/spares.txt``).
The picture marks the used spares by group: lanes yellow, core cyan, ring
magenta, the constant-1 inverter white (``make metal-picture``).

.. image:: spares_1_4.png
   :width: 300

Before and after
----------------

====================================  ==============  ==============
figure                                1.3             1.4
====================================  ==============  ==============
power on the workload, TT             52.71 mW        52.72 mW
setup slack, SS                       +33.95 ps       +33.96 ps
hold slack, FF (both modes)           +8.97 ps        +8.97 ps
shift setup slack, SS                 +4.60 ns        +4.57 ns
``scan_en`` setup at SS, hold at FF   +4,758.6 ps,    +4,758.5 ps,
                                      +29.8 ps        +29.8 ps
clock insertion at SS                 232.7 ps        232.7 ps
clock skew at SS                      15.3 ps         15.3 ps
SLVT share                            7.44%           7.44%
static drop                           0.22%           0.22%
views, largest difference             0.8 ps          0.8 ps
abutted pair, ``func`` and ``shift``  met             met, the same
LEF abstract                          that of 1.0     that of 1.0
``subband_cycles`` x ``lanes``        1,771 x 2       1,771 x 2
``solver_wait_cycles``                0               0
scan chains flushed                   16              16
coverage, lines and branches          99.4%, 99.1%    99.4%, 99.1%
mutants                               29/30, 20/20    29/30, 20/20
placed cells                          78,186          78,186
wire length                           432,632 um      433,763 um
====================================  ==============  ==============

Power rose by 6 uW: the change's gates switch for 0.8 uW and the longer
wires of the tapped nets for the rest. The workload never saturates a
value, so the new flops hold. Setup at SS stays on the same lane multiplier
path, and hold at FF on the same output-stage path. Shift setup lost 30 ps:
its worst path now runs from ``ring_rst_n``, which ``scan_mode`` takes
past its synchronizer, through the change's NOR2 and AO22 to
``segment[13]``.

The change taps 27 nets of the 1.3 layout (11 in each lane, 2 in the core
and 3 in the ring) and moves the old D nets of the nine segment registers
onto the new gates in front of them. Through the 24 tapped ``clk`` nets, to
the 1.3 endpoints, setup fell by 4.8 to 75.9 ps. The largest drops are
lane 0's ``_013080_`` (+290.9 to +215.0 ps) and lane 1's ``_013075_``
(+253.5 to +204.2 ps), and every tapped ``clk`` net keeps at least
+54.7 ps (``_059074_``). The ring nets lost up to 174.4 ps and keep at
least 6,512.0 ps. The table gives every changed 1.3 net
(``build/patched/final/changed_timing_compare.txt``, the flow's
extraction, with the kind of each net added)::

    net            kind                 setup before  setup after   change  hold before  hold after
    _057258_       segment old D net          6717.8       6543.4   -174.4         43.4        80.3
    net2674        ring tap                   6770.9       6597.9   -173.0        317.4       319.8
    _057259_       segment old D net          6727.8       6567.0   -160.8         44.5        77.8
    _057256_       segment old D net          6728.7       6570.7   -158.0         47.5        85.8
    _057257_       segment old D net          6716.4       6559.3   -157.1         44.5        73.8
    _057254_       segment old D net          6715.4       6585.0   -130.4         45.2        67.8
    _044836_       segment old D net          7123.5       6999.8   -123.7         42.8        75.6
    _057081_       segment old D net          6722.7       6617.2   -105.5         44.9        64.8
    net2965        ring tap                   6639.9       6543.4    -96.5        245.7       250.2
    _057253_       segment old D net          6720.1       6629.9    -90.2         42.1        54.0
    _057255_       segment old D net          6718.0       6634.8    -83.2         50.2        60.1
    _013080_       lane 0 tap                  290.9        215.0    -75.9         32.0        54.9
    _013075_       lane 1 tap                  253.5        204.2    -49.3         35.2        55.2
    _059241_       lane 0 tap                  109.6         75.0    -34.6        133.7       144.1
    _034880_       lane 1 tap                  205.3        175.0    -30.3        130.0       141.7
    net3986        lane 1 tap                  396.9        366.7    -30.2        145.0       157.4
    net7002        lane 0 tap                  283.9        254.6    -29.3         75.7        85.8
    _059404_       lane 1 tap                  125.9         99.4    -26.5        155.4       165.9
    net3008        ring tap                   6537.7       6512.0    -25.7        164.2       165.7
    net2718        lane 1 tap                  100.0         77.1    -22.9        109.7       119.0
    _030796_       core tap                    395.0        373.5    -21.5         63.5        69.0
    _058677_       lane 1 tap                  169.5        152.8    -16.7        102.3       107.3
    _021659_       lane 0 tap                  199.7        183.7    -16.0         96.3       101.2
    _034847_       lane 0 tap                  155.6        139.8    -15.8         87.7        95.4
    _047962_       lane 1 tap                  187.7        172.2    -15.5        105.9       112.9
    _034332_       lane 0 tap                  170.9        155.6    -15.3         97.2       101.0
    _065080_       lane 0 tap                   93.6         80.4    -13.2        115.0       119.9
    net6298        lane 1 tap                  206.1        194.6    -11.5         87.4        91.0
    net7295        core tap                    369.4        357.9    -11.5        122.9       126.2
    _058179_       lane 1 tap                   80.0         68.7    -11.3        147.8       153.8
    _059074_       lane 1 tap                   63.9         54.7     -9.2        135.7       138.5
    _021641_       lane 0 tap                  242.8        235.6     -7.2        100.5       102.2
    _059073_       lane 1 tap                   68.2         61.6     -6.6        139.2       142.7
    _034955_       lane 0 tap                  134.9        128.5     -6.4        106.1       107.4
    _066098_       lane 0 tap                   99.6         93.4     -6.2        142.4       144.5
    _066097_       lane 0 tap                  101.5         96.7     -4.8        133.9       136.0

Own checks
----------

The own checks passed on both layouts. On 1.4 (``build/patched``), the
main lines, with the synchronizer and spare notes of the scan check kept::

    RESET_X PASS
    vt_share: SLVT 7.44% (limit 32%)
    clock_tree: clk sinks 12922 (macro pins 10), insertion 232.7 ps (limit 350), earliest 217.4 ps, skew 15.3 ps (limit 80)
    clock_tree: ring_clk sinks 587 (macro pins 0), insertion 233.7 ps (limit 350), earliest 226.6 ps, skew 7.1 ps (limit 80)
    ir_macros: VDD derived worst 0.0828%, measured 0.22% (build/patched/signoff/ullapool/report.json ir/VDD), measured/derived 2.6
    ir_macros: VSS derived worst 0.0822%, measured 0.21% (build/patched/signoff/ullapool/report.json ir/VSS), measured/derived 2.5
    ir_macros: PASS
    views: func SS 327 port and clock pairs with 652 arcs compared, 6 left out with reasons, largest difference -0.8 ps at scan_out[12] clk setup, 0 faults
    views: func FF 327 port and clock pairs with 652 arcs compared, 6 left out with reasons, largest difference -0.5 ps at scan_out[12] clk setup, 0 faults
    views: shift SS 329 port and clock pairs with 656 arcs compared, 4 left out with reasons, largest difference -0.8 ps at scan_out[12] clk setup, 0 faults
    views: shift FF 329 port and clock pairs with 656 arcs compared, 4 left out with reasons, largest difference -0.5 ps at scan_out[12] clk setup, 0 faults
    abutted: func SS setup worst slack 303.4 ps, u_east/u_report_slice.rpt_in_ready$_DFF_P_/QN to u_west/u_report_slice.rpt_out_data[36]$_DFFE_PP_/D
    abutted: func FF hold worst slack 82.4 ps, u_west/u_report_slice.rpt_out_data[53]$_DFFE_PP_/QN to u_east/u_report_slice.beat_data[53]$_DFF_P_/D
    abutted: shift SS setup worst slack 9081.2 ps, u_west/u_matrix_array.u_ldl.real_real[0][11]$_DFF_P_/QN to u_east/u_output_stage.row_exponents[0][88]$_DFFE_PP_/SI
    abutted: shift FF hold worst slack 68.6 ps, u_west/u_report_slice.spare_data[61]$_DFFE_PP_/QN to u_east/u_idft.weighted_real[17]$_DFF_P_/SI
    scan_shift: note: spare_13_dffhqnx1_1 serves a metal-only change and stands in no chain; scan does not reach stuck-at faults on its D and QN pins or on the 10 spare gates in front of its D
    scan_shift: note: spare_26_dffhqnx1_0 serves a metal-only change and stands in no chain; scan does not reach stuck-at faults on its D and QN pins or on the 3 spare gates in front of its D
    scan_shift: note: spare_26_dffhqnx1_1 serves a metal-only change and stands in no chain; scan does not reach stuck-at faults on its D and QN pins or on the 4 spare gates in front of its D
    scan_shift: note: spare_33_dffhqnx1_1 serves a metal-only change and stands in no chain; scan does not reach stuck-at faults on its D and QN pins or on the 8 spare gates in front of its D
    scan_shift: chain lengths 523 to 852, 13291 flops, 892 shift cycles
    scan_shift: PASS
    check-lef: build/patched/final/ullapool.lef is the release 1.0 abstract, byte for byte
    checks passed

``check-layers`` then passed as above.

How the layout came about
-------------------------

The first plan mapped AND and OR onto the islands' one AO22 each and fed
constant 1s from the islands' TIEHI cells. Its first partial sign-off passed
equivalence, timing and routing but failed three checks: ``frozen`` counted
13 cells as added (the TIEHI cells, whose first connection makes them
count) and the new V1 vias on M1, and ``crossings`` did not know the
snapshot bit's spare flop by its RTL name. The review (rows M-1 to M-13)
then found the LEF abstract reordered by the DEF round trip, changed nets
at single spacing beside clock trunks, and revision bits sent to islands
up to 59 um away. The released plan builds constant 1s from an inverter of
the tie-low, joins inputs where a gate needs fewer, keeps AO22s for the
ring, puts the supply pins back at the end of the DEF's pin list, and holds
the clock trunks at their rule's spacing in the router session. The bench
work added directed solves that saturate each part of z, y and u alone
(row M-14).

What was not run
----------------

- No tap goes through a spare next to its source, as asked, since no island
  stands that close (review item M-3).
- The bench reaches neither u boundary quotient, nor a z or y that rounds
  onto a bound without a clamped u, so hand mutants that move those bounds
  by one survive.
- The sign-off's DRC ran on 59 of 294 windows, and LVS has no device
  extraction.
- The ``scan_en``, cross-clock and tap figures are the flow's; the sign-off
  reports only the worst path of each corner.
