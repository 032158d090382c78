Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan alone. Each
row below is a case that failed on the plan as it stood, the fix that the
plan and the specification took, and the test or run that covers it. Bench
runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The east neighbour drops ``rpt_out_ready`` for one cycle. With a
       registered ready the slice moves on while the beat was refused, and the
       receiver sees b4, b6, b6, b7. ``pc_out_ready`` alike.
     - high
     - ``rpt_out_ready`` and ``pc_out_ready`` drive the load enables on the
       same cycle. Every output stays a flop output.
     - ``ready_sweep``: one-cycle drops at every beat position of a message
       and of a subband, beat for beat against the model, and the bench's
       repeat-stream check in every run.
   * - DR-2
     - A report for slot 3 arrives during subband 11 of a solve on slots 0
       to 7, and the IDFT reads half old and half new words. A ring load in
       mid-solve changes the weights part of the way through a subband.
     - high
     - Slots of queued and running solves are locked, and such a report is
       dropped with the locked flag. The active set is copied from the shadow
       set at the first subband of a solve.
     - ``locked``: a report for a locked slot, and a ring load in mid-solve,
       against the model.
   * - DR-3
     - Rows are cut to 16 bits as they are written, but the subband maximum
       is known only after row 31, so small rows keep few bits.
     - medium
     - Each row is narrowed with its own exponent, and the streamer aligns
       the rows to the least exponent with round half to even.
     - ``exponents``: small and widely spread row magnitudes, bit-exact.
   * - DR-4
     - A core reset of instance 3 loses the beats in its slice, and the
       instances east of it merge two messages. In the first cycle of reset
       a synchronously reset ``rpt_in_ready`` still reads 1.
     - high
     - Messages carry a beat count and a first-beat flag, and a cut message
       is discarded and flagged. ``rpt_in_ready`` and ``pc_out_valid`` are
       low from the first edge of reset and release one cycle after the
       rest. Since release 1.8 the repeat slice keeps its beats through a
       core reset alone and sends them east, the beat taken at the first
       edge included (row F-2).
     - ``core_reset``: a reset alone in mid-traffic, a beat offered at the
       first edge of reset and in the first cycle after it, and every beat
       taken expected east; ``invalid``: a cut message as an east neighbour
       of a reset instance sees it.
   * - DR-5
     - Only one instance's ``rst_n`` pulses. Its configuration is lost and
       reaches the core again only on the next ring load.
     - high
     - Hold, shadow and active sets. Set-valid clears on a core reset, no
       carrier matches until it is set, and the ring resends its set while it
       sees set-valid low. A ring reset alone raises no request.
     - ``core_reset`` (reports and a solve after a core reset alone);
       ``ring_reset`` (ring reset alone during a solve).
   * - DR-6
     - A solve names slot 20, never written, and X reaches ``pc_out_data``. A
       report cut two beats short has already overwritten its slot. A count
       of 0 counts down through 64 subbands.
     - high
     - A valid bit for each slot, cleared at the header and set after a clean
       last beat. A solve with an invalid or repeated slot, or a count
       outside 1 to 38, is dropped with a flag.
     - ``invalid``: each case, with the flags read back by a status capture.
   * - DR-7
     - Zero loading and a zero layer weight make a pivot exactly 0, and the
       reciprocal has no defined value.
     - medium
     - Every pivot is raised to one LSB before its reciprocal, with the pivot
       flag, in the specification, the model and the RTL.
     - ``pivot``: zero weight with zero loading, a duplicated layer and a
       negative pivot, bit-exact.
   * - DR-8
     - Flops behind a closed clock gate never see the synchronous reset, and
       ``pc_out_valid`` is X after reset.
     - medium
     - The clock-gate wrapper opens the gate while its domain is in reset.
     - Four-state reset simulation (every control output known after
       reset).
   * - DR-9
     - M5 alone over a coefficient SRAM flush with the north edge drops
       about 7% of the supply.
     - high
     - M6 straps at a 4 to 5 um pitch across every macro, joined to M5 and
       M7. The plan derives each macro's drop.
     - Sign-off drop check, and the derivation in the plan.
   * - DR-10
     - A clock trunk tapped along its length from the south puts 73 to
       102 ps between the north and south registers.
     - medium
     - An unbranched root to a central tap and an H-tree of equal branches,
       gates at one level, LVT clock cells, M5 wire RC.
     - Clock insertion and skew script at SS, and the sign-off clocks check.
   * - DR-11
     - Substitution has a four-cycle result-to-operand chain, so 11 rows a
       lane take 803 cycles and a subband 1,534 at 3 lanes.
     - medium
     - A second accumulator in each lane interleaves two rows. The weights
       are applied in the IDFT, so a row is 64 MACs.
     - ``workload``: ``subband_cycles`` against the throughput goal.

Lesser findings of the first review:

- The 4-lane figure of the plan was wrong. It is about 1,060 cycles, which
  needs the LDL^H of one subband to overlap the Gram of the next to reach
  1,050. Covered by the ``workload`` run at the chosen ``LANES``.
- A beat leaves a staging SRAM at most every other cycle. The interface notes
  say so, and ``stall`` and ``ready_sweep`` run against it.
- The SRAM inputs need about 3,000 hold buffers at FF. The pin channels are
  sized for them in the floorplan.
- The port budgets of two abutted instances do not add up by themselves. A
  flat timing run of two abutted instances covers the repeat, ring and scan
  pins.
- One instance's back-pressure stops all eight carriers. The interface notes
  list its causes: a full repeat slice, a full beat buffer and two queued
  solves.
- ``solver_wait_cycles`` counts back-to-back solves, and the IDFT starts the
  next queued solve's first subband as soon as a buffer is free. The count is
  read from the status capture in the ``workload`` run.
