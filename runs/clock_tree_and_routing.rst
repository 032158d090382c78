Clock tree and routing
======================

These runs took the two-lane design from detailed placement to GDS. Figures
are at SS with 5% on-chip variation in mode ``func`` unless stated.

Scan enable
-----------

Once ``scan_en`` left case analysis at the stitch, setup read -807.7 ps: the
placement had grown ``scan_en`` into a chain of 13 small buffers and inverter
pairs (about 1.2 ns) while it was held at 0. The stitch now removes that chain
and builds a tree over the 13,283 SE pins. Setup from ``scan_en`` is left to
mode ``shift``, which gives it the whole 10 ns. After that the stitch read
-30.5 ps in the lanes' multipliers, which the repair after the tree cleared.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net while the tree is built and
hung on the register tree after it. Joined to the nearest register leaf, the
coefficient-store pins landed 27 to 31 um from the leaf driver and arrived at
285 ps against 207 ps for the earliest flop, 78 ps of skew. A BUFx4 of its
own beside each pin still gave 80.9 ps, because of 40 um of wire from the
parent net. A BUFx12f beside each pin brought every SRAM pin inside the
register spread.

Global route
------------

The first global route left 9 gcell edges one track over, all on M6 above the
channel buffers, where M6 is the only horizontal signal layer over a macro.
M6 has no cell pins, so it now keeps 10% of its tracks rather than 25%. The
route then ended with no overflow; the tightest spot, over channel buffer 2,
reads 121% of what detailed routing fills, on 2.1% of the die.

Ring chain hold
---------------

A partial sign-off (slack, electrical and clocks) on the first routed layout
failed one endpoint::

   FAIL slack  shift hold -4.4 / -7.6 / -11.3 ps (SS/TT/FF)
               scan_in[15] to u_ring.segment[137]/SI
   FAIL electrical  port_buffers: scan_in[15]

Repair had removed the port buffer of the ring-clock chain. In ``func`` the
path from a port timed on ``clk`` into a ``ring_clk`` flop is a bounded
crossing with no hold check, and the flow times only ``func``, so nothing held
that path. The stitch now keeps the scan port buffers, and after the tree the
flow holds each scan input against the clock of its own chain. The partial
sign-off on the next layout passed slack (42 of 42) and electrical (13 of
13).

Before and after
----------------

======================  ===============  ===============
figure                  first routed     final
======================  ===============  ===============
setup, SS               +32.0 ps         +29.7 ps
hold, FF                +10.3 ps         +10.3 ps
shift hold, FF          -11.3 ps         +9.8 ps
overflow                0                0
router violations       0                0
hold buffers            about 1,400      1,403
cells                   76,025           76,110
======================  ===============  ===============

The flow's figures above come from its own extraction; the partial sign-off
read +34.3 ps setup at SS and +9.8 ps hold at FF on the final layout. The
clock tree is the builder's balanced tree below an unbranched root to a
BUFx24 near the middle of the die, not a literal H-tree: insertion of ``clk``
is 199 to 236 ps at SS over every sink, SRAM pins included, and 123 to 146 ps
at FF. The ECO stage ran and found nothing to repair.

.. image:: final_layout.png
