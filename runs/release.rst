Release run
===========

Release 1.0 was built by ``make signoff`` from a clean clone of commit
c53a042, with the default of eight threads and an empty build folder. The
flow ran from synthesis to GDS and the hand-off views, then the whole
sign-off, then the project's own checks (``make checks``). The whole target
took 52 minutes and ended with exit status 0.

The layout is the one recorded at 52f8337: the synthesized netlist and the
final DEF are byte for byte the same as those of that run, and the GDS differs
only in its header date. The ECO stage found nothing to repair::

   before: setup 29.8 ps, hold 7.0 ps, 0 limit violations
   nothing to repair

Sign-off
--------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check passed, since ``runs/signoff.csv`` holds the figures of the
recorded run at 52f8337, and the lock check compared the locked limits.

==========================  ==============
figure                      release run
==========================  ==============
setup slack, SS             +36.5 ps
hold slack, FF              +6.0 ps
shift setup slack, SS       +4.96 ns
port skew, SS               8.2 ps
placed cells                76,990
synthesized cells           70,310
power on the workload, TT   77.3 mW
static drop                 0.53% (VDD)
lines, branches covered     99.4%, 99.1%
mutants caught              96.7%, 100%
==========================  ==============

Own checks
----------

Every check passed (``checks passed``). Their figures equal those of the
recorded layout in the own checks record::

   vt_share: SLVT 7.32% (limit 32%)
   clock_tree: clk sinks 12752 (macro pins 10), insertion 236.9 ps (limit 350), ... skew 28.0 ps (limit 80)
   clock_tree: ring_clk sinks 531 (macro pins 0), insertion 212.7 ps (limit 350), ... skew 6.4 ps (limit 80)
   views: SS 652 arcs compared, 6 left out with reasons, largest difference -0.5 ps at scan_out[11] setup, 0 faults
   views: TT 652 arcs compared, 6 left out with reasons, largest difference -0.4 ps at scan_out[13] setup, 0 faults
   views: FF 652 arcs compared, 6 left out with reasons, largest difference -0.3 ps at scan_out[14] setup, 0 faults
   abutted: func FF hold worst slack 88.8 ps
   abutted: shift FF hold worst slack 68.4 ps
   SCAN_SHIFT PASS
   abstract: PASS
   handoff: func SDC reads alone and gives the same slack at all 331 ports
   handoff: shift SDC reads alone and gives the same slack at all 331 ports

The manifest of the hand-off views names commit c53a042 without local
changes.

Release bars
------------

The sign-off was then run once more on the same build with its release bars
(``--release``), under which nothing may be open. It passed, in 36 minutes::

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Its report marks the run as a release, with no check left unrun.
``signoff/pending`` was empty. The block is signed off at commit c53a042.

Not run or not judged, as the sign-off notes: the DRC deck on 235 of the
die's 294 windows, and 70,199 markers in 14 rules that the kit's stock blocks
also break; LVS with device extraction, which ASAP7 lacks; the SRAMs other
than as black boxes with typical timing; equivalence and the RTL check with
``scan_en`` and ``scan_mode`` other than 0; glitch power.
