Integration
===========

The chip places eight instances of ``ullapool`` in one row, west to east,
with their edges abutted and every instance unflipped (R0). Each instance is
136.512 x 205.200 um, so the row is 1,092.096 x 205.200 um. The report
stream, the configuration ring and the 16 scan chains pass from each instance
to its east neighbour through pins that meet at the shared edge, so the chip
routes none of them between instances. The clocks, resets, scan controls and
the precoder stream enter or leave every instance on its south edge, and the
supplies come down from the chip's M8 and M9 grid onto the block's M7 straps.

The figures below come from the release run of 1.8, in which
``make signoff`` laid out every level again from a clean checkout, each with
its whole sign-off, the project's own checks and the hand-off views made
from it (runs, release 1.8). Those of the 1.0625 GHz grade come from
``ullapool_metal``, the 1.4 sources laid out by the 1.3 flow in
``build/patched``, which takes the place of the metal-only change of the
1.3 layout that releases 1.4 to 1.7 shipped. Every release has the outline,
pins and abstract of release 1.0, so an instance of any release can stand
in any place of the row. Pin offsets are frozen in the pin table of the
flow, which the floorplan check holds. Offsets are in um from the
south-west corner of the instance. The sections on the 1.2 GHz grade and
the four-lane derivative give the figures of their own layouts.

Array
-----

We number the instances 0 (west end) to 7 (east end). Instance k drives its
``rpt_out_*``, ``ring_out_*``, ``scan_out`` and ``rpt_in_ready`` into the
``rpt_in_*``, ``ring_in_*``, ``scan_in`` and ``rpt_out_ready`` of instance
k + 1. The carrier of an instance is set over the ring and does not depend on
its place in the row.

At the ends of the row the chip connects:

- the west pins of instance 0 to its report source, ring controller and scan
  inputs,
- ``rpt_out_*`` of instance 7 to whatever takes the stream further. If
  nothing does, ``rpt_out_ready`` of instance 7 must be tied high, because a
  low ready there fills each slice in turn and stops the stream at every
  instance,
- ``ring_out_*`` of instance 7 back to the ring controller, since a status
  capture is read out of that end,
- ``scan_out`` of instance 7 to the tester.

Abutment
--------

Report stream
~~~~~~~~~~~~~

Each instance takes a beat from the west into a two-entry register slice and
offers it east from a flop in the next cycle, unchanged and in order, so an
unstalled beat takes one cycle per instance and eight cycles along the row.
``rpt_in_ready`` is a flop output. ``rpt_out_ready`` is the one abutment input
that acts in the cycle it arrives, because it drives the slice's load selects
directly. While it is low the slice holds up to two beats and then drops
``rpt_in_ready``, so a stall at one instance spreads west one instance at a
time.

Timing across the joint was checked on a flat pair of instances with both
clock pins on one net (check-abutted, runs, release 1.8):

==========  ==============  ==============
mode        setup at SS     hold at FF
==========  ==============  ==============
``func``    +346.6 ps       +76.7 ps
``shift``   +9,160.8 ps     +85.7 ps
==========  ==============  ==============

Any skew that the chip's clock tree leaves between the clock pins of two
neighbours comes out of these margins. A later clock at the east instance
takes from the hold margin, and an earlier one from the setup margin.

Pins
~~~~

West pins lie in one band from 170.000 to 192.156 um, just below the
keep-out, on M4 and M6 in turn. Each of the 95 east pins has exactly the
layer and offset of its west partner, in the layout and in the LEF abstract. Every pin is
0.4 um long from the die edge, 0.024 um wide on M4 and M5 and 0.032 um on
M6. The offset of a west or east pin is the y of its centre, and
that of a south pin the x of its centre.

A bus is one row. M4 and M6 pins step at 0.384 um on each layer, but M6 pins
keep off the M6 straps, so an M6 bus takes a longer step (1.216 or 1.28 um)
where it passes a strap. The first and last offsets in the table are exact,
and the LEF abstract gives every pin.

