Plan
====

Ullapool-CSIR rebuilds the downlink channel of up to 32 layers from Enhanced
Type II port-selection reports and solves the regularized MMSE precoder of 8
co-scheduled layers, one 32 x 8 precoder per subband, for up to 38 subbands a
solve. It is hardened as one flat ASAP7 macro, ``ullapool``, at 1.0625 GHz
(941 ps). The chip places eight instances west to east, one per 100 MHz
carrier of a 64T64R radio, and the report stream, the configuration ring and
the scan chains pass from each instance to its east neighbour by abutment.

The ports, messages, ring map and reset behaviour are specified in the
interface notes, and every number that the block computes in the arithmetic
notes. This page covers how the block is built: units, schedule, pipelines,
clocks, memories and floorplan.

We keep one level with no hardened partition. A partition boundary would
fall inside either the operand broadcast or the factor loop, which are the two
paths that set the clock.

Units and data flow
-------------------

Data moves north to south through the floorplan in the order of this table.

=====================  ==========================================================  ==========================
unit                   function                                                    storage
=====================  ==========================================================  ==========================
report slice           two-entry register slice from the west pins to the east      flops
                       pins, with a copy of each beat for the unpacker
unpacker               framing, checks, coefficient conversion (two a cycle),       flops, small ROMs
                       slot valid bits, solve commands
solve queue            two queued solves, the running solve, slot locks             flops
coefficient store      32 slots of 16 words                                         2 x fakeram_256x64
IDFT                   one complex MAC lane and the weight multiply, rebuilds 8     flops, cosine ROM
                       layers x 32 ports a subband
channel buffer         two ping-pong subband buffers, each two SRAMs split by       4 x fakeram7_128x64
                       port, one read gives four elements
matrix array           ``LANES`` complex MAC lanes with 40-bit accumulators, the    flops, seed ROM
                       LDL^H sequencer, the Newton reciprocal
factor store           A, then E, L and the reciprocals, one complex entry a word   1 x fakeregfile_64x64
output stage           row exponents in two banks, two staging SRAMs, streamer      2 x fakeram7_128x64
configuration ring     ring-domain segment and hold set, handshake into the core,   flops
                       status capture
=====================  ==========================================================  ==========================

A solve runs subband by subband. The IDFT pops a solve, copies the shadow set
into the active set, and rebuilds each subband into whichever channel buffer
is free, applying the layer weights as it writes. The matrix array reads a
full buffer, forms the Gram matrix, factors it, solves the 32 port rows and
hands each row to the output stage, which narrows it with its own exponent
into a free staging SRAM. The streamer sends the subband south with the block
exponent. The IDFT starts the next queued solve as soon as a buffer is free,
so back-to-back solves leave no gap in the array.

Subband schedule
----------------

``LANES`` is the size parameter, 2 to 4. The array's lanes work in lockstep,
so one factor-store or channel-buffer read a cycle is broadcast to all of
them.

==================================================  ============  ============  ============  ============
phase                                               complex MACs  2 lanes       3 lanes       4 lanes
==================================================  ============  ============  ============  ============
Gram, 36 entries of 32 terms                        1,152         576           384           288
LDL^H, 8 pivots on the factor loop                  84            143           143           143
substitution, 32 rows of 64 MACs, two rows a lane   2,048         1,024         704           512
phase changes                                                     about 100     about 100     about 100
total                                                             about 1,843   about 1,331   about 1,043
==================================================  ============  ============  ============  ============

The throughput goal is ``subband_cycles * LANES <= 4,200``, that is 2,100,
1,400 and 1,050 cycles at 2, 3 and 4 lanes. The design runs at two lanes
(runs, first synthesis), where the ``workload`` bench run measures 1,771
cycles a subband (Gram 590, LDL^H 146, substitution 1,035) and no solver
wait. The unit bench of the matrix array measured 1,324 cycles at three lanes
and 981 at four. Substitution goes in whole passes of two rows a lane, so at
three lanes it takes 768 cycles rather than 704. The LDL^H and the phase changes do
not scale with the lanes, so the margin shrinks as lanes are added, and at 4
lanes it is gone unless the LDL^H of one subband overlaps the Gram of the next.

For the Gram matrix, the array reads group q (four ports) of layer i once and
broadcasts it, then reads group q of each lane's own layer j. Each lane holds
its four elements and makes four MACs from them while the next groups are
read, so a lane makes one MAC a cycle from a bus that carries four elements a
cycle.

Substitution has a dependency chain: each z or y feeds the next term of its
row a few cycles later. Each lane therefore keeps a second accumulator and
interleaves two rows. The rows of all lanes take the same step at the same
time, so one factor-store read of ``L_ik`` serves every lane.

The IDFT takes about 330 cycles a subband (256 MACs at M = 4, and 64 buffer
writes), a quarter of the array's time, so a free buffer is filled long
before the array asks for it.

Pipelines
---------

Operand broadcast
   The channel buffer output (218 ps clock to output in the kit's typical-only
   view, derated by 10%) is registered next to the SRAMs and driven as a
   128-bit bus to every lane, where it is registered again. No logic sits
   between the two registers.

Accumulate
   Each lane's 16 x 24 complex multiply is pipelined in two stages, and only
   the 40-bit saturating add and its feedback select sit in the one-cycle
   loop.

Factor loop
   From the column read in the factor store to the write of the reciprocal
   pivot takes at most 16 cycles without contention: 2 for the read and its
   register, 3 for the complex multiply and subtract, 1 for the clamp and
   normalization, 1 for the seed table, 5 for the Newton step (multiply,
   subtract, multiply) and 2 for scaling and the write, 14 in all. The RTL
   takes 15, with the read port registered and the Newton step in four
   stages, and an assertion checks the bound on every pivot.

Ports
   Every output is a flop output, and every data input reaches a flop through
   at most one gate. ``rpt_out_ready`` and ``pc_out_ready`` are the
   exceptions: they drive their slice's load enables directly, because a
   registered ready would repeat or drop a beat.

Clocks, resets and modes
------------------------

==============  ================  ===========================================
clock           period            domain
==============  ================  ===========================================
``clk``         941 ps            everything except the ring
``ring_clk``    8 ns, async       ring segment, hold set, status capture
==============  ================  ===========================================

In mode ``shift`` both clocks run at 10 ns with ``scan_mode`` at 1, and
``scan_en`` is timed from its port (since release 1.3). In ``func`` both are
0. Scan uses 16 chains, each in one
clock domain and balanced in length, and the reset synchronizers are outside
the chains.

Each reset is synchronized into its domain by two flops with an asynchronous
clear, and every other flop uses the result synchronously, because no ASAP7
scan flop has an asynchronous reset. A third flop delays the release for the
port handshake flops (``rpt_in_ready``, ``rpt_out_valid``, ``pc_out_valid``),
which are cleared at the first clock edge of reset together with the rest and
released one cycle after it. ``scan_mode`` bypasses the synchronizers. Clock
gates open while their domain is in reset, so gated flops see the reset.

The only crossings are the configuration transfer (ring to core) and the
status capture (core to ring), each a four-phase request and acknowledge
through two-flop synchronizers, with the data held stable while the request
is up, and the core's set-valid level back to the ring through a two-flop
synchronizer.

Memories
--------

=====================  ===================  ===================================================
instance               macro                ports used
=====================  ===================  ===================================================
coefficient store, 2   fakeram_256x64       unpacker writes, IDFT reads; the IDFT wins, and a
                                            write to the other SRAM goes ahead in that cycle