- The Newton step holds one iteration, so the seed table has a 9-bit index.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The next solve's set is copied into the active set when the IDFT starts
       it, while the matrix array still solves the last subband of the
       previous solve with the old weights and loading.
     - high
     - The IDFT applies the weights as it fills a channel buffer, and the
       loading travels with the buffer, so the array uses the set that each
       subband was rebuilt with.
     - ``locked``: a new set loaded while solve 1 runs and solve 2 waits,
       bit-exact.
   * - R2-2
     - One set of row exponents serves both staging SRAMs, so a long output
       stall lets the next subband overwrite the exponents of the one on the
       port.
     - high
     - Two banks of row exponents and block exponents, switched with the
       staging SRAMs.
     - ``stall``: a 1,000-cycle stall while the next subband is staged.
   * - R2-3
     - A report loses its last beat to an upstream reset, and the next
       one-beat solve command, with its last flag, is taken as that beat.
     - high
     - A first-beat flag on the stream. A first beat discards any open
       message.
     - ``invalid``: a cut report followed by a one-beat solve.
   * - R2-4
     - A core reset of four cycles falls between two ring clock edges, so
       the ring never sees the core-ready level fall, and does not resend.
     - high
     - The core returns its set-valid level, and the ring resends while it
       sees it low.
     - ``core_reset``: a four-cycle core reset followed by reports and a
       solve.
   * - R2-5
     - After a reset with an idle stream the unpacker discards up to the next
       last beat, so the first complete message is lost.
     - high
     - After a reset the unpacker discards only beats before the next first
       beat.
     - ``core_reset``: the first message after an idle reset is used.

Review of the routed block
--------------------------

A read of the constraints, the flow and the run records after the first
sign-off found the faults below. Each changed the constraints or the flow,
and none changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - ``scan_in[15]`` and ``scan_out[15]`` belong to the ``ring_clk`` chain
       but were timed on ``clk``. In ``func`` their paths were bounded
       crossings with no hold check, the first routed run missed shift hold
       on ``scan_in[15]`` by 11.3 ps, and the Liberty views read their setup
       up to 225 ps optimistic.
     - high
     - Each scan port is timed on its own chain's clock in both modes, at 40%
       of the period in ``func``. The stitch fails when a chain's ports are
       timed on another clock, and the crossing entry on ``scan_out`` went.
     - The sign-off's crossings and slack checks, ``check-views`` and
       ``check-abutted`` on the release run.
   * - R3-2
     - The views stated ``rst_n`` and ``ring_rst_n`` against the clock pin
       with the tree's latency, while the flat block bounded them without
       latency, so the comparison read 146 to 225 ps apart.
     - medium
     - The views and the flat block are both timed without the latency-free
       reset bounds, as recovery checks against their own clock. Their hold
       is left out on both sides with a written reason, and the integration
       notes give the chip's constraints.
     - ``check-views`` at SS, TT and FF.
   * - R3-3
     - The flow repaired and reported ``func`` alone, so a hold miss in
       ``shift`` reached a sign-off run. The ECO stage read the sign-off's
       extraction when it was newer than the routed layout, so its result
       depended on file dates.
     - medium
     - Scan shift is a second timing mode of the flow at SS and FF from the
       clock tree on. The ECO stage always extracts the layout itself.
     - The ECO stage on a rebuilt shift-hold miss (runs, ECO stage on a real
       hold miss).
   * - R3-4
     - The floorplan derived the die from the netlist, so any later netlist
       change moved the outline and the pins after RTL freeze.
     - medium
     - The die width is fixed in the settings, and the floorplan check holds
       the outline and every pin to the committed pin table.
     - ``check-floorplan``, seen to fail on a moved pin and a wider die.

Review of the power plan
------------------------

The power plan was read against the specification before the RTL changed,
by a reviewer who had not worked on it, with the 1.0 sign-off's timing tables
at hand. The faults below were found, and each changed the plan, the RTL or
the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The project's clock gate is the kit's weakest gate. Left as drawn, it
       drives a 25 fF macro clock pin in about 200 ps with a 400 ps slew at
       SS, so the macro pins arrive at about 420 ps, past the 350 ps
       insertion limit, the 80 ps skew limit and the macro's own slew limit.
       The flow's leaf buffer beside each macro pin no longer applies, since
       the pins leave the root nets.
     - high
     - The plan requires the repair to size the gate up and the tree builder
       to balance the gate's delay against the register leaves. The flow does
       both unchanged: every macro gate became an 8x gate beside its macro,
       and the macro pins arrive inside the register spread.
     - ``check-clock-tree`` at SS, with the macro pins' arrival range, and the
       sign-off's clocks and electrical checks (runs, power of release 1.1).
   * - P-2
     - A gate one level above the leaves makes the macro clock late by its
       delay (46 ps at SS and 23 ps at FF for a small gate). Hold at the macro
       inputs then drops by as much, and 145 of 660 macro inputs would miss
       hold at FF.
     - medium
     - As P-1, the gated macro pins are balanced with the registers, so the
       macro inputs keep the hold of 1.0.
     - The hold cells of the clock tree stage against 1.0, and hold at FF in
       both modes in the sign-off (runs, power of release 1.1).
   * - P-3
     - A macro gate held open in reset opens only in cycles where the
       macro's enable is already low, so a mutant of its reset term cannot be
       caught, and the reset is then the only asynchronous input to a macro
       clock.
     - low
     - The macro gates take a constant 1 in place of the reset, as the status
       snapshot gate does. A macro has no reset and its enables come from
       flops that reset low.
     - The sign-off's mutants check, ``core_reset``, ``mid_reset`` and
       ``check-reset-x``.
   * - P-4
     - The register file's two ports are clocked by two gates, with no arc
       between them in the macro's view. A read that meets a write of its own
       word on one edge would depend on which gated edge comes first.
     - low
     - An assertion in the factor store stops any bench run in which a read
       and a write of one word meet on an edge, and the interface notes list
       the case. Reads and writes of different words do meet on one edge.
     - Every bench run. The assertion was seen to fail in the ``stall``,
       ``random`` and ``ring`` runs with its test turned to different words.
   * - P-5
     - The round-bit rewrite came with no expression and no argument that it
       keeps the function.
     - low
     - The plan gives both expressions and the argument by cases. The
       netlist is proved equal to the new RTL.
     - ``exponents`` and ``workload``, bit for bit against the model, and the
       equivalence check.
   * - P-6
     - The plan counted nine gates for ten macro clocks, gave 1.21 uW for the
       average flop where the table gives 1.19, and did not say that the
       second coefficient bank's saving comes from the workload's slots.
     - low
     - Corrected in the plan and the run record.
     - This page and the plan's power plan.
   * - P-7
     - ``scan_en`` is fixed by case analysis in both modes, so no path from it
       is timed, and the 10 new gate test pins add to those paths. A capture
       cycle that switches ``scan_en`` at speed would be untimed.
     - low
     - Left as in 1.0 until release 1.3, which times ``scan_en`` in
       ``shift`` from its pin at the 40% budget against both clocks, to
       every scan flop and every gate's test enable. The integration notes
       give that budget in place of the settling rule.
     - Closed in release 1.3: the sign-off's shift timing passes, and the
       flow reports setup +4,758.6 ps at SS and hold +29.8 ps at FF on
       ``scan_en`` (runs, release 1.3).