.. list-table:: West and east pins (frozen pin table)
   :header-rows: 1
   :widths: 26 6 16 22 10 8 22

   * - West pin / east pin
     - West dir
     - Layer
     - First offset
     - Pitch
     - Count
     - Last offset
   * - ``rpt_in_valid`` / ``rpt_out_valid``
     - in
     - M4
     - 192.156
     -
     - 1
     -
   * - ``rpt_in_first`` / ``rpt_out_first``
     - in
     - M6
     - 191.952
     -
     - 1
     -
   * - ``rpt_in_last`` / ``rpt_out_last``
     - in
     - M4
     - 191.772
     -
     - 1
     -
   * - ``rpt_in_data`` / ``rpt_out_data``
     - in
     - M6 even bits, M4 odd bits
     - 191.568 (bit 0), 191.388 (bit 1)
     - 0.384
     - 64
     - 177.104 (bit 62), 179.484 (bit 63)
   * - ``rpt_in_ready`` / ``rpt_out_ready``
     - out
     - M6
     - 176.720
     -
     - 1
     -
   * - ``ring_in_valid`` / ``ring_out_valid``
     - in
     - M4
     - 179.100
     -
     - 1
     -
   * - ``ring_in_load`` / ``ring_out_load``
     - in
     - M6
     - 176.336
     -
     - 1
     -
   * - ``ring_in_capture`` / ``ring_out_capture``
     - in
     - M4
     - 178.716
     -
     - 1
     -
   * - ``ring_in_data`` / ``ring_out_data``
     - in
     - M6 even bits, M4 odd bits
     - 175.120 (bit 0), 178.332 (bit 1)
     - 0.384
     - 8
     - 173.968 (bit 6), 177.180 (bit 7)
   * - ``scan_in`` / ``scan_out``
     - in
     - M6 even bits, M4 odd bits
     - 173.584 (bit 0), 176.796 (bit 1)
     - 0.384
     - 16
     - 170.000 (bit 14), 174.108 (bit 15)

The south pins are all on M5 at a 0.192 um track pitch, and they keep off
the M5 straps, which lengthens a step to 0.528 or 0.672 um where a strap
passes. ``clk`` sits at the middle of the edge and splits
``pc_out_data`` between bits 60 and 61.

.. list-table:: South pins, M5 (frozen pin table)
   :header-rows: 1
   :widths: 24 8 18 10 8 18

   * - Pin
     - Dir
     - First offset
     - Pitch
     - Count
     - Last offset
   * - ``pc_out_valid``
     - out
     - 49.212
     -
     - 1
     -
   * - ``pc_out_last``
     - out
     - 49.404
     -
     - 1
     -
   * - ``pc_out_exp``
     - out
     - 49.596
     - 0.192
     - 4
     - 50.652
   * - ``pc_out_data``
     - out
     - 50.844
     - 0.192
     - 128
     - 87.276
   * - ``clk``
     - in
     - 68.172
     -
     - 1
     -
   * - ``pc_out_ready``
     - in
     - 87.948
     -
     - 1
     -
   * - ``ring_clk``
     - in
     - 89.388
     -
     - 1
     -
   * - ``rst_n``
     - in
     - 89.580
     -
     - 1
     -
   * - ``ring_rst_n``
     - in
     - 89.772
     -
     - 1
     -
   * - ``scan_en``
     - in
     - 89.964
     -
     - 1
     -
   * - ``scan_mode``
     - in
     - 90.156
     -
     - 1
     -

No pin lies on the north edge.

Keep-out
~~~~~~~~

The square from (0, 193.2) to (12, 205.2) um at the north-west corner of
every instance is kept free on every layer, vias and M8 and M9 included, and
holds the chip's process and voltage monitor. The block has no cell, wire or
strap in it, and its M7 straps below it stop at 193.128 um. The north-east
corner has no keep-out, so the monitor of instance k + 1 sits against the
north-east corner of instance k.

Clocks
------

``clk`` (941 ps) and ``ring_clk`` (8 ns, asynchronous to ``clk``) each enter
on one south pin and feed their own tree inside the block. The table gives
the insertion delay from the clock pin to every sink, the register clock pins
and the 10 macro clock pins of ``clk`` included, with extracted parasitics
and no derates, for an ideal edge at the pin. Each macro clock pin is fed by
a clock gate of its own that opens only for an access, and in mode ``shift``
every gate is open. Least is the earliest early arrival, greatest the latest
late one, and mean and skew are over the late arrivals
(``build/patched/handoff/clocks_CORNER.txt``, runs, release 1.8). The sinks
include the 138 spare flops on ``clk`` and the 60 on ``ring_clk``. The Liberty
views state the same least and greatest figures as the clock tree paths of
``clk`` and ``ring_clk``.

