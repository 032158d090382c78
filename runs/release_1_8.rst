Release 1.8 run
===============

Release 1.8 mends five faults at the ports of the sources of every level
and lays out each level again: ``ullapool`` (the 1.3 sources),
``ullapool_metal`` (the 1.4 sources at 941 ps), ``ullapool_1200`` and
``ullapool_4lane``. Review rows F-1 to F-5 give each fault, its mend and
its test.

Tests before and after
----------------------

Each new test was run on the sources of release 1.7 (``rtl/`` and
``eco/rtl.patch`` of 5db0efa) with the bench of 1.8, and on the sources of
1.8. On 1.8 every run passes at every level and at three lanes. On 1.7
they fail as follows (the sign-off's bench of ``ullapool`` unless named):

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Row
     - Test
     - Failure on the sources of 1.7
   * - F-1
     - ``ring``, section ``carrier_change``
     - ``watchdog: 466106 ns passed at command 437 of 441 (op 06), 24 of
       25 blocks received`` and ``64 expected precoder beats never
       arrived``. Every beat that arrived matched the model; the missing
       block is the third solve's.
   * - F-2
     - ``core_reset``, a command offered as ``rst_n`` falls
     - ``core reset, edge 0 after release: rpt_in_ready 0 rpt_out_valid 0
       pc_out_valid 0, expected 0 1 0 with 1 beats in the repeat slice``
       (cycle 27925); the case's own reset at cycle 970, and ``mid_reset``
       at cycle 1160, fail the same way.
   * - F-3
     - ``core_reset``, two commands held in the slice
     - ``... expected 0 1 0 with 2 beats in the repeat slice`` and
       ``rpt_out changed while refused`` (cycle 28284).
   * - F-4
     - ``core_reset``, a capture inside a reset; ``invalid`` on
       ``ullapool_metal``
     - ``bench capture: expired with the core in reset, byte 8 02 and bytes
       1, 3-7, 9-10 0000000000000000, expected 0`` (cycle 28967); ``capture
       3: expired with the core in reset, byte 8 02 ...`` (cycle 19131).
   * - F-5
     - ``make three-lanes``, case ``last_pass``
     - ``capture 0: byte 11 14 and clipped bit 1, expected 14 and 0 under
       mask ff01``, and the same for captures 1 and 2; ``pivot`` and
       ``ring`` fail at three lanes too.

The case ``last_pass`` takes seed 3604 of its generator because every one
of its three solves sets the flag on the 1.7 sources; about half of the
draws leave the idle lanes' stale words in range, so the fault depends on
the data. The bench's check of byte 8 in an answered bench capture
compares with the answered case captures of the run, so a fault that
changes every answered capture alike passes it (a hand mutant that returns
0 in every byte 8 failed only the case comparisons).

The bench of 1.7 run on the sources of 1.8 fails ``core_reset`` and
``mid_reset`` (``rpt_out beat ... with no beat offered``), since it
expected the slice to be cleared by a core reset.

Layout
------

The first layouts of the mended sources showed three faults of the
flow, each mended before the release run:

- The slice was first cleared through a second reset synchronizer of
  ``ring_rst_n`` in the core clock. Bounded by one core period, that path
  also carried the port's input delay of 3,200 ps against the ring clock,
  so synthesis saw it miss by about 2.1 ns (FLOW-040, FLOW-046 on
  ``u_stream_reset.second_stage``) and relaxed the whole core clock
  (FLOW-042). With the bound at the arrival plus one core period, the
  timing views then differed from the flat block (``check-views``:
  ``largest difference 183.0 ps at ring_rst_n clk setup`` with a bound
  ``-to [get_clocks clk]``, which a view cannot hold, and ``190.8 ps`` with
  one bound by the port alone, since the check leaves the latency-free
  reset bounds out and the ring-to-core bound then times a ring-clock input
  at a core register). A port that reaches registers of two clocks cannot
  be stated by one view. The slice now takes the ring domain's own reset
  through a two-flop synchronizer of its level (``u_sync_ring_reset``), so
  ``ring_rst_n`` reaches only its own synchronizer again, and its
  constraints are those of release 1.7.
- The metal-only change of 1.4 could not be laid on the rebuilt 1.3
  layout. Its plan found no single copy of the core group's taps (the
  core reset and the snapshot select had 16 to 23 and 2 to 3 copies) and
  divided by zero. Anchored on every copy, the plan passed its check
  (``every changed D pin equals its expression on 1024 vectors``), but on
  the next 1.3 layout the router left three violations between two
  changed nets (end-of-line spacing on M2 at 68.2, 113.0 um) after three
  calls. The 1.4 sources now get the whole 1.3 flow, as the grade does at
  833 ps, and the metal-only rules left the build.
- In the four-lane layout timing-driven global placement dropped the port
  buffer of one input (``ring_in_data[3]``, then ``ring_in_data[1]`` on the
  next netlist), and the sign-off's electrical check failed: ``1 ports
  meet logic with no buffer or pad between: ring_in_data[3]``. A probe of
  the place stage showed the buffer ``input4`` present after
  ``buffer_ports`` and gone after ``global_placement``. The place stage
  now buffers the inputs again after global placement; a second
  ``buffer_ports`` on the outputs would buffer all 213 twice, so it takes
  the inputs alone.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of
