# Ullapool-CSIR

Ullapool-CSIR rebuilds the downlink channel of up to 32 layers from Enhanced
Type II port-selection CSI reports and solves the regularized MMSE precoder of
8 co-scheduled layers, one 32 x 8 precoder per subband for up to 38 subbands.
It is one flat ASAP7 macro, `ullapool`, at 1.0625 GHz (941 ps), with nine
SRAMs, and the chip abuts eight instances west to east, one per carrier. The
report stream, the configuration ring and the scan chains pass through each
instance to its east neighbour.

<img src="runs/final_layout.png" width="300" alt="Routed layout of release 1.1"> <img src="runs/eco_1_2.png" width="300" alt="Release 1.2: the cells added by the ECO, boxed">

Release 1.2 adds the output wait count to the status that the chip's
firmware reads over the ring (bytes 9-10, `doc/interface.rst`, Status
capture). It was made as a functional ECO on the routed 1.1 database, so the
1.1 RTL, constraints and flow are unchanged and `make` still rebuilds the
1.1 layout byte for byte. The RTL, bench and model changes are patches in
`eco/`, and the ECO stage adds 126 cells, moves none and keeps the outline,
pins and LEF abstract of 1.1 (`runs/eco_1_2.rst`). Release 1.1 cut the
block's power on the sign-off's workload from 77.3 mW to 52.2 mW, and every
release has the outline, pins and abstract of 1.0, so an instance of any
release can stand in any place of the row.

Release 1.2 is signed off at commit ba44969. `make signoff` from a clean
clone of that commit rebuilt the 1.1 layout and the ECO'd layout to GDS, and
gave **SIGNOFF PASS** on both configurations, `ullapool` (the 1.1 layout)
and `ullapool_eco` (the 1.2 layout), with every one of the project's own
checks passing on both layouts. The sign-off of `ullapool_eco` with its
release bars (`--release`) also gave SIGNOFF PASS (`runs/release_1_2.rst`).
Release 1.1 stays at commit 9545ed6 (`runs/release_1_1.rst`) and release
1.0 at commit c53a042 (`runs/release.rst`). `signoff/pending` is empty.

## Targets and results

The 1.1 figures come from the release run at commit 9545ed6
(`runs/release_1_1.rst`), and the 1.2 figures from the run of the ECO and
its sign-off at commit ba44969, recorded in `runs/signoff.csv`
(`runs/eco_1_2.rst`), whose layout the release run at ba44969 rebuilt byte
for byte (`runs/release_1_2.rst`). Timing is at SS with 5% on-chip variation
unless a fast corner is named.

| Target | Limit | 1.1 (9545ed6) | 1.2 (ba44969) | From |
|---|---|---|---|---|
| Power on the workload, TT | at most 69.5 mW | 52.18 mW | 52.21 mW | sign-off power |
| Core clock, setup | 941 ps, slack at least 0 | +36.8 ps | +36.7 ps | sign-off slack |
| Hold, `func` | slack at least 0 at FF | +9.4 ps | +9.4 ps | sign-off slack |
| Scan shift, 100 MHz | slack at least 0 | setup +4.93 ns, hold +9.4 ps (FF) | setup +4.86 ns, hold +9.4 ps (FF) | sign-off slack |
| Port budgets | 376 ps report and precoder, 4 ns ring | met, port skew 8.0 ps | met; `pc_out_ready` +44.6 ps (flow) | sign-off sdc, clocks and slack |
| Clock insertion at SS | at most 350 ps | 234.5 ps | 235.0 ps | `check-clock-tree` |
| Clock skew at SS | at most 80 ps | 18.2 ps | 18.6 ps | `check-clock-tree` (SRAM pins included) |
| SLVT share | at most 32% | 8.4% | 8.41% | `check-vt` |
| Outline | 1.5 times as tall as wide, at most 28,013 um2 | 136.512 x 205.200 um, 28,012 um2 | the same | sign-off goals and frozen, `check-floorplan` |
| Pins and LEF abstract | those of 1.0 | the same | the same, byte for byte | sign-off frozen, `check-lef12` |
| Static drop | at most 2% per rail | 0.22% (1.5 mV) | 0.22% (1.5 mV) | sign-off ir |
| Liberty views against flat timing | 5 ps or 3% | 652 arcs at SS, TT and FF, within 0.7 ps | 652 arcs at SS, TT and FF, within 0.7 ps | `check-views` |
| Throughput | `subband_cycles * lanes` at most 4,200 | 1,771 x 2 = 3,542 | 1,771 x 2 = 3,542 | bench `workload` |
| Solver wait | 0 cycles | 0 | 0 | bench `workload` |
| Lanes | 2 to 4 | 2 | 2 | bench `workload` |
| Size | about 50,000 placed cells (estimate) | 70,562 synthesized, 76,677 placed | 70,589 synthesized, 76,787 placed | sign-off size and placement |
| ECO | no cell moved; added at most twice the patch's 125 cells | | 126 added, 16 removed, 0 moved, 0 resized, 226 nets rerouted | sign-off frozen and goals |
| Abutted pair | slack at least 0 across the joint | setup +312.1 ps, hold +64.7 ps | setup +312.0 ps, hold +64.9 ps | `check-abutted` |
| Full scan | 16 chains | 16 chains of 523 to 850 flops, flushed | 16 chains of 523 to 881 flops, flushed | `check-scan` |
| DRC, LVS | clean | pass | pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4%, 99.1% | 99.4%, 99.1% | sign-off coverage |
| Mutants | 85% and 70% caught | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |

The placed count includes the scan, clock tree and repair buffers. The
locked size ceiling of 100,000 cells is twice the estimate, which was low at
two lanes, the smallest accepted lane count. The synthesized count of 1.2 is
that of the patched RTL, which is the reference of the ECO's equivalence
check; the ECO'd layout keeps every placed cell of 1.1.

RTL freeze for 1.0 is at commit 6809063. Release 1.1 changed the RTL once,
at c844d0b. Release 1.2 leaves `rtl/` as it is and changes the RTL only
through `eco/rtl.patch`. The function is bit-exact to the model as before,
the ECO'd netlist is proved equal to the resynthesized patched RTL, and it
is compared with the patched RTL by the sign-off's `rtl` check.

## Power

The power plan is in `doc/plan.rst` and its review in `doc/design_review.rst`
(P-1 to P-7). `scripts/power/breakdown.py` breaks the sign-off's
per-instance power table down by group and unit, and `make power-activity`
counts register-bank loads and SRAM accesses on the RTL workload run.
Release 1.2 draws 0.03 mW more than 1.1 on the workload: its 16 count flops
are clocked in every cycle, and the count itself never moves, since the
workload holds `pc_out_ready` high.

| Group, mW at TT | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| SRAM macros | 29.81 | 4.61 | 4.61 |
| flops | 15.77 | 15.76 | 15.78 |
| clock tree and clock gates | 6.31 | 6.36 | 6.37 |
| other buffers and inverters | 2.00 | 1.94 | 1.94 |
| other logic | 3.44 | 3.51 | 3.51 |
| fixed macro allowance of the sign-off | 20.00 | 20.00 | 20.00 |
| total | 77.32 | 52.18 | 52.21 |
| of which leakage | 1.24 | 1.25 | 1.25 |

| Unit, mW at TT | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| channel buffer | 12.23 | 2.53 | 2.53 |
| top level (clock tree, repair buffers, all logic) | 11.72 | 11.76 | 11.77 |
| output stage | 7.83 | 2.51 | 2.51 |
| coefficient store | 5.98 | 0.44 | 0.44 |
| factor store | 5.87 | 1.27 | 1.27 |
| each lane | 3.6 | 3.6 | 3.6 |
| LDL^H | 2.89 | 2.89 | 2.89 |
| IDFT | 2.16 | 2.16 | 2.16 |
| configuration core | | 0.06 | 0.08 |

Synthesis flattens the logic, so only flops and macros keep their unit. The
1.0 breakdown is in `runs/power_1_0.rst` and the 1.1 breakdown in
`runs/power_1_1.rst`. The 1.2 figures come from the sign-off of
`ullapool_eco` (`runs/eco_1_2.rst`).

## Open items

- The mutant `u_unpacker.g_write[3].u_gate.u_cell` with an inverted clock
  survives the bench, and no test can catch it: it is equivalent at every
  port. Entry 3 of the unpacker's write buffer then loads at the falling edge
  instead of the next rising edge, from flops that do not change within the
  cycle. The entry is read only through the store's write address and data,
  and only when the write count and the output pointer select it. The issue
  limit keeps at most five words between the conversion pipeline and the
  buffer, so an entry is loaded only while it is free and no reader selects
  it, and the early value is never read. At the first edge of a core reset
  the gate also opens on the falling reset, so the store may write another
  word, but into a slot that the reset has just invalidated, and a slot is
  used only after a clean report has rewritten all 16 of its words. In shift
  mode the RTL has no chains and ties `scan_out` low, so both give the same
  ports.