channel buffer, 4      fakeram7_128x64      IDFT writes one buffer while the array reads the
                                            other
factor store, 1        fakeregfile_64x64    one read and one write a cycle
output staging, 2      fakeram7_128x64      the output stage writes one while the streamer
                                            reads the other
=====================  ===================  ===================================================

Every macro sits behind a wrapper, and each has a behavioural model of our
own in the testbench, because the kit's models OR the write data into the
word, and some ship none. A channel buffer uses addresses 0 to 63 of its 128,
since one subband is 256 elements and a read must return four.

Floorplan
---------

Size
   The macros take 3,806 um2 (2 x 16.72 x 42.0, 6 x 16.72 x 21.6 and
   8.36 x 28.0). The planned 50,000 cells at about 7,000 um2 would give a
   core of about 20,900 um2 at 52% starting utilization over the core less the
   144 um2 keep-out, and an outline of about 118 x 177 um. The first synthesis
   at two lanes gave about 70,000 cells and 13,900 um2, so the outline was
   derived from that netlist: the width is rounded to 1.728 um (every x pitch
   and the site divide it) and the height, 1.5 times the width, to 2.16 um
   (rows and the M4 pitch), which gives 136.512 x 205.200 um. The outline was
   frozen with the RTL, and the settings now fix the width, so a later
   netlist cannot move the die or the pins. The release layout holds 76,990
   cells at 57.3% of the core (runs, release).

Keep-out
   12 x 12 um at the north-west corner, a placement and routing blockage on
   every layer, which holds the chip's process-and-voltage monitor.

Pins
   The west pins (report input, ring input, scan inputs) sit in one band below
   the keep-out on M4 and M6. Each east pin has the layer and offset of its
   west partner, so that neighbours abut without routing. The precoder
   stream, both clocks, the resets and the scan controls are on the south
   edge on M5, with ``clk`` at the middle of the edge.

Macros
   Macros face their logic in pairs, with their pins toward a shared channel,
   and lie flush with the die edge or at least 14 um from it, so that no
   short row is left without taps. The coefficient store lies next to the
   unpacker and the IDFT near the north edge. The four channel buffer SRAMs
   sit in a row above the lanes, so that the broadcast runs a short distance
   south. The factor store sits beside the LDL^H logic, and the staging SRAMs
   above their south pins.

Power grid
   M1 and M2 rails, M5 straps (0.12 um at a 1.44 um pitch), M6 straps
   (0.288 um at 4.32 um) across every macro, joined to M5 below and to M7
   above, and M7 straps (0.544 um at 4.32 um) as the block's supply pins under
   the chip's M8 and M9 grid. The macros block M1 to M4 and have horizontal M4
   supply pins, which the M5 straps reach. A macro draws its current through
   V4 into the M5 straps over it, along M5 to the nearest M6 strap, along M6
   to the nearest M7 strap and through V5 and V6. With the kit's resistances
   (M5 3.86 ohm/um and M6 1.32 ohm/um at these widths) the drop of each macro
   alone is:

   ===================  =======  ========  ========
   macro                current  drop      of 0.7 V
   ===================  =======  ========  ========
   fakeram_256x64       4.29 mA  0.27 mV   0.039%
   fakeram7_128x64      2.86 mA  0.35 mV   0.050%
   fakeregfile_64x64    2.86 mA  0.58 mV   0.083%
   ===================  =======  ========  ========

   The macros' share is small because the M6 and M7 straps cross every macro
   at 4.32 um. Most of the drop is the cells' own current in the M1 and M2
   rails and the M5 straps between them, and the sign-off's drop over the
   whole net is the figure held to the 2% limit. The chip's M8 and M9 grid
   adds its own drop above the block's pins, so the chip's budget must leave
   room for the block's figure.

Clock tree
   The ``clk`` root runs unbranched from the south pin to one tap near the
   middle of the sink mass, and a balanced tree feeds the units from there.
   Clock cells are LVT, with M5 wire RC for the tree. In 1.0 the SRAM clock
   pins hung on the register tree, each behind a buffer of its own beside the
   pin. The budget was about 280 ps of insertion and 60 ps of skew at SS,
   against the 350 and 80 ps limits. The 1.0 release layout's tree gives 209
   to 237 ps at SS over every sink, SRAM pins included, with the clock port's
   driver (runs, release). The tree builder balances by delay rather than by
   equal branch length, so the tree below the central tap is not a literal
   H-tree as first drawn. In the first routed run, 12 of the 14 clock gates
   sat at 157 to 163 ps at SS, with the configuration shadow gate at 138 ps
   (runs, clock tree and routing).

   From 1.1 each macro clock pin is fed by a clock gate of its own (power
   plan). The tree builder balances each gate with its macro pin against the
   register leaves, and the clock tree stage sizes each gate to the 8x cell.
   The 1.1 release layout gives 216.4 to 222.6 ps at the 10 macro pins and
   234.5 ps at the latest sink, with 18.2 ps of skew at SS (runs, release
   1.1).

Hold buffers
   The 728 SRAM input pins need about 55 ps of hold at FF against about 30 ps
   from a flop, so we budgeted about 3,000 hold buffers in the pin channels,
   and the channels between facing macros are 14.4 um wide. The first routed
   block needed 1,403 (runs, clock tree and routing). With the macro pins
   balanced behind their gates, the clock tree stage of 1.1 added 409 hold
   cells against 714 in 1.0 (runs, power of release 1.1).

Test plan
---------

Each reset is tested alone, with the other domain running, at four points of
the traffic, and every port is used in the first cycle after each reset ends.
The expected precoder blocks, repeated beats and status captures come from
the model. The testbench also checks at every edge, from its own copy of the
release table in the interface notes, that no port moves a transfer while the
flops behind it are in reset, that ``rpt_in_ready`` returns at exactly the
fourth ``clk`` edge after ``rst_n`` rises, and that the ring takes its inputs
again at exactly the third ``ring_clk`` edge. A reset that runs beside other
commands is started by the bench at a set cycle of its own clock.

=====================  ================================================  ================================================
case                   core reset alone (``rst_n``)                      ring reset alone (``ring_rst_n``)
=====================  ================================================  ================================================
report traffic         ``core_reset``: mid-message, a beat at its first  ``mid_reset``: 3 ring cycles under eight
                       edge. ``mid_reset``: the same under random        reports
                       ``rpt_out_ready``
solve                  ``core_reset``: 16 cycles in the second           ``ring_reset``: 3 cycles in a 3-subband solve.
                       subband. ``mid_reset``: 24 one-cycle resets, 3    ``mid_reset``: 2 cycles while the second
                       cycles apart, across the end of the second fill,  subband is solved
                       with the array on the first subband
output streaming       ``mid_reset``: a pulse between two edges, 20      ``mid_reset``: 2 cycles, 30 beats into a block,
                       beats into a block, random ``pc_out_ready``       random ``pc_out_ready``
ring shift             ``mid_reset``: 8 cycles while a new set is        ``mid_reset``: 2 cycles in a shift, then a
                       shifted in and loaded                             whole set loaded and used
first cycle after      ``mid_reset``: a beat waits on ``rpt_in`` from    ``mid_reset``: a capture, a load and two bytes
the reset              the release and is taken at the fifth edge.       at the first edges after the release are
                       ``rpt_out_ready`` and ``pc_out_ready`` toggle     ignored, and a set shifted in after them is
                       at random through every release of                used. Beats cross every ring release in
                       ``core_reset`` and ``mid_reset``, and ring bytes  report traffic.
                       cross a core release in ``mid_reset``.