884ff3e on an empty build folder and ended with exit status 0 after
139 minutes. It built and signed off each level in turn, renewing
its rows of ``runs/signoff.csv``, and ran the project's own checks after
each (``checks passed`` each time)::

    SIGNOFF PASS ullapool: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ullapool_metal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ullapool_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ullapool_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a run that writes the file. The
configuration of ``ullapool_metal`` no longer has a ``[frozen]`` table,
since its layout is no longer a metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (sign-off)
     - ``ullapool``
     - ``ullapool_metal``
     - ``ullapool_1200``
     - ``ullapool_4lane``
   * - setup slack at SS
     - +28.3 ps (1.7: +34.0)
     - +33.2 ps (+34.0)
     - +32.8 ps (+26.9)
     - +29.6 ps (+31.6)
   * - hold slack at FF
     - +9.9 ps (+9.0)
     - +10.2 ps (+9.0)
     - +6.0 ps (+8.2)
     - +8.9 ps (+9.4)
   * - power on the workload, TT
     - 52.91 mW (52.71)
     - 52.94 mW (52.72)
     - 59.62 mW (60.03)
     - 68.0 mW (67.72); 62.77 nJ a subband
   * - synthesized cells
     - 70,827
     - 70,328
     - 71,212
     - 100,531
   * - cells, buffers and ties aside (size)
     - 70,690
     - 70,231
     - 71,083
     - 100,410
   * - static drop, VDD / VSS
     - 0.22% / 0.21%
     - 0.22% / 0.21%
     - 0.25% / 0.30%
     - 0.23% / 0.24%
   * - coverage, lines / branches
     - 99.6% / 99.3%
     - 99.6% / 99.3%
     - 99.6% / 99.3%
     - 99.6% / 99.4%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The mutant draw left one survivor besides the unpacker's write gate with an
inverted clock (equivalent at the ports, as before): the set-valid bit
stored with entry 3 of the unpacker's beat buffer stuck at 0. No run put a
stray beat into entry 3 and read the framing flag before another beat
could set it. The case ``stray_entries`` (a section of ``invalid``) puts
one stray beat into each of the four entries and reads each back by a
capture. With that bit stuck at 0 in a copy of the sources, ``invalid``
fails (``capture 66 byte 1: got 00, expected 01 under mask ff``), and
without the case the same copy passes all twelve runs. The case came after
the release build had started, so the mutant figures above are those of
884ff3e; the function checks at the landed commit are below.

CI ran the sign-off's lock, design, bench, coverage and mutant checks on
``ullapool``, ``ullapool_metal`` and ``ullapool_4lane`` at commit 450ea80,
and a run of its own did the same on ``ullapool_1200`` at 3fa3a48, which
differs from 450ea80 in documents alone. Each level caught 29 of 30 mutants
and 20 of 20 control mutants. The one survivor at each level is the write
gate of entry 3 with an inverted clock, which is equivalent at the ports.
Line and branch coverage were 99.61% and 99.29% on ``ullapool``, 99.62%
and 99.29% on ``ullapool_metal`` and ``ullapool_1200``, and 99.61% and
99.37% on ``ullapool_4lane``. CI passed all 24 of its steps in 24 minutes.

The derivative was laid out again in a clean clone of commit 28aba05,
whose sources, constraints and flow are those of 884ff3e (``make
l4-layout THREADS=8``). Its whole sign-off (``make l4-signoff``, four jobs,
100 minutes beside the CI run) gave **SIGNOFF PASS** on ``ullapool_4lane``
with 30 checks passed and ``frozen``, ``antenna``, ``rebuilt`` and
``levels`` not applicable, and ``make l4-checks`` passed. Its setup and hold
slacks, power, energy, cell counts, areas, wire length and endpoint counts
equal the rows that the release run recorded in ``runs/signoff.csv``. The
README's four-lane column and the integration notes' derivative section
take their figures from this build: clock insertion with the
specification's driver 278.7 ps (``clk``) and 244.8 ps (``ring_clk``) at
SS, skews 34.2 and 8.2 ps, the joint +355.6 / +78.1 ps in ``func`` and
+9,062.1 / +82.2 ps in ``shift``, static drop 0.23% / 0.24%, 1,890 spare
cells (farthest site 16.2 um), 4,122 hold buffers, and 2,039 of 56,972
compare points of ``rtl`` on random cycles.

The picture of the 1.0625 GHz grade's routed layout is
``runs/layout_1_8.png`` (``make metal-picture``). Files of the build are
under ``build/`` of the release clone and are not committed.

Not run
-------

- ``--release`` was not run on any level, for time.
- The 1.3 layout is no longer the one released at b994dde, and the 1.4
  function no longer shares its base layers, so an instance of 1.8 is a
  new mask set at every level. Byte 11 still reads 0x14 (interface notes,
  Status capture), so the firmware cannot tell a 1.8 instance by its
  status.
- The solves for the column value's positive bound and for a factor
  quotient of exactly 32767 (review row V-7) are still not cases.
- The drain mutant of the matrix array (review row V-5) is not in the
  1.8 draw of the derivative, which caught 20 of 20 control mutants, and it
  was not planted by hand again.
- The bench's check of byte 8 in a capture that may either expire or be
  answered is reached by no run, and its check of an answered bench
  capture compares with the run's own answered captures.
