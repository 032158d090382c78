Release 1.5 run
===============

Release 1.5 is the 1.2 GHz grade (level ``ullapool_1200``), a new layout of
the 1.4 sources at 833 ps in the outline, pins and abstract of 1.0. It was
closed by implementation alone, in its first attempt.

Release 1.5 was built by ``make signoff`` from a clean clone of commit
bd705cd, with the default of eight threads and an empty build folder. The
target rebuilt the 1.3 layout and ran its whole sign-off and own checks,
made the 1.4 metal-only change and ran its sign-off and own checks, then
built the 1.2 GHz grade in ``build/g1200`` from synthesis to GDS and its
views and ran the whole sign-off of ``ullapool_1200`` and the own checks on
it. It took 79 minutes and ended with exit status 0, with SIGNOFF PASS on
all three levels and ``checks passed`` after each. The rebuilt 1.3
database, DEF and netlist and the 1.4 DEF, netlist and metal plan are byte
for byte those of the 1.4 release build, and the grade's DEF is that of the
development build whose sign-off recorded the ``ullapool_1200`` rows of
``runs/signoff.csv``. The ``ullapool`` and ``ullapool_metal`` rows were not
touched.

Sign-off
--------

The other two levels ended as in the 1.4 release run::

    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ullapool_metal: 31 passed; not applicable: antenna, rebuilt, levels