- The bench catches the IDFT's twiddle valid stuck at 1 only with a short
  core reset within a few cycles of the end of a layer. Two of the 24 steps of
  the reset sweep in `mid_reset` catch it, so a change of the RTL's timing can
  let it escape again.
- The register banks of the lanes, the LDL^H, the IDFT and the output stage
  are still clocked in every cycle. The power plan estimates at most 8 mW
  more from gating them, and they were left alone because the SRAM gates met
  the target.
- The second coefficient bank saves its 2.86 mW only because the workload
  uses slots 0 to 15. A workload over all 32 slots would draw a little more.
- `scan_en` is held by case analysis in both modes, so no path from it is
  timed, the test pins of the 10 new gates included. The integration notes
  ask the tester to let it settle for one shift period before a capture.
- Synthesis still warns that three of the report slice's outputs can read x
  in the netlist at power-up, before the first reset, where the RTL gives a
  value because both arms of a choice agree. The resynthesis of the patched
  RTL gives the same warning for nine outputs, and traces the x to
  registers that include the configuration core's capture acknowledge. The
  bench resets the block before it looks at them, as the chip must.
- The clock tree is the builder's balanced tree below a central tap, not a
  literal H-tree of equal branches.
- The SRAMs have typical timing views only, so every path through them, and
  their power and drop, are estimates.
- The Liberty views are written for mode `func` only; the chip times scan
  shift across the instances from the netlist or its own flat timing.
- The thinnest margin is hold at FF, +9.4 ps in both modes, in 1.1 and in
  1.2.
- Release 1.2: the patch script's random words only propose the changed
  registers and cones. A change that shows only in a condition of many
  agreeing bits, at a clock-gate enable, a macro input or an output port,
  would be missed by the words and caught only by the sign-off's `equiv` and
  `rtl` checks (review item E-2). `rtl` rests 1,503 of its 40,871 compare
  points on random cycles, in the matrix array, IDFT, unpacker and their
  arithmetic, and none in the configuration core or the ring (1.1: 1,505 of
  40,775).
- Release 1.2: `pc_out_ready` is now the port with the least setup slack,
  +44.6 ps by the flow's extraction against +122.6 ps for the worst port of
  1.1, since the count's cone is nine gates deep from the port.
- Release 1.2: the macro drop check reads the grid analysis of the placed
  layout, which the ECO does not redo, so it runs on the 1.1 layout only.
  The sign-off's drop check runs on both.
- Release 1.2: the locked case files still compare bytes 9-10 with 0; the
  patched bench takes those bytes out of that comparison and checks them
  itself. The power workload holds `pc_out_ready` high, so the new count's
  power while it counts is an estimate (about 20 uW).
- The sign-off's DRC ran on 59 of the die's 294 windows, and LVS traced the
  metal with no device extracted, since ASAP7 has no LVS deck.

## Release 1.2

Release 1.2 is the ECO'd layout that `make signoff` builds at commit
ba44969 in `build/r12`. What changed from 1.1:

- Function: status bytes 9-10 hold the output wait count, the cycles in
  which `pc_out_valid` is high and `pc_out_ready` low, low byte first,
  saturating at 0xFFFF, cleared by a capture and by a core reset and taken
  in the same snapshot as the other status fields (`doc/interface.rst`,
  Status capture). Bytes 11 to 23 stay 0. No port, pin, clock or other field
  changed.
- RTL, bench and model: `eco/rtl.patch`, `eco/tb.patch` and
  `eco/model.patch`, applied by `make` to a copy of the sources under
  `build/r12/src`. `rtl/`, `constraints/`, `tb/` and `tests/cases/` are
  those of 1.1. The bench checks every capture's count against the wait
  cycles that it sees at the ports, and four runs add phases for
  saturation, the core reset, a ring reset and random ready.
- Layout: the functional ECO stage (`flow/functional_eco.tcl`) on the
  routed 1.1 database, with the changed logic found by
  `scripts/eco/patch_cones.py` from a resynthesis of the patched RTL. It
  added 32 scan flops, 93 logic cells and 1 hold buffer, removed the 16
  cells of the old logic, moved and resized no 1.1 cell, and rerouted 226
  nets (`runs/eco_1_2.rst`). The plan is in `doc/plan.rst` and its review
  in `doc/design_review.rst` (E-1 to E-14).
- Sign-off: `signoff/ullapool_eco.toml` (`ullapool_eco`) judges the ECO'd
  layout against the patched design, with its `[frozen]` table on the
  routed 1.1 database and its own goals. `signoff/ullapool.toml` still
  judges the 1.1 layout.