Review of the release 1.2 ECO plan
----------------------------------

The ECO plan was read against the specification before the ECO stage was
finished, by a reviewer who had not worked on it, with the patched RTL, both
synthesized netlists, the routed 1.1 layout and a trial run of the stage at
hand. The faults below were found, and each changed the patch script, the
stage, the specification, the sign-off configuration or the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The patch script took two output-stage nets for twelve carry terms of
       the count. Those terms AND ten or more bits, so their random words were
       constant, and so were the words of the two old nets. Count bits 7 to 15
       would have followed unrelated logic.
     - high
     - A layout net is taken only where its words show both values in at
       least 1/64 of each third of the bits. Each leaf's words are now a third
       unbiased, a third mostly 0 and a third mostly 1, so that wide terms are
       seen with both values. 5 nets are taken and 93 cells built, against 7
       and 80 before.
     - The sign-off's ``equiv`` (ECO'd netlist against the resynthesized one)
       and ``rtl`` (against the patched RTL), and the bench's ``stall`` run on
       both netlists (gate simulation), which takes the count past 0xFFFF.
   * - E-2
     - Random words cannot see a condition that needs many bits to agree, a
       changed clock-gate enable or a change at a macro input or an output
       port, so a register could be called unchanged when it is not.
     - medium
     - The biased thirds of E-1 reach wide conditions. The plan calls the
       script's cones a proposal, and the equivalence checks decide.
     - ``equiv`` and ``rtl`` compare every register, macro input and output.
   * - E-3
     - The plan promised bench and model patches that did not yet exist, and
       7 of the 12 bench runs failed on the patched RTL, on bytes 9-10, which
       the locked case files compare with 0.
     - high
     - The bench patch takes bytes 9-10 out of the case-file comparison and
       checks every capture against the wait cycles it sees at the ports,
       within the third to fourth edge after the capture. Four runs add a
       phase: saturation with captures inside a 67,000-cycle hold (``stall``),
       captures in and just after a core reset (``core_reset``), a capture
       dropped by a ring reset (``ring_reset``) and captures under random
       ready (``random``). The model gets the count too.
     - Every bench run, on the RTL and at gate level. The bench was seen to
       fail on the 1.1 RTL and on eight hand-made faults (no saturation, the
       snapshot edge's wait dropped or counted twice, no clear at core reset,
       no restart at the snapshot, counting without valid, a stale snapshot
       through an expired capture, bytes swapped).
   * - E-4
     - The plan gave the count three gate levels from ``pc_out_ready``. The
       synthesized cone is nine levels deep, and the first route missed by
       about 200 ps.
     - medium
     - The stage repairs on the extracted routes in rounds, with the new
       cells free to size and swap, to 40 ps of setup slack. The plan gives
       the real depth. The RTL is kept, since the count met timing without a
       pipeline stage that would shift the counted window.
     - The sign-off's slack at SS: +36.7 ps, on the same lane path as in 1.1
       (+36.8 ps). With a 10 ps margin the ``pc_out_ready`` path had closed at
       +24.3 ps and was the block's worst.
   * - E-5
     - The scan splice could pick a flop outside the chains, took the
       successor from the netlist only, and hung every new scan enable on the
       root of ``scan_en``, which broke the slew limit. The flush check only
       noted a scan flop that stands on no chain.
     - medium
     - The head flop is taken from the 1.1 chain file, and the stage stops if
       the layout's successor differs from the file's. Each new flop takes
       the scan enable net of its nearest 1.1 neighbour. A new chain file is
       written for ``build/r12``, and the flush check now fails on any scan
       flop outside a chain other than a bit synchronizer.
     - ``check-scan`` on the ECO'd layout (16 chains, the spliced chain 32
       flops longer). It was seen to fail with the 1.1 chain file: 32 scan
       flops stand in no chain.
   * - E-6
     - The nearest 1.1 flop put new flops on leaves of the matrix array,
       some of which then held 69 sinks against at most 64 in 1.1.
     - low
     - A leaf that already holds as many sinks as the fullest 1.1 leaf is
       skipped.
     - ``check-clock-tree`` on the ECO'd layout, and the sign-off's clocks
       check.
   * - E-7
     - The patch loads 1.1 nets (the core reset select, the snapshot strobe,
       three ring answer terms, ``pc_out_valid``), which the plan's rule of
       repairing new nets only would leave unbuffered.
     - medium
     - 1.1 nets that gain loads may be buffered by the repair, and every other
       1.1 net and cell is dont-touch. The plan says so.
     - The sign-off's electrical check and port slacks on the ECO'd layout.
   * - E-8
     - ``status_output_wait`` was missing from the crossing list, and the ECO
       configuration did not carry the modes, macros, scan, power and
       crossing tables of 1.1.
     - medium
     - The ECO configuration carries them all, with ``status_output_wait``
       in the status crossing.
     - The sign-off's crossings check on the ECO'd layout.
   * - E-9
     - The ``[frozen]`` table was loose: no ``ports``, the start as a
       database, the meaning of the cells added open, and no list of the
       removed cells.
     - medium
     - The start is the DEF of the routed 1.1 database before fill, ``ports``
       is kept, the 16 removed cells are listed by name, and the plan derives
       the 250-cell goal from the patch's 125 cells. ``clock_tree`` is not
       kept, since the new flops are new sinks by design.
     - The sign-off's frozen check and goals.
   * - E-10
     - Equivalence came only at the sign-off, after routing and fill.
     - medium
     - The incremental route takes seconds, so the whole ECO'd layout is
       ready minutes after the patch. The sign-off's ``equiv`` and ``rtl``
       were run on the first complete ECO'd layout, before the bench patch
       and the full sign-off.
     - ``equiv`` and ``rtl``.
   * - E-11
     - The specification put the snapshot at the third edge only, said that
       every wait is counted once without its exceptions, gave no window for
       the first capture after a core reset, named a ring-reset case that no
       verifier can observe, and left both wait counts out of the core reset's
       list.
     - low
     - Rewritten: the third or fourth edge, once between core resets and below
       saturation, the window from the reset's release, both windows allowed
       after a dropped capture, the snapshot not cleared by a core reset, and
       the expiry at the seventh ``ring_clk`` edge.
     - The bench's bounds follow the text.
   * - E-12
     - The plan's hold argument read the port budgets as counted from the
       clock port, and the new sinks could move the register that the
       budgets count from.
     - low
     - The plan's argument is corrected, and the run record gives the port
       slacks before and after.
     - The sign-off's sdc and slack checks.
   * - E-13
     - The new count and snapshot add about 20 uW on a held-off output and
       nothing on the power workload, where ``pc_out_ready`` is always high.
     - low
     - No clock gate is added.
     - The sign-off's power check on the ECO'd layout.
   * - E-14
     - The snapshot flops have no reset, so only the ring's zeroing of an
       unanswered capture keeps a stale snapshot off the ring after a core
       reset.
     - low
     - Kept as in 1.1 for the other status fields. The specification says
       that a core reset does not clear the snapshot.
     - The ``core_reset`` run's capture inside the reset, which returns 0
       while the snapshot still holds a nonzero count, and the hand-made fault
       that lets the stale value through.

