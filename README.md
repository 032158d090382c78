# Ullapool-CSIR

Ullapool-CSIR rebuilds the downlink channel of up to 32 layers from Enhanced
Type II port-selection CSI reports and solves the regularized MMSE precoder of
8 co-scheduled layers, one 32 x 8 precoder per subband for up to 38 subbands.
It is one flat ASAP7 macro, `ullapool`, at 1.0625 GHz (941 ps), with nine
SRAMs, and the chip abuts eight instances west to east, one per carrier. The
report stream, the configuration ring and the scan chains pass through each
instance to its east neighbour.

<img src="runs/final_layout.png" width="300" alt="Routed layout">

The whole sign-off run gives **SIGNOFF PASS** (28 checks, `runs/whole_signoff.rst`),
but the block is **not signed off**: one of the project's own checks, the
Liberty views against the flat timing, misses 4 of 650 arcs. The open items
stand in `signoff/pending` with their figures, and the table below says what
was measured and where.

## Targets and results

Figures come from the whole sign-off runs recorded in `runs/signoff.csv`
(commits 2c2ae4c and 848bb29, configuration only between them) and from the
project's own checks on the same layout (`runs/own_checks.rst`). Timing is at
SS with 5% on-chip variation unless a fast corner is named.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup | 941 ps, slack at least 0 | +34.3 ps | sign-off slack |
| Hold, `func` | slack at least 0 at FF | +9.8 ps | sign-off slack |
| Scan shift, 100 MHz | slack at least 0 | setup +4.93 ns, hold +9.8 ps | sign-off slack |
| Port budgets | 376 ps report and precoder, 4 ns ring | met | sign-off sdc and slack |
| Clock insertion at SS | at most 350 ps | 233 ps over every sink | `check-clock-tree` |
| Clock skew at SS | at most 80 ps | 18.7 ps (SRAM pins included) | `check-clock-tree` |
| SLVT share | at most 32% | 8.0% | `check-vt` |
| Starting utilization | 52% | 51.9% (57% routed) | `check-floorplan` |
| Static drop | at most 2% per rail | 0.53% (3.7 mV) | sign-off ir |
| Liberty views against flat timing | 5 ps or 3% | 646 of 650 arcs; 4 miss | `check-views`, open |
| Throughput | `subband_cycles * lanes` at most 4,200 | 1,771 x 2 = 3,542 | bench `workload` |
| Solver wait | 0 cycles | 0 | bench `workload` |
| Lanes | 2 to 4 | 2 | bench `workload` |
| Size | about 50,000 cells | 70,310 synthesized, 76,110 placed | sign-off size, flow |
| Abutted pair | slack at least 0 across the joint | setup +295 ps, hold +52 ps | `check-abutted` |
| Full scan | 16 chains | 16 chains of 523 to 850 flops, flushed | `check-scan` |
| DRC, LVS | clean | pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4%, 99.1% | sign-off coverage |
| Mutants | 85% and 70% caught | 93%, 95% | sign-off mutants |

The die is 136.512 x 205.200 um with the core at (1.08, 1.08) to
(135.432, 204.12) um. Power on the workload is 77.6 mW, an estimate since the
SRAMs have only typical views. RTL freeze is at commit 6809063; a later RTL
change needs a reason from a report, a review or a failing test.

## Open items

- The Liberty views miss 4 of 650 boundary arcs: the setup of `rst_n`,
  `ring_rst_n`, `scan_in[15]` and `scan_out[15]` reads 146 to 225 ps
  optimistic. Their flat timing is a bound that ignores clock latency, which
  a view cannot state. Listed in `signoff/pending`.
- The locked cell count is twice the specification's estimate, which
  loosens the size check; listed in `signoff/pending`.
- Three mutants survive the bench, within the bars: the core reset bypass
  select stuck in scan mode (it releases the core logic two cycles early, which
  the ports do not show), an inverted clock on one write-buffer clock gate of
  the unpacker (a capture half a cycle early of data that is already stable),
  and the IDFT's twiddle valid stuck at 1. No better test for them has been
  written yet.
- The clock tree is the builder's balanced tree below a central tap, not a
  literal H-tree of equal branches.
- The ECO stage has only run with nothing to repair.

## Documents

- `doc/plan.rst`: units, subband schedule, pipelines, clocks, memories and
  the floorplan with its derived sizes.
- `doc/interface.rst`: ports, message formats, the ring map, status, resets
  and the outcome wherever requests meet.
- `doc/arithmetic.rst`: every number the block computes, to the bit.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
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
runs the sign-off's lock, design, bench and mutant checks, takes the flow
through placement, checks the floorplan rules, proves the placed netlist
equal to the RTL and runs the sign-off's early check on the placed layout.
It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks (`make checks`). Other
targets: `synth`, `place`, `cts`, `route`, `final`, `gds`, `views`,
`picture`, `checks`. `make views` builds the hand-off views: the GDS, the LEF
abstract, the netlist, the SPEF and the SDC in `build/final/`, and the
Liberty models at SS, TT and FF in `build/checks/views/`. None of them is
committed.

The tools needed are the machine's `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 kit
under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run
on the tools named in `tools/README.rst`.