The verdict lines of the grade's whole sign-off in that run, with the notes
under each check left out (the README's open items give what they say)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  crossings    10 of 10 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  slack        42 of 42 items passed, 281 s
    PASS  corners      11 of 11 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  bench        16 of 16 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 514 s
    PASS  macros       15 of 15 items passed, 632 s
    PASS  power        4 of 4 items passed, 673 s
    PASS  routing      6 of 6 items passed, 791 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  constrained  19 of 19 items passed, 884 s
    PASS  clocks       16 of 16 items passed, 884 s
    PASS  sdc          21 of 21 items passed, 884 s
    PASS  gatesim      24 of 24 items passed, 960 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  rtl          7 of 7 items passed, 1175 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 73 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ullapool_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``--release`` then ran on ``ullapool_1200`` in a sign-off of its own on the
same build, in 21 minutes. Every check passed again; the goals, faults and
record checks and the verdict::

    signoff 1.6d: ullapool_1200 (block, asap7); logs in build/so15_release
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 66 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ullapool_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``--record`` ran in a third sign-off, in 22 minutes, and left
``runs/signoff.csv`` as the release commit holds it (``git status`` clean),
so the ``ullapool_1200`` rows stay those that the development build had
recorded and the other levels' rows are untouched. Every check passed; the
same lines::

    signoff 1.6d: ullapool_1200 (block, asap7); logs in build/so15_record
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 67 s
    SIGNOFF PASS ullapool_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Where the time had to come from
-------------------------------

We timed the rebuilt 1.3 routed layout at SS with the grade's constraints
(``flow/ullapool_1200/measure.tcl`` on ``build/final/ullapool.odb``, our own
extraction, summary by ``scripts/ullapool_1200/measure_report.py``)::

    endpoints 27691, failing 1184, worst -78.1 ps, total negative -35.2 ns

    SLACK HISTOGRAM (ps)
               < -60     103
          -60 to -40     309
          -40 to -20     304
            -20 to 0     468
             0 to 20     825
            20 to 50    1210
           50 to 100    2183
              >= 100   22289

    FAILING ENDPOINTS BY UNIT
        348  worst   -76.8  u_matrix_array.g_lane[1].u_lane
        309  worst   -77.3  u_matrix_array.u_ldl
        190  worst   -78.0  u_matrix_array.g_lane[0].u_lane
        161  worst   -69.6  u_idft
         72  worst   -36.5  u_solve_queue
         40  worst   -78.1  u_matrix_array.u_ldl.u_recip
         64  worst   -62.7  u_unpacker (with u_convert_a, u_convert_b and the entries)

    WORST PATHS (one for each register)
        -78.1  u_ldl.u_recip.error_seed[1] -> u_ldl.u_recip.correction[26]
               22 cells (SLVT 5 LVT 14 RVT 3), cells 728 ps, wires 3 ps (0% of 731 ps)
        -78.0  g_lane[0].u_lane.operand_b_imag[14] -> g_lane[0].u_lane.imag_imag_high[24]
               23 cells (SLVT 10 LVT 12 RVT 1), cells 767 ps, wires 4 ps (1% of 772 ps)
        -77.3  u_ldl.real_imag[0][26] -> u_ldl.column_term[1][48]
               18 cells (SLVT 4 LVT 6 RVT 8), cells 720 ps, wires 3 ps (0% of 723 ps)
        -76.8  g_lane[1].u_lane.operand_b_real[12] -> g_lane[1].u_lane.real_real_high[21]
               23 cells (SLVT 12 LVT 7 RVT 4), cells 768 ps, wires 4 ps (1% of 772 ps)
        -76.2  u_ldl.real_real[0][2] -> u_ldl.column_term[0][39]
               28 cells (SLVT 16 LVT 12), cells 751 ps, wires 5 ps (1% of 756 ps)

The failing paths are the arithmetic of the lanes, the LDL and the IDFT.
Wires take 1% of them or less, since their load shows in the cell delays,
so a floorplan change would gain little. The worst LDL path is already
more than half SLVT, and moving its 12 LVT cells to SLVT gains about 55 ps
of the 86 ps it needs, so the plan put the gain in synthesis at the new
period (plan notes, 1.2 GHz grade of release 1.5). The first measurement
counted the port budgets from the ideal clock edge and showed four port
paths failing, among them ``scan_out[14]`` at -69.9 ps. With the budgets
counted from the routed tree's mean arrival, as the flow does after the
tree, no port path fails and ``scan_out[14]`` has +138.7 ps.

Attempts
--------

Attempt 1 was the 1.3 flow with the grade's constraints and settings:
synthesis at 833 ps at high effort, the 1.3 floorplan, density, clock tree
and margins, and the macro power for the drop scaled. It met every target,
so no second attempt was made. Its figures by stage (the flow's own
estimates and extraction)::

    stage                    setup (ps)   hold (ps)   cells placed   SLVT
    synthesis (estimate)     -269.9       -           69,414         10.39%
    placement                -5.1         -           75,169         13.41%
    clock tree and repair    +24.9        +10.0       76,862         12.49%
    global route             +20.1        +10.0
    routed, ECO stage        +22.7        +9.0        77,627         12.54%
    sign-off                 +26.9        +8.2

Synthesis reported its estimate before repair, with ideal clocks. The
scripted ECO stage on the routed database found nothing to repair
(``before: setup 22.7 ps, hold 9.0 ps, 0 limit violations`` and
``nothing to repair``). Global routing ended with 12 tracks of overflow on
12 gcell edges, and detailed routing with no violation.

Three runs of the grade's make did not finish, and each was mended:

- The first run had written its routed layout when its build folder was
  renamed to keep it, so its hand-off step stopped with an SDC it could not
  open. The next run rebuilt the same layout byte for byte.
- The second run stopped at the hand-off manifest, which asks git for the
  commit and found no repository from the grade's folder. The grade's make
  now points git at the project.
- After review row S-2 the folder's settings are merged, not appended. The
  layout made from the merged settings is byte for byte the one signed off
  (DEF, netlist and synthesis compared).

Worst paths after
-----------------

The same measurement on the grade's routed layout::

    endpoints 27698, failing 0, worst 22.7 ps, total negative 0.0 ns

        22.7  u_idft.tw_coef_q[8] -> u_idft.pp_qi_high[18]
              18 cells (SLVT 6 LVT 6 RVT 6), cells 631 ps, wires 3 ps (1% of 635 ps)
        23.3  u_ldl.data[6][44] -> u_ldl.imag_imag[1][25]
              18 cells (SLVT 8 LVT 10), cells 657 ps, wires 4 ps (1% of 661 ps)
        23.5  u_ldl.data[3][1] -> u_ldl.scale_partial[0][0][25]
              19 cells (SLVT 9 LVT 10), cells 677 ps, wires 6 ps (1% of 683 ps)
        23.6  u_ldl.factor_imag[1] -> u_ldl.real_imag[1][21]
              23 cells (SLVT 16 LVT 6 RVT 1), cells 667 ps, wires 7 ps (1% of 674 ps)

The sign-off's worst setup path is the same IDFT twiddle product at
+26.9 ps, and its worst hold path at FF runs between two words of the
unpacker's write buffer (``g_write[1].stored_word[57]`` to
``g_write[4].stored_word[57]``) at +8.2 ps. Synthesis at 833 ps cut the
worst lane and LDL paths from 18 to 28 cells and 720 to 770 ps to 18 to 23
cells and 630 to 680 ps.