Review of the release 1.3 respin
--------------------------------

A fresh reviewer read the respin plan and the first 1.3 layout (spares,
``scan_en`` tree, shift views, the fold, the clock tree and the abutted
pair). R-8 and R-9 came from the first whole sign-off of that layout, and
R-10 and R-11 from the bench work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Shift times ``clk`` and ``ring_clk`` on the same edge, so the capture
       paths between the domains (the configuration transfer into
       ``cfg_*``, the status into the segment, the synchronizers' first
       stages) hold only if the chip brings both clock pins of an instance
       within about 25 ps of each other at FF. The views keep no register
       path, and the notes did not say so. The plan wrongly credited these
       paths to the freed ``scan_en``: the 1.2 layout timed them too.
     - high
     - The final stage reports the worst hold of these paths each way at
       both corners, and the integration notes give the skew that the chip
       must hold between the two clock pins in shift. The plan is corrected.
       Moving ``ring_clk`` half a period in shift would lift the limit but
       changes the tester's protocol, and is not done.
     - ``build/final/scan_en.txt`` of the release layout, and the sign-off's
       shift hold at FF.
   * - R-2
     - Only two islands carried ``ring_clk`` flops, 60 um apart, so a change
       of four ring flops could not be made near most of the ring, and the
       cover check counted flops of either clock.
     - medium
     - An island gets two ``ring_clk`` flops beside its two ``clk`` flops
       when ring registers lie within 35 um of it, and the cover check asks
       for 4 flops of each clock whose registers lie within 10 um of a site.
     - The place and final stages' spare reports (28 islands with ring
       flops, no site uncovered). The check was seen to fail when 6 flops of
       each clock were asked for.
   * - R-3
     - ``scan_en`` was budgeted against ``clk`` alone, so its 532 paths to
       the ring chain were a crossing that a clock exception would untime,
       and ``check-views`` compared one worst slack per port, so the
       ``ring_clk`` arcs of ``scan_en`` were never judged.
     - medium
     - ``shift.sdc`` gives ``scan_en`` a second input delay against the
       ring clock's mean arrival, and ``check-views`` compares every port
       and clock pair.
     - ``check-views`` (656 arcs in shift), which failed on a view whose
       ``ring_clk`` arcs of ``scan_en`` alone were edited, where the old
       comparison passed.
   * - R-4
     - The first respin layout took 1,658 hold cells against 1,074 in 1.2,
       799 of them in front of SRAM pins (251 in 1.2), because its tree
       clocked the macros later (218.9 to 232.8 ps against 216.4 to 222.6 ps
       at SS). The plan did not record it.
     - medium-low
     - Recorded with the tree figures in the release record, with the power
       it costs. The tree is the builder's, as in 1.1.
     - ``check-clock-tree`` and the hold cell counts of the release run.
   * - R-5
     - The notes did not give the chip's limits for shifting through the
       row, nor the new chain lengths, and still said that ``scan_en`` is
       untimed. With no lockup latch, the skew between neighbouring
       instances must stay under the joint's hold slack in shift.
     - medium-low
     - The integration notes give the neighbour skew limit from
       ``check-abutted`` in shift at FF, the chain table of 1.3 and the
       ``scan_en`` budget. Lockup latches are not added (open item).
     - ``check-abutted`` in shift at SS and FF.
   * - R-6
     - Islands had no logic 1, the spare flops stand outside the chains, a
       spare flop is the earliest ``ring_clk`` sink, the power breakdown
       leaves out the leaf buffers that the spare flops load, and no
       metal-only change was tried.
     - low
     - A TIEHI in every island. The rest are listed as open items.
     - The spare table (a ``tie_high`` in each island).
   * - R-7
     - The plan's bound on the pitch left out the island's width: 30 less
       4.32 less 3.24 is 22.4 um, not 24.
     - low
     - ``spare_pitch`` is 22 um and the plan says so. The grid is unchanged
       (20.95 x 21.60 um).
     - The spare reports' cover (farthest site 13.7 um).
   * - R-8
     - The first sign-off failed ``crossings``: the status crossing lacked
       ``status_output_wait`` (16 crossings in func), and in shift, with
       ``scan_en`` free, the resets' bypass of their synchronizers reached
       every register (1,251 crossings).
     - high
     - The status entry names the new snapshot, and a shift-only entry of
       scheme ``other`` gives the bypass its reason.
     - The sign-off's ``crossings`` check.
   * - R-9
     - The first sign-off read hold at FF as +6.6 ps at ``scan_in[8]``
       (1.2: +9.4 ps), on a chain head clocked 28 ps after the mean arrival;
       the flow's extraction had the path above 10 ps. Raising the routed
       repair's margin to 13 ps for every path put 1,328 hold buffers in.
     - medium
     - The routed repair puts one buffer in front of each end of an input
       port's path under 13 ps by the flow, and repairs other paths only
       below 0.
     - The sign-off's hold at FF on the release layout.
   * - R-10
     - The directed phase compares its blocks with a recorded block, not
       with the model, so a fault that spoils every phase solve alike passes
       it. A lost reset of the IDFT's group pointer is caught by neither the
       old nor the new bench. The phase's reset steps are tied to today's
       IDFT and unpacker latency.
     - low
     - Listed as open items. The existing per-beat checks still judge every
       phase beat.
     - The bench work's fault runs (group pointer reset removed: no run
       fails). From release 1.4 the ``exponents`` run ends with a sweep of
       eight one-cycle core resets through fills of layer 0, each followed
       by a solve that must repeat a block recorded before the sweep, and
       the metal sign-off plants the lost reset as a fault that this run
       must catch.
   * - R-11
     - The spare flops are plain flops, so a metal-only change that uses
       one adds state that no chain reaches.
     - low
     - Listed with the spares in the integration notes.
     - ``check-scan`` names the 140 spare flops outside the chains.


