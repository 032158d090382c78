Release 1.7 run
===============

Release 1.7 is test work. The bench of all four levels grows by three
cases and a way to run them, and the RTL, constraints, flow, layouts and
recorded figures stay as released at 9618c1c. The cases saturate every
narrowing of the datapath that a legal input can reach, in every lane at
two and at four lanes, and hold the precoder output in the state in which
the drain mutant of the matrix array acts. The narrowings that no legal
input reaches are derived in the arithmetic notes (Saturation).

Bench
-----

The sign-off takes twelve runs at most, and the twelve runs of release
1.6 fill them, so the new cases run as sections. A host run replays them
after its own case, each from a ring reset and a core reset, and the
bench counts their beats, blocks and captures from their own start. The
``exponents`` run hosts ``saturate_rows`` and ``saturate_factors``, and
the ``ring`` run hosts ``drain``. In the 1.4 bench a run's directed phase
comes after its sections, and each section's capture has its own entries
in ``eco/cases/NAME/clipped.hex``. The derivative's bench patch applies
unchanged. Every existing run and comparison is kept.

The section machinery was seen to fail on bad input. With a wrong beat
and a wrong status byte in a hosted case, the host runs failed with
``solve 1 block 4 beat 6: got ... expected ...`` and ``capture 65 byte 1:
got 00, expected 01 under mask ff``.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Case
     - Content
     - Cycles, 2 lanes
     - Cycles, 4 lanes
   * - ``saturate_rows``
     - One report in all eight layers at weights from 540 to 50,723 with
       no loading, on ports that reach every lane at either size. The
       Gram matrix has rank one but for rounding, so the later pivots
       take the floor and the factors saturate.
     - 4,184
     - 3,411
   * - ``saturate_factors``
     - Layer 0 at full scale, whose pivot of 2^30 - 4,096 has its mantissa
       clamped, and one report in the other seven layers, which saturates
       the channel element, the column value, the factor and the staged
       output.
     - 4,184
     - 3,411
   * - ``drain``
     - Six subbands with ``pc_out_ready`` held for 1,500 cycles from beat
       8 of block 1 and for 2,900 cycles from beat 8 of block 3, then four
       subbands with a hold cut by a core reset, then two more.
     - 23,092
     - 17,243

The two saturation cases were found by ``model/search_saturation.py``
(``make saturation-search``, outside CI, about 10 seconds), which holds
the lane maps (port P goes to lane ``(P / 2) mod LANES``, and the last
lane takes every diagonal of the Gram matrix) and checks its finds
against the tables in ``model/gen_saturation.py``. It was seen to fail on
a changed weight.

Reach
-----