Thresholds and power
--------------------

SLVT is 12.54% of the cells (9,733 of 77,627; LVT 16,919, RVT 50,975),
against 7.44% in 1.4 and the limit of 32%. The power breakdown of the
sign-off, mode ``func`` at TT on the workload, by
``scripts/power/breakdown.py``, whose sum matched the sign-off's
``power_mw``:

==========================================  =====  =====  =======
group (mW)                                  1.4    1.5    change
==========================================  =====  =====  =======
SRAM macros                                 4.61   5.04   +0.43
flops                                       15.79  17.86  +2.07
clock tree and clock gates                  6.71   7.61   +0.90
other buffers, inverters                    1.97   2.41   +0.44
other logic                                 3.46   4.01   +0.55
spare cells                                 0.18   0.20   +0.02
fixed macro allowance                       20.00  22.90  +2.90
total (``power_mw``)                        52.72  60.03  +7.31
leakage, included above                     1.24   1.29   +0.05
leakage of LVT cells                        0.017  0.020
leakage of RVT cells                        0.008  0.007
leakage of SLVT cells                       0.056  0.098
leakage of the SRAMs                        1.160  1.160
==========================================  =====  =====  =======

The switching groups grow by 13% with the clock, and the buffers and logic
by a little more, since synthesis at 833 ps built more of them. The budget
is 69.5 mW, so 9.5 mW are left.

Clock tree, hold, drop and spares
---------------------------------

- Clock tree at SS: ``clk`` 12,925 sinks, insertion 236.5 ps, earliest
  202.8 ps, skew 33.7 ps, with the SRAM pins latest (228.6 to 236.5 ps);
  ``ring_clk`` 585 sinks, 220.5 ps and 6.9 ps (``check-clock-tree``). The
  tree has 388 buffers.
- Hold: 1,173 hold cells at the tree stage (1.3: 647), none added on the
  routed layout.
- Static drop: 0.26% (1.83 mV) on ``VDD`` at a clock buffer, 0.24%
  (1.66 mV) on ``VSS`` at the factor store; ``check-ir-macros`` derives
  0.095% from the straps for the macros alone. The place stage's own
  analysis, with every cell at a default activity at SS, reads 2.08% and is
  not the figure held to the limit.
- Spares: 1,434 cells (1.85% of the placed cells) in 69 islands on the 1.3
  grid, the farthest site 13.44 um from an island, and every site with 30
  gates and 4 flops of each local clock within 30 um.
- ``scan_en``: a tree of 399 cells in 18 levels over 13,328 SE pins, setup
  +4,090.2 ps at SS and hold +34.9 ps at FF by the flow's extraction.

Own checks
----------