Review of the release 1.4 metal-only change
-------------------------------------------

A fresh reviewer read the plan of the 1.4 change (plan notes, Metal-only ECO
of release 1.4) and its first build in ``build/patched``, and ran parts of it
again: the bench on the patched sources, the timing through every changed
net on both layouts, a simulation of the changed netlist with the two
accumulator rows drawn apart, and a net-by-net comparison of the two DEFs.
Every net outside the changed ones kept its 1.3 wiring, the DEF sections
other than the nets were the same, and no new net broke a slew, capacitance
or antenna limit. M-14 came from the bench work after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The first build had the RTL patch alone. The patched RTL fails every
       locked case (byte 11 reads 0x14 against 0x00, byte 1 reads 0x30
       against 0x10 in ``pivot``), and no case tests the flag.
     - high
     - The model and bench patches landed: the bench takes bit 5 and byte 11
       out of the locked comparison and checks them against the model's
       per-capture files, and runs three directed phases (a clipping and a
       clean solve, a capture that clears, a core reset in a clipping solve
       with captures as ``rst_n`` rises and during the reset, a ring reset
       alone).
     - The metal sign-off's bench, gate simulation, coverage and mutants,
       and ``check-eco-cases`` in CI.
   * - M-2
     - The layout read back from DEF has the supply pins first, so the LEF
       abstract lists ``VDD`` and ``VSS`` ahead of the signal pins and is no
       longer that of 1.0.
     - high
     - The splice moves the supply pins back to the end of the DEF's pin
       list, where the 1.3 database has them.
     - ``check-lef`` on the 1.4 layout.
   * - M-3
     - The narrowing taps go to the nearest island's gate inputs, 6.7 to
       16 um from their drivers, not through a spare next to the source,
       since no island stands that close. The tapped nets' load grows by
       13 to 37%. In the release run, setup through the 24 tapped ``clk``
       nets to the 1.3 endpoints drops by 4.8 to 75.9 ps (lane 0's
       ``_013080_`` from +290.9 to +215.0 ps, lane 1's ``_013075_`` from
       +253.5 to +204.2 ps).
     - medium
     - Not met as asked. The design's worst paths keep their slack (the
       block's worst setup is that of 1.3), and every tapped ``clk`` net
       keeps at least +54.7 ps in the release run (``_059074_``), the ring
       nets at least 6.5 ns. The slack
       through each changed net before and after is a report of the metal
       stage, and the deviation is an open item.
     - ``changed_timing_compare.txt`` of the metal stage, and the sign-off's
       setup at SS.
   * - M-4
     - Held as special wiring, the clock trunks lose their double-spacing
       rule, and eight changed nets ran at 24 nm beside a trunk on M5 where
       the rule asks for 48 nm.
     - medium
     - The trunks' held shapes are grown by the rule's extra spacing in the
       scratch session, and the router keeps clear of them. Violations
       among the grown shapes exist only in that session; one that touches
       a changed net stops the stage.
     - The metal route log (no violation on a changed net) and the
       sign-off's routing and DRC.
   * - M-5
     - Nothing tells the equivalence check which RTL registers the four
       used spare flops hold; they keep their spare names and store their
       value at a QN-only output.
     - medium
     - None needed: the sign-off pairs renamed registers itself.
     - The metal sign-off's ``equiv`` and ``rtl`` (all points matched).
   * - M-6
     - AND and OR mapped onto AO22 took the one AO22 of 15 islands, and the
       revision bits went to islands up to 59 um away (one D wire grew from
       0.3 to about 119 um).
     - medium-low
     - AND and OR are no longer offered to the mapper, and each revision bit
       is an AOI22 and an inverter. The ring now takes four islands next to
       its registers.
     - The plan's island table.
   * - M-7
     - A ``u`` whose quotient is exactly 2^23 - 1 with no round-up is flagged
       although nothing saturates, and so is -2^23 - 1 with a round-up.
     - medium-low
     - The rule is that of the clamp in ``round24``, which is the tap the
       layout has; the interface and arithmetic notes state both cases. It
       stays an open item for the customer to accept.
     - The model's tests of both boundary cases.
   * - M-8
     - The interface notes did not yet give byte 11 or bit 5, and the plan
       counted 11 taps found only inverted where there are 8.
     - medium-low
     - Both corrected.
     - The interface notes, Status capture.
   * - M-9
     - The used flops take stuck-at faults out of reach of the chains, with
       no count given, and the scan note left out the ring gate that reads
       the snapshot bit.
     - low
     - The scan check names each used flop and the spare gates in front of
       it. The ring gates feed segment flops on the chains and stay
       observable; the snapshot bit itself is loaded only by function.
     - ``check-scan`` on the 1.4 layout.
   * - M-10
     - The plan's check drew the same value into both accumulator rows, as
       the tap search does, so it could not catch a tap that tests one row.
     - low
     - The check draws the rows apart.
     - The plan's check, seen to fail on a plan with one tap inverted.
   * - M-11
     - The DEF round trip drops the dont-touch marks.
     - low
     - The metal stage marks the spare gates again. No later stage repairs
       the 1.4 layout, so the marks on other cells do not matter.
     - The final stage's spare report.
   * - M-12
     - The spliced layout got no routing check of its own.
     - low
     - The router's own check on the changed nets stops the stage, and the
       spliced layout is checked for wiring on every changed net and for
       antennas before the final stage.
     - The metal stage logs, and the sign-off's routing and DRC.
   * - M-13
     - Hold, shift hold and clock latency move by 0.1 to 0.5 ps, and power
       and drop had not been run on 1.4.
     - low
     - Recorded again from the 1.4 sign-off.
     - ``runs/signoff.csv`` rows of ``ullapool_metal``.
   * - M-14
     - Hand mutants of the lane's clip event that drop the z term, the y term
       or an imaginary part passed every bench run, since the cases
       saturated only the real part of u.
     - medium
     - ``pivot_eco`` gains five directed solves, each saturating one part of
       one value alone (z real and imaginary, y real and imaginary, u
       imaginary), each followed by a capture that must read bit 5 set and a
       clean solve whose capture must read it clear, and a solve at exactly
       -2^23 that must leave the flag clear. Mutants that move a bound by one
       still pass, since no case reaches the boundary quotients; they are
       open items.
     - The bench's ``pivot`` run on the four mutants (each fails), and the
       metal sign-off's bench and mutants.

