Release 1.6 run
===============

Release 1.6 is the four-lane derivative (level and cell ``ullapool_4lane``),
the function of release 1.4 at ``LANES`` = 4 in an outline of its own at
941 ps. Its first layout met every target, so it was signed off from its
first attempt.

Release 1.6 was built by ``make signoff`` from a clean clone of commit
82db456, with the default of eight threads and an empty build folder. The
target rebuilt the 1.3 layout, the 1.4 metal-only change and the 1.2 GHz
grade with their sign-offs and own checks, then built the derivative in
``build/l4`` from its sources to GDS and its views and ran the whole
sign-off of ``ullapool_4lane`` at four jobs and the own checks on it. It
took 152 minutes and ended with exit status 0, with SIGNOFF PASS on all
four levels and ``checks passed`` after each. The rebuilt 1.3 database, DEF
and netlist, the 1.4 DEF, netlist and metal plan, and the grade's
synthesized netlist, DEF and netlist are byte for byte those of the 1.5
release build, and the derivative's synthesized netlist, placed DEF, final
DEF and netlist those of its development build below. The rows of the
other levels in ``runs/signoff.csv`` were not touched.

Sign-off
--------

The other three levels ended as in the 1.5 release run::

    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ullapool_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ullapool_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The verdict lines of the derivative's whole sign-off in that run, with the
notes under each check left out (the README's open items give what they
say)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 72 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  crossings    10 of 10 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 552 s
    PASS  parasitics   3 of 3 items passed, 855 s
    PASS  electrical   13 of 13 items passed, 855 s
    PASS  slack        42 of 42 items passed, 860 s
    PASS  corners      11 of 11 items passed, 860 s
    PASS  equiv        6 of 6 items passed, 1183 s
    PASS  bench        16 of 16 items passed, 1232 s
    PASS  macros       15 of 15 items passed, 1462 s
    PASS  exceptions   3 of 3 items passed, 1464 s
    PASS  constrained  19 of 19 items passed, 1464 s
    PASS  clocks       16 of 16 items passed, 1465 s
    PASS  sdc          21 of 21 items passed, 1465 s
    PASS  coverage     3 of 3 items passed, 1465 s
    PASS  power        4 of 4 items passed, 1766 s
    PASS  rtl          7 of 7 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2144 s
    PASS  routing      6 of 6 items passed, 2436 s
    PASS  gatesim      24 of 24 items passed, 2575 s
    PASS  drc          3 of 3 items passed, 2695 s
    PASS  mutants      2 of 2 items passed, 2962 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 86 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ullapool_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``--release`` then ran on ``ullapool_4lane`` in a sign-off of its own on