.. list-table:: Insertion delay in ps
   :header-rows: 1
   :widths: 14 10 10 12 12 12 12

   * - Clock
     - Corner
     - Sinks
     - Least
     - Greatest
     - Mean
     - Skew
   * - ``clk``
     - SS
     - 12,937
     - 173.6
     - 209.8
     - 193.5
     - 25.2
   * - ``clk``
     - TT
     - 12,937
     - 132.1
     - 164.3
     - 150.1
     - 25.0
   * - ``clk``
     - FF
     - 12,937
     - 108.5
     - 140.0
     - 125.3
     - 26.3
   * - ``ring_clk``
     - SS
     - 591
     - 168.1
     - 184.2
     - 182.1
     - 8.4
   * - ``ring_clk``
     - TT
     - 591
     - 133.8
     - 147.9
     - 144.7
     - 8.5
   * - ``ring_clk``
     - FF
     - 591
     - 111.7
     - 128.2
     - 123.8
     - 12.4

With the specification's driver on the clock pin (``BUFx8_ASAP7_75t_R``)
the greatest insertion of ``clk`` at SS is 233.0 ps and its skew 25.1 ps,
and of ``ring_clk`` 207.4 ps and 8.4 ps, against the limits of 350 and
80 ps (check-clock-tree, runs, release 1.8). The two modes use the same
tree and give the same figures (``clocks_shift_CORNER.txt``).

The block's port budgets are counted from the mean arrival at its
registers, so the chip should balance its tree to the mean of each corner.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low,
and the clock of each domain must run while its reset is asserted. Each
reset clears the two synchronizer flops of its domain at once and is released
through them on the domain's clock. Every other register uses the
synchronized reset synchronously, so it is cleared at the next edge of its
clock. ``rpt_in_ready`` and ``pc_out_valid`` are low from the first ``clk``
edge after ``rst_n`` falls and leave reset one cycle after the rest of the
core. The repeat slice, ``rpt_out_valid`` included, is cleared only while
both resets are low, and takes the ring domain's reset through two ``clk``
flops, so at power-on the chip must hold both resets low together for at
least four ``clk`` edges.

Because the synchronizer clears without a clock, a pulse shorter than a
clock period still resets the domain, and the bench runs one that holds no
``clk`` edge (``mid_reset``). The kit's Liberty gives no pulse width for the
clear pin, so we ask the chip to hold each reset low for at least one period
of its domain's clock (941 ps for ``rst_n``, 8 ns for ``ring_rst_n``). After
the rise, the core takes its first beat at the fifth ``clk`` edge and the
ring its first input at the third ``ring_clk`` edge (interface notes,
Resets).

The interface notes (Resets) give the behaviour at the ports in full. A core
reset of one instance (``rst_n`` alone):

- drops ``rpt_in_ready`` and ``pc_out_valid`` for the length of the reset.
  A beat offered at the first edge still sees ready high, so the west
  neighbour counts it as sent. The slice takes it and sends it east.
- keeps the beats in the repeat slice, which go on east, so the instances to
  the east see every message whole. The instances to the west stall behind
  the low ready until the reset ends.
- clears the slots, the solve queue, the running solve, the subband being
  streamed south, the flags, the solve count and the configuration in the
  core. A precoder block can therefore stop without ``pc_out_last``.
- leaves the ring running. The ring sees the core's set-valid low and resends
  its held configuration, and until then the instance matches no carrier.

A ring reset of one instance (``ring_rst_n`` alone) clears its segment, held
set and check flag, holds ``ring_out_valid``, ``ring_out_load`` and
``ring_out_capture`` low and ignores ``ring_in_*``. Bytes shifted during the
reset do not reach the instances to the east, so the controller must shift
and load the whole ring again afterwards. A transfer or capture in flight is
dropped. The core keeps its configuration and goes on with its solves, and
the report stream runs on.

The block's own constraints bound each reset by one period of its clock with
the clock latency left out (941 ps for ``rst_n``, 8 ns for ``ring_rst_n``)
and check no hold on them, since each reaches only the clear pins of its
synchronizer. In mode ``shift`` the bound is 10 ns.

A Liberty view can state an input only against its clock pin with the tree's
latency folded in, so the views give each reset a setup (recovery) arc
against ``clk`` or ``ring_clk`` at the block's pin and no hold arc. The chip
constrains the two resets as follows:

- time the release of ``rst_n`` against ``clk`` and of ``ring_rst_n``
  against ``ring_clk`` through the views. The block's budget leaves 376.4 ps
  of the 941 ps period to the chip for ``rst_n``, and 3.2 ns of 8 ns for
  ``ring_rst_n``.
- declare the hold (removal) of both a false path, since the synchronizer
  takes any release time, and give the assertion no timing.
- not apply the block's latency-free bound through the views, which cannot
  state it.

Status
------