Review of the release 1.5 grade
-------------------------------

A fresh reviewer read the closure plan of the 1.2 GHz grade (plan notes,
1.2 GHz grade of release 1.5) with the requirements, the grade's limits,
constraints, settings and make file, the measurement of the 1.3 layout at
833 ps, and the first full layout of the grade with its sign-off. We ran
that first layout directly after the measurement, before the plan was
written, so the review judged a plan whose first attempt had already met
every target. The reviewer found no constraint kinder than the 1.0625 GHz
one scaled and no new exception (15, as in 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - CI ran only the grade's lock and its flow to placement. A change to
       the grade's synthesis script or settings that broke the function
       would have passed CI, since only the sign-off's ``rtl`` check, which
       rests 1,508 of 40,880 points on random cycles, compares the grade's
       netlist with the RTL.
     - high
     - CI also runs the equivalence check of the grade's placed netlist
       against the patched RTL, its floorplan check and the sign-off's early
       run on its placed DEF; ``make grade-checks`` runs the floorplan check
       too.
     - CI steps ``grade-equivalence``, ``grade-floorplan`` and
       ``grade-early``, the same checks as for 1.3.
   * - S-2
     - The grade's build folder was made afresh only when the grade's own
       files changed, so an edit of a 1.3 setting left a stale copy that no
       stage noticed. The combined settings set ``macro_power`` twice, and
       a script that reads the first ``set`` got the 1.3 value. The folder
       also linked the 1.3 sign-off configuration beside the grade's limits.
     - medium
     - The folder's stamp hashes the 1.3 settings, the project's path and
       the scripts that make it. ``scripts/ullapool_1200/merge_settings.py``
       puts each of the grade's values in place of the 1.3 one and fails on
       a name set twice or on unbalanced braces, so every variable is set
       once. The folder's ``signoff/`` holds only the grade's limits.
     - The merge script, seen to fail on both bad inputs; the grade's layout
       rebuilt from the merged settings byte for byte as before.
   * - S-3
     - The interface notes said that byte 11 is set by tie connections, so
       that a metal-only change can set a new revision. In the grade,
       synthesis builds 0x14 into the logic in front of ``segment[88]`` to
       ``segment[95]``, so no tie holds it, and the two grades read the same.
     - medium
     - The interface and integration notes say that the grade reads 0x14,
       that its revision cannot be changed in metal, and that the chip, not
       the status, tells the grades apart, as the release asks.
     - The bench's byte 11 check on the grade (sign-off bench), and the
       notes.
   * - S-4
     - The plan named the 69.5 mW budget among the limits of the locked
       file, where it is not.
     - medium
     - The plan states that the budget is a ``power_mw`` goal of the grade's
       sign-off configuration, as the release asks.
     - The sign-off's goals check (60.03 mW).
   * - S-5
     - The integration notes said nothing of the grade: its insertion delay
       (mean 9 ps earlier than the other grade at SS), its 333 ps port
       budgets, its power and drop, and that the two grades share the cell
       name, so a chip library holds one of them. A mixed row was never
       timed.
     - medium
     - A section of the integration notes on the grade gives its clock
       table, port budgets, abutted margins, power, drop and byte 11, and
       states that a row holds one grade.
     - The grade's clock files and check-abutted, whose figures the section
       quotes.
   * - S-6
     - The place stage's own drop analysis reads 2.08% on ``VDD`` for the
       grade, over the 2% limit, against 0.26% from the sign-off.
     - low
     - The plan says which analysis holds the limit (the sign-off's at the
       workload's power) and why the place stage's vectorless figure at SS
       reads about eight times higher.
     - The sign-off's ir check and ``check-ir-macros``.
   * - S-7
     - The threshold policy was not derived: moving 1,200 cones of 30 cells
       to SLVT is not 10% of the cells, and a faster threshold alone cannot
       close a path that is already half SLVT.
     - low
     - The plan derives that thresholds give about 55 ps of the 86 ps that
       the worst LDL path needs, so synthesis at 833 ps must rebuild the
       arithmetic, and judges an attempt at synthesis if its netlist holds
       over 20% SLVT.
     - ``check-vt`` (12.54%; 10.4% after synthesis).
   * - S-8
     - The plan kept the 1.3 clock and hold figures, but the grade's skew is
       33.7 ps (1.3: 15.3 ps), its latest sink is an SRAM pin, and the tree
       stage added 1,173 hold cells (1.3: 647).
     - low
     - The plan budgets 65 ps of skew and 260 ps of insertion, and up to
       twice the hold cells of 1.3; the run record gives the measured
       figures.
     - ``check-clock-tree`` and the tree report of the grade.
   * - S-9
     - Plan figures did not add up: the unpacker holds 64 failing endpoints,
       not 63, and the 31.5 mW scaled in the power plan were given with
       items that include 1.24 mW of leakage.
     - low
     - Corrected.
     - ``measure_report.py`` on the measurement, and the 1.4 breakdown.
   * - S-10
     - The plan cited a run record that did not exist, and the runs that
       failed on the way (a layout whose build folder was moved during the
       run, a hand-off manifest that could not find the repository from the
       grade's folder, and a measurement that counted port budgets from the
       ideal edge) were not recorded.
     - low
     - The run record of release 1.5 gives every attempt and failed run.
     - The run record.
   * - S-11
     - The plan kept the spare rule without saying what a metal-only change
       of the grade can absorb: a tap in 1.4 cost up to 75.9 ps, and the
       grade keeps 26.9 ps of setup.
     - low
     - The plan states that the rule gives room, not timing, and that a
       change to the grade must tap nets with that much slack or buffer
       them at the source.
     - Open: no metal-only change of the grade has been planned.

Review of the release 1.6 derivative
------------------------------------

A fresh reviewer read the plan of the four-lane derivative (plan notes,
Four-lane derivative of release 1.6) with the requirements, the
derivative's limits, configuration, patches, constraints, settings,
floorplan script and make file, and its first synthesis, floorplan, scan
and grid stages, before the first placement. The reviewer found the shift
constraint for the 80 ps offset sound (a clock-pair uncertainty replaces
the clocks' own, so 380 and 88 ps are the 300 and 8 ps of the
specification with 80 ps added, both ways), the bench patch exact (only a
2 in byte 8 becomes 4, and an expected 0 stands), no exception added, and
no file of 1.3, 1.4 or 1.5 changed but the make file and the CI script,
by additions.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The first floorplan put the coefficient store at x = 14 um, 2 um
       from the keep-out, and left a strip of 10.9 x 30 um between it and
       the 95 west pins, room for about 200 um2 of cells, where the plan
       placed the report slice and unpacker (770 um2). Neither floorplan
       check tested a macro's distance from the keep-out.
     - high
     - The store now stands east of a band sized for the slice and
       unpacker at the placement density (29.6 um, so x = 32.7 um), and
       the derivative's floorplan script counts the keep-out as a die
       edge. The script failed on a band of 200 um2 ("leaves a gap under
       14.0 um to the keep-out") and passes at 770 um2.
     - The derivative's floorplan stage, and the placed layout's cells
       of the unpacker and slice.
   * - L-2
     - CI ran only the derivative's lock, so a change to its patches or
       bench that broke the function would have landed.
     - high
     - CI runs lock, design, bench, coverage and mutants on the
       derivative (step ``l4-function``).
     - The CI log.
   * - L-3
     - The derivative's configuration planted the R-10 fault with the
       patch of ``ullapool_metal``, which edits the 1.4 copy of the IDFT
       under ``build/patched``, a file that the derivative's bench does not
       compile, so the fault could never fail it.
     - medium
     - A patch of the derivative's own copy
       (``src/ullapool_4lane/faults``).
     - The sign-off's ``faults`` check on the derivative.
   * - L-4
     - Lanes 2 and 3 are new instances and the row-to-lane map moves with
       the lanes, so the clip cases built for two lanes may no longer
       saturate in every lane. No run had measured coverage or mutants at
       four lanes.
     - medium
     - Coverage and mutants run on the derivative in CI and at sign-off.
       The cases stay those of the model, as the release requires.
     - The sign-off's ``coverage`` and ``mutants`` on the derivative.
   * - L-5
     - The outline and energy goals stand in the derivative's own
       configuration, not in the locked limits, so an edit of the
       configuration could loosen them and ``lock`` would pass.
     - medium
     - None in the project: the release request puts both goals in the
       configuration, and the outline was frozen after the limits were
       locked. The README and closing note list it. Closed in release
       1.7: both goals now stand in the derivative's locked limits, and
       its configuration no longer holds them.
     - The sign-off's ``lock`` check (LOCK PASS, 0 of 116 locked files
       changed).
   * - L-6
     - The plan's spare figures (80 islands, 1,700 cells) were not those
       of the script's grid, which gives 8 x 12 points.
     - low
     - The plan derives the grid and the share, and the share at the
       placed count.
     - The place stage's spare report.
   * - L-7
     - The plan's hold budget left out the 80 ps shift offset, which
       starts the crossings between the domains at about -61 and -47 ps
       at FF.
     - low
     - The plan budgets a few hundred buffers for them, and the run
       record counts them.
     - The final stage's worst hold each way at SS and FF.
   * - L-8
     - The power and drop estimates mixed figures: leakage counted twice,
       the time ratio taken from the 1.2 GHz run, and the cells' power
       ratio given as 1.3 where the breakdown gave 1.5.
     - low
     - Corrected from the 1.4 run (42,065 ns, 0.576 of the time, about
       69 mW and 64 nJ, drop about 0.26%).
     - The sign-off's ``power``, ``ir`` and ``goals``.
   * - L-9
     - The pin table named in the settings did not exist yet, the plan
       gave ``clk`` at 77.76 um where the track is at 77.676 um, and the
       derivative's merged settings called its values the 1.2 GHz grade's.
     - low
     - The table is written once from the first placed layout and
       committed, the figure is corrected, and the derivative merges its
       settings with its own label.
     - The derivative's floorplan check in CI.

Saturation reach and the drain mutant (release 1.7)
---------------------------------------------------

Release 1.7 is test work on the bench of all four levels. The rows below
are the gaps that it set out to close and what its runs found. The reach
figures are cycles over all runs of a bench, from ``make clips`` (two
lanes, on the 1.4 sources) and ``make l4-clips`` (four lanes), as recorded
in the release 1.7 run record.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Row
     - Finding
     - Severity
     - Fix
     - Run
   * - V-1
     - At four lanes the bench saturated a z value in lane 1 alone (one
       cycle, in ``test=pivot``), and at two lanes only in lane 1. Hand
       mutants that remove the z clamp of one lane and part pass all twelve
       runs, in every lane at two lanes and outside lane 1 at four.
     - medium
     - Closed: the case ``saturate_rows`` (one report in all eight layers
       at spread weights with no loading, on ports of every lane) saturates
       z, u, y and both lane sums in both parts in every lane at either
       size. The ``exponents`` run replays it as a section.
     - ``make clips``, ``make l4-clips``: z 19 to 22 cycles a lane and part
       at two lanes, 9 to 13 at four. Every lane mutant fails it.
   * - V-2
     - No run saturated a Gram result or a lane's 40-bit sum in any lane.
     - medium
     - Closed: the Gram result, the Gram's 40-bit sum and the diagonal with
       the loading can not saturate for any legal input, since every layer
       has 8 ports and a Gram part stays within 2^34 (arithmetic notes,
       Saturation). The forward and back sums saturate in every lane and
       part in ``saturate_rows``.
     - ``make l4-clips``: forward sum 1 to 8, back sum 35 to 65 cycles a
       lane and part at four lanes; Gram rows 0, as derived.
   * - V-3
     - The reach of every other narrowing was neither measured by a probe
       nor derived in the specification, at either size.
     - medium
     - Closed: the arithmetic notes list every narrowing with its bound
       and derive the six that never act (``make check-bounds``). The probe
       covers each of them, and ``saturate_factors`` reaches the channel
       element, the column value, the factor, the pivot floor, the
       reciprocal's mantissa clamp and the staged output, which no run
       reached before for the column value and the mantissa.
     - ``make clips``, ``make l4-clips``: every row that the notes mark
       reachable is reached at both sizes, and every row that they derive
       as unreachable reads 0.
   * - V-4
     - No clip table existed for the two-lane block.
     - low
     - Closed: one probe source bound into either top
       (``scripts/clips``) and the target ``make clips``.
     - ``make clips``.
   * - V-5
     - The control mutant that drains a subband's first pass without the
       staging side's ready (matrix array, line 702 of the 1.4 sources)
       survives at four lanes, and no run held ``pc_out_ready`` low for
       about 1,420 cycles with three subbands in flight.
     - medium
     - Kept as a survivor, equivalent at the ports as far as the
       specification goes. The output stage takes a row only with
       ``st_row_ready``, which implies the staging side's ready, so the
       mutant writes nothing early and loses, repeats or alters no beat.
       It only lets the drain start one cycle earlier once the staging SRAM
       frees, which moves later port events earlier, and the interface
       notes fix no such delay (they now say so). The case ``drain`` holds
       ``pc_out_ready`` for 1,500 and 2,900 cycles in that state at either
       size and compares every beat; the ``ring`` run replays it.
     - The mutant simulated with and without the case at two and four
       lanes (release 1.7 run record, The drain mutant).
   * - V-6
     - The derivative's patched sources are made again when the 1.4
       ``design.json`` changes, not when the 1.4 sources do. In a kept
       build folder a change of the bench or the cases alone left the
       derivative's bench as it was, and it then failed on cases that no
       longer existed.
     - low
     - Open: the derivative's source stamp should take the 1.4 source
       stamp as an input. The flow's make files are frozen in this
       release, so the fix waits for the next one. CI and the release build
       start from an empty build folder and are not affected.
     - Seen in the development build while the sections were added.
   * - V-7
     - The new cases saturate the column value S only at its negative
       bound, and no run takes the factor's branch for a quotient of
       exactly 32767 (LDL^H unit, lines 293 and 211, the two LDL^H
       branches that coverage still lists). Both are reachable. A model
       search found a solve for each: one report in every layer with one
       layer turned by a half or quarter period of its window, which turns
       a negative S into a positive one, and a weak layer with two copies
       about 8.2 times stronger whose column-0 quotient is exactly 32767
       and rounds up.
     - low
     - Open: the two solves as a further case. They were found after the
       release build had started, so they wait for the next release.
     - Sign-off coverage of the release 1.7 build (release 1.7 run record,
       Coverage and mutants).

Faults at the ports (release 1.8)
---------------------------------

Five faults were found at the ports of the 1.4 sources at two, three and
four lanes, after release 1.7. Each changed the RTL, and F-1 to F-3 the
interface notes, and has a bench test that fails on the sources of release
1.7 and passes on those of 1.8 (release 1.8 run record).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - With the output stalled, the port takes three one-beat solve
       commands of carrier 5 behind a report. Two are queued, and the third
       waits in the unpacker's beat buffer while a ring load changes the
       carrier to 6. The unpacker compares the carrier only when a message
       reaches the head of the buffer, so the third solve is dropped with no
       flag.
     - high
     - The carrier match and set-valid are taken when a beat enters the
       beat buffer, in the cycle after the port takes it, and kept with the
       entry (interface notes, Acceptance rules).
     - Case ``carrier_change``, a section of ``ring``: every block
       against the model, the third solve last. Case ``stray_entries``, a
       section of ``invalid``: a stray beat in each of the four entries,
       each read back by a capture, which catches the stored set-valid of
       any entry stuck at 0 (release 1.8 run record).
   * - F-2
     - ``rst_n`` falls half a period before an edge at which a beat is
       offered. ``rpt_in_ready`` is still high there, so the west neighbour
       counts the beat as sent, and the core reset clears the slice at the
       same edge. The beat never leaves east.
     - high
     - The slice's entries are cleared only while both resets are low, one
       edge late. A core reset alone keeps them, and the beat taken at its
       first edge goes east (interface notes, Resets).
     - ``core_reset``: a solve command for another carrier offered as
       ``rst_n`` falls, and the repeat check, which expects every beat that
       the port takes.
   * - F-3
     - Two one-beat solve commands for another carrier wait in the slice
       behind a low ``rpt_out_ready`` when the core is reset. Both are lost,
       and no framing rule acts, since no beat of them reaches the east.
     - high
     - As F-2.
     - ``core_reset``: two commands held in the slice through a six-cycle
       core reset; ``rpt_out_valid`` high exactly while the slice holds
       beats.
   * - F-4
     - A capture that expires with the core in reset returns ``LANES`` in
       byte 8, where every core field must read 0.
     - low
     - Byte 8 goes through the capture answer like the other core fields.
     - ``core_reset``: a capture inside a core reset of twelve ring
       cycles; ``invalid``: the expired capture of ``invalid_eco`` on the
       1.4 sources.
   * - F-5
     - At ``LANES`` = 3 the last substitution pass holds one row pair, and
       lanes 1 and 2 run it on the words of the pass before. Their clip
       events set the clipped flag for a solve in which no value saturates.
     - medium
     - The events of lanes with no row pair in a pass are masked. At two and
       four lanes no lane is ever without one, and the mask is not built.
     - Case ``last_pass`` in ``make three-lanes``, the 1.4 bench at three
       lanes, a CI step.