``make clips`` (two lanes, on the 1.4 sources) and ``make l4-clips``
(four lanes) ran every run of each bench with the clip probe of
``scripts/clips`` bound in. Each entry gives saturating cycles over all
runs before and after the saturation cases (the twelve runs with the
``drain`` section, which saturates nothing / the release 1.7 bench), for
the real and then the imaginary part, by lane where the
narrowing sits in the lanes. The last column names the case that reaches
it when run alone (``CLIP_TESTS``), or the derivation in the arithmetic
notes. The diagonal with the loading sits in the last lane alone. The
probe's cross-checks against each lane's clipped output and the pivot
flag found no difference in any run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Narrowing
     - Two lanes, by lane
     - Four lanes, by lane
     - Reached by
   * - coefficient c
     - 0 / 0, 0 / 0
     - 0 / 0, 0 / 0
     - derivation (never acts)
   * - channel element H
     - 5 / 13, 5 / 13
     - 5 / 13, 5 / 13
     - ``saturate_factors``
   * - Gram 40-bit sum
     - 0: 0 / 0, 0 / 0; 1: 0 / 0, 0 / 0
     - 0: 0 / 0, 0 / 0; 1: 0 / 0, 0 / 0; 2: 0 / 0, 0 / 0; 3: 0 / 0, 0 / 0
     - derivation (never acts)
   * - Gram result A (i > j)
     - 0: 0 / 0, 0 / 0; 1: 0 / 0, 0 / 0
     - 0: 0 / 0, 0 / 0; 1: 0 / 0, 0 / 0; 2: 0 / 0, 0 / 0; 3: 0 / 0, 0 / 0
     - derivation (never acts)
   * - Gram diagonal with loading
     - 1: 0 / 0, 0 / 0
     - 3: 0 / 0, 0 / 0
     - derivation (never acts)
   * - LDL^H column value S
     - 0 / 2, 0 / 2
     - 0 / 2, 0 / 2
     - ``saturate_factors``, ``saturate_rows``
   * - LDL^H pivot S_jj
     - 0 / 3
     - 0 / 3
     - ``saturate_factors``, ``saturate_rows``
   * - pivot floor
     - 15 / 26
     - 15 / 26
     - ``saturate_factors``, ``saturate_rows``
   * - reciprocal mantissa m
     - 0 / 1
     - 0 / 1
     - ``saturate_factors``
   * - reciprocal result r
     - 0 / 0
     - 0 / 0
     - derivation (never acts)
   * - factor L
     - 30 / 60, 30 / 54
     - 30 / 60, 30 / 54
     - ``saturate_factors``, ``saturate_rows``
   * - forward sum
     - 0: 0 / 4, 0 / 4; 1: 0 / 9, 0 / 4
     - 0: 0 / 2, 0 / 2; 1: 0 / 1, 0 / 2; 2: 0 / 2, 0 / 2; 3: 0 / 8, 0 / 2
     - ``saturate_factors``, ``saturate_rows``
   * - z
     - 0: 0 / 19, 0 / 20; 1: 1 / 22, 1 / 20
     - 0: 0 / 10, 0 / 10; 1: 1 / 9, 1 / 9; 2: 0 / 9, 0 / 10; 3: 0 / 13, 0 / 11
     - ``saturate_factors``, ``saturate_rows``
   * - scale product
     - 0: 0 / 0, 0 / 0; 1: 0 / 0, 0 / 0
     - 0: 0 / 0, 0 / 0; 1: 0 / 0, 0 / 0; 2: 0 / 0, 0 / 0; 3: 0 / 0, 0 / 0
     - derivation (never acts)
   * - u
     - 0: 6 / 65, 5 / 64; 1: 6 / 70, 6 / 70
     - 0: 4 / 36, 2 / 34; 1: 2 / 29, 1 / 28; 2: 2 / 29, 3 / 30; 3: 4 / 41, 5 / 42
     - ``saturate_factors``, ``saturate_rows``
   * - back sum
     - 0: 0 / 95, 0 / 78; 1: 0 / 102, 0 / 90
     - 0: 0 / 50, 0 / 43; 1: 0 / 37, 0 / 42; 2: 0 / 45, 0 / 35; 3: 0 / 65, 0 / 48
     - ``saturate_factors``, ``saturate_rows``
   * - y
     - 0: 7 / 69, 7 / 61; 1: 7 / 75, 7 / 69
     - 0: 3 / 36, 3 / 33; 1: 1 / 28, 1 / 28; 2: 4 / 33, 4 / 28; 3: 6 / 47, 6 / 41
     - ``saturate_factors``, ``saturate_rows``
   * - staged part
     - 7 / 67, 7 / 67
     - 7 / 67, 7 / 67
     - ``saturate_factors``, ``saturate_rows``
   * - output part
     - 0 / 0, 0 / 0
     - 0 / 0, 0 / 0
     - derivation (never acts)

Every row that the notes mark reachable is now reached in both parts, in
every lane, at both sizes, and every row that they derive as unreachable
reads 0. Before, 33 of 50 rows at two lanes and 57 of 82 at four never
saturated; after, 19 and 31, all of them derived.

Hand mutants
------------

Each new case was run on hand mutants of the clamps that it targets, in
scratch copies of the 1.3 sources (two lanes) and of the derivative's
sources (four lanes), none of them in the repository. For a lane's clamp
the lane took a lane index, and the clamp was removed in one lane and one
part only. Each line gives the first failing comparison that the bench
printed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Clamp removed
     - Place
     - Case
     - First failure
   * - z, y (each lane, each part)
     - ``ullapool_lane.sv`` ``narrow_value``, in the forward or back mode
     - ``saturate_rows``
     - ``solve 1 block 0 beat 34`` (lane 0) and ``beat 22`` (lane 1) at
       either size, ``beat 40`` or ``42`` (lane 2) and ``46`` or ``62``
       (lane 3) at four lanes
   * - u (each lane, each part)
     - ``ullapool_lane.sv`` ``scale_value``, quotient taken unclamped
     - ``saturate_rows``
     - the same beats
   * - forward and back sum (each lane, each part)
     - ``ullapool_lane.sv`` ``saturate40`` bypassed
     - ``saturate_rows``
     - the same beats
   * - channel element, each part
     - ``ullapool_idft.sv`` ``round_element``
     - ``saturate_factors``
     - ``beat 0``
   * - column value, each part
     - ``ullapool_ldl.sv``, the sat32 of the column
     - ``saturate_factors``
     - ``beat 0`` (real), ``beat 2`` (imaginary)
   * - factor, each part
     - ``ullapool_ldl.sv``, the sat16 of L
     - ``saturate_factors``
     - ``beat 0``
   * - pivot floor
     - ``ullapool_ldl.sv``, the pivot taken as it is
     - ``saturate_factors``
     - ``beat 0``
   * - reciprocal mantissa
     - ``ullapool_recip.sv``, the increment no longer held at 16'hFFFF
     - ``saturate_factors``
     - ``beat 0``
   * - staged part, each part
     - ``ullapool_output_stage.sv``, the hold at 16'h7fff
     - ``saturate_factors``
     - ``beat 1`` (real), ``beat 0`` (imaginary)