The firmware reads each instance's status through the ring: a capture
replaces every segment with its instance's status, and the controller then
shifts the 24 bytes of each instance out of the east end (interface notes,
Status capture). Bytes 9-10 hold the output wait count, low byte first,
since release 1.2. It counts the ``clk`` cycles in which ``pc_out_valid`` is high
and ``pc_out_ready`` is low, so the firmware sees how long the weight memory
held off each instance's precoder stream since the previous capture. It
saturates at 0xFFFF, about 61.7 us of stall, and is cleared by a core reset
and restarted by every capture, as the solver wait count in bytes 6-7 is. A
capture that the core does not answer in time, as during a core reset,
returns 0 in both counts. A 1.2 or later instance can stand beside 1.1
instances, whose bytes 9-10 read 0.

From release 1.4, bit 5 of byte 1 is the clipped flag. It is set when a z,
u or y value of the substitution saturates at its 24-bit narrowing in any
row of a solve, and tells the ring controller that the loading is too low
for the channel. It is sticky like the other flags: a capture's snapshot
clears it, and so does a core reset, while a ring reset alone leaves it.
Byte 11 reads the layout revision, 0x14 from release 1.4 and 0 before, so
that the firmware can tell an instance with the flag from an earlier one,
but not a 1.8 instance from one of 1.4 to 1.7; a capture that
the ring ignores just after a ring reset leaves the reset segment, whose
byte 11 is 0. Bytes 12 to 23 stay 0. The interface notes give the flag's
timing against the snapshot edge and what each capture after a reset
returns (Status capture).

Scan
----

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge, so in the row ``scan_out[i]`` of
instance k feeds ``scan_in[i]`` of instance k + 1. The chip sees 16 chains,
each the eight instance chains joined west to east. Lengths come from the
scan stitch of the release layout (``build/patched/scan/chains.txt``, runs,
release 1.8), and the row lengths are eight times those.

================  ==============  ===================  =================
chain             clock           flops per instance   flops in the row
================  ==============  ===================  =================
0-3, 5-8, 10-13   ``clk``         852                  6,816
4, 9, 14          ``clk``         853                  6,824
15                ``ring_clk``    523                  4,184
================  ==============  ===================  =================

A full load therefore takes 6,824 shift cycles (6,816 in releases 1.3 to
1.7, 7,048 in release 1.2).
Each scan port is timed on
its own chain's clock in both modes, so ``scan_in[15]`` and ``scan_out[15]``
are on ``ring_clk``. Each link of a chain runs
from QN to SI and inverts, so a chain of odd length (chains 4, 9, 14 and 15)
passes its data inverted through one instance. The 10 bit synchronizer
flops, the 4 reset synchronizer flops and the 198 spare flops of each
instance are outside the chains (``check-scan`` names them). The flops of
the clipped flag (each lane's clip event, the sticky flag and its snapshot
bit) are scan flops on the chains, like every register of the function.

=============  ============  ============  =====================================================
port           ``func``      ``shift``     role
=============  ============  ============  =====================================================
``scan_en``    0             1 to shift,   selects SI on every scan flop and opens every clock
                             0 to capture  gate, so that gated flops shift
``scan_mode``  0             1             bypasses both reset synchronizers, so that ``rst_n``
                                           and ``ring_rst_n`` reach every register directly
=============  ============  ============  =====================================================

In mode ``shift`` the tester drives ``clk`` and ``ring_clk`` of every
instance from one 100 MHz clock. It must hold ``rst_n`` and ``ring_rst_n``
still while it shifts and change them only between loads, because under
``scan_mode`` they act on every register. ``scan_mode`` is set for the whole
test session and is a constant in both modes.

``scan_en`` is timed in ``shift`` from its pin, against both clocks, to
the SE pin of every scan flop and the test enable of every clock gate. Its
budget is that of every shift input: it may change no earlier than the mean
clock arrival at the instance's registers after an edge (0 ns) and must be
settled 4 ns after it (40% of the 10 ns period), counted from the mean
arrival of ``clk`` and of ``ring_clk`` alike. Inside the block it is a
buffered tree of 742 cells in 12 levels, whose worst setup slack at SS is
+4,674.8 ps and worst hold slack at FF +44.5 ps by the flow's extraction
(``build/patched/final/scan_en.txt``); the sign-off's figures are in the
release record. The shift views time it.

The chip must keep two skews small in shift, because the chains have no
lockup latch and the tester pulses both clocks together:

- between neighbouring instances: the east instance's clock pins may be
  at most 85.7 ps later than the west one's, the joint's hold slack in
  shift at FF above;
- between ``clk`` and ``ring_clk`` of one instance, because the capture
  paths between the two domains are timed on the same edge. By the flow's
  extraction at FF, the ``ring_clk`` pin may be at most 22.9 ps later than
  the ``clk`` pin, and the ``clk`` pin at most 30.0 ps later than the
  ``ring_clk`` pin (``build/patched/final/scan_en.txt``). The block's own
  trees are already in these figures.