the same build, in 54 minutes at four jobs. Every check passed again; the
goals, faults and record checks and the verdict::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 101 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ullapool_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` in the same clone then wrote ``build/views/ullapool_1062``,
``ullapool_1200`` and ``ullapool_4lane``. A further sign-off with
``--record`` was not run in the release clone, for time. The derivative's
rows of ``runs/signoff.csv`` are those that the development build's
``--record`` wrote, and the release build's figures equal them (the
release run's ``record`` check, 20 of 20, and the same power, slack, cell
and wire figures in both reports).

Before the release run, the development build's whole sign-off of
``ullapool_4lane`` passed every check but ``record``, since ``runs/signoff.csv`` had no rows of the
derivative yet, in 47 minutes at four jobs::

    SIGNOFF FAIL ullapool_4lane (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

A second whole sign-off of the same build with ``--record`` then passed
every check and added the derivative's 18 rows to ``runs/signoff.csv``,
leaving every other row as it was::

    SIGNOFF PASS ullapool_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Order of work
-------------

The plan was written and reviewed before the first placement, each step in
a commit of its own:

=====  =======  ==============================================================
time   commit   step
=====  =======  ==============================================================
00:43  6ae356e  first synthesis at 941 ps (100,360 cells), build tree and
                sign-off configuration
00:46  9876346  bench patch, outline frozen at 155.520 x 233.280 um
00:46  42f27ba  plan (plan notes, Four-lane derivative of release 1.6)
00:53  e9065c9  review rows L-1 to L-9 with their fixes, among them the
                coefficient store moved east of the slice and unpacker band
00:55  d40fbfb  first placement (after e9065c9), pin table frozen from it
=====  =======  ==============================================================

First synthesis and outline
---------------------------

Synthesis at 941 ps with the 1.3 synthesis script gave 100,360 cells,
18,661 registers and 14,399 um2 of standard cells, with a worst slack of
-182.5 ps by its own estimate before repair (1.3: -206.3 ps). By unit
(``scripts/ullapool_4lane/units.py``, each gate given to the nearest
register or macro that it feeds)::

    unit                        cells   area um2
    LDL^H                       16288     2215.3
    lane 0                      14577     2069.5
    lane 3                      14371     2065.2
    lane 1                      14218     2050.1
    lane 2                      14215     2050.0
    u_idft                       9028     1328.6
    u_output_stage               7620     1091.7
    u_unpacker                   4499      681.3
    u_ring                       1119      201.9
    array control                 908      133.1
    u_solve_queue                 930      127.0
    u_config_core                 688      116.2
    u_channel_buffer              571       98.7
    u_report_slice                544       87.7
    ports and ties                723       75.9
    (nine macros                    9     3805.5)
    total                      100360    18204.6

A lane came out at about 14,400 cells against the estimate of 15,600 from
the three-lane synthesis, so the netlist is 1.4% under the estimate of
101,800. The outline by the rule of 1.0: (14,399 + 3,806 um2) / 0.52 plus
the keep-out gives a core width of 154.83 um for an aspect of 1.5, rounded
to 90 x 1.728 = 155.520 um, and a height of 1.5 x 155.520 = 233.28 um,
exactly 108 x 2.16 um. The die is 36,279.7 um2, the bound of the
``die_area_um2`` goal. Its floorplan starts at 51.5% of the core less the
keep-out.

Attempts
--------

Attempt 1 was the 1.3 flow with the derivative's floorplan, settings and
shift constraints (plan notes, Four-lane derivative of release 1.6). It met
every target, so no second attempt was made. Its figures by stage (the
flow's own estimates and extraction, setup at SS and hold at FF)::

    stage                    setup (ps)   hold (ps)   cells placed   SLVT
    synthesis (estimate)     -182.5       -           100,360        10.32%
    placement                +14.7        -           108,979        11.01%
    scan stitching           +14.8        -           108,979
    clock tree and repair    +25.3        +10.0       111,956         7.54%
    global route             +22.0        +10.1       113,067         9.17%
    routed, ECO stage        +25.7        +9.8        113,067         9.17%
    sign-off                 +31.6        +9.4

At placement, with ideal clocks, the flow's drop estimate read 2.17% on
``VDD`` and 2.16% on ``VSS``, as in 1.5 (2.08%) far above the sign-off's,
since it charges every cell at a default activity at SS. Global routing
ended with no overflow: usage 22% on M2, 40% on M3, 38% on M4 and 26% on
M5 and M6, with the tightest area at (98.0, 153.9) um, beside the east
pair of buffer SRAMs, at 119% of what detailed routing can fill, and 1.3%
of the die above 100%. Detailed routing ended with no violation and no
antenna fault. The scripted ECO stage on the routed database found nothing
to repair (``before: setup 25.7 ps, hold 9.8 ps, 0 limit violations`` and
``nothing to repair``).

Placement of the units
----------------------

Where the registers of each unit stand in the placed layout
(``scripts/ullapool_4lane/spread.py``, 10th to 90th percentile, um)::

    unit              cells    x 10%   x 90%  x mean    y 10%   y 90%  y mean
    LDL^H              2152      7.3    53.8    31.0     92.6   152.0   119.7
    lane 0             2665     75.6   148.9   119.3     57.8   146.6   102.6
    lane 1             2664     67.7   147.0   119.7     24.8    83.2    55.8
    lane 2             2664     16.4    99.0    47.9     31.3    85.3    57.9
    lane 3             2664     71.6   113.5    92.5     58.6   176.3   123.8
    u_channel_buffer    195     49.0   114.9    65.3    120.2   172.3   147.2
    u_idft             1694     54.1   138.1    92.5    176.6   222.8   199.0
    u_output_stage     1496     34.5    89.7    66.3      3.5    69.1    25.4
    u_report_slice      202      4.1    16.6    10.1    206.8   227.1   215.4
    u_unpacker         1049      5.8    57.0    28.2    193.3   226.8   209.0

The placer put the four lanes below the buffer row as planned, but not one
under each SRAM: lanes 0 and 3 share the middle and east, lanes 1 and 2
the south, and the LDL^H took the west side at the height of the factor
store rather than its west face. The slice and unpacker fill the band
beside the west pins. The broadcast and factor-store paths do not appear
among the worst paths, so the unfenced lanes cost nothing, and no fence
was tried.

Worst paths
-----------

The sign-off's worst setup paths at SS are the lane multipliers and the
LDL^H, as in 1.3 and 1.5, none of them a wire between units::

    +31.6  g_lane[2].u_lane.operand_b_imag[14] -> g_lane[2].u_lane.imag_imag_high[24]
    +35.2  g_lane[1].u_lane.operand_b_imag[3]  -> g_lane[1].u_lane.imag_imag_low[18]
    +37.0  u_ldl.data[3][43]                   -> u_ldl.scale_partial[1][1][25]
    +38.6  g_lane[3].u_lane.operand_b_imag[14] -> g_lane[3].u_lane.imag_imag_high[21]

The worst hold path at FF, +9.4 ps, runs from ``g_lane[1].u_lane.combine_op[5]``
to the scan input of ``g_lane[1].u_lane.term_imag[0]``, in both modes.

Clock tree and hold
-------------------

``check-clock-tree`` at SS with extracted parasitics and the clock port's
driver: ``clk`` reaches 18,322 sinks (10 of them SRAM pins) between 243.8
and 269.4 ps, a skew of 25.7 ps, and ``ring_clk`` 599 sinks between 233.2
and 239.7 ps, 6.5 ps (limits 350 and 80 ps; plan 290 and 65 ps). The SRAM
pins arrive last, from 263.4 to 269.4 ps.

Hold repair added 4,058 buffers, against 1,260 in 1.3 and the plan's
estimate of about 1,200. We followed each buffer to the register pins that
it feeds: 2,185 end at data pins, 906 at scan inputs, 638 at logic inputs
and 329 at more than one kind. 2,262 of them feed the ring or the
configuration core, that is, the paths between the two clock domains,
which the 80 ps shift offset starts at about -61 and -47 ps. The plan's budget of a few
hundred buffers for the offset (review row L-7) was low by a factor of
about five, since each such path needs about six buffers of 13 ps.

R-1 in the derivative
---------------------

The final stage's report (``build/l4/final/scan_en.txt``) gives the worst
hold of the register paths between the domains in shift, with the 80 ps
offset of the shift constraints in them::

    shift_fast hold clk to ring_clk registers, worst slack   40.9 ps at u_ring.segment[8]$_SDFF_PP0_/D
    shift_slow hold clk to ring_clk registers, worst slack  213.5 ps at u_ring.segment[34]$_SDFF_PP0_/D
    shift_fast hold ring_clk to clk registers, worst slack   36.6 ps at u_config_core.cfg_weights[108]$_SDFF_PP0_/D
    shift_slow hold ring_clk to clk registers, worst slack  170.4 ps at u_config_core.cfg_lambda[5]$_SDFF_PP0_/D

So the two clock pins of an instance may stand 80 ps apart either way, and
these paths would still hold with 36.6 ps to spare at FF. The sign-off's
shift hold at FF, +9.4 ps, is the chain link above. The same report gives
the ``scan_en`` tree: 572 cells in 24 levels, largest fanout 64, 18,681
scan-enable pins, with +3,708.2 ps of setup at SS and +36.3 ps of hold at
FF from the port (1.3: 10 levels, 1.5: 18).

Thresholds, power and energy
----------------------------

``check-vt`` on the final layout: 113,067 cells, LVT 21,507, RVT 81,193,
SLVT 10,367 (9.17%, limit 32%).

The sign-off's power on the workload at TT is 67.72 mW over 24,240.7 ns
(25,761 cycles, 0.576 of the 1.4 run's 44,703, as the plan estimated). By
group (``scripts/power/breakdown.py`` on the sign-off's instance table)::

    group                 1.4 (mW)   derivative (mW)   plan (mW)
    SRAM cells              4.61          5.71            8.0
    flops                  15.79         22.92           22.1
    clock tree              6.71          9.60            9.4
    buffers, inverters      1.97          3.53            9.4 (with logic)
    other logic             3.46          5.72
    spares                  0.18          0.24            0.3
    macro allowance        20.00         20.00           20.0
    total                  52.72         67.72           about 69

    leakage                 1.24          1.30
      LVT                   0.017         0.025
      RVT                   0.008         0.011
      SLVT                  0.056         0.099
      SRAMs                 1.160         1.160

Each lane draws 3.53 to 3.56 mW in its flops (1.4: 4.07 and 4.09 for each
of two). The energy of a subband is
67.72 mW x 981 x 0.941 ns = 62.5 nJ against 87.9 nJ for 1.4
(``energy_per_subband_nj``, sign-off goals).

The static drop at the workload's power is 0.232% (1.63 mV) on ``VDD`` and
0.230% (1.61 mV) on ``VSS``, both at the factor store in the middle of the
die (plan: about 0.26%).

Spares
------

1,888 spare cells in 91 islands, 1.67% of the 113,067 placed cells, with
the farthest standard-cell site 15.28 um from an island (limits 1 to 2%
and 20 um).

Own checks
----------

``make l4-checks`` on the development build passed every check:

- ``check-reset-x`` on the derivative's RTL, through the reset check's
  bench with the derivative's top.
- ``check-vt``, ``check-clock-tree`` and ``check-ir-macros`` as above.
- ``check-views``: ``func`` 652 arcs and ``shift`` 656 arcs at SS, TT and
  FF, each view written in a session with one corner, largest difference
  0.9 ps (``scan_out[9]`` setup at SS).
- ``check-abutted`` on two derivative instances: ``func`` setup +290.8 ps
  at SS and hold +66.8 ps at FF, ``shift`` +9,165.3 ps and +92.1 ps.
- ``check-scan``: 16 chains (15 of 1,208 or 1,209 ``clk`` flops and one of
  523 ``ring_clk`` flops), 18,647 flops and 1,353 scan-out bits checked.
- ``check-abstract``: 331 pins, every east pin at its west partner's offset
  and layer, the keep-out free on every layer, M1 to M6 closed.
- The floorplan check at floorplan and placement, with the frozen pin
  table.

1.4 against the derivative
--------------------------

====================================  ===================  ===================
figure                                1.4 (``ullapool``)   derivative
====================================  ===================  ===================
lanes                                 2                    4
subband cycles (workload)             1,771                981
outline (um)                          136.512 x 205.200    155.520 x 233.280
die area (um2)                        28,012               36,280
cells synthesized                     70,598 (1.3)         100,351
cells placed                          78,186               113,067
registers                             13,305               18,661
setup at SS, 941 ps                   +34.0 ps             +31.6 ps
hold at FF                            +9.0 ps              +9.4 ps
``clk`` insertion, skew at SS         232.7, 15.3 ps       269.4, 25.7 ps
SLVT                                  7.44%                9.17%
power on the workload at TT           52.72 mW             67.72 mW
energy of a subband                   87.9 nJ              62.5 nJ
static drop                           0.22%                0.23%
hold buffers                          1,260                4,058
spares                                1,436 (1.84%)        1,888 (1.67%)
shift offset held between the clocks  about 25 ps          80 ps
====================================  ===================  ===================

Pictures
--------

``make l4-picture`` writes the placed floorplan (``runs/floorplan_1_6.png``,
cells and macros) and the routed layout (``runs/layout_1_6.png``).

What was not run
----------------

- No second or third attempt and no fence for the lanes, since the first
  attempt met every target.
- The cases are those of the two-lane model, so the bench never saturates a
  z value outside lane 1, and never a Gram result or an accumulator sum in
  any lane (``make l4-clips``). Every lane saturates a u or y value in at
  least one run.
- The control mutant that starts a subband's drain without the staging
  side's ready survives. It only moves every later event one cycle earlier,
  which the bench does not check cycle by cycle, and no bench run reaches
  it (``scripts/ullapool_4lane/drain_probe.sv``).
- The DRC deck and LVS ran as for the base block, with the same limits
  (integration notes, What rests on estimates).
