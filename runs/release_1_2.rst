Release 1.2 run
===============

Release 1.2 was built by ``make signoff`` from a clean clone of commit
ba44969, with the default of eight threads and an empty build folder. The
target rebuilt the 1.1 layout from synthesis to GDS and its views in
``build/``, then the release 1.2 sources, the resynthesis of the patched
RTL, the functional ECO, fill, GDS and views in ``build/r12``. It ran the
whole sign-off of ``ullapool`` on the 1.1 layout and the project's own
checks there, then the whole sign-off of ``ullapool_eco`` on the ECO'd
layout and the own checks there (``make checks12``). The target took 81
minutes and ended with exit status 0.

Both layouts are byte for byte those of the development build that
recorded ``runs/signoff.csv`` (runs, functional ECO of release 1.2): the
synthesized netlists of 1.1 and of the patched RTL, the ECO'd DEF, the final
DEF and netlist of both layouts, the chain file and the LEF abstract. The
1.1 layout is byte for byte that of the release 1.1 run, and the ECO'd LEF
abstract that of 1.1.

Sign-off of the 1.1 layout
--------------------------

::

   PASS  record       19 of 19 items passed
   figures: ... power_mw=52.177 period_ns=0.941 setup_slack_ns=0.036791 hold_slack_ns=0.009391 ...
   SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the ECO'd layout
----------------------------

::

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: ... synth_cells=70589 ... power_mw=52.21 period_ns=0.941 setup_slack_ns=0.036673 hold_slack_ns=0.009391 ...
   SIGNOFF PASS ullapool_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off of ``ullapool_eco`` with its release bars (``--release``) ran
next on the same build and gave the same verdict, with no check left unrun.
The sign-off refuses ``--record`` together with ``--release``, so the
figures of ``ullapool_eco`` were recorded in a whole run of their own on
the development build, and both runs above compared them with that record::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ullapool_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================================  ==============  ==============
figure                             1.1 layout      1.2 layout
=================================  ==============  ==============
power on the workload, TT          52.18 mW        52.21 mW
setup slack, SS                    +36.8 ps        +36.7 ps
hold slack, FF                     +9.4 ps         +9.4 ps
synthesized cells                  70,562          70,589
placed cells                       76,677          76,787
timed endpoints                    54,809          54,937
=================================  ==============  ==============

Own checks
----------

Every check passed on both layouts (``checks passed`` twice, then the
floorplan check of the ECO'd database and the LEF comparison)::

   1.1   vt_share: SLVT 8.42% (limit 32%)
   1.1   clock_tree: clk sinks 12752 (macro pins 10), insertion 234.5 ps (limit 350), earliest 216.4 ps, skew 18.2 ps (limit 80)
   1.1   abutted: func FF hold worst slack 64.7 ps
   1.1   scan_shift: chain lengths 523 to 850, 13259 flops, 890 shift cycles
   1.2   vt_share: SLVT 8.41% (limit 32%)
   1.2   clock_tree: clk sinks 12784 (macro pins 10), insertion 235.0 ps (limit 350), earliest 216.4 ps, skew 18.6 ps (limit 80)
   1.2   clock_tree: ring_clk sinks 531 (macro pins 0), insertion 219.4 ps (limit 350), earliest 214.6 ps, skew 4.7 ps (limit 80)
   1.2   views: SS 652 arcs compared, 6 left out with reasons, largest difference -0.7 ps at scan_out[8] setup, 0 faults
   1.2   abutted: func FF hold worst slack 64.9 ps
   1.2   abutted: shift FF hold worst slack 67.2 ps
   1.2   scan_shift: chain lengths 523 to 881, 13291 flops, 921 shift cycles
   1.2   FLOORPLAN CHECK PASSED
   1.2   LEF abstract unchanged

The macro drop check ran on the 1.1 layout only, since it reads the placed
layout's grid analysis, which the ECO does not redo.