Spare cells
-----------

From release 1.3 the block holds 69 islands of spare cells for metal-only
changes (1,440 cells in release 1.8), on a grid of 20.95 x 21.60 um over the
standard-cell area and clear of the macros, the keep-out and the rows of the
port buffers. Every site has an island within 13.37 um, and 30 gates and 4
flops of each clock whose registers stand within 10 um of it lie wholly
within 30 um (``build/patched/final/spares.txt``, which lists every spare
and its place).

=====================  ========  =============================================
cell                   count     note
=====================  ========  =============================================
INVx2, BUFx2           2 each
NAND2x1, NOR2x1        2 each
AOI22x1, OAI22x1       2 each
XOR2x1                 2
AO22x1, INVx1          1 each    a two-input mux, since the kit has none
DFFHQNx1 on ``clk``    2         plain flop, D tied, clock on a tree leaf
DFFHQNx1 on            2         in the 30 islands near the ring
``ring_clk``
TIELOx1, TIEHIx1       1 each    every spare input hangs on the TIELO
=====================  ========  =============================================

Names start with ``spare_`` and the island's number. Every spare is
dont-touch, its outputs are open and its inputs are tied, so it draws only
leakage and, for the flops, the clock. A change takes a spare's inputs off
the tie net and wires it in M1 to M6. The spare flops stand in no chain, so
state that a change puts into them is not reached by scan.

Release 1.8 uses no spare. The 1.4 function is synthesized into a layout
of its own, new on every layer, so all 1,440 spares are free for a later
change. Synthesis builds the revision byte into logic, so a metal-only
change cannot set it again.

Power
-----

The block's supply pins are vertical M7 straps of ``VDD`` and ``VSS``. The
chip's M8 and M9 grid must land on them, and M7 in the block holds nothing
else (signals use M1 to M6).

.. list-table:: M7 supply straps (LEF abstract of release 1.0, check-lef)
   :header-rows: 1
   :widths: 10 18 10 10 10 24

   * - Net
     - First centre (x)
     - Pitch
     - Count
     - Width
     - Extent (y)
   * - ``VSS``
     - 3.080
     - 4.32
     - 31
     - 0.544
     - 1.071 to 204.129
   * - ``VDD``
     - 3.848
     - 4.32
     - 31
     - 0.544
     - 1.071 to 204.129

The straps at x = 3.080, 7.400 and 11.720 (``VSS``) and 3.848 and 8.168
(``VDD``) stop at 193.128 um, below the keep-out. The pattern starts again in
each instance, so across a joint the ``VDD`` strap at 133.448 um is followed
by the next instance's ``VSS`` strap 6.144 um away, where the pairs inside
an instance repeat every 4.32 um.

Each instance draws 52.9 mW at TT on the sign-off's power workload (52.94 mW
by sign-off power in release 1.8, against 52.72 mW in 1.4, 52.71 mW in 1.3
and 52.21 mW in 1.2), so the row of eight draws about 424 mW (release 1.0:
77.3 mW and 619 mW). The 0.50 mW of 1.3 over 1.2 is the clock of the 194
spare flops and the tree that reaches them. The layout of 1.8 draws 0.22 mW
more than the 1.4 change, 0.13 mW more in the clock tree and 0.10 mW more in
buffers and inverters (``scripts/power/breakdown.py`` on the sign-off's
instance table). The workload holds ``pc_out_ready`` high, so the output
wait count adds only the clock of its flops. The block's static drop was
computed with ideal supplies on its 31 M7 pin shapes of each net (sign-off
ir, runs, release 1.8):

=======  ========  ========  ===============================  =================
rail     drop      of 0.7 V  worst at                         share of 2% limit
=======  ========  ========  ===============================  =================
``VDD``  1.52 mV   0.217%    factor store, (132.332, 89.52)   11%
``VSS``  1.45 mV   0.208%    factor store, (132.332, 89.52)   10%
=======  ========  ========  ===============================  =================

The chip's grid above the M7 pins therefore has about 1.78% of its 2% budget
left on ``VDD`` and 1.79% on ``VSS``.

The SRAMs' power is an assumption. The sign-off adds 3 mW for each
``fakeram_256x64`` and 2 mW for each other macro (20 mW over the nine) to
the power that the kit's typical views give them on the workload, and the
drop uses the same figures. On that basis the nine macros take 24.6 mW of
the block's 52.9 mW at TT on the workload, of which 20 mW is that allowance
(sign-off power, runs, release 1.8). The kit's views charge each clock edge
at a macro pin whatever the enable, and the gates stop the edges of the
cycles with no access. The chip should redo this with the power of its own
SRAMs.