scan mode              ``mid_reset``: a beat waiting at the release is   ``mid_reset``: a capture at the first edge
                       taken at the second edge, and a pulse between     after the release is taken.
                       two edges clears nothing.
=====================  ================================================  ================================================

Three mutants of the sign-off's draw survived the first bench, and two are
now caught by ``mid_reset``:

- The core reset select stuck in scan mode releases the core logic at the
  raw release and ignores a pulse that holds no ``clk`` edge. The pulse in
  mid-stream finds it, because the subband goes on streaming and the solve
  count survives.
- The IDFT's twiddle valid stuck at 1 lets stale operations, left in its
  pipeline by a short reset, reach the element queue. Only a reset within a
  few cycles of the end of a layer shows at the ports (a spurious channel
  buffer fill, or a corrupted group), so the sweep steps the reset across the
  end of the second fill.
- The inverted clock on the unpacker's fourth write-buffer gate captures
  half a cycle early, and no port shows it in functional mode. An entry is
  written only while it is empty, because the issue limit keeps at most five
  words between the conversion pipeline and the buffer, so the early capture
  is never read.

Power plan
----------

Release 1.0 draws 77.3 mW at TT on the power workload (``workload`` with
``rpt_out_ready`` and ``pc_out_ready`` held high), and release 1.1 must draw
at most 69.5 mW on the same workload with the function, throughput, outline
and pins unchanged. The sign-off adds a fixed 20.0 mW for the nine macros
(3.0 mW for each ``fakeram_256x64`` and 2.0 mW for each other macro), so the
figure that the design can move is 57.3 mW, and the target takes 7.8 mW of
it. The breakdown below is taken from the sign-off's per-instance power table
by the power breakdown script (runs, power of release 1.0).

===========================  =======  =======
group                        cells    mW
===========================  =======  =======
SRAM macros                  9        29.81
flops                        13,273   15.77
clock tree and clock gates   532      6.31
other buffers and inverters  20,377   2.00
other logic                  42,808   3.44
===========================  =======  =======

Leakage is 1.24 mW of the total. Synthesis flattens the logic, so the
combinational cells carry no unit name and fall under the top level. By
unit, the flops and macros of the channel buffer draw 12.23 mW, the output
stage 7.83 mW, the coefficient store 5.98 mW, the factor store 5.87 mW, each
lane 3.6 mW, the LDL^H 2.89 mW and the IDFT 2.16 mW.

SRAM clocks
   The macros' views charge 1.345 pJ on each clock edge whatever the enable,
   so every macro clock pin costs 2.86 mW at 1.0625 GHz (the register file
   has two), while the workload accesses the macros in at most a third of the
   cycles. A macro with its enable low neither reads nor writes and keeps its
   output, so its clock can stop in those cycles with no change of function.
   Each macro clock, and each port clock of the register file, gets a clock
   gate driven by that macro's enable, 10 gates in all. The gate is the
   project's clock gate cell, opened by ``scan_en`` so that shift clocks the
   macros as in 1.0. Unlike the register-bank gates it is not opened by
   reset. A macro has no reset, every macro enable comes from flops that reset
   low, and an open gate in reset would only leave a term that no test can
   see.

===================================  ========  ========  ==========  ==========
macro                                accesses  reads     used reads  saving mW
===================================  ========  ========  ==========  ==========
channel buffer 0 to 3, each          0.150     0.133     0.116       2.43
coefficient store bank 0             0.062     0.056     0.056       2.68
coefficient store bank 1             0         0         0           2.86
factor store read port               0.336     0.336     0.336       1.90
factor store write port              0.050     0         0           2.72
output stage 0 and 1, each           0.069     0.034     0.034       2.66
===================================  ========  ========  ==========  ==========

   Accesses are per ``clk`` cycle over the workload, from the RTL run of the
   workload (runs, power of release 1.0). A read is used when the reader
   takes the returned word at the next edge, and for the channel buffer when
   the word also reaches a lane. At two lanes, 64 of the 496 channel buffer
   reads of a subband fetch the high word of a layer that no lane takes in
   the substitution passes. Those reads cost about 0.2 mW once the clocks are
   gated, so we leave the read sequence as it is. The estimated saving is
   25.2 mW less a few microwatts for the gates, so this step alone should
   bring the block to about 52 mW. The second coefficient bank's 2.86 mW is
   saved only because the workload keeps to slots 0 to 15.

   The gate's kit cell is the weakest clock gate, which would drive a macro
   pin of 25 fF with about 200 ps of delay at SS. The repair must size it
   up, and the tree builder must count its delay when it balances the tree,
   so that the macro pins stay inside the spread of the register leaves, as
   the leaf buffer beside each pin kept them in 1.0. Otherwise the macro
   inputs lose hold at FF by the gate delay, and the read data paths lose
   setup at SS. The enable must meet setup at the gate's clock pin, one level
   above the leaves. The worst macro enable has 186 ps of setup slack at SS
   in 1.0, so that level costs no repair.

Register banks
   A flop whose output never moves draws 0.92 uW at TT, almost all of it on
   its clock pin, and the average flop 1.19 uW. The matrix array, the LDL^H,
   the IDFT, the output stage and the channel buffer have no clock gates, so
   every one of their flops is clocked in every cycle, while the RTL run of
   the workload shows that their banks change value in few of them.

   ========================  =======  ===============  ==============
   unit                      flops    cycles changed   saving mW, at
                                      (flop-weighted)  most
   ========================  =======  ===============  ==============
   each lane                 2,664    23%              1.9
   LDL^H with reciprocal     2,183    17%              1.7
   IDFT                      1,694    6%               1.5
   output stage              1,492    2.5%             1.3
   ========================  =======  ===============  ==============

   The saving is the idle flop's power in the cycles where a bank holds, so
   it is an upper bound that one gate a bank would reach. The LDL^H is busy in
   only 7.8% of the cycles, yet its ``data`` bank (256 flops) takes the
   factor store's read word in every cycle and changes in 62% of them, since
   the substitution also reads the factor store. Gating these banks means a
   gate for each bank with its own enable, each on a scan chain behind a gate,
   so we hold it back unless the SRAM step falls short.

Threshold recovery
   Leakage is 1.24 mW in all, so swapping SLVT and LVT cells for slower ones
   on paths with slack can recover a few hundred microwatts at most.

We make the SRAM clock gates first, since their saving alone meets the
target with a wide margin. Register-bank gates and threshold recovery follow
only if the routed block misses the target.

