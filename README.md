# Ullapool-CSIR

Ullapool-CSIR rebuilds the downlink channel of up to 32 layers from Enhanced
Type II port-selection CSI reports and solves the regularized MMSE precoder of
8 co-scheduled layers, one 32 x 8 precoder per subband for up to 38 subbands.
It is one flat ASAP7 macro, `ullapool`, at 1.0625 GHz (941 ps), with nine
SRAMs, and the chip abuts eight instances west to east, one per carrier. The
report stream, the configuration ring and the scan chains pass through each
instance to its east neighbour.

<img src="runs/final_layout.png" width="300" alt="Routed layout">

Release 1.0 is signed off at commit c53a042. `make signoff` from a clean
clone of that commit rebuilt the layout to GDS, the whole sign-off gave
**SIGNOFF PASS** (29 checks), and every one of the project's own checks
passed. The sign-off with its release bars (`--release`) also gave SIGNOFF
PASS (`runs/release.rst`). `signoff/pending` is empty.

## Targets and results

Every figure comes from the release run at commit c53a042: the whole
sign-off and the project's own checks. Its layout is byte for byte that of
the run recorded in `runs/signoff.csv` (commit 52f8337). Timing is
at SS with 5% on-chip variation unless a fast corner is named.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup | 941 ps, slack at least 0 | +36.5 ps | sign-off slack |
| Hold, `func` | slack at least 0 at FF | +6.0 ps | sign-off slack |
| Scan shift, 100 MHz | slack at least 0 | setup +4.96 ns, hold +6.0 ps (FF) | sign-off slack |
| Port budgets | 376 ps report and precoder, 4 ns ring | met, port skew 8.2 ps | sign-off sdc, clocks and slack |
| Clock insertion at SS | at most 350 ps | 236.9 ps over every sink | `check-clock-tree` |
| Clock skew at SS | at most 80 ps | 28.0 ps (SRAM pins included) | `check-clock-tree` |
| SLVT share | at most 32% | 7.3% | `check-vt` |
| Outline | 1.5 times as tall as wide, at most 28,013 um2 | 136.512 x 205.200 um, 28,012 um2 | sign-off goals, `check-floorplan` |
| Starting utilization | 52% | 51.3% at the floorplan (57.3% routed) | `check-floorplan`, sign-off placement |
| Static drop | at most 2% per rail | 0.53% (3.7 mV) | sign-off ir |
| Liberty views against flat timing | 5 ps or 3% | 652 arcs at each of SS, TT and FF, all within 0.5 ps | `check-views` |
| Throughput | `subband_cycles * lanes` at most 4,200 | 1,771 x 2 = 3,542 | bench `workload` |
| Solver wait | 0 cycles | 0 | bench `workload` |
| Lanes | 2 to 4 | 2 | bench `workload` |
| Size | about 50,000 placed cells (estimate) | 70,310 synthesized (`runs/two_lanes.rst`), 76,990 placed (release run); the estimate was low at two lanes, the smallest accepted lane count | sign-off size and placement |
| Abutted pair | slack at least 0 across the joint | setup +201.1 ps, hold +68.4 ps | `check-abutted` |
| Full scan | 16 chains | 16 chains of 523 to 850 flops, flushed | `check-scan` |
| DRC, LVS | clean | pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4%, 99.1% | sign-off coverage |
| Mutants | 85% and 70% caught | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |

The placed count includes the scan, clock tree and repair buffers. The
locked size ceiling of 100,000 cells is twice the estimate.

RTL freeze is at commit 6809063, and the outline was frozen with it. A later
RTL change needs a reason from a report, a review or a failing test, and none
has been made.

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
- The clock tree is the builder's balanced tree below a central tap, not a
  literal H-tree of equal branches.
- The SRAMs have typical timing views only, so every path through them, and
  their power and drop, are estimates.
- The Liberty views are written for mode `func` only; the chip times scan
  shift across the instances from the netlist or its own flat timing.
- The thinnest margin is hold at FF, +6.0 ps in both modes.

## Release 1.0

Release 1.0 is the layout that `make signoff` builds at commit c53a042.
`make views` builds its hand-off views from the final routed database into
`build/handoff/`, with a manifest that gives each file's stage, corner,
checksum and commit. None of them is committed. The integration notes say
how the chip uses them.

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

## Documents

- `doc/plan.rst`: units, subband schedule, pipelines, clocks, memories and
  the floorplan with its derived sizes.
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
`picture`, `checks`, `pin-table`. Runs use eight threads unless `THREADS`
says otherwise, and the recorded layouts were made at eight.

The tools needed are the machine's `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 kit
under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run
on the tools named in `tools/README.rst`.
