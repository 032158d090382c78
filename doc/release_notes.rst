Release notes
=============

Every release of ``ullapool`` has the outline (136.512 x 205.200 um), pins,
pin order and LEF abstract of release 1.0, so an instance of any release can
stand in any place of the row. The four-lane derivative of release 1.6 is a
cell of its own, ``ullapool_4lane``, in an outline of its own. The
integration notes give the figures of the latest release of each grade and
of the derivative, and the run records those of each release.

Release 1.8
-----------

Release 1.8 mends five faults at the ports in the sources of every level
and lays out each level again from them: ``ullapool`` (the 1.3 function),
``ullapool_metal`` (the 1.4 function, now a layout of its own by the 1.3
flow instead of a metal-only change of the 1.3 layout), the 1.2 GHz grade
and ``ullapool_4lane``. The
outlines, pins, pin order and LEF abstracts are unchanged.

Function
   - A message is matched against the carrier and set-valid of the shadow
     set in the cycle after the port takes its first beat, so a ring load
     no longer drops a solve or report that waits in the unpacker (review
     row F-1).
   - A core reset alone keeps the beats of the repeat slice and sends them
     east, the beat taken at the reset's first edge included. The slice is
     cleared only while both resets are low, so at power-on both must be
     low together for four ``clk`` edges (F-2, F-3).
   - A capture that expires or meets the core in reset reads 0 in byte 8
     (F-4).
   - At three lanes the clipped flag no longer counts the idle lanes of the
     last substitution pass (F-5). At two and four lanes nothing changes.

   Byte 11 still reads 0x14, so the firmware cannot tell a 1.8 instance
   from one of 1.4 to 1.6 by its status.

Verification
   The case ``carrier_change`` runs as a section of ``ring``, the
   ``core_reset`` run holds the reset steps of F-2 to F-4, and the bench
   expects every beat that the port takes east through a core reset.
   ``make three-lanes`` runs the 1.4 bench at ``LANES`` = 3 with the case
   ``last_pass``. The interface notes state the port rules that a verifier
   needs, among them the moment of the carrier match.

Release 1.7
-----------

Release 1.7 is a verification release. The RTL, constraints, flow and
layouts of ``ullapool`` (both grades) and ``ullapool_4lane`` are those of
release 1.6, and every GDS, LEF, netlist, SPEF and Liberty view is
unchanged.

Function
   Unchanged. The interface notes now state that the delay from the end of
   a ``pc_out_ready`` stall to the next beat is not fixed (Precoder
   stream).

Verification
   Three cases run as sections of existing runs on all four levels:
   ``saturate_rows`` and ``saturate_factors`` saturate every narrowing that
   a legal input reaches, in both parts and in every lane at two and four
   lanes, and ``drain`` holds the output while a first pass waits for a
   staging SRAM. The arithmetic notes list every narrowing with its bound
   and derive the seven that never act. The clip probe covers every
   narrowing at both sizes, and CI checks its reach. Coverage and mutants
   are given by level in the release 1.7 run record. Review rows V-1 to
   V-7.

Release 1.6
-----------

Release 1.6 is a four-lane derivative of the 1.4 block, ``ullapool_4lane``,
for a chip whose scheduler needs each subband in about half the time. The
two grades of ``ullapool`` stay releases 1.4 and 1.5.

Function
   That of 1.4 at ``LANES`` = 4: 981 cycles a subband (1.4: 1,771) with no
   solver wait. Status byte 8 reads 4, byte 11 0x14 (interface notes,
   Status capture).

Timing
   The clocks, budgets and constraints of 1.4 in ``func``. In ``shift`` the
   two clock pins of an instance may be 80 ps apart either way (base
   block: 19.0 ps and 33.3 ps). Setup +31.6 ps at SS, hold +9.4 ps at FF,
   clock insertion 269.4 ps and skew 25.7 ps at SS.

Layout
   A new outline of 155.520 x 233.280 um derived from the first synthesis
   at 52%, pins by the base block's rule on it, and a floorplan from the
   data flow. 100,351 synthesized and 113,067 placed cells, 9.17% SLVT,
   1,888 spares, 4,058 hold buffers. Power 67.72 mW on the workload,
   62.5 nJ a subband (1.4: 87.9 nJ), static drop 0.23%.

Verification
   The 1.4 bench with a patch of the derivative's own (the top's name, and
   the lanes field expected as 4), coverage and mutants on the derivative,
   the sign-off of level ``ullapool_4lane`` with the R-10 fault planted in
   its sources, and review rows L-1 to L-9.

Release 1.5
-----------

Release 1.5 is a 1.2 GHz grade of the 1.4 block for a core clock of 833 ps,
a new layout of the same sources in the same footprint. The 1.0625 GHz
grade stays release 1.4.

Function
   That of 1.4, status byte 11 included (0x14). In this grade synthesis
   builds the revision into logic, so it cannot be changed in metal, and
   the status does not tell the grades apart (interface notes, Status
   capture).

