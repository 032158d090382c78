# Ullapool-CSIR

Ullapool-CSIR rebuilds the downlink channel of up to 32 layers from Enhanced
Type II port-selection CSI reports and solves the regularized MMSE precoder of
8 co-scheduled layers, one 32 x 8 precoder per subband for up to 38 subbands.
It is one flat ASAP7 macro, `ullapool`, at 1.0625 GHz (941 ps), with nine
SRAMs, and the chip abuts eight instances west to east, one per carrier. The
report stream, the configuration ring and the scan chains pass through each
instance to its east neighbour.

<img src="runs/final_layout.png" width="300" alt="Routed layout">

Release 1.1 cuts the block's power on the sign-off's workload from 77.3 mW to
52.2 mW and keeps the function, throughput, outline, pins and LEF abstract of
release 1.0, so a 1.1 instance can stand in any place of the row beside 1.0
instances. Each SRAM clock, and each port clock of the register file, now
stops in the cycles where the macro is not accessed.

Release 1.1 is signed off at commit 9545ed6. `make signoff` from a clean
clone of that commit rebuilt the layout to GDS, the whole sign-off gave
**SIGNOFF PASS** (29 checks), and every one of the project's own checks
passed. The sign-off with its release bars (`--release`) also gave SIGNOFF
PASS (`runs/release_1_1.rst`). Release 1.0 stays at commit c53a042
(`runs/release.rst`). `signoff/pending` is empty.

## Targets and results

The 1.0 figures come from the release run at commit c53a042, and the 1.1
figures from the release run at commit 9545ed6, whose layout is byte for
byte the one recorded in `runs/signoff.csv` from the RTL of c844d0b
(`runs/power_1_1.rst`). Timing is at SS
with 5% on-chip variation unless a fast corner is named.

| Target | Limit | 1.0 (c53a042) | 1.1 (9545ed6) | From |
|---|---|---|---|---|
| Power on the workload, TT | 1.1: at most 69.5 mW | 77.3 mW | 52.2 mW | sign-off power |
| Core clock, setup | 941 ps, slack at least 0 | +36.5 ps | +36.8 ps | sign-off slack |
| Hold, `func` | slack at least 0 at FF | +6.0 ps | +9.4 ps | sign-off slack |
| Scan shift, 100 MHz | slack at least 0 | setup +4.96 ns, hold +6.0 ps (FF) | setup +4.93 ns, hold +9.4 ps (FF) | sign-off slack |
| Port budgets | 376 ps report and precoder, 4 ns ring | met, port skew 8.2 ps | met, port skew 8.0 ps | sign-off sdc, clocks and slack |
| Clock insertion at SS | at most 350 ps | 236.9 ps | 234.5 ps | `check-clock-tree` |
| Clock skew at SS | at most 80 ps | 28.0 ps | 18.2 ps | `check-clock-tree` (SRAM pins included) |
| SLVT share | at most 32% | 7.3% | 8.4% | `check-vt` |
| Outline | 1.5 times as tall as wide, at most 28,013 um2 | 136.512 x 205.200 um, 28,012 um2 | the same | sign-off goals, `check-floorplan` |
| Starting utilization | 52% | 51.3% at the floorplan (57.3% routed) | 51.4% at the floorplan (57.3% routed) | `check-floorplan`, sign-off placement |
| Static drop | at most 2% per rail | 0.53% (3.7 mV) | 0.22% (1.5 mV) | sign-off ir |
| Liberty views against flat timing | 5 ps or 3% | 652 arcs at SS, TT and FF, within 0.5 ps | 652 arcs at SS, TT and FF, within 0.7 ps | `check-views` |
| Throughput | `subband_cycles * lanes` at most 4,200 | 1,771 x 2 = 3,542 | 1,771 x 2 = 3,542 | bench `workload` |
| Solver wait | 0 cycles | 0 | 0 | bench `workload` |
| Lanes | 2 to 4 | 2 | 2 | bench `workload` |
| Size | about 50,000 placed cells (estimate) | 70,310 synthesized, 76,990 placed | 70,562 synthesized, 76,677 placed | sign-off size and placement |
| Abutted pair | slack at least 0 across the joint | setup +201.1 ps, hold +68.4 ps | setup +312.1 ps, hold +64.7 ps | `check-abutted` |
| Full scan | 16 chains | 16 chains of 523 to 850 flops, flushed | the same | `check-scan` |
| DRC, LVS | clean | pass | pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4%, 99.1% | 99.4%, 99.1% | sign-off coverage |
| Mutants | 85% and 70% caught | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |

The placed count includes the scan, clock tree and repair buffers. The
locked size ceiling of 100,000 cells is twice the estimate, which was low at
two lanes, the smallest accepted lane count.

RTL freeze for 1.0 is at commit 6809063. Release 1.1 changes the RTL once, at
c844d0b, for the cause that the power plan measured (the SRAM clock pins)
and for a synthesis warning on the output stage's narrowing. The function is
bit-exact to the model as before, and the placed netlist is proved equal to
the RTL.

## Power

The power plan is in `doc/plan.rst` and its review in `doc/design_review.rst`
(P-1 to P-7). `scripts/power/breakdown.py` breaks the sign-off's
per-instance power table down by group and unit, and `make power-activity`
counts register-bank loads and SRAM accesses on the RTL workload run.