All 68 mutants (48 in the lanes, 20 outside) fail. A lane index that
matches no lane leaves both sizes passing. Thirty of them pass all twelve
runs of release 1.6: every sum mutant, every z mutant at two lanes and
outside lane 1 at four, the column value in both parts at both sizes, the
mantissa at both sizes, and the channel element at two lanes.

The drain mutant
----------------

The sign-off draws a control mutant at line 702 of the matrix array in
the 1.4 and four-lane sources (701 in ``rtl/``)::

    if (results_full && (result_pass != 3'd0 || st_subband_ready)) begin

With ``st_subband_ready`` taken as 1, a subband's first pass may start its
drain while the staging side is full. We simulated the mutant at two and
four lanes, with the drain probe, in every state in which it acts:

- It acts only when a first pass is done and both staging SRAMs are full,
  that is with block N held on the port, N + 1 staged and N + 2 waiting.
  The other way for ``st_subband_ready`` to be low, the last rows of the
  previous subband still in the row pipeline, ends about 40 cycles after
  that subband, over 500 cycles before the next first pass can end.
- In that wait the mutant raises ``st_row_valid`` early, but the output
  stage takes a row only with ``st_row_ready``, which is registered from
  the same terms as ``st_subband_ready`` and more. No row is written
  early. Both designs made the same 1,280 staging writes in the same
  order with the same data, and no write met a read of the same SRAM.
- When ``pc_out_ready`` rises and the SRAM frees, the mutant takes the
  first row one cycle earlier, so every later port event moves one cycle
  earlier (at four lanes up to one ring cycle, 9 core cycles, once ring
  commands line up with it). When a core reset ends the wait, both
  designs continue alike.
- ``== 0`` in place of ``!= 0`` gives the same cycles. An AND in place of
  the OR hangs every run, and the sign-off would catch it.

No beat is lost, repeated, reordered or wrong. The interface notes fix no
delay from a freed SRAM or a raised ``pc_out_ready`` to the next beat, so
the mutant is equivalent at the ports as far as the specification goes,
as the unpacker gate is. The notes now say so (Precoder stream). The
mutant stays a survivor of the sign-off, which counts a change at any
output in any cycle, and we added no cycle-exact check. The case
``drain`` reaches the state at both sizes (a wait of 93 and 1,493
cycles at four lanes, 405 at two) and compares every beat, the output
wait count (4,398 at the first capture) and the solver wait count. It
failed, as a check of the case, on a scratch design whose output stage
also ignored a full staging SRAM: ``solve 1 block 3 beat 11: got ...``
at two lanes, and the output stage's staging assertion at four.

Coverage and mutants
--------------------

The figures before are the sign-off's ``coverage`` and ``mutants`` checks
run alone on a clean build of 9618c1c, and those after come from the
release build below. The draw of mutants is the same, since no RTL
changed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Lines, before / after
     - Branches, before / after
     - All mutants, before / after
     - Control mutants, before / after
   * - ``ullapool`` (1.3)
     - 2,305 / 2,306 of 2,318 (99.48%)
     - 1,247 / 1,248 of 1,258 (99.21%)
     - 29 / 29 of 30
     - 20 / 20 of 20
   * - ``ullapool_metal`` (1.4)
     - 2,325 / 2,326 of 2,338 (99.49%)
     - 1,254 / 1,255 of 1,265 (99.21%)
     - 29 / 29 of 30
     - 20 / 20 of 20
   * - ``ullapool_1200`` (1.5)
     - 2,325 / 2,326 of 2,338 (99.49%)
     - 1,254 / 1,255 of 1,265 (99.21%)
     - 29 / 29 of 30
     - 20 / 20 of 20
   * - ``ullapool_4lane`` (1.6)
     - 2,316 / 2,317 of 2,329 (99.48%)
     - 1,246 / 1,247 of 1,256 (99.28%)
     - 29 / 29 of 30
     - 19 / 19 of 20

The line and branch newly covered at every level are the column value's
clamp at its negative bound (LDL^H unit, line 294). The column value's
positive bound (line 293) and the factor's branch for a quotient of
exactly 32767 (line 211) are still not taken (review row V-7). The other
uncovered points are those of release 1.6. The survivors are unchanged:
the unpacker's write gate with an inverted clock at every level, and at
four lanes the drain mutant (``'result_pass != 3'd0 || st_subband_ready'
stuck at 1``), which the mutant draw at two lanes does not take.

Sign-off
--------

``make signoff`` ran from a clean clone of 395bae2 with the default of
eight threads and an empty build folder, and ended with exit status 0
after 143 minutes::

    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ullapool_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ullapool_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ullapool_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``checks passed`` followed each level. The bench, gate-level and mutant
checks took longer with the sections (``ullapool``: bench 68 s, gatesim
1,031 s, mutants 1,153 s; ``ullapool_4lane``: 397 s, 2,132 s and
2,698 s), and the RTL runs of one bench take about 3 seconds at either
size. Every ``record`` check passed (19 of 19 items, 20 of 20 for the
derivative), so no recorded figure moved and ``--record`` was not run.

A clean build of 9618c1c (``make views``, 24 minutes) gave the layouts to
compare with. The synthesized netlist, placed DEF, final DEF, database,
netlist, SPEF and LEF of all four levels are byte for byte the same, as
are every Liberty view, clock table and hand-off SDC but one. The GDS
files differ only in the dates of their library and structure records
(``BGNLIB``, ``BGNSTR``), and the manifests in those hashes and in the
commit. The grade's hand-off ``func.sdc`` lacks the two header comment
lines that its source lost in this release.

``--release`` then ran on ``ullapool`` in a sign-off of its own on the same
build, at eight jobs, and passed in 20 minutes::

    SIGNOFF PASS ullapool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run on ``ullapool_4lane`` followed, at four jobs for its memory,
and passed in 47 minutes::

    SIGNOFF PASS ullapool_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The commits after 395bae2 change the clip table and its expected reach,
CI and the documents, none of which the build or the bench reads.

Files of the build are under ``build/`` of the release clone and are not
committed.

The scan_en tree of the derivative
----------------------------------

``scripts/ullapool_4lane/enable_tree.py`` reads the tree from the stage
DEFs of the derivative's build and names its cells by the prefix that
each repair gave them:

- After the scan stage, which takes out the chain that placement left and
  runs design repair over all 18,681 SE pins, the tree has 533 cells in
  17 levels, all slew repair buffers (``load_slew``). Slew repair built a
  chain of BUFx5 and BUFx6f stages across the die, not a balanced tree.
- The clock tree stage's hold repair put five hold buffers in series at
  the root (``hold``, 22 cells in all), and setup repair one rebuffer
  level (``rebuffer``, 18 cells): 571 cells in 23 levels.
- The final stages added one more hold buffer at the port: 572 cells in
  24 levels.

The 1.3 tree has 10 levels: 602 rebuffer and 235 slew repair cells, with
no hold buffer. So 17 of the derivative's levels come from slew repair and
6 from hold repair, one from setup repair. A later layout would build the
scan_en tree by plan after stitching (a fanout-bounded tree clustered by
location, with its cells kept from repair), and give the port's shift hold
its margin in the constraints' input delay, so that hold repair does not
stack buffers at the root. Nothing was changed in this release.

Not run
-------

- The solves for the column value's positive bound and for a factor
  quotient of exactly 32767 were found by a model search after the
  release build had started, and are not yet cases (review row V-7).
- The hand mutants were run on the 1.3 sources for two lanes and on the
  derivative's sources for four, not on the 1.4 or grade sources, whose
  datapath is the same.
- The drain mutant's analysis rests on simulation of the states listed
  above, not on a proof. The sign-off's equivalence analysis left it a
  survivor.
- The derivative's source stamp (review row V-6) was not changed, since
  the flow's make files are frozen in this release.