The own checks of the grade's layout (``make grade-checks``) in the release
run, main lines::

    RESET_X PASS
    vt_share: SLVT 12.54% (limit 32%)
    clock_tree: clk sinks 12925 (macro pins 10), insertion 236.5 ps (limit 350), earliest 202.8 ps, skew 33.7 ps (limit 80)
    clock_tree: ring_clk sinks 585 (macro pins 0), insertion 220.5 ps (limit 350), earliest 213.6 ps, skew 6.9 ps (limit 80)
    ir_macros: VDD derived worst 0.0952%, measured 0.26%, measured/derived 2.7
    ir_macros: VSS derived worst 0.0945%, measured 0.24%, measured/derived 2.5
    views: func SS 327 port and clock pairs with 652 arcs compared, 6 left out with reasons, largest difference -0.4 ps at scan_out[10] clk setup, 0 faults
    views: shift SS 329 port and clock pairs with 656 arcs compared, 4 left out with reasons, largest difference -0.4 ps at scan_out[10] clk setup, 0 faults
    abutted: func SS setup worst slack 154.7 ps, u_east/u_report_slice.rpt_in_ready to u_west/u_report_slice.rpt_in_ready
    abutted: func FF hold worst slack 83.7 ps, u_west/u_ring.ring_out_data[6] to u_east/u_ring.segment[6]
    abutted: shift SS setup worst slack 9243.7 ps
    abutted: shift FF hold worst slack 73.4 ps
    scan_shift: chain lengths 523 to 852, 13294 flops, 892 shift cycles
    check-lef: build/g1200/final/ullapool.lef is the release 1.0 abstract, byte for byte
    checks passed
    FLOORPLAN CHECK PASSED

1.4 against the 1.2 GHz grade
-----------------------------

====================================  ==============  ==============
figure                                1.4             1.5, 1.2 GHz
====================================  ==============  ==============
period                                941 ps          833 ps
power on the workload, TT             52.72 mW        60.03 mW
setup slack, SS                       +34.0 ps        +26.9 ps
hold slack, FF (both modes)           +9.0 ps         +8.2 ps
shift setup slack, SS                 +4.57 ns        +4.11 ns
``scan_en`` setup at SS, hold at FF   +4,758.5 ps,    +4,090.2 ps,
                                      +29.8 ps        +34.9 ps
clock insertion at SS                 232.7 ps        236.5 ps
clock skew at SS                      15.3 ps         33.7 ps
SLVT share                            7.44%           12.54%
static drop                           0.22%           0.26%
views, largest difference             0.8 ps          0.4 ps
abutted pair, ``func``                +303.4 /        +154.7 /
                                      +82.4 ps        +83.7 ps
LEF abstract                          that of 1.0     that of 1.0
``subband_cycles`` x ``lanes``        1,771 x 2       1,771 x 2
``solver_wait_cycles``                0               0
scan chains flushed                   16              16
coverage, lines and branches          99.4%, 99.1%    99.4%, 99.1%
mutants                               29/30, 20/20    29/30, 20/20
synthesized cells                     70,360          69,414
placed cells                          78,186          77,627
spare cells                           1,436           1,434
wire length                           433,763 um      441,110 um
====================================  ==============  ==============

The 1.4 synthesized count is that of the patched RTL, which 1.4 synthesizes
only for its equivalence checks.

.. image:: layout_1_5.png
   :width: 300
   :alt: The routed layout of the 1.2 GHz grade

The picture is the grade's routed layout (``make grade-picture``).

What was not run
----------------

- No second or third attempt, since the first met every target; the
  pipeline changes that a miss would have needed were not studied.
- The closure plan was written after the first layout had run, and its
  review judged the plan with that layout's figures at hand.
- A row that mixes the grades was not timed, and no metal-only change of
  the grade was planned.
- The sign-off's DRC ran on 59 of the die's 294 windows, and LVS traced the
  metal with no device extracted.
- ``rtl`` rests 1,508 of 40,880 compare points on random cycles.
- The ``scan_en`` and shift cross-clock figures are the flow's; the
  sign-off reports only the worst path of each corner.