1.2 GHz grade
-------------

Release 1.5 adds a grade of the block for a core clock of 833 ps
(1.2 GHz). It is a new layout of the 1.4 sources, with the outline, pins,
pin order and LEF abstract of 1.0 byte for byte, so it stands in any place
of the row and the chip's floorplan, pin map and supply straps are the same.
Release 1.8 lays it out again from the mended 1.4 sources. The function,
status and scan are those of the 1.0625 GHz grade (16 chains of 523 to 853
flops). Its views are in ``build/views/ullapool_1200/`` and those of the
1.0625 GHz grade in ``build/views/ullapool_1062/``, each file named with its
grade. The cell in both is ``ullapool``, so a chip library holds one grade,
and a row holds eight instances of one grade. Only pairs of the same grade
were timed across the joint, so a mixed row is not supported.

Byte 11 of the status reads 0x14 in both grades (interface notes, Status
capture), so the firmware cannot tell them apart by it. The chip knows the
grade from the part that it placed.

The figures below come from the whole sign-off of ``ullapool_1200`` and
the own checks of its layout (runs, release 1.8).

.. list-table:: Insertion delay of the 1.2 GHz grade in ps (``clocks_CORNER.txt``)
   :header-rows: 1
   :widths: 14 10 10 12 12 12 12

   * - Clock
     - Corner
     - Sinks
     - Least
     - Greatest
     - Mean
     - Skew
   * - ``clk``
     - SS
     - 12,936
     - 179.1
     - 208.5
     - 198.5
     - 18.8
   * - ``clk``
     - TT
     - 12,936
     - 138.8
     - 164.3
     - 154.5
     - 17.7
   * - ``clk``
     - FF
     - 12,936
     - 115.8
     - 139.0
     - 129.5
     - 17.4
   * - ``ring_clk``
     - SS
     - 593
     - 193.1
     - 209.4
     - 207.7
     - 8.7
   * - ``ring_clk``
     - TT
     - 593
     - 150.9
     - 165.5
     - 163.4
     - 9.4
   * - ``ring_clk``
     - FF
     - 593
     - 126.0
     - 140.8
     - 138.3
     - 10.9

With the specification's driver on the clock pin the greatest insertion of
``clk`` at SS is 233.1 ps and its skew 18.8 ps, and of ``ring_clk`` 233.6 ps
and 8.7 ps (limits 350 and 80 ps, check-clock-tree). The mean of ``clk`` at
SS is 5 ps later than in the 1.0625 GHz grade, so the chip balances its tree
to the grade's own clock files.

The port budgets follow the period. Each counts from the mean clock arrival
at the registers:

=================================  ============  ==========  ==========
ports                              clock         ``func``    ``shift``
=================================  ============  ==========  ==========
report stream and its repeat       ``clk``       333 ps      4 ns
precoder stream                    ``clk``       333 ps      4 ns
scan ports of chains 0 to 14       ``clk``       333.2 ps    4 ns
configuration ring                 ``ring_clk``  4 ns        4 ns
``scan_in[15]``, ``scan_out[15]``  ``ring_clk``  3.2 ns      4 ns
=================================  ============  ==========  ==========

``rst_n`` is bounded by one core period (833 ps) and ``ring_rst_n`` by one
ring period, as in the other grade. Across the joint of two 1.2 GHz
instances on one clock net the pair keeps +218.1 ps of setup at SS and
+77.6 ps of hold at FF in ``func``, and +9,209.7 ps and +61.9 ps in
``shift`` (check-abutted). In ``shift`` the capture paths between the two
clocks inside an instance hold at FF with 26.5 ps (``clk`` to ``ring_clk``)
and 21.9 ps (``ring_clk`` to ``clk``) (``build/g1200/final/scan_en.txt``),
so the chip keeps the skew between an instance's two clock pins below those
figures.

