Functional ECO of release 1.2
=============================

Release 1.2 puts the output wait count into status bytes 9-10. The change
was made on the routed 1.1 database (stage ``eco``, before fill) by
``flow/functional_eco.tcl``, with the RTL, bench and model changes as
patches in ``eco/``. Everything below comes from ``make eco12`` and
``make checks12`` with eight threads, on the sources of the release 1.2
commit, and from the sign-off of ``ullapool_eco`` on that build
(``--record``). The ECO stage
itself took 70 s, from the 1.1 database to the written ECO'd database, and
the whole 1.2 build after the 1.1 layout (patched sources, resynthesis,
patch, ECO, fill, GDS and views) about 7 minutes.

How the changed logic was found
-------------------------------

We resynthesized the patched RTL with the 1.1 synthesis script and let
``scripts/eco/patch_cones.py`` compare it with the 1.1 netlist. Both are
simulated on random words given by name to every register output, port and
macro output, a third of the bits unbiased, a third mostly 0 and a third
mostly 1. A register is changed when it is new or when the words at its D or
clock pin differ::

   registers: 32 added, 16 changed
   cells to build: 93
   layout nets reused: 5

The 32 new registers are ``output_wait_count`` and ``status_output_wait``,
and the 16 changed ones ``u_ring.segment[72]`` to ``[87]``, bytes 9 and 10.
We chose the resynthesis over a netlist written by hand because it gives the
cells that synthesis gives, and because the same netlist is the reference of
the sign-off's ``equiv``. A structural comparison, tried first, called 9,799
registers changed, and the first random comparison took two nearly constant
output-stage nets for twelve carry terms of the count (review item E-1).
The sign-off's ``equiv`` proves the ECO'd netlist equal to the resynthesized
one, and ``rtl`` compares it with the patched RTL.

The patch's logic synthesizes to 125 cells: the 32 registers and the 93
cone cells that the 1.1 netlist does not already hold. Traced back to
registers and ports with no layout net taken, the cones hold 109 cells. The
goal for ``cells_added`` is twice 125, that is 250.

Changes
-------

==========================  =====  ===============================================
change                      cells  detail
==========================  =====  ===============================================
added                       126    32 ``SDFHx1`` scan flops, 93 cone cells, 1
                                   hold buffer on the scan link from the chain's
                                   1.1 head flop into the first new flop
removed                     16     the ``NOR2x1`` cells that drove the D pins of
                                   bytes 9 and 10 in 1.1
resized (1.1 cells)         0
moved (1.1 cells)           0
nets routed afresh          226    sign-off's ``nets_rerouted`` (the stage's own
                                   count of nets whose pins changed: 166 in the
                                   first route, 24 in the repair round)
==========================  =====  ===============================================

The new flops of the count hang on six leaves of the free core clock near
the configuration core, and the 16 snapshot flops on the status gate's leaf,
which held 20 sinks in 1.1. No leaf holds more than 64 sinks, as in 1.1.
The new flops are spliced into chain 3 after ``u_config_core.solve_count[2]``,
so that chain grows from 849 to 881 flops. The 16 chains hold 13,291 flops
and shift in 921 cycles.

The first route missed setup on the count's path from ``pc_out_ready`` by
197.4 ps: the synthesized cone is nine gates deep from the port. One repair
round on the extracted routes, with every 1.1 cell and every untouched 1.1
net dont-touch and a setup margin of 40 ps, sized and swapped the new cells
and closed it::

   before: setup 29.4 ps, hold 9.5 ps, 0 limit violations
   round 1: setup -197.4 ps, hold 9.5 ps, 0 limit violations
   round 2: setup 29.4 ps, hold 9.5 ps, 0 limit violations

An earlier build with the flow's usual 10 ps margin closed at +11.7 ps
(+24.3 ps at sign-off), which made the new path the worst of the block.

The picture shows the ECO'd layout before fill with the 126 added cells
marked in yellow (``make picture12``, scaled to 480 x 700 pixels). They sit by
the configuration core near the top edge, with the stall gate beside the
output stage at the south edge.

.. image:: eco_1_2.png

Timing before and after
-----------------------

Sign-off slack, SS for setup and FF for hold, with 5% on-chip variation:

================================  ============  ============
figure                            1.1           1.2
================================  ============  ============
setup, ``func``                   +36.8 ps      +36.7 ps
hold, ``func`` and ``shift``      +9.4 ps       +9.4 ps
``pc_out_ready`` setup (flow)     +150.5 ps     +44.6 ps
``pc_out_ready`` hold (flow)      +17.0 ps      +22.1 ps
``pc_out_valid`` setup (flow)     +338.0 ps     +276.6 ps
other ports (flow)                               within 1.9 ps of 1.1
clock insertion, SS               234.5 ps      235.0 ps
clock skew, SS                    18.2 ps       18.6 ps
power on the workload, TT         52.18 mW      52.21 mW
================================  ============  ============

The worst setup path at SS is the same lane path as in 1.1, 0.1 ps later
because its clock leaf gained two sinks. The count's path from
``pc_out_ready`` is the worst setup path at TT (+199.0 ps) and not at SS.
The port rows are the flow's own extraction, from the hand-off SDC check
(``final/handoff_func.slack``). The register that the port budgets count
from did not move, since every other port is within 1.9 ps of 1.1. The power
workload holds ``pc_out_ready`` high, so the count never moves in it. The
change in power is the clock pins of the 16 count flops on the free clock,
and the snapshot flops clocked once per capture.

Sign-off and own checks
-----------------------

Sign-off of ``ullapool_eco`` with ``--record`` (times left out)::

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
           note: nets_rerouted = 226, with no bound
   figures: ... power_mw=52.21 period_ns=0.941 setup_slack_ns=0.036673 hold_slack_ns=0.009391 ...
   SIGNOFF PASS ullapool_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures: ``cells_added`` 126, ``cells_removed`` 16,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 226. Coverage of
the patched RTL is 99.44% of lines and 99.13% of branches, and the mutants
are caught at 96.7% (29 of 30) and 100% (20 of 20), with the same survivor
as in 1.1. Scan shift has +4.86 ns of setup at SS and +9.4 ps of hold at FF.

Own checks on the ECO'd layout (``make checks12``): reset-x, threshold mix
(SLVT 8.41%), clock tree, views (652 arcs at SS, TT and FF, within 0.7 ps),
abutted pair (``func`` +312.0 and +64.9 ps, ``shift`` +9,125.9 and +67.2
ps), scan flush of the 16 chains, the floorplan check on the ECO'd database
and the byte comparison of the LEF abstract with that of 1.1 all pass. The
macro drop check reads the placed layout's grid analysis, which the ECO
neither redoes nor changes, so it runs on the 1.1 layout only. The scan
flush now fails on a scan flop that stands on no chain and is not a bit
synchronizer, and it was seen to fail on the ECO'd netlist with the 1.1 chain
file (32 scan flops stand in no chain).

Not checked
-----------

- The power workload does not hold the output off, so the power of the new
  logic while it counts was only estimated (about 20 uW, review item E-13).