Timing
   Budgets of 333 ps on the report and precoder streams, and the core
   clock's uncertainty, resets and crossings bounded at 833 ps. Setup
   +26.9 ps at SS, hold +8.2 ps at FF, clock insertion 236.5 ps and skew
   33.7 ps at SS. The integration notes give the grade's clock table and
   port budgets (1.2 GHz grade).

Layout
   Synthesized at 833 ps at high effort, then the 1.3 flow with its spare
   islands: 69,414 synthesized and 77,627 placed cells, 12.54% SLVT, 1,434
   spares. Power 60.03 mW on the workload (22.90 mW of it the scaled SRAM
   allowance), static drop 0.26%. The views are named by grade
   (``ullapool_1200``), and the cell is ``ullapool`` as in the other grade.

Verification
   The bench, coverage and mutants of 1.4 on the same sources, the sign-off
   of level ``ullapool_1200`` with the R-10 fault planted, and review rows
   S-1 to S-11.

Release 1.4
-----------

Release 1.4 changes the routed 1.3 layout in its metal layers alone, on the
1.3 spare cells, so that the 1.3 base layers and the masks above M6 are
reused. No cell is added, removed, moved or resized.

Function
   Status byte 1 bit 5 is the clipped flag: set when a z, u or y value of
   the substitution saturates at its 24-bit narrowing in any row of a
   solve, sticky, cleared at the capture's snapshot edge and by a core
   reset, and left by a ring reset alone. Status byte 11 reads the layout
   revision, 0x14 (0 up to 1.3). The interface notes give both (Status
   capture). The RTL, model and bench changes are patches in ``eco/`` on
   the 1.3 sources, which stay as they are.

Layout
   46 spare gates and 4 spare ``clk`` flops in 10 islands carry the change,
   and 96 nets are routed again on M2 to M6, with every other net's wiring
   kept. The masks of V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 change; the
   base layers, M1 V6 to V8 and M7 to M9 are those of 1.3. The used flops stand
   outside the scan chains.

Verification
   The bench checks bit 5 and byte 11 on every capture against the model,
   runs directed phases for the flag in three runs, and catches a lost reset
   of the IDFT's group pointer (review row R-10). Review rows M-1 to M-13
   cover the change.

Release 1.3
-----------

Release 1.3 is a full-layer respin: the whole flow ran again, from
synthesis to GDS, on RTL that holds the output wait count of release 1.2.

Function
   Unchanged from 1.2. Status bytes 9-10 hold the output wait count
   (interface notes, Status capture), now from ``rtl/`` itself. The RTL
   change names release 1.2 as its reason.

Spare cells
   69 islands on a grid of 20.95 x 21.60 um hold 1,436 spare cells for
   metal-only changes: in each, two each of INVx2, BUFx2, NAND2x1, NOR2x1,
   AOI22x1, OAI22x1 and XOR2x1, an AO22x1 with an INVx1 as a two-input mux,
   a TIELO and a TIEHI, two plain flops on ``clk``, and two more on
   ``ring_clk`` in the 28 islands near the ring. Every standard-cell site
   has an island within 13.7 um, and 30 gates and 4 flops of each local clock
   within 30 um. Names start with ``spare_``, inputs are tied, outputs open,
   and every spare is dont-touch. The spare flops stand in no scan chain.

Scan enable timed
   ``scan_en`` is timed in ``shift`` from its pin, at the 40% budget of the
   10 ns period against both clocks, to every scan flop and every clock
   gate's test enable. The integration notes give the budget in place of
   the former rule of one shift period of settling. ``scan_mode`` stays a
   constant in both modes.

Scan-shift views
   The hand-off adds Liberty views of ``shift`` at SS, TT and FF
   (``ullapool_shift_CORNER.lib``) beside those of ``func``, whose names
   are unchanged, and clock figures for each.

Layout
   New placement, scan chains (16 chains of 523 to 852 flops, 6,816
   shift cycles through the row against 7,048 in 1.2), clock tree and
   routing. The outline, pins and abstract are those of 1.0.

Verification
   The bench adds a phase to ``mid_reset`` that steps a one-cycle core
   reset across the end of a fill and repeats a recorded block after each
   step. It catches the IDFT's twiddle valid stuck at 1 in all 24 steps.
   The ECO configuration ``ullapool_eco`` of release 1.2 is retired, and
   ``eco/`` holds no patch.

Release 1.2
-----------

Adds the output wait count to status bytes 9-10, as a functional ECO on
the routed 1.1 database (126 cells added, none moved). Signed off at
commit ba44969.

Release 1.1
-----------

Cuts the power on the workload from 77.3 mW to 52.2 mW with clock gates on
the SRAMs, with the function, outline and pins of 1.0. Signed off at commit
9545ed6.

Release 1.0
-----------

The first release, signed off at commit c53a042.