Each instance draws 59.6 mW at TT on the workload (22.9 mW of it the
specification's allowance for the nine SRAMs, scaled by 1200/1062.5), so the
row of eight draws about 477 mW, against a budget of 69.5 mW an instance
(sign-off power). The static drop with ideal supplies on the M7 pins is
0.25% (1.73 mV, at the factor store) on ``VDD`` and 0.30% (2.12 mV, at a
clock buffer) on ``VSS``, which leaves the chip's grid 1.70% of the 2%
budget (sign-off ir).

Four-lane derivative
--------------------

Release 1.6 adds a derivative of the 1.4 block with four matrix-array lanes,
for a chip whose scheduler needs each subband in about half the time. It
runs at the same core clock of 941 ps and takes 981 cycles a subband
against 1,771, with no solver wait. The function, ports, status, resets
and scan protocol are those of 1.4. The cell is ``ullapool_4lane`` in
every view (netlist, LEF, Liberty, GDS), so a chip library can hold it
beside ``ullapool``. Its views are in ``build/views/ullapool_4lane/``. The
chip abuts eight instances of the derivative west to east. Only pairs of
derivatives were timed across the joint, and its outline differs from the
base block's, so a row does not mix the two.

Firmware tells the derivative apart by byte 8 of the status, which reads 4
(interface notes, Status capture). Byte 11 reads 0x14, as in 1.4.

Release 1.8 lays it out again from the mended sources, and every figure
below comes from the whole sign-off and own checks of that layout (runs,
release 1.8).

Outline, pins and abstract
   The outline is 155.520 x 233.280 um (36,279.7 um2) with the same
   12 x 12 um keep-out at the north-west corner, on every layer. The pins
   follow the base block's rule on the new outline: 95 west pins (report
   input, ring input, scan inputs) in one band below the keep-out on M4
   and M6, from y = 220.28 um down, each east pin at its west partner's
   offset and layer, and 141 south pins on M5 with ``clk`` at 77.676 um.
   The pin table is ``flow/ullapool_4lane/pins.txt``. The LEF abstract has
   the signal pins as routed, ``VDD`` and ``VSS`` as the M7 straps, and M1
   to M6 closed outside the pins. The supply straps are those of the base
   block (M7 at 4.32 um) on the wider die.

.. list-table:: Insertion delay of the derivative in ps (``clocks_CORNER.txt``)
   :header-rows: 1
   :widths: 14 10 10 12 12 12 12

   * - Clock
     - Corner
     - Sinks
     - Least
     - Greatest
     - Mean
     - Skew
   * - ``clk``
     - SS
     - 18,333
     - 209.8
     - 256.9
     - 235.4
     - 34.2
   * - ``clk``
     - TT
     - 18,333
     - 160.7
     - 196.6
     - 181.0
     - 26.7
   * - ``clk``
     - FF
     - 18,333
     - 133.7
     - 164.6
     - 150.8
     - 24.0
   * - ``ring_clk``
     - SS
     - 601
     - 202.2
     - 219.8
     - 217.5
     - 8.2
   * - ``ring_clk``
     - TT
     - 601
     - 161.5
     - 177.1
     - 175.1
     - 7.2
   * - ``ring_clk``
     - FF
     - 601
     - 136.0
     - 154.0
     - 151.0
     - 10.7

With the specification's driver on the clock pin the greatest insertion of
``clk`` at SS is 278.7 ps and its skew 34.2 ps, and of ``ring_clk`` 244.8 ps
and 8.2 ps (limits 350 and 80 ps). The mean of ``clk`` at SS is 41.9 ps
later than in the 1.0625 GHz grade (235.4 against 193.5 ps), so the chip
balances its tree to the derivative's own clock files.

The port budgets are those of the base block (Pins): 376 ps for the report
and precoder streams, 376.4 ps for the scan ports of chains 0 to 14, 4 ns
for the ring and 40% of the period in ``shift``, each counted from the
mean clock arrival at the registers. Across the joint of two derivative
instances on one clock net the pair keeps +355.6 ps of setup at SS and
+78.1 ps of hold at FF in ``func``, and +9,062.1 ps and +82.2 ps in
``shift`` (check-abutted).

In ``shift`` the two clock pins of a derivative instance may stand up to
80 ps apart either way, in place of the 30.0 ps and 22.9 ps of the
1.0625 GHz grade (Scan). Its shift constraints time every path between
``clk`` and ``ring_clk`` registers with 80 ps more uncertainty than the
clocks' own, and those paths hold at FF with 39.8 ps (``clk`` to
``ring_clk``) and 33.3 ps (``ring_clk`` to ``clk``) still to spare
(``build/l4/final/scan_en.txt``). The chip therefore needs to match the two
clock pins no more closely than it balances the instances. Between
neighbouring derivatives the east instance's clock pins may be at most
82.2 ps later than the west one's, the joint's hold slack in ``shift`` at
FF.