| Group, mW at TT | 1.0 | 1.1 |
|---|---|---|
| SRAM macros | 29.81 | 4.61 |
| flops | 15.77 | 15.76 |
| clock tree and clock gates | 6.31 | 6.36 |
| other buffers and inverters | 2.00 | 1.94 |
| other logic | 3.44 | 3.51 |
| fixed macro allowance of the sign-off | 20.00 | 20.00 |
| total | 77.32 | 52.18 |
| of which leakage | 1.24 | 1.25 |

| Unit, mW at TT | 1.0 | 1.1 |
|---|---|---|
| channel buffer | 12.23 | 2.53 |
| top level (clock tree, repair buffers, all logic) | 11.72 | 11.76 |
| output stage | 7.83 | 2.51 |
| coefficient store | 5.98 | 0.44 |
| factor store | 5.87 | 1.27 |
| each lane | 3.6 | 3.6 |
| LDL^H | 2.89 | 2.89 |
| IDFT | 2.16 | 2.16 |

Synthesis flattens the logic, so only flops and macros keep their unit. The
1.0 breakdown is in `runs/power_1_0.rst` and the 1.1 breakdown in
`runs/power_1_1.rst`.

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
  value because both arms of a choice agree. The bench resets the block
  before it looks at them, as the chip must.
- The clock tree is the builder's balanced tree below a central tap, not a
  literal H-tree of equal branches.
- The SRAMs have typical timing views only, so every path through them, and
  their power and drop, are estimates.
- The Liberty views are written for mode `func` only; the chip times scan
  shift across the instances from the netlist or its own flat timing.
- The thinnest margin is hold at FF, +9.4 ps in both modes.
- The sign-off's DRC ran on 59 of the die's 294 windows, and LVS traced the
  metal with no device extracted, since ASAP7 has no LVS deck.

## Release 1.1

Release 1.1 is the layout that `make signoff` builds at commit 9545ed6.
What changed from 1.0:

- RTL: a clock gate on each of the nine SRAM clocks and on each port clock of
  the register file, driven by the macro's enable, opened by `scan_en` in
  shift and not by reset; an assertion that the register file's two ports
  never meet on one word; the output stage's round bit read inside its
  vector. The macro wrappers and the units above them take `scan_en`.
- Flow and constraints: unchanged. The 10 leaf buffers beside the SRAM clock
  pins gave way to the gates.
- Scripts: the power breakdown and the workload activity count.
- Views: the same set as 1.0, listed below, rebuilt from the 1.1 layout. The
  LEF abstract is byte for byte that of 1.0.

`make views` builds the hand-off views from the final routed database into
`build/handoff/`, with a manifest that gives each file's stage, corner,
checksum and commit. None of them is committed. The integration notes say
how the chip uses them and give the 1.1 figures.

| View | Corners | Content |
|---|---|---|
| `ullapool.gds` | | routed layout merged with the kit's cells; the SRAM cells are empty, and the chip merges its own SRAM layouts |
| `ullapool.lef` | | abstract: pins where the layout has them, VDD and VSS as the M7 straps, M1 to M6 closed over the outline and M7 between the straps, the 12 x 12 um keep-out free on every layer |
| `ullapool_SS.lib`, `_TT.lib`, `_FF.lib` | SS, TT, FF | timing models, each written alone, with the clock insertion as clock tree paths |
| `ullapool.v` | | the routed netlist with its 16 scan chains |
| `ullapool.spef` | every corner | extracted parasitics (the kit has one set of rules) |
| `func.sdc`, `shift.sdc` | | constraints of both modes, standing alone, with the reference pins resolved |
| `clocks_SS.txt`, `_TT.txt`, `_FF.txt` | SS, TT, FF | insertion delay and skew of `clk` and `ring_clk` |

The open items are those listed above. The tools that build the release are
listed in `tools/README.rst`.

## Release 1.0

Release 1.0 is signed off at commit c53a042 (`runs/release.rst`). To rebuild
it and its views, check out that commit in a clean clone and run
`make signoff` and `make views` there with the default of eight threads, as
for 1.1. Its layout is byte for byte the one recorded at commit 52f8337, and
its integration notes, README and records are those of that commit.

## Documents

- `doc/plan.rst`: units, subband schedule, pipelines, clocks, memories,
  the floorplan with its derived sizes, and the power plan.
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
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and the stage settings |
| `scripts/` | the CI driver and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tools/` | synthesis script, tool command lines and tool notes |

## Running

`bash .ci/run` installs what CI needs and runs `make ci`, the test command.
It runs the model's self-test, checks that the generated cases are current,
runs the sign-off's lock, design, bench, coverage and mutant checks, takes the flow
through placement, checks the floorplan rules, proves the placed netlist
equal to the RTL and runs the sign-off's early check on the placed layout.
It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks (`make checks`). Other
targets: `synth`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views`,
`picture`, `checks`, `pin-table`, `power-activity`. Runs use eight threads unless `THREADS`
says otherwise, and the recorded layouts were made at eight.

The tools needed are the machine's `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 kit
under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run
on the tools named in `tools/README.rst`.
