Power of release 1.1
====================

The power plan found that the nine macros' clock pins drew 25.7 mW of the
57.3 mW that the design can move, whatever their enables, while the
workload accesses them in 0 to 34% of the cycles (runs, power of release
1.0). The RTL change at c844d0b puts a clock gate of its own on each macro
clock and on each port clock of the factor store's register file, 10 gates
driven by the macros' own enables, with ``scan_en`` as test enable and no
reset term. The same change rewrote the output stage's round bit, which
removed the synthesis warning on the read past the end of ``aligned``.

The flow was not changed. Placement put each gate beside its macro, the
clock tree stage sized all 10 from the 1x cell of the RTL to the SLVT 8x
clock gate, and the tree builder balanced them against the register leaves. The 10 leaf buffers that 1.0 placed beside the
macro pins are gone, and the clock tree stage needed fewer hold cells.

The figures below are from the whole sign-off of the 1.1 layout, built by
``make final gds views`` at eight threads from the content of c844d0b, and
from ``make checks`` on the same build. ``runs/signoff.csv`` was recorded
from that sign-off. The breakdown is by ``scripts/power/breakdown.py``,
whose sum matched the sign-off's ``power_mw``.

Power, mode ``func`` at TT, workload ``test=workload,ready=always``:

==========================  =====  =====  =======
group (mW)                  1.0    1.1    change
==========================  =====  =====  =======
SRAM macros                 29.81  4.61   -25.20
flops                       15.77  15.76  -0.01
clock tree and clock gates  6.31   6.36   +0.05
other buffers, inverters    2.00   1.94   -0.06
other logic                 3.44   3.51   +0.07
fixed macro allowance       20.00  20.00
total (``power_mw``)        77.32  52.18  -25.14
leakage, included above     1.24   1.25   +0.01
==========================  =====  =====  =======

================================  =====  =====
unit (mW)                         1.0    1.1
================================  =====  =====
channel buffer                    12.23  2.53
top level (tree, repair, logic)   11.72  11.76
output stage                      7.83   2.51
coefficient store                 5.98   0.44
factor store                      5.87   1.27
lane 0                            3.61   3.62
lane 1                            3.62   3.59
LDL^H                             2.89   2.89
IDFT                              2.16   2.16
unpacker                          0.54   0.54
other units                       0.87   0.87
================================  =====  =====

The saving of 25.1 mW is the 25.2 mW that the plan estimated from the access
counts. The target of 69.5 mW is met in this first step, 17.3 mW below it,
so the register-bank gates and threshold recovery of the plan were not made.
The energy of the workload fell from 3,252 nJ to 2,195 nJ.

Other figures
-------------

=====================================  ==============  ==============
figure                                 1.0             1.1
=====================================  ==============  ==============
setup slack, SS                        +36.5 ps        +36.8 ps
hold slack, FF                         +6.0 ps         +9.4 ps
scan shift setup, SS                   +4.96 ns        +4.93 ns
clock insertion, SS (check)            236.9 ps        234.5 ps
clock skew, SS (check)                 28.0 ps         18.2 ps
macro clock pins, SS                                   216.4 to 222.6 ps
clock tree cells                       518             347
hold cells at the clock tree stage     714             409
static drop, ``VDD``                   0.53%           0.22%
SLVT share                             7.3%            8.4%
synthesized cells                      70,310          70,562
placed cells                           76,990          76,677
wire length                            431,810 um      435,019 um
mutants caught                         96.7%, 100%     96.7%, 100%
lines and branches covered             99.4%, 99.1%    99.4%, 99.1%
=====================================  ==============  ==============

The sign-off gave SIGNOFF PASS with 28 checks (``record`` wrote the figures
rather than comparing them), and ``make checks`` passed: the reset check,
the threshold mix, the clock tree, the macro drop, the Liberty views at SS,
TT and FF (652 arcs, largest difference 0.7 ps), the abutted pair in both
modes and the shift simulation of all 16 chains (13,259 flops). The placed
netlist was proved equal to the RTL. The LEF abstract is byte for byte that
of 1.0. The one surviving mutant is the same inverted clock on the
unpacker's fourth write-buffer gate as in 1.0, and every mutant drawn in the
new gates and macro wrappers was caught.

A first run of the change, with the macro gates still opened by the core
reset, gave 52.13 mW. The review of the power plan (P-3) removed that term
before the RTL was committed, so that run is not a release candidate.