Each instance draws 68.0 mW at TT on the workload (20.0 mW of it the
specification's allowance for the nine SRAMs), so the row of eight draws
about 544 mW. A subband costs 62.8 nJ (1.4: 87.9 nJ), since the work takes
0.55 of the time. The static drop with ideal supplies on the M7 pins is
0.23% (1.63 mV, at the factor store) on ``VDD`` and 0.24% (1.66 mV, at a
clock buffer) on ``VSS``, which leaves the chip's grid 1.76% of the 2%
budget.
Chains 0 to 14 hold 1,209 ``clk`` flops each and chain 15 holds
523 ``ring_clk`` flops, so a load takes 1,209 shift cycles
(``build/l4/scan/chains.txt``).

What rests on estimates
-----------------------

- The kit's SRAMs have typical timing views only. The same view serves SS
  and FF, with their cell delays derated by 10% early and late in both modes,
  so every path through an SRAM is an estimate, as are their power and drop.
- The DRC deck ran on 59 of the die's 294 windows and found no violation
  in the rules it judges. The 69,550 markers in 15 rules that the kit's
  stock blocks also break were not judged (sign-off drc, runs, release 1.8).
  The other 235 windows were not checked.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins with no device extracted, and gave no short, no open among 82,640 nets
  and a label on each of the 333 ports (sign-off lvs, runs, release 1.8).
- The SRAMs are black boxes, checked as their LEF pins, and their cells are
  empty in the GDS. The chip merges its own SRAM layouts.
- The final netlist was proved equal to its synthesis with ``scan_en``
  and ``scan_mode`` at 0, and compared with the RTL, where 1,501 of 40,916
  points rest on random cycles (sign-off rtl, runs, release 1.8). The chains
  were checked by our own shift simulation of all 16 chains (check-scan,
  runs, release 1.8).
- Switching activity comes from a simulation without cell delays, so glitch
  power is left out of the 52.9 mW (sign-off power, runs, release 1.8).
- The Liberty views were compared with the extracted flat block at SS, TT
  and FF, each port and clock pair on its own: 652 arcs of ``func`` and 657
  of ``shift`` at each corner, all within 0.5 ps (check-views, runs, release
  1.8). Arcs timed on neither side have a reason each: in both modes the
  hold of the two resets and ``scan_mode``, and in ``func`` ``scan_en``,
  which ``func`` holds at 0.
- The ``scan_en`` figures under Scan and the skew limits between ``clk``
  and ``ring_clk`` are the flow's, on its own extraction. The sign-off
  times ``scan_en`` and the capture paths and passes, but reports only the
  worst path of each corner.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/handoff/``, with ``manifest.txt`` giving each file, the stage and
corner it came from and the commit. None of them is committed.

==================  ==========================================================
view                content
==================  ==========================================================
GDS                 the routed layout merged with the kit's cells, SRAM cells
                    empty
LEF abstract        signal pins as routed, ``VDD`` and ``VSS`` as the M7
                    straps, obstructions over the rest of M1 to M7, the
                    keep-out free on every layer
Liberty SS, TT, FF  timing model of the block in ``func``, one per corner
                    (``ullapool_CORNER.lib``)
Liberty of shift    timing model in ``shift``, one per corner
                    (``ullapool_shift_CORNER.lib``)
netlist             the routed netlist with its scan chains
SPEF                extracted parasitics, one file for every corner
SDC                 the ``func`` and ``shift`` constraints, standing alone
clock reports       insertion delay of ``clk`` and ``ring_clk`` per corner
                    and mode
==================  ==========================================================

The ``func`` views (``ullapool_SS.lib`` to ``ullapool_FF.lib``) keep the
names of releases 1.1 and 1.2, and the chip times its functional mode with
them. The ``shift`` views (``ullapool_shift_SS.lib`` to
``ullapool_shift_FF.lib``, libraries of the same names, cell ``ullapool``)
serve scan shift across the row. They time ``scan_en`` from its pin, with a
setup and a hold arc against ``clk`` and against ``ring_clk``, and
``scan_in`` and ``scan_out`` of every chain. The ``func`` views give
``scan_en`` no arcs, since ``func`` holds it at 0, and neither gives
``scan_mode`` arcs, since it is a constant in each mode. Neither view holds
the capture paths between the two clocks inside the block, so the chip
keeps the skew between its two clock pins within the limits under Scan.

``make views`` also copies each level's hand-off into ``build/views``: the
two grades' under ``ullapool_1062/`` and ``ullapool_1200/``, each file
named with its grade, and the four-lane derivative's under
``ullapool_4lane/``, where every file carries the derivative's cell name
(``ullapool_4lane.gds``, ``ullapool_4lane_SS.lib``,
``ullapool_4lane_shift_SS.lib`` and so on) and its own ``func.sdc`` and
``shift.sdc``, the latter with the 80 ps offset between the two clocks.