The same RTL change rewrites the round bit of the output stage's narrowing,
which synthesis reports as a read past the end of ``aligned`` when the shift
is 0. The bit was ``aligned[5'(shift) - 5'd1]``, which reads bit 31 of a
31-bit vector at shift 0, where the test ``shift != 4'd0`` beside it masks
it. It becomes ``aligned[shift - 4'd1]``, whose index is 4 bits wide and
stays inside the vector. For every shift from 1 to 15 both read bit
``shift - 1``, and at shift 0 both are masked, so the function is unchanged.

Functional ECO of release 1.2
-----------------------------

This section describes release 1.2 as it was built at commit ba44969. From
release 1.3 on, the change is part of ``rtl/``, ``model/`` and ``tb/``,
``eco/`` holds no patch, and the ECO configuration ``ullapool_eco`` is
retired. The scripts stay for the next ECO, under ``build/patched``.

Release 1.2 adds the output wait count to status bytes 9-10 (Interface,
Status capture). The change is made on the routed 1.1 database, as a block
team changes a signed-off layout, so the 1.1 RTL, constraints and flow stay
as they are and ``make`` still rebuilds the 1.1 layout byte for byte. The
RTL, bench and model changes are patches in ``eco/``, which ``make`` applies
to a copy of the sources under ``build/r12/src``. Every stage of 1.2 runs in
``build/r12``.

RTL change
   The configuration core gets a 16-bit count of the cycles with
   ``pc_out_valid`` high and ``pc_out_ready`` low, written as the solver wait
   count is: cleared by the core reset, restarted at the snapshot edge with
   that edge's own wait cycle, saturating at 0xFFFF. A 16-bit snapshot
   register beside ``status_wait`` takes it on the status gate's clock, whose
   gate already has ``scan_en`` as its test enable. The ring takes the
   snapshot into segment bytes 9 and 10 when the capture is answered, and
   zeros when it expires, as for bytes 3 to 7. No new clock gate is needed.

Finding the changed logic
   We resynthesize the patched RTL with the 1.1 synthesis script and
   compare it with the 1.1 netlist register by register. Both netlists are
   simulated on random words given to the registers, ports and macro outputs
   by name, so that equal logic gives equal words whatever its structure.
   Each leaf gets 3,072 bits: a third unbiased, a third 1 with probability
   1/8 and a third 7/8, so that wide AND and OR terms such as the saturation
   test see both values. A register is changed when it is new or when the
   words at its D or clock pin differ. The patch script
   (``scripts/eco/patch_cones.py``) finds 32 new registers
   (``output_wait_count`` and ``status_output_wait``) and 16 changed ones
   (``u_ring.segment[72]`` to ``[87]``, bytes 9 and 10), and fails if a
   changed register lies outside ``u_config_core`` and ``u_ring``.

   It writes the fan-in cones of those 48 registers. A cone net is taken from
   the layout where the 1.1 netlist has a net with the same words under a
   name that the layout still holds, and whose words show both values in at
   least 1/64 of every third. The first version of the script took nearly
   constant words too, and wired twelve carry terms of the count to two
   output-stage nets that are also nearly constant (E-1). With the rule, 5
   nets are taken (the snapshot strobe, the core reset select and three ring
   answer terms), and 93 cells are built. A structural comparison was tried
   first and called 9,799 registers changed, because the two syntheses buffer
   and invert the same logic differently.

   The words only propose the cones. The sign-off's ``equiv`` proves the
   ECO'd netlist equal to the resynthesized one, and ``rtl`` compares it with
   the patched RTL. We chose the resynthesis over a hand-made netlist because
   it gives the cells that synthesis would give, and because the same netlist
   is the reference of ``equiv``.

Size of the patch
   The patch's logic synthesizes to 125 cells: the 32 new registers and the
   93 cone cells that the 1.1 netlist does not already hold. Traced back to
   registers and ports without taking any layout net, the cones hold 109
   cells. The goal for ``cells_added`` is twice 125, that is 250, and it
   counts every cell that the ECO adds, repair buffers included.

ECO stage
   ``flow/functional_eco.tcl`` reads the routed 1.1 database before fill
   (stage ``eco``) and the patch file, and:

   - creates the cone cells and the new flops, the flops as the scan flops
     that the 1.1 swap uses (``SDFH``, polarity kept);
   - moves the D pins of the 16 segment flops to their new cones and removes
     the old D logic that nothing else reads (16 NOR2 cells);
   - places each new cell at the weighted mean position of the cells it
     connects to (a port's net and a flop's clock gate weigh 8), then
     legalizes with every 1.1 cell locked, so that no start cell moves;
   - takes each layout net that a new cell reads from the copy of that net,
     behind its buffers, that runs nearest;
   - connects each new flop's clock and scan enable to the nets of the
     nearest 1.1 flop with the same clock source (the free core clock for
     the count, the status gate for the snapshot), skipping leaves that
     already hold 64 sinks, the most of any 1.1 leaf;
   - splices the new flops into the chain of the nearest configuration-core
     flop that the 1.1 chain file lists, between it and its successor in
     that file, and writes the new chain file; there are still 16 chains;
   - routes the changed nets incrementally, then repairs on the extracted
     routes in rounds, each legalized and routed the same way, until timing
     and the electrical limits are met (at most three rounds; one was
     needed). During the
     repair every 1.1 cell and every 1.1 net that the patch does not touch
     is dont-touch, so buffers can go only on new nets and on the 1.1 nets
     that gained loads;
   - writes the database and a list of the cells added and removed. The
     stage ``final`` then fills and writes DEF, netlist and GDS, and the
     views and hand-off follow as for 1.1.

Timing
   ``pc_out_ready`` arrives 376 ps after the mean clock arrival at the
   registers, so the count has about 941 - 376 - 28 = 537 ps less the setup
   time and the clock offset of its flops. The synthesized cone is nine gates
   deep from the port (the stall feeds the carry chain), and the first route
   missed by about 200 ps. The repair sizes and swaps the new cells to 40 ps
   of setup slack, so that no new path becomes the worst of the block. With
   the flow's usual 10 ps the path closed at +24.3 ps at the sign-off, below
   the 1.1 worst of +36.8 ps.
   Hold needs no buffer on these paths, since the port budget counts from
   the same mean arrival as the flops' clocks. The count's other inputs come
   from flops with the whole period. The snapshot into the segment is a ring
   crossing, held by the capture handshake as for the other status fields,
   and is listed with them. The 32 new sinks could move the register that
   the port budgets count from, so we record the port slacks before and
   after.

Sign-off of the ECO
   ``signoff/ullapool_eco.toml`` (name ``ullapool_eco``) includes the
   locked limits, carries the modes, macros, scan, power and crossing tables
   of 1.1 with ``status_output_wait`` added to the status crossing, reads the
   patched design and bench, takes the resynthesized netlist as the reference
   of ``equiv``, and judges the ECO'd layout under ``build/r12``. Its
   ``[frozen]`` table starts from the DEF of the routed 1.1 database before
   fill and keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and
   ``placement``. The 16 removed cells are listed under ``except`` by name.
   ``clock_tree`` is not kept, since the new flops are new sinks by design.
   Goals: ``cells_moved`` 0, ``cells_added`` at most 250, ``nets_rerouted``
   recorded. The own checks run on both layouts, and the ECO'd LEF abstract
   is compared byte for byte with that of 1.1.

Respin of release 1.3
---------------------

Release 1.3 runs the whole flow again on RTL that holds the output wait
count, with spare cells, a timed ``scan_en`` and scan-shift views. The
outline, pins, pin order and LEF abstract stay those of 1.0, and every 1.2
target holds.

Fold
   The 1.2 patches are applied to ``rtl/``, ``model/`` and ``tb/`` as they
   were signed off. The bench keeps checking status bytes 9 and 10 against
   the wait cycles that it counts at the ports, because the locked status
   files still hold 0 there. A directed bench phase steps a one-cycle core
   reset across the end of a layer, to catch the IDFT's twiddle valid stuck
   at 1 in more steps than the 2 of 24 in ``mid_reset``.

``scan_en`` in shift
   ``constraints/shift.sdc`` no longer holds ``scan_en``. It is timed from
   its port with the 40% budget of the shift period (4 ns late, 0 early,
   from the mean clock arrival) to the SE pin of every scan flop and to the
   test enable of every clock gate, setup at SS and hold at FF. The chains'
   15 core chains and the ring chain share it, so the path to a ring flop is
   timed against ``ring_clk``, which the tester drives from the same source.
   ``scan_mode`` stays a constant in both modes, since it is set for a whole
   test session. ``func`` holds ``scan_en`` at 0.

   The scan stitch takes out the chain of buffers that placement grew on
   ``scan_en`` and lets repair build a tree over all SE pins within the
   slew and capacitance limits. Hold is repaired in both modes from the
   clock tree on, since the flow leaves ``scan_en`` free in ``func`` and
   shift now times it. The final stage reports the tree (cells, levels,
   largest fanout) and its worst arrival and slack in shift at both corners.
   Shift also times the capture paths between ``clk`` and ``ring_clk``,
   because the tester pulses both clocks together; 1.2 timed them as well.
   Their hold at FF is the skew that the chip may leave between the two
   clock pins of an instance, so the final stage reports it each way and
   the integration notes state it. ``scan_en`` is budgeted against both
   clocks, so its paths to the ring chain are timed on their own clock.

Spare cells
   Islands of spare cells stand on a regular grid over the standard-cell
   area, for metal-only changes. Each island holds:

   ==================  =====  =========================================
   cell                count  use
   ==================  =====  =========================================
   INVx2, BUFx2        2, 2   inversion, repowering
   NAND2x1, NOR2x1     2, 2   any small function
   AOI22x1, OAI22x1    2, 2   and-or terms, muxes with an inverter
   XOR2x1              2      compare, parity, counters
   AO22x1 and INVx1    1, 1   a two-input mux (the kit has no mux cell)
   DFFHQNx1            2      state on ``clk``, D tied
   DFFHQNx1            2      state on ``ring_clk``, near ring registers
   TIELOx1, TIEHIx1    1, 1   a tie for every spare input, and a logic 1
   ==================  =====  =========================================

   That is 16 gates, 2 or 4 flops and two tie cells (20 or 22 cells). The
   flops are plain flops, so they stand in no chain. Their clock is the
   port net of the free clock, so the tree builder hangs them on its
   leaves. An island gets ``ring_clk`` flops when ring registers lie within
   35 um of it. Outputs are open. Gates and tie cells are dont-touch from
   the start. The flops become dont-touch after the clock tree, since the
   tree builder refuses a sink it may not touch.

   A change of 30 gates and 4 flops must fit within 30 um of any point,
   which takes two islands. At a corner of the core the second island lies
   a pitch and an edge away, so the pitch is at most 30 um less the edge of
   4.32 um and the island's width of 3.24 um, that is 22.4 um. We take at
   most 22 um, and the grid spreads evenly below it (20.95 um by 21.60 um,
   7 by 10 points). Any site is then within 20 um of an island. Grid points
   on a macro, its halo or the keep-out move to the nearest free point
   beside it, and the edge keeps the islands off the rows of the port
   buffers. The place and final stages check every fourth row at 2 um steps,
   and fail if a site has no island within 20 um, or lacks 30 gates and 4
   flops of each clock whose registers lie within 10 um of it, wholly
   within 30 um.

   The islands are placed after global placement and before legalization,
   so the logic makes room for them. There are 69 islands and 1,436 cells,
   1.8% of the placed cells, 28 of the islands with ``ring_clk`` flops. Their
   cost is leakage and the flops' clock pins, which the power breakdown
   shows apart.

Views
   Liberty views of ``shift`` at SS, TT and FF stand beside those of
   ``func``, each written in a session of its own from its mode's
   constraints without driving cells and derates. They hold the chains'
   ``scan_in`` and ``scan_out`` arcs and ``scan_en``. ``check-views``
   compares every boundary arc of both modes with the flat block, within
   5 ps or 3%, whichever is larger.

Clock tree and abutted pair
   The respin builds a new tree over a new placement, so insertion and skew
   may move, and with them the abutted pair's port slacks. The 136 spare
   flops add sinks to ``clk`` and ``ring_clk``. We record insertion, skew
   and the pair in both modes again, against the limits of 350 ps and 80 ps
   and the 1.2 figures.


Metal-only ECO of release 1.4
-----------------------------

This section describes release 1.4 as it was built up to commit 5db0efa.
From release 1.8 on, the 1.4 sources are laid out by the 1.3 flow,
settings and constraints (level ``ullapool_metal``, in ``build/patched``),
and the metal-only rules are no longer part of the build. Their scripts
stay in the tree and run at 5db0efa.

Release 1.4 adds the clipped flag (status byte 1, bit 5) and the layout
revision (status byte 11) to the routed 1.3 layout, in its metal layers
alone, so that the 1.3 base layers are reused. No cell is added, removed,
moved or resized. The RTL, model and bench changes are patches in ``eco/``
that ``make`` applies to a copy under ``build/patched/src``, and ``rtl/``,
``model/``, ``tb/``, ``constraints/`` and the 1.3 flow stay as they are, so
that ``make`` rebuilds the 1.3 database byte for byte. Every 1.4 stage runs
in ``build/patched``.

RTL change
   Each lane registers a clip event once, at the edge that writes the value:
   a z or y whose rounded value lies outside the 24-bit range, or a u for
   which ``round24`` takes its clamp. The register has a synchronous reset,
   as the lane's valid bits do. The configuration core keeps a sticky flag,
   cleared by the core reset and restarted at the snapshot edge with that
   edge's own events, as the other flags are. A snapshot bit beside
   ``status_flags`` takes the sticky flag at the snapshot edge. It is clocked
   by ``clk`` with the snapshot as an enable, not by the status gate's clock,
   because the spare flops hang on free-running ``clk`` leaves and no clock
   pin may move. The ring writes it into byte 1 when the capture is
   answered, and writes the revision 0x14 into byte 11 on every capture that
   replaces the segment.

Taps
   The change needs 25 functions of the 1.3 netlist: each lane's four
   narrowing bounds (real and imaginary, above and below), its four ``u``
   clamp selects, its narrow and scale write enables, the two resets as
   their scan selects give them, the core's snapshot, and the ring's
   answered capture and its shift-or-hold select. They are found by
   simulating the final 1.3 netlist on 4,096 vectors, with the lanes'
   accumulators and quotients drawn near the saturation bounds, and
   comparing every net with the function computed from the register values
   (``scripts/eco/metal_plan.py``, the definitions in
   ``eco/metal_change.py``). Every tap is found, 8 of them only inverted.
   The narrowing taps are the selects of the saturating multiplexers, with
   24 to 36 loads each. No island stands next to their drivers, so the
   nearest island's gate inputs take them, 7 to 16 um away, and a tapped
   net's load grows by 13 to 37% with the rerouted wire. The metal stage
   reports the slack through each changed net to the 1.3 endpoints before
   and after. The design's worst paths keep their slack, and every tapped
   ``clk`` net keeps at least +54.7 ps at SS by the flow's extraction, but
   setup through the taps drops by up to 75.9 ps (lane 0's ``_013080_``),
   so the request for a spare next to each source is not met.

Mapping
   Each group's logic is written as expressions over the taps and mapped by
   Yosys onto simple gate types (NAND, NOR, AOI21, OAI21, AOI22, OAI22 and
   inverters), each taken by a spare kind. AOI21 and OAI21 are an AOI22 and
   an OAI22 with two inputs joined. AND and OR are not offered, since they
   would take the island's one AO22. An inverter in front of a tap is
   dropped when the layout has the tap in the other polarity. The ring's
   gates are mapped by hand: each revision bit is an AOI22 and an inverter,
   whose B2 input sits on a tie net, the island's tie-low for a 0 and an
   inverter of it for a 1 (bits 2 and 4), so that a later change can set
   the byte again by moving that input alone. The islands' TIEHI cells are
   left alone, because the sign-off's frozen comparison counts a cell that
   gets its first connection as added. Two NOR2s each drive four bits with
   the load select (ring reset and capture replace), to hold the slew
   limit.

   The plan is checked before the layout is touched. The 1.3 netlist with
   the plan applied is simulated on 1,024 fresh vectors: each changed D pin
   must equal its expression, and no other net of the layout may change.

Islands
   The mapped cells take the free spare of their kind nearest to their
   group's taps, flops and placed neighbours: lane 0 in islands 13 and 14
   (10 gates, 1 flop), lane 1 in islands 33 and 43 (8 gates, 1 flop), the
   core in islands 25 and 26 (7 gates, 2 flops), and the ring's 20 gates and
   the constant-1 inverter in islands 6, 7, 16 and 17, next to the ring
   registers. That is 46 gates and 4 ``clk`` flops of 1,436 spares, in 10
   of the 69 islands.

Reset and timing of the flag
   The spare flops have no reset pin. The lane registers and the sticky flag
   take the core's synchronized reset through their D logic, so they clear at
   the first ``clk`` edge of the reset. The snapshot bit has no reset, as the
   rest of the snapshot. A value written at edge E reaches the sticky flag
   at E + 1, so a capture whose snapshot edge is s reports it when
   E <= s - 2 and the next capture reports it otherwise.

Routing
   The plan moves 174 pins. The nets that gain or lose a pin (96, with the
   tapped nets and the spare tie nets) lose their wires. In a scratch
   session read from the edited DEF, every other net is made special with
   its wires copied as special wiring, so that the router treats them as
   fixed shapes, and the changed nets are routed on M2 to M6. The clock
   trunks' shapes are grown by the extra spacing of their rule, which a
   special net would lose. Their wiring
   is then spliced into the edited DEF, and every other line of it is kept.
   M7 and the grid are untouched. A per-layer comparison of the 1.3 and 1.4
   GDS (``scripts/eco/compare_layers.py``) lists the masks that change and
   fails if any other layer differs.

Scan
   The four used flops are plain flops off the chains. Scan can neither load
   nor unload them, so stuck-at faults on their pins, and on the lane and
   core gates that only they observe (25 gates), are not reached by the
   chains. The ring's gates feed scan flops of the segment and stay
   observable, but the snapshot bit that one of them reads is set only by
   function. The scan check names the used flops and the gates in front of
   each.

1.2 GHz grade of release 1.5
----------------------------

Release 1.5 adds a grade of the 1.4 block whose core clock runs at 833 ps
(1.2 GHz). It is a new layout of the 1.4 sources, in the outline, pins, pin
order and LEF abstract of 1.0, so that either grade stands in any place of
the chip's row. The limits are those of the grade's own limits file: 25 ps
of setup uncertainty (3% of the period), 333 ps budgets on the report and
precoder streams (376 ps scaled by 833/941 and rounded up), the ring at
4 ns, and the macro power for the drop scaled by 1200/1062.5. The power
budget of 69.5 mW on the workload is a goal of the grade's sign-off
configuration, ``signoff/ullapool_1200.toml``. Nothing in the sources, the
model, the bench or the cases changes, so the speed has to come from
synthesis, placement, threshold choice, sizing, buffering and the clock
tree. The grade's settings (``flow/ullapool_1200/settings.tcl``) are read
after those of 1.3, and its constraints
(``constraints/ullapool_1200/func.sdc``) are those of 1.3 with every
figure that follows the core period scaled with it. No exception is added
and none is widened.

Where the time must come from
   We timed the rebuilt 1.3 routed layout at SS with the grade's
   constraints (``flow/ullapool_1200/measure.tcl``, our own extraction,
   summary by ``scripts/ullapool_1200/measure_report.py`` in
   ``runs/release_1_5.rst``). The worst setup slack is -78.1 ps and 1,184
   of 27,691 endpoints fail (-35.2 ns in all):

   ===================  =========
   slack (ps)           endpoints
   ===================  =========
   below -60            103
   -60 to -40           309
   -40 to -20           304
   -20 to 0             468
   0 to 20              825
   20 to 50             1,210
   ===================  =========

   By unit, the lanes hold 538 failing endpoints (worst -78.0 ps), the LDL
   and its reciprocal 349 (-78.1 ps), the IDFT 161 (-69.6 ps), the solve
   queue 72, and the unpacker and its converters 64. No port path fails.
   The worst paths are the lane multipliers, the LDL's column terms and
   the reciprocal's correction: 18 to 28 cells and 720 to 770 ps of data
   path, of which wires take under 1%, since their load shows in the cell
   delays. The cells on them are mostly LVT and RVT, with 4 to 16 SLVT. A
   path of 770 ps must lose about 90 ps (78 ps and the flow's 10 ps of
   setup margin), that is 12% of its delay.

Synthesis
   Synthesis runs at the grade's constraints (833 ps, 25 ps uncertainty)
   with all three thresholds offered, as in 1.3, and at high effort, which
   builds at both high and medium and keeps the better. Its estimate of
   the 1.3 netlist at 941 ps had left the lane paths 1 ps in hand, so a
   target of 833 ps makes it rebuild the arithmetic at the new period. The
   register policy, the dont-use list and the dont-touch reset selects are
   those of 1.3, so the ``rtl`` and ``equiv`` checks pair the registers as
   before.

Threshold policy
   Synthesis and repair may use SLVT on any path. The limit is 32% of the
   cells. In 1.3 the share was 7.4%, on the multiplier and divider paths.
   Thresholds alone cannot close the grade: at SS an SLVT cell takes 0.81
   to 0.85 of its LVT twin's delay, and the measured paths already hold 4
   to 16 SLVT cells. On ``column_term[0][39]`` (28 cells, 16 of them SLVT,
   -76.2 ps) moving the 12 LVT cells to SLVT gains about 55 ps of the 86 ps
   needed. The period has to come from synthesis, which rebuilds the
   arithmetic at 833 ps, with SLVT as the repair's tool on what is left.
   We therefore set no share of our own below the limit, and check the
   synthesized netlist first: if it holds more than 20% SLVT, the share
   left for repair is too small and the attempt is judged there. At TT,
   the power corner, the standard cells of 1.4 leak 0.08 mW, of which SLVT
   gives 0.056 mW, so even a doubled share adds under 0.1 mW. At SS the
   leakage is about seven times larger and still well under 1 mW.

Floorplan and placement
   The floorplan is that of 1.3: the macros stay where they are, and the
   outline, keep-out, pin table and abstract are frozen. Wires take under
   1% of the worst paths, which lie inside the lanes, the LDL and the IDFT
   logic, so moving macros would gain nothing and would risk the
   abstract's obstructions. The placement density stays 0.62. The 1.3
   placement used 58% of the core less the keep-out, and synthesis at
   833 ps gives about the same area (13,811 um2 against 13,831 um2 in
   1.3), so the room for repair and hold buffers is that of 1.3.

Clock tree
   The tree is built as in 1.3: LVT buffers on M5, a BUFx24 root, a target
   skew of 40 ps, and the SRAM clock pins hung on the register tree's
   leaves afterwards. 1.3 had 232.7 ps of insertion and 15.3 ps of skew at
   SS. The builder's target of 40 ps is half the limit, and the SRAM pins,
   which sit one buffer below a leaf, may add up to the delay of that
   buffer (about 25 ps), so we budget 65 ps of skew and 260 ps of
   insertion against 350 and 80 ps. No useful skew is used, so the skew
   figure stays the spread of the register and SRAM clock pins' arrivals
   at SS (check-clock-tree).

Hold
   Faster cells shorten the short paths too, so hold repair at FF adds more
   buffers than in 1.3, which had 647 at the tree stage. We allow up to
   twice that (about 0.7% of the cells and 1.5% of their area). The margins
   stay 10 ps at FF after the tree and 13 ps for paths from input ports on
   the routed layout. Each hold buffer costs setup only on paths that share
   its net, and the repair reports any that it cannot mend.

Power
   The workload's switching scales with the clock. From the 1.4 breakdown
   at TT, the design draws 32.7 mW (flops 15.8, clock tree 6.7, buffers
   2.0, logic 3.5, SRAM cells 4.6, spares 0.2), of which 1.24 mW is
   leakage. The other 31.5 mW scales by 1200/1062.5 to 35.5 mW. The macro
   allowance of the limits becomes 2 x 3.4 + 7 x 2.3 = 22.9 mW, and
   leakage stays about 1.3 mW. The grade is then about 60 mW, 9.5 mW under
   the budget of 69.5 mW. The sign-off's ``power_mw`` goal holds the
   budget.

Static drop
   The grid is that of 1.3. The drop of 1.4 was 0.22% with 20 mW in the
   macros and 32.7 mW in the cells. Both currents grow by about 13%, so we
   expect about 0.25%, far under the 2% limit. The limit is held by the
   sign-off's analysis at the workload's power, and the macro drop check
   compares it with a figure derived from the straps. The place stage's own
   analysis, which charges every cell at a default activity at SS, reads
   about eight times higher (1.62% in 1.3) and serves only to compare
   floorplans; the place stage and the macro drop check use the scaled
   macro power.

Spares
   The spare rule of 1.3 stands unchanged: islands on a grid of at most
   22 um, every site within 20 um of an island, and 1 to 2% of the placed
   cells (1.8% in 1.3, 1,436 cells). The rule gives room for a change, not
   timing: in 1.4 a tapped net lost up to 75.9 ps, more than the grade's
   setup margin, so a metal-only change of the grade must take its taps
   from nets with that much slack or buffer them at the source.

Attempts
   The first attempt is the flow of 1.3 with the grade's constraints and
   settings above. The routed layout's ECO stage repairs what is left. If
   setup still fails, the next attempt is chosen from the failing paths:
   synthesis with a free period traded against area where the arithmetic
   is the cause, a tighter repair margin at the tree where routing costs
   the slack, or a floorplan with the lanes nearer their buffers where
   wires appear on the worst paths. After three such attempts a miss
   would be listed as pending, with the pipeline stages that it needs.

Four-lane derivative of release 1.6
-----------------------------------

Release 1.6 adds a derivative of the 1.4 block for a chip whose scheduler
needs each subband's precoder in about half the time. It is the same
function at ``LANES`` = 4, the top of the accepted range, at the core clock
of 941 ps, with the top and cell named ``ullapool_4lane`` so that a chip
library can hold both blocks. The chip abuts eight instances west to east,
as with the base block. The sources are the 1.4 sources (the 1.3 RTL with
the ECO patch, as make builds them) with the derivative's patch, which
renames the top and sets ``LANES`` to 4, and the bench is the 1.4 bench with
a patch of its own (``src/ullapool_4lane``). The limits are those of
``ullapool`` with the lanes fixed at 4 and a cell ceiling of 220,000. The
derivative's sign-off configuration adds two goals: the energy of a
subband (workload power at TT times the subband time) at most 87.9 nJ,
which is the 1.4 figure (52.72 mW over 1,771 cycles), and the die area at
most that of the outline frozen below. The derivative has its own build
folder (``build/l4``), make targets (``flow/ullapool_4lane/derivative.mk``),
settings, floorplan script and shift constraints. Its functional
constraints are those of 1.3, since the clocks and budgets are the same.

Subband schedule
   The ``workload`` run of the derivative's bench measures 981 cycles a
   subband and no solver wait. A probe of the array's phase register
   (``scripts/ullapool_4lane/phase_probe.sv``) splits each of its 24
   subbands into the same three phases:

   ==============  ==============  ==========  ==========
   phase           table, 4 lanes  2 lanes     4 lanes
   ==============  ==============  ==========  ==========
   Gram            288             590         312
   LDL^H           143             146         146
   substitution    512             1,035       522
   phase changes   about 100       0           1
   total           about 1,043     1,771       981
   ==============  ==============  ==========  ==========

   The phase changes cost less than the table allowed, so the subband takes
   981 cycles against the 1,050 of the throughput goal, 69 cycles in hand.
   The LDL^H does not scale, and at four lanes it is 15% of the subband. The
   IDFT fills a buffer in 274 or 275 cycles, 28% of the array's subband, so
   a buffer is always full before the array asks for it and the solver
   never waits.

First synthesis and outline
   The first synthesis at 941 ps (the 1.3 synthesis script with the
   derivative's top) gives 100,360 cells, 18,661 registers and 14,399 um2 of
   standard cells. By unit, from ``scripts/ullapool_4lane/units.py``, which
   gives each gate to the nearest register or macro that it feeds:

   ==================  ============  ============  ===========
   unit                1.3, 2 lanes  4 lanes       area (um2)
   ==================  ============  ============  ===========
   each lane           14,292 to     14,215 to     2,050 to
                       14,468        14,577        2,070
   LDL^H, reciprocal   16,125        16,288        2,215
   IDFT                8,847         9,028         1,329
   output stage        6,949         7,620         1,092
   unpacker            4,710         4,499         681
   ring                1,122         1,119         202
   the rest            4,085         4,425         646
   total               70,598        100,360       14,399
   ==================  ============  ============  ===========

   The estimate of about 15,600 cells a lane (first synthesis at three
   lanes) gives 70,598 + 2 x 15,600 = 101,800, and a lane came out at about
   14,400, so the netlist is 1.4% under it. The output stage grows by 670
   cells, since its row store takes four lanes' results. We size the
   outline by the rule of 1.0 (Floorplan, Size): cells and macros
   (14,399 + 3,806 um2) at 52% of the core less the keep-out, the width
   rounded to 1.728 um and the height, 1.5 times the width, to 2.16 um.
   That gives 155.520 x 233.280 um (36,279.7 um2, 1.30 times the base
   block's), frozen in the settings and in the ``die_area_um2`` goal. The
   flow reaches about 111,000 placed cells with the tree, repair, hold
   buffers and spares (1.3 placed 1.09 times its synthesized cells), half
   of the 220,000 ceiling.

Floorplan
   The macros are placed by the derivative's floorplan script from the
   outline and the data flow, by their roles (master and instance name),
   with the pair, halo, grid and edge rules of 1.3. No 1.0 coordinate is
   used. From north to south:

   ===================  ===================================  ===================
   macros               place (um, lower left)               reason
   ===================  ===================================  ===================
   coefficient store    flush north, x 32.7 to 80.5          beside the west
                                                             pins under the
                                                             keep-out, with the
                                                             unpacker between
   channel buffers      one row at y 145.7, pairs at x 19.9  the lanes below,
                        and 87.7                             the IDFT above
   factor store         x 73.6, y 103.7, centred, one edge   its read reaches
                        distance below the buffers           every lane alike
   staging SRAMs        centred, y 14.0                      over the south
                                                             pins
   ===================  ===================================  ===================

   The report slice and unpacker (770 um2 at the first synthesis) lie in a
   band between the west pins and the coefficient store. At the placement
   density of 0.62 over the store's height of 42 um that band is 29.6 um
   wide, so the store starts at 32.7 um with its halo, 20.7 um east of the
   keep-out. The floorplan script counts the keep-out as a die edge, so a
   macro flush with it or at least 14 um from it passes and one nearer
   fails. The IDFT lies east of the store (about 73 um of the top band)
   and in the band of 24 um between the store and the buffers, as in 1.3. The four lanes take the area below the
   buffer row (about 155 x 105 um), one under each buffer SRAM, with the
   LDL^H beside the factor store between the two middle lanes. The lanes
   are identical and are not fenced, because the broadcast reaches every
   lane's flops alike, so the placer is free to arrange them by their own
   wiring, and we judge that at global placement by the lane registers'
   spread.

   The broadcast register stands by the buffer SRAMs near the middle of
   their row, and the farthest lane register lies about 77 um west and
   105 um south of it, 182 um of wire. With the flow's signal RC
   (32.3 ohm/um, 0.173 fF/um) an unbuffered wire of that length has an
   Elmore delay of r c L^2 / 2 = 92 ps, and the repair's buffers at about
   60 um bring it under 80 ps. With the clock to output and the setup of
   the flops, the path takes under 200 ps of the 941 ps cycle. The
   factor-store read reaches the farthest lane register over about 170 um,
   with the same bound, after the store's own registered output. Neither
   is a critical path, so the floorplan only has to keep the lanes out of
   the IDFT band and away from the north-west corner.

Pins
   The pin rule of 1.3, applied to the new outline by the same code. The
   95 west pins (report input, ring input, scan inputs) lie in one band
   below the keep-out on M4 and M6, from 1 um under it down about 22 um.
   Each east pin has its west partner's offset and layer. The 141 south
   pins are on M5, with ``clk`` on the free track nearest the middle of
   the edge (77.676 um, the track nearest 77.76 um), the precoder stream either side of it, then
   ``ring_clk``, the resets and the scan controls. The pin table is frozen
   from the first placed layout (``flow/ullapool_4lane/pins.txt``) and held
   by the floorplan check, and the LEF abstract is written from the layout
   as in 1.3.

Power grid
   The grid of 1.3 on the new outline: M1 and M2 rails, M5 straps at
   1.44 um, M6 and M7 straps at 4.32 um, the M5 pattern centred on the die
   so that ``clk`` gets the gap at the middle. The macros draw their current
   through the same straps as in 1.3, so each macro's own drop is that of
   1.3 (0.039%, 0.050% and 0.083% of 0.7 V at 3, 2 and 2 mW). The cells
   draw about 49 mW against 32.7 mW in 1.4 (Power and energy below), 1.5
   times as much over 1.30 times the area, so the drop of 1.4 (0.22%)
   grows by about 1.16 to about 0.26% on each rail at the workload's
   power, against the 2% limit, with the macros at 3 mW for each 256x64
   and 2 mW for each other.

Clock tree
   The tree of 1.3: LVT buffers on M5, a BUFx24 root from the south pin, a
   target skew of 40 ps, and each SRAM clock pin behind its own gate. 1.3
   had 232.7 ps of insertion and 15.3 ps of skew at SS with 13,305
   registers. The derivative has 40% more sinks and a die 14% larger each
   way, so the root runs about 14 um further and the tree may need one more
   level, about 25 ps. We budget 290 ps of insertion and 65 ps of skew
   (the target plus one buffer below a leaf for the SRAM pins) against
   350 and 80 ps, for both clocks.

Threshold policy, density and hold
   Synthesis and repair may use SLVT on any path, as in 1.3, within the
   32% limit. The first synthesis holds 10.3% SLVT (1.3: 10.1%, and 7.4%
   after layout). The placement density stays 0.62, and the 52% start
   leaves the same room for repair and hold buffers as in 1.3. Hold is
   repaired at FF with the 1.3 margins (10 ps after the tree, 13 ps for
   paths from input ports on the routed layout). 1.3 added 647 hold
   buffers, and we expect about 40% more, plus those of the 80 ps shift
   offset (Scan below). In 1.3 the worst shift hold between the domains
   at FF was +19.0 ps from ``ring_clk`` to ``clk`` (``cfg_lambda``) and
   +33.3 ps from ``clk`` to ``ring_clk`` (the segment), so with 88 ps of
   hold uncertainty they start at about -61 and -47 ps. About 155
   configuration bits and the status snapshot cross, so a few hundred more
   buffers stand near the ring logic, each on a path with the whole shift
   period of setup.

Spares
   The rule of 1.3: islands on a grid of at most 22 um, every site within
   20 um of an island, and 1 to 2% of the placed cells. The script derives
   the grid from the core: 8 x 12 points at 20.67 x 20.23 um, 96 in all,
   less those that fall in macros, halos or the keep-out. At about 21
   cells an island (1.3: 20.8) that is at most about 2,000 cells, 1.8% of
   111,000. The share passes 2% only below about 100,000 placed cells, so
   the place stage's island count is checked against it.

Power and energy
   From the 1.4 breakdown at TT (52.72 mW: flops 15.8, clock tree 6.7,
   buffers 2.0, logic 3.5, SRAM cells 4.6, spares 0.2, the macro allowance
   20.0; the 1.24 mW of leakage lies within the groups), the clock tree
   and the flops, whose clock pins dominate, scale with the registers
   (1.40 times), and the logic, buffers and SRAM access with the work done
   in a given time. The 1.4 workload took 42,065 ns (44,703 cycles), of
   which 24 subbands of 1,771 cycles in the array, so it is bound by the
   array. At 981 cycles a subband it takes about 25,700 cycles, 0.576 of
   the time, and the rate of the work grows by 1.74. That gives about
   9.4 mW for the tree, 22.1 mW for the flops, 9.4 mW for logic and
   buffers, 8.0 mW for the SRAM cells, 0.3 mW for the spares and 20.0 mW
   of allowance, about 69 mW in all, of which about 1.7 mW is leakage. The
   energy of a subband is then 69 mW x 981 x 0.941 ns = 64 nJ against
   87.9 nJ, since the clock and leakage of each subband last 0.55 as long.
   The goal fails only above 95 mW.

Scan
   16 chains: 15 on ``clk`` and one on ``ring_clk``, stitched by location
   after global placement, with the bit synchronizers out of the chains.
   With about 18,300 ``clk`` flops the chains are about 1,220 long (1.3:
   about 870). ``scan_en`` gets its own buffered tree after stitching, with
   about 1,200 cells for some 18,700 scan-enable and test-enable pins, and
   is timed from its port in shift. The shift constraints hold the two
   clock pins of an instance up to 80 ps apart either way: every path
   between ``clk`` and ``ring_clk`` registers carries 80 ps more than
   the clocks' own uncertainty (380 ps setup, 88 ps hold), so chain links
   and capture paths between the domains are repaired and signed off with
   that offset. The final stage reports the worst hold each way at SS and
   FF. This designs out review row R-1 for the derivative, and the chip
   needs to match the two clock pins no more closely than it balances the
   instances.

Attempts
   The first attempt is the flow of 1.3 with the settings, floorplan and
   constraints above, once the plan has been reviewed (design review, rows
   L-1 to L-9). We judge it at global placement (lane spread,
   congestion, the drop estimate) and at global route (overflow, slack),
   and route in detail only with no overflow and timing nearly met. The
   ECO stage on the routed database repairs what is left. If setup still
   fails, the next attempt follows from the paths: synthesis at high
   effort where the arithmetic is the cause, fences for the lanes where
   the broadcast or factor-store wires show on the worst paths, or a
   lower density where congestion does.
