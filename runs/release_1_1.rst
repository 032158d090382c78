Release 1.1 run
===============

Release 1.1 was built by ``make signoff`` from a clean clone of commit
9545ed6, with the default of eight threads and an empty build folder. The
flow ran from synthesis to GDS and the hand-off views, then the whole
sign-off, then the project's own checks (``make checks``). The whole target
took 43 minutes and ended with exit status 0.

The layout is the one recorded in ``runs/signoff.csv`` (runs, power of
release 1.1): the synthesized netlist and the final DEF are byte for byte the
same as those of that build, and so is the LEF abstract apart from its
header. The LEF abstract is also byte for byte that of release 1.0. The ECO
stage found nothing to repair::

   before: setup 29.4 ps, hold 9.5 ps, 0 limit violations
   nothing to repair

The layout picture in ``runs/final_layout.png`` was drawn from the final DEF
of this build by ``flow/picture.tcl`` and scaled to 480 x 700 pixels.

Sign-off
--------

::

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check compared the figures with ``runs/signoff.csv`` as
committed, and the lock check compared the locked limits, testbench and
cases.

==========================  ==============  ==============
figure                      1.0 release     1.1 release
==========================  ==============  ==============
power on the workload, TT   77.3 mW         52.2 mW
setup slack, SS             +36.5 ps        +36.8 ps
hold slack, FF              +6.0 ps         +9.4 ps
shift setup slack, SS       +4.96 ns        +4.93 ns
port skew, SS               8.2 ps          8.0 ps
placed cells                76,990          76,677
synthesized cells           70,310          70,562
static drop                 0.53% (VDD)     0.22% (VDD)
lines, branches covered     99.4%, 99.1%    99.4%, 99.1%
mutants caught              96.7%, 100%     96.7%, 100%
==========================  ==============  ==============

Own checks
----------

Every check passed (``checks passed``)::

   vt_share: SLVT 8.42% (limit 32%)
   clock_tree: clk sinks 12752 (macro pins 10), insertion 234.5 ps (limit 350), earliest 216.4 ps, skew 18.2 ps (limit 80)
   clock_tree: ring_clk sinks 531 (macro pins 0), insertion 218.9 ps (limit 350), earliest 214.6 ps, skew 4.4 ps (limit 80)
   views: SS 652 arcs compared, 6 left out with reasons, largest difference -0.7 ps at scan_out[8] setup, 0 faults
   views: TT 652 arcs compared, 6 left out with reasons, largest difference -0.4 ps at scan_out[10] setup, 0 faults
   views: FF 652 arcs compared, 6 left out with reasons, largest difference -0.5 ps at scan_out[10] setup, 0 faults
   abutted: func FF hold worst slack 64.7 ps
   abutted: shift FF hold worst slack 67.3 ps
   scan_shift: chain lengths 523 to 850, 13259 flops, 890 shift cycles
   SCAN_SHIFT PASS
   abstract: PASS
   handoff: func SDC reads alone and gives the same slack at all 331 ports
   handoff: shift SDC reads alone and gives the same slack at all 331 ports

The manifest of the hand-off views names commit 9545ed6 without local
changes. CI on the same commit ended ``ci: 7 passed, 0 failed`` in 9.6
minutes, with the placed netlist proved equal to the RTL.

Release bars
------------

The sign-off was then run once more on the same build with its release bars
(``--release``), under which nothing may be open. It passed, in 30 minutes::

   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Its report marks the run as a release, with no check left unrun.
``signoff/pending`` was empty. Release 1.1 is signed off at commit 9545ed6.

Not run or not judged, as the sign-off notes: the DRC deck on 235 of the
die's 294 windows, and 70,094 markers in 15 rules that the kit's stock blocks
also break; LVS with device extraction, which ASAP7 lacks; the SRAMs other
than as black boxes with typical timing; equivalence and the RTL check with
``scan_en`` and ``scan_mode`` other than 0; glitch power. The RTL check rests
1,505 of its 40,775 compare points on 20,000 random cycles rather than a
proof (1,510 of 40,765 in 1.0).
