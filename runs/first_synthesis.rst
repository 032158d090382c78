First synthesis at three lanes
==============================

The first synthesis of the whole design at ``LANES`` = 3 gave 84,384 cells
(15,939 registers, 15,854 um2), against the estimate of about 50,000 placed
cells. The matrix array alone was about 69,500 cells when synthesized by
itself: each lane about 15,600, most of it the row store of two interleaved
rows, and the LDL^H sequencer about 18,300.

The outline derived from it at 52% was 145.152 x 218.160 um. Placement at SS
with ideal clocks (no on-chip variation yet in the SDC) gave::

   wns max -8.4
   tns max -73.6
   register to register in clk  +9.7

Every failing path started at ``rst_n``. Synthesis had folded the
``scan_mode`` bypass of the reset synchronizer into the logic that it resets,
so case analysis no longer blocked the raw reset, and the 941 ps bound on the
asynchronous reset timed paths into data pins. The static drop at placement,
with default activity, was 2.07% on VDD and 1.85% on VSS.

Decisions:

- ``LANES`` = 2. The throughput goal allows 2,100 cycles a subband at two
  lanes, and the matrix array takes 1,771, so two lanes meet it with margin
  and come nearest the planned size.
- The bypass selects are kit cells (AO22 and an inverter) in the reset
  synchronizer wrapper, kept whole by synthesis.