- Views: the same set as 1.1, built from the ECO'd database into
  `build/r12/handoff/`. The LEF abstract is byte for byte that of 1.1.

To build release 1.2, run `make eco12` (the 1.1 layout first, then the
patched sources, the resynthesis, the ECO, fill, GDS and the views in
`build/r12`), and `make checks12` for the own checks on the ECO'd layout.
`make signoff` runs the sign-off and the own checks on both layouts.

| View | Corners | Content |
|---|---|---|
| `ullapool.gds` | | routed layout merged with the kit's cells; the SRAM cells are empty, and the chip merges its own SRAM layouts |
| `ullapool.lef` | | abstract: pins where the layout has them, VDD and VSS as the M7 straps, M1 to M6 closed over the outline and M7 between the straps, the 12 x 12 um keep-out free on every layer |
| `ullapool_SS.lib`, `_TT.lib`, `_FF.lib` | SS, TT, FF | timing models, each written alone, with the clock insertion as clock tree paths |
| `ullapool.v` | | the routed netlist with its 16 scan chains |
| `ullapool.spef` | every corner | extracted parasitics (the kit has one set of rules) |
| `func.sdc`, `shift.sdc` | | constraints of both modes, standing alone, with the reference pins resolved |
| `clocks_SS.txt`, `_TT.txt`, `_FF.txt` | SS, TT, FF | insertion delay and skew of `clk` and `ring_clk` |

`make views` and `make eco12` build these views, with a manifest that gives
each file's stage, corner, checksum and commit. None of them is committed.
The integration notes say how the chip uses them and give the 1.2 figures.

## Release 1.1

Release 1.1 is signed off at commit 9545ed6 (`runs/release_1_1.rst`). The
1.2 commit builds the same 1.1 layout byte for byte in `build/` (`make
signoff` and `make views` there), since release 1.2 changes neither `rtl/`
nor the constraints nor the flow of 1.1. To rebuild 1.1 with its own
records and notes, check out 9545ed6 in a clean clone and run `make
signoff` and `make views` with the default of eight threads. What changed
from 1.0: a clock gate on each of the nine SRAM clocks and on each port
clock of the register file, an assertion that the register file's two
ports never meet on one word, and the output stage's round bit read inside
its vector.

## Release 1.0

Release 1.0 is signed off at commit c53a042 (`runs/release.rst`). To rebuild
it and its views, check out that commit in a clean clone and run
`make signoff` and `make views` there with the default of eight threads, as
for 1.1 and 1.2. Its layout is byte for byte the one recorded at commit 52f8337, and
its integration notes, README and records are those of that commit.

## Documents

- `doc/plan.rst`: units, subband schedule, pipelines, clocks, memories,
  the floorplan with its derived sizes, the power plan and the ECO plan of
  release 1.2.
- `doc/interface.rst`: ports, message formats, the ring map, status, resets
  and the outcome wherever requests meet.
- `doc/arithmetic.rst`: every number the block computes, to the bit.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
- `doc/integration.rst`: integration notes for the chip team: abutment
  and pins, clocks, resets, scan, power and the hand-off views.
- `runs/`: the table of runs and a record of each run that decided
  something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and our own SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases generated from the model |
| `eco/` | the patches of release 1.2 and the make rules of its ECO |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and the stage settings |
| `scripts/` | the CI driver, the project's own checks and the ECO's patch script |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tools/` | synthesis script, tool command lines and tool notes |

## Running

`bash .ci/run` installs what CI needs and runs `make ci`, the test command.
It runs the model's self-test, checks that the generated cases are current,
runs the sign-off's lock, design, bench, coverage and mutant checks, takes the flow
through placement, checks the floorplan rules, proves the placed netlist
equal to the RTL and runs the sign-off's early check on the placed layout.
It then applies the release 1.2 patches (`make sources12`) and runs the
sign-off's lock, design and bench checks of `ullapool_eco` on the patched
design. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, the 1.1
layout and the ECO'd layout of 1.2, and runs the whole sign-off and the
project's own checks on both (`ullapool` and `make checks`, then
`ullapool_eco` and `make checks12`). Other targets: `synth`, `place`, `cts`,
`route`, `eco`, `final`, `gds`, `views`, `picture`, `checks`, `pin-table`,
`power-activity`, and for 1.2 `sources12`, `eco12`, `checks12`,
`picture12`. Runs use eight threads unless `THREADS`
says otherwise, and the recorded layouts were made at eight.

The tools needed are the machine's `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 kit
under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run
on the tools named in `tools/README.rst`.
