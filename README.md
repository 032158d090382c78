# Ullapool-CSIR

Ullapool-CSIR rebuilds the downlink channel of up to 32 layers from Enhanced
Type II port-selection CSI reports and solves the regularized MMSE precoder of
8 co-scheduled layers, one 32 x 8 precoder per subband for up to 38 subbands.
It is one flat ASAP7 macro, `ullapool`, with nine SRAMs, in two grades: a
1.0625 GHz grade (941 ps) and a 1.2 GHz grade (833 ps) of the same function
in the same footprint. A four-lane derivative, `ullapool_4lane`, is a cell of
its own in a larger outline at 941 ps that solves a subband in 981 cycles
instead of 1,771. The chip abuts eight instances of one kind west to east,
one per carrier. The report stream, the configuration ring and the scan
chains pass through each instance to its east neighbour.

<img src="runs/layout_1_8.png" width="300" alt="Release 1.8: the routed layout of the 1.0625 GHz grade"> <img src="runs/layout_1_5.png" width="280" alt="Release 1.5: the routed layout of the 1.2 GHz grade"> <img src="runs/layout_1_6.png" width="320" alt="Release 1.6: the routed layout of the four-lane derivative">

Release 1.8 mends five faults at the ports, found in the sources of every
level, and lays out each level again from the mended sources: `ullapool`
(the 1.3 function), `ullapool_metal` (the 1.4 function at 941 ps, the
1.0625 GHz grade), `ullapool_1200` (the 1.2 GHz grade) and
`ullapool_4lane`. A solve or report that waits in the unpacker across a ring
load is no longer dropped, a core reset of one instance no longer loses the
beats of its repeat slice, an expired capture reads 0 in byte 8, and at
three lanes the clipped flag no longer counts idle lanes (review rows F-1 to
F-5). The 1.4 function is no longer a metal-only change of the 1.3 layout
but a layout of its own, made by the 1.3 flow, settings and constraints, as
the 1.2 GHz grade is at 833 ps. The outlines, pins, pin order and LEF
abstracts are unchanged. Release 1.8 is signed off at commit 884ff3e:
`make signoff` from a clean clone, with `SIGNOFF_ARGS=--record`, gave
**SIGNOFF PASS** on `ullapool`, `ullapool_metal`, `ullapool_1200` and
`ullapool_4lane`, with every one of the project's own checks passing on
each, in 139 minutes, and renewed `runs/signoff.csv`
(`runs/release_1_8.rst`). The commits after it add the case
`stray_entries`, which changes the bench alone and catches a mutant that
survived the release run, and the records and documents.

Release 1.7 is a verification release of all four levels: the RTL,
constraints, flow and layouts stay those of 9618c1c, and the bench grows.
Three cases run as sections of existing runs. `saturate_rows` and
`saturate_factors` saturate every narrowing that a legal input can reach,
in both parts and in every lane at two and at four lanes, and the
arithmetic notes derive the seven that none can reach. `drain` holds
`pc_out_ready` in the state in which the matrix array's drain mutant acts;
that mutant is equivalent at the ports as far as the specification goes
and stays a survivor. One clip probe covers every narrowing at both sizes
(`make clips`, `make l4-clips`), and CI fails when the reach departs from
the derivation. Release 1.7 is signed off at commit 395bae2: `make
signoff` from a clean clone gave **SIGNOFF PASS** on `ullapool`,
`ullapool_metal`, `ullapool_1200` and `ullapool_4lane`, with every own
check passing, and the four layouts came out byte for byte as at 9618c1c
(`runs/release_1_7.rst`). The sign-offs of `ullapool` and `ullapool_4lane` with their release bars
(`--release`) then passed on the same build.

Release 1.6 is the four-lane derivative: the function of release 1.4 at
`LANES` = 4, with the top and cell named `ullapool_4lane`, in an outline
of 155.520 x 233.280 um derived from its first synthesis, with a
floorplan, grid, clock tree and layout of its own. Its first attempt met
every target. It has its own level and sign-off configuration
(`ullapool_4lane`), sources patch and bench patch (`src/ullapool_4lane`),
shift constraints (`constraints/ullapool_4lane/shift.sdc`, which hold the
two clock pins up to 80 ps apart), settings and floorplan script
(`flow/ullapool_4lane`) and build folder (`build/l4`), and the 1.3, 1.4
and 1.5 scripts, settings and constraints are unchanged.

Release 1.6 is signed off at commit 82db456. `make signoff` from a clean
clone of that commit rebuilt the 1.3 layout, the 1.4 change, the 1.2 GHz
grade and the four-lane derivative, and gave **SIGNOFF PASS** on
`ullapool`, `ullapool_metal`, `ullapool_1200` and `ullapool_4lane`, with
every one of the project's own checks passing on each, in 152 minutes;
the 1.3, 1.4 and 1.5 layouts came out byte for byte as released, and the
derivative's as in its development build, whose sign-off with `--record`
wrote the `ullapool_4lane` rows of `runs/signoff.csv`. The sign-off of
`ullapool_4lane` with its release bars (`--release`) then passed on the
same build; `--record` was not run again there, for time
(`runs/release_1_6.rst`).

Release 1.5 is the 1.2 GHz grade: a new layout of the 1.4 sources at
833 ps, closed by synthesis, placement, threshold choice, sizing,
buffering and the clock tree alone, with no new timing exception and no
kinder constraint. Its first attempt met every target. It has its own level
and sign-off configuration (`ullapool_1200`), constraints
(`constraints/ullapool_1200/func.sdc`), settings
(`flow/ullapool_1200/settings.tcl`) and build folder (`build/g1200`), and
the 1.3 and 1.4 scripts, settings and constraints are unchanged.

Release 1.4 changes the routed 1.3 layout in its metal layers alone, on
the spare cells of 1.3, so that its base layers are reused: no cell is
added, removed, moved or resized. It adds the clipped flag to the status
(byte 1 bit 5: a z, u or y value of the substitution saturated) and the
layout revision (byte 11, 0x14), as `doc/interface.rst` gives them (Status
capture). The RTL, model and bench changes are patches in `eco/` on the 1.3
sources, which stay as they are, so `make` still rebuilds the 1.3 database
byte for byte. The outline, pins, pin order and LEF abstract are those of
1.0, so an instance of any release can stand in any place of the row. What
changed in each release is in `doc/release_notes.rst`.

Release 1.5 is signed off at commit bd705cd. `make signoff` from a clean
clone of that commit rebuilt the 1.3 layout, the 1.4 change and the 1.2 GHz
grade, and gave **SIGNOFF PASS** on `ullapool`, `ullapool_metal` and
`ullapool_1200`, with every one of the project's own checks passing on
each, in 79 minutes; the 1.3 and 1.4 layouts came out byte for byte as
released. The sign-off of `ullapool_1200` with its release bars
(`--release`) and the one that recorded its figures (`--record`, which left
`runs/signoff.csv` unchanged) passed too (`runs/release_1_5.rst`).

Release 1.4 is signed off at commit da51cb1. `make signoff` from a clean
clone of that commit rebuilt the 1.3 layout and then the changed layout,
and gave **SIGNOFF PASS** on both `ullapool` and `ullapool_metal`, with
every one of the project's own checks passing on both; the sign-off of
`ullapool_metal` with its release bars (`--release`) and the sign-off that
recorded its figures (`--record`) passed too (`runs/release_1_4.rst`).
Release 1.3 stays at commit b994dde (`runs/release_1_3.rst`), 1.2 at
ba44969, 1.1 at 9545ed6 and 1.0 at c53a042. `signoff/pending` is empty.

## Targets and results

The 1.0625 GHz and 1.2 GHz figures come from the release 1.8 build, in
which `make signoff` laid out each level again from a clean checkout: the
whole sign-off and the own checks of `ullapool_metal` (the 1.4 sources by
the 1.3 flow) and of `ullapool_1200` (release 1.8 run record). The
four-lane figures come from the whole sign-off and own checks of the
derivative's 1.8 layout, rebuilt from a clean clone at commit 28aba05 (the
sources and flow of 884ff3e), whose sign-off figures equal the recorded
rows of the release build (release 1.8 run record). `runs/signoff.csv` holds
the recorded rows of each. Every 1.8 level is a new layout on every layer,
so the metal layers that the 1.4 change kept are no longer a target.
Timing is at SS with 5% on-chip variation unless a fast corner is named.

| Target | Limit | 1.0625 GHz (`ullapool_metal`) | 1.2 GHz (`ullapool_1200`) | 4 lanes (`ullapool_4lane`) | From |
| --- | --- | --- | --- | --- | --- |
| Power on the workload, TT | at most 69.5 mW | 52.94 mW | 59.62 mW | 68.00 mW; 62.8 nJ a subband, at most 87.9 nJ | sign-off power |
| Core clock, setup | 941 ps or 833 ps, slack at least 0 | +33.2 ps at 941 ps | +32.8 ps at 833 ps | +29.6 ps at 941 ps | sign-off slack |
| Hold, `func` and `shift` | slack at least 0 at FF | +10.2 ps | +6.0 ps | +8.9 ps | sign-off slack |
| Scan shift, 100 MHz | slack at least 0 | setup +4.69 ns; `scan_en` setup +4,674.8 ps at SS, hold +44.5 ps at FF | setup +4.60 ns; `scan_en` setup +4,582.6 ps at SS, hold +29.8 ps at FF | setup +3.98 ns; `scan_en` setup +3,971.9 ps at SS, hold +33.6 ps at FF | sign-off slack, `final/scan_en.txt` |
| Port budgets | report and precoder 376 ps or 333 ps, ring 4 ns, 40% in shift | met | met | met (those of 1.4) | sign-off sdc, clocks and slack |
| Clock insertion at SS | at most 350 ps | 233.0 ps (`clk`), 207.4 ps (`ring_clk`) | 233.1 ps (`clk`), 233.6 ps (`ring_clk`) | 278.7 ps (`clk`), 244.8 ps (`ring_clk`) | `check-clock-tree` |
| Clock skew at SS | at most 80 ps | 25.1 ps (`clk`), 8.4 ps (`ring_clk`) | 18.8 ps (`clk`), 8.7 ps (`ring_clk`) | 34.2 ps (`clk`), 8.2 ps (`ring_clk`) | `check-clock-tree` (SRAM pins included) |
| SLVT share | at most 32% | 8.61% | 11.44% | 9.18% | `check-vt` |
| Outline | 1.5 times as tall as wide, at most 28,013 um2 | 136.512 x 205.200 um, 28,012 um2 | the same | 155.520 x 233.280 um, 36,280 um2, at most 36,280 um2 | sign-off goals |
| Pins, pin order and LEF abstract | those of 1.0 | the same, byte for byte | the same, byte for byte | its own: east pins at their west partners' offsets and layers, keep-out free | `check-lef` |
| Static drop | at most 2% per rail | 0.22% (1.52 mV) | 0.30% (2.12 mV) | 0.24% (1.66 mV) | sign-off ir |
| Liberty views against flat timing | 5 ps or 3% | `func` 652 arcs, `shift` 657 arcs at SS, TT and FF within 0.5 ps | the same arcs within 0.7 ps | the same arcs within 0.9 ps | `check-views` |
| Throughput | `subband_cycles * lanes` at most 4,200 | 1,771 x 2 = 3,542 | 1,771 x 2 = 3,542 | 981 x 4 = 3,924; at most 1,050 cycles a subband | bench `workload` |
| Solver wait | 0 cycles | 0 | 0 | 0 | bench `workload` |
| Lanes | 2 to 4 | 2 | 2 | 4 (exactly 4) | bench `workload` |
| Size | about 50,000 placed cells (estimate) | 70,328 synthesized, 78,669 placed (1,440 spares) | 71,212 synthesized, 78,974 placed (1,442 spares) | 100,531 synthesized, 113,462 placed (1,890 spares), ceiling 220,000 | sign-off size and placement |
| Spare cells | 1 to 2% of the placed cells, an island within 20 um of any site | 1,440 cells (1.83%) in 69 islands, farthest site 13.4 um, none used | 1,442 cells (1.83%) in 69 islands, farthest site 13.6 um, none used | 1,890 cells (1.67%) in 91 islands, farthest site 16.2 um, none used | `final/spares.txt`, sign-off placement |
| Abutted pair | slack at least 0 across the joint | `func` +346.6 / +76.7 ps, `shift` +9,160.8 / +85.7 ps | `func` +218.1 / +77.6 ps, `shift` +9,209.7 / +61.9 ps | `func` +355.6 / +78.1 ps, `shift` +9,062.1 / +82.2 ps | `check-abutted` (setup at SS / hold at FF) |
| Full scan | 16 chains | 523 to 853 flops, flushed | 523 to 853 flops, flushed | 1,209 (`clk`) and 523 (`ring_clk`) flops, flushed | `check-scan` |
| DRC, LVS | clean | pass | pass | pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.4% | sign-off coverage |
| Mutants | 85% and 70% caught | 93.3% (28 of 30) in the release build, 96.7% (29 of 30) at 450ea80; 100% (20 of 20) | the same | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |

The placed count includes the scan, clock tree, repair buffers and spare
cells. The locked size ceiling of 100,000 cells is twice the estimate, which
was low at two lanes, the smallest accepted lane count.

Release 1.8 lays out the 1.4 sources by the 1.3 flow instead of changing the
1.3 layout in its metal, so the 1.0625 GHz column is a layout of its own. It
draws 52.94 mW on the workload (1.4: 52.72 mW). Setup at SS is +33.2 ps, on
a path inside lane 0 (1.4: +34.0 ps on a lane multiplier), and hold at FF
+10.2 ps, on a path from the solve queue into the unpacker (1.4: +9.0 ps in
the output stage), by sign-off slack.

RTL freeze for 1.0 is at commit 6809063. Release 1.1 changed the RTL once,
at c844d0b, and release 1.3 once more, when it folded in the 1.2 change
(3d4851e). The function is bit-exact to the model, and the final netlist is
proved equal to its synthesis and compared with the RTL by the sign-off.

## Power

The power plan is in `doc/plan.rst` and its review in `doc/design_review.rst`
(P-1 to P-7). `scripts/power/breakdown.py` breaks the sign-off's
per-instance power table down by group and unit, and `make power-activity`
counts register-bank loads and SRAM accesses on the RTL workload run.
Release 1.2 drew 0.03 mW more than 1.1 on the workload, for the clock of
its 16 count flops. Release 1.3 draws 0.50 mW more than 1.2, for the clock
pins of the 194 spare flops and the tree that reaches them, and release 1.4
6 uW more than 1.3, for the switching of its gates and tapped nets. The
1.2 GHz grade of release 1.5 draws 60.03 mW: every switching group grows
with the clock by about 13%, the sign-off's allowance for the SRAMs is
scaled by 1200/1062.5 to 22.90 mW, and leakage rises by 0.05 mW. Of its
standard-cell leakage at TT, SLVT gives 0.098 mW (1.4: 0.056 mW), LVT
0.020 mW and RVT 0.007 mW; the SRAMs' own 1.16 mW is unchanged.

Release 1.8 lays out the 1.4 sources afresh: the 1.0625 GHz grade draws
52.94 mW, 0.22 mW more than 1.4, 0.13 mW more in the clock tree and 0.10 mW
more in buffers and inverters. In the same build the 1.3 sources
(`ullapool`) draw 52.91 mW and the 1.2 GHz grade 59.62 mW (sign-off power).

| Group, mW at TT | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5, 1.2 GHz | 1.6, 4 lanes | 1.8 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| SRAM macros | 29.81 | 4.61 | 4.61 | 4.61 | 4.61 | 5.04 | 5.71 | 4.60 |
| flops | 15.77 | 15.76 | 15.78 | 15.79 | 15.79 | 17.86 | 22.92 | 15.79 |
| clock tree and clock gates | 6.31 | 6.36 | 6.37 | 6.71 | 6.71 | 7.61 | 9.60 | 6.84 |
| other buffers and inverters | 2.00 | 1.94 | 1.94 | 1.96 | 1.97 | 2.41 | 3.53 | 2.07 |
| other logic | 3.44 | 3.51 | 3.51 | 3.46 | 3.46 | 4.01 | 5.72 | 3.46 |
| spare cells (flop clock pins, leakage, the change's gates) |  |  |  | 0.18 | 0.18 | 0.20 | 0.24 | 0.18 |
| fixed macro allowance of the sign-off | 20.00 | 20.00 | 20.00 | 20.00 | 20.00 | 22.90 | 20.00 | 20.00 |
| total | 77.32 | 52.18 | 52.21 | 52.71 | 52.72 | 60.03 | 67.72 | 52.94 |
| of which leakage | 1.24 | 1.25 | 1.25 | 1.24 | 1.24 | 1.29 | 1.30 | 1.25 |

| Unit, mW at TT | 1.0 | 1.1 | 1.2 | 1.3 | 1.5, 1.2 GHz | 1.6, 4 lanes | 1.8 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| channel buffer | 12.23 | 2.53 | 2.53 | 2.53 | 2.77 | 3.07 | 2.52 |
| top level (clock tree, repair buffers, all logic) | 11.72 | 11.76 | 11.77 | 12.08 | 13.99 | 18.83 | 12.34 |
| output stage | 7.83 | 2.51 | 2.51 | 2.51 | 2.80 | 2.82 | 2.51 |
| coefficient store | 5.98 | 0.44 | 0.44 | 0.44 | 0.46 | 0.57 | 0.44 |
| factor store | 5.87 | 1.27 | 1.27 | 1.26 | 1.40 | 1.40 | 1.25 |
| each lane | 3.6 | 3.6 | 3.6 | 3.61 | 4.08 | 3.55 | 3.60 |
| LDL^H | 2.89 | 2.89 | 2.89 | 2.89 | 3.28 | 2.93 | 2.89 |
| IDFT | 2.16 | 2.16 | 2.16 | 2.16 | 2.45 | 2.22 | 2.16 |
| configuration core |  | 0.06 | 0.08 | 0.08 | 0.09 | 0.08 | 0.08 |
| spare cells |  |  |  | 0.18 | 0.20 | 0.24 | 0.18 |

Synthesis flattens the logic, so only flops and macros keep their unit. The
1.0 breakdown is in `runs/power_1_0.rst` and the 1.1 breakdown in
`runs/power_1_1.rst`. The 1.2 figures come from the sign-off of its ECO'd
layout (`runs/eco_1_2.rst`), the 1.3 figures from its release run
(`runs/release_1_3.rst`) and the 1.4 figures from the sign-off of the
changed layout (`runs/release_1_4.rst`). The unit table is that of 1.3 in
1.4 as well, within 0.01 mW; the spare cells' 0.18 mW holds 0.8 uW of the
change's gates. The 1.5 figures come from the sign-off of the 1.2 GHz grade
(`runs/release_1_5.rst`), and the 1.6 figures from the sign-off of the
four-lane derivative (`runs/release_1_6.rst`). The 1.8 figures come from
the sign-off of `ullapool_metal` in the release 1.8 build (release 1.8 run
record). The derivative of release 1.6 drew 15.0 mW more than 1.4 for 40%
more registers and clock sinks, working through the same workload in 0.58
of the time, so a subband cost 62.5 nJ against 87.9 nJ. Its 1.8 layout
draws 68.00 mW, and a subband costs 62.8 nJ (sign-off power; its breakdown
was not made).

## Open items

- The column value of the LDL^H unit saturates only at its negative bound
  in the bench, and no run takes the factor's branch for a quotient of
  exactly 32767. A model search found a solve for each after the 1.7
  build had started. Release 1.8 mends faults alone, so they still wait
  (review row V-7).
- The control mutant of the matrix array that lets a subband's first pass
  drain without the staging side's ready (`ullapool_matrix_array.sv` line
  702 of the 1.4 sources) survived the release 1.6 draw of the derivative.
  The 1.8 draw does not hold it, so the derivative's sign-off catches 20
  of 20 control mutants, and it was not planted by hand again. The case
  `drain` reaches the state in which it acts and showed on 1.7 that it
  writes nothing early and changes no beat; it only moves later port
  events one cycle earlier, which the interface notes leave free (review
  row V-5).
- The derivative's patched sources follow a change of the 1.4
  `design.json`, not of the 1.4 sources, so in a kept build folder a
  change of the bench alone leaves the derivative's bench stale. CI and
  the release build start empty; the make rule is frozen in 1.7 (review
  row V-6).
- The derivative holds 4,122 hold buffers (1.0625 GHz grade: 1,815). In
  release 1.6, 2,262 of its 4,058 were on the paths into the ring and the
  configuration core that the 80 ps shift offset makes short; the plan had
  budgeted a few hundred for the offset (review item L-7). Its `scan_en`
  tree has 22 levels (1.0625 GHz grade: 12), within its timing.
- The derivative's placer did not put one lane under each buffer SRAM as
  the plan drew it: lanes 0 and 3 share the middle and east, lanes 1 and 2
  the south, and the LDL^H the west at the factor store's height. No path
  between units is among the worst, so no fence was tried.

- The mutant `u_unpacker.g_write[3].u_gate.u_cell` with an inverted clock
  survives the bench, and no test can catch it: it is equivalent at every
  port. Entry 3 of the unpacker's write buffer then loads at the falling edge
  instead of the next rising edge, from flops that do not change within the
  cycle. The issue limit keeps at most five words between the conversion
  pipeline and the buffer, so an entry is loaded only while it is free and
  no reader selects it, and the early value is never read.
- The bench phase for the IDFT's twiddle valid compares each block with a
  recorded block, not with the model, so a fault that spoils every phase
  solve alike passes it; the bench's per-beat checks still judge each beat.
  Its reset steps, and those of the 1.4 sweep in `exponents` that catches a
  lost reset of the IDFT's group pointer, are set for today's IDFT and
  unpacker latency.
- The clipped flag counts a `u` as saturated when `round24` takes its clamp,
  which includes two quotients whose rounded value is in range (2^23 - 1
  without a round-up, -2^23 - 1 with one). The rule came from the 1.4
  metal-only change, which had the clamp's select to tap and not the rounded
  comparison (review item M-7), and stands in the 1.4 sources and the
  interface notes for every level that has the flag. No bench case reaches
  those two quotients, nor a z or y that rounds exactly onto a bound without
  a clamped u beside it, so hand mutants that move those boundaries by one
  survive the bench (`eco/cases/README.rst`); the sign-off's own mutant draw
  catches 29 of 30 and 20 of 20 (CI at 450ea80).
- `make eco-search` (not in CI) finds the directed z table of `pivot_eco`
  again from scratch, but only with NumPy 2.4's rounding, and picks the y
  and u solves only among recorded candidate families; the settings inside
  each family were never searched.
- Every level with the clipped flag reads 0x14 in byte 11, in release 1.8
  as in 1.4 to 1.7, because the locked cases of the 1.4 sources hold that
  value. The firmware can therefore tell neither the grades nor a 1.8
  instance from an earlier one by the status, and synthesis builds the
  value into logic, so a metal-only change cannot set a new revision
  (review item S-3).
- The two grades share the cell name `ullapool`, so a chip library holds
  one of them, and only pairs of one grade were timed across the joint; a
  row that mixes grades is not supported.
- No metal-only change of the 1.2 GHz grade has been planned. Its setup
  margin (+32.8 ps) is below what a tap cost in 1.4 (up to 75.9 ps), so
  such a change must tap nets with that much slack or buffer them at the
  source (review item S-11).
- The grade's closure plan was written after its first layout had run, so
  its review judged a plan whose first attempt had already met every target.
- The grade's place stage reads a static drop of 2.24% on `VDD` with every
  cell at a default activity at SS; the sign-off's 0.25% on `VDD` at the
  workload's power is the figure held to the limit (review item S-6).
- The register banks of the lanes, the LDL^H, the IDFT and the output stage
  are still clocked in every cycle. The power plan estimates at most 8 mW
  more from gating them, and they were left alone because the SRAM gates met
  the target.
- The second coefficient bank saves its 2.86 mW only because the workload
  uses slots 0 to 15. A workload over all 32 slots would draw a little more.
- The shift capture paths between `clk` and `ring_clk` hold only while the
  chip keeps the two clock pins of an instance within the skew that the
  integration notes give (review item R-1). Moving `ring_clk` by half a
  period in shift would lift that limit, but changes the tester's protocol
  and was not done. The scan chains have no lockup latch, so neighbouring
  instances are bound by the joint's hold slack in shift too.
- The `scan_en` figures (setup +4,674.8 ps at SS, hold +44.5 ps at FF, and
  +4,582.6 ps and +29.8 ps in the 1.2 GHz grade) are the flow's, on its own
  extraction; the sign-off times `scan_en` and passes
  but reports only each corner's worst path.
- A spare flop is the earliest `ring_clk` sink and sets the least
  insertion of the clock figures, and the power breakdown counts the spare
  flops' clock pins but not the leaf buffers that drive them.
- Synthesis warns (FLOW-064) that `rpt_out_first` and one more output can
  read x in the netlist at power-up, before the first reset, where the RTL
  gives a value because both arms of a choice agree; the x comes from the
  repeat slice's valid flags, which only a reset of both domains clears,
  at its second `clk` edge. The bench resets the block before it looks at
  them, as the chip must.
- The locked case files still compare status bytes 9-10 with 0, and byte 1
  bit 5 and byte 11 with 0. The bench takes those bytes out of that
  comparison and checks bytes 9-10 against the wait cycles that it sees at
  the ports, and bit 5 and byte 11 against the patched model's files in
  `eco/cases/`. The locked file of `invalid_eco` holds `LANES` in byte 8
  of a capture that expires, where the design returns 0, so the bench takes
  byte 8 of every capture that may expire out of the comparison and checks
  it itself. No run yet reaches the bench's branch for a capture that may
  either expire or be answered, and its check of byte 8 in an answered
  capture has not been seen to fail. The power workload holds
  `pc_out_ready` high, so the count's power while it counts is an estimate
  (about 20 uW).
- In release 1.8 `rtl` rests 1,508 of 40,904 of its compare points on random
  cycles in the 1.3 sources, 1,501 of 40,916 in the 1.0625 GHz grade, 1,502
  of 40,913 in the 1.2 GHz grade and 2,039 of 56,972 in the four-lane
  derivative, in the matrix array, IDFT, unpacker and their
  arithmetic.
- The clock tree is the builder's balanced tree below a central tap, not a
  literal H-tree of equal branches. The respin's tree clocks the SRAMs a
  little later than that of 1.2, and the layout holds 1,263 hold cells
  against 1,074 (review item R-4).
- The SRAMs have typical timing views only, so every path through them, and
  their power and drop, are estimates.
- The thinnest margin is hold at FF, +10.2 ps in the 1.0625 GHz grade (1.2:
  +9.4 ps), +6.0 ps in the 1.2 GHz grade and +8.9 ps in the four-lane
  derivative. The grade's `clk` skew is 18.8 ps (1.0625 GHz
  grade: 25.1 ps), and its `scan_en` tree has 11 levels of buffers
  (1.0625 GHz grade: 12), both within their limits.
- The sign-off's DRC ran on 59 of the die's 294 windows (on the derivative,
  77 of 384), and LVS traced the metal with no device
  extracted, since ASAP7 has no LVS deck.

## Release 1.8

Release 1.8 changes the sources of every level and lays each level out
again. What changed is in `doc/release_notes.rst`; in short:

- RTL: the unpacker keeps the carrier match and set-valid of each beat from
  its arrival (`rtl/ullapool_unpacker.sv`); the repeat slice keeps its beats
  through a core reset alone and is cleared only while both resets are low,
  through the ring domain's reset, which a two-flop synchronizer passes to
  the `clk` domain (`rtl/ullapool_report_slice.sv`, `rtl/ullapool.sv`); status byte 8 goes
  through the capture answer (`rtl/ullapool_ring.sv`); and in the 1.4
  sources the clip events of lanes with no row pair in a pass are masked
  when `LANES` does not divide 16 (`eco/rtl.patch`).
- Flow: `ullapool_metal` is laid out by the 1.3 stage scripts, settings and
  constraints on the 1.4 sources (`flow/ullapool_metal/level.mk`, build
  folder `build/patched`). The 1.3 layout, the grade and the derivative use
  their flows of release 1.7, whose place stage now buffers again the
  inputs that timing-driven placement left without a port buffer.
- Bench: every beat that the port takes is expected east through a core
  reset, the `core_reset` run holds the reset steps of review rows F-2 to
  F-4, the case `carrier_change` runs as a section of `ring`, and
  `make three-lanes` (a CI step) runs every run of the 1.4 bench and the
  case `last_pass` at `LANES` = 3.
- Documents: the interface notes (Acceptance rules, Resets, Status capture)
  and integration notes (Resets), review rows F-1 to F-5, and DR-4.

The rules of the 1.4 metal-only change (its plan, edit, route and final
stages on the spare cells of the 1.3 layout, `check-layers` and the
picture of the used spares) left the build with it. Their scripts stay in the tree
(`eco/metal_change.py`, `scripts/eco/metal_plan.py`,
`scripts/eco/splice_def.py`, `scripts/eco/compare_layers.py`,
`scripts/eco/compare_timing.py`, `scripts/eco/mark_used.py` and
`flow/metal_*.tcl`), outside the build and CI, and run at commit 5db0efa,
whose `make metal-layout` takes them on the 1.3 layout of that commit.

## Release 1.7

Release 1.7 changes the bench of all four levels and nothing that a layout
is built from. What changed is in `doc/release_notes.rst`; in short:

- Bench: a run may replay further cases after its own as sections, each
  from both resets and counted from its own start (`tests/cases`, Sections).
  `exponents` replays `saturate_rows` and `saturate_factors`, and `ring`
  replays `drain`. The 1.4 bench patch (`eco/tb.patch`) is rebuilt on this,
  with its directed phase as the last section, and the derivative's bench
  patch applies unchanged. `pc_out_ready` holds are now a case command.
- Cases: `model/gen_saturation.py`, whose two solves
  `model/search_saturation.py` finds (`make saturation-search`), and
  `model/gen_drain.py`, registered in the case generator and written to
  `tests/cases` and, for the 1.4 clipped flag, `eco/cases`.
- Specification: the arithmetic notes list every narrowing with its bound
  (Saturation), and `model/check_bounds.py` (`make check-bounds`)
  enumerates the bounds of those that never act. The interface notes say
  that the delay from a stall to the next beat is not fixed.
- Probe: `scripts/clips`, one probe of every narrowing bound into either
  top, with the tables of `make clips` and `make l4-clips` checked against
  `scripts/clips/unreachable.txt`.
- Review: rows V-1 to V-7 of `doc/design_review.rst`.

## Release 1.6

Release 1.6 is the four-lane derivative, the layout that `make signoff`
builds in `build/l4` after the two grades. What changed is in
`doc/release_notes.rst`; in short:

- Level `ullapool_4lane`, with the locked limits
  `signoff/ullapool_4lane.limits.toml` (the clocks, budgets, ring, shift,
  drop and macro power of `ullapool`, exactly 4 lanes, a ceiling of
  220,000 cells) and the configuration `signoff/ullapool_4lane.toml`, which
  adds the goals `energy_per_subband_nj` (at most 87.9) and `die_area_um2`
  (at most the frozen outline's 36,279.71) and plants the R-10 fault in the
  derivative's sources.
- Sources: those of 1.4 (`build/patched/src`) with
  `src/ullapool_4lane/rtl.patch` (top `ullapool_4lane`, `LANES` = 4) and
  `src/ullapool_4lane/tb.patch` (the top's name, and the lanes field
  expected as 4 where the cases hold the model's 2, with the failing run
  that called for each hunk), applied by `make l4-sources` to a copy in
  `build/l4/src`. `rtl/`, `tb/`, `model/`, `tests/` and `eco/` are
  unchanged.
- Constraints: the 1.3 functional constraints, and
  `constraints/ullapool_4lane/shift.sdc`, the 1.3 shift constraints with
  80 ps more uncertainty between the two clocks (review row R-1 designed
  out).
- Flow: the 1.3 stage scripts, run by `flow/ullapool_4lane/derivative.mk`
  in `build/l4/tree`, with the derivative's settings
  (`flow/ullapool_4lane/settings.tcl`, merged by
  `scripts/ullapool_4lane/merge_settings.py`), its floorplan script, which
  places the macros from the outline and the data flow, its frozen pin
  table, its limits, and a copy of the reset check's bench with the
  derivative's top. The plan notes give the derivation (Four-lane
  derivative of release 1.6).
- Probes: `make l4-phases` (cycles of each array phase and IDFT fill on
  the workload), `make l4-clips` (saturation events of each lane over every
  bench run), `scripts/ullapool_4lane/units.py` (cells by unit of a
  netlist), `scripts/ullapool_4lane/spread.py` (where each unit's registers
  stand) and `scripts/ullapool_4lane/drain_probe.sv`.
- Review: rows L-1 to L-9 of `doc/design_review.rst`.

To build it alone, run `make l4-layout`, `make l4-signoff` and
`make l4-checks`; `make signoff` runs them after the other three levels.
The derivative's sign-off runs at four jobs, for its memory. `make views`
writes its hand-off to `build/views/ullapool_4lane/`, where every file
carries the cell name `ullapool_4lane`, beside the two grades'.

## Release 1.5

Release 1.5 is the 1.2 GHz grade, the layout that `make signoff` builds in
`build/g1200` after the 1.3 and 1.4 layouts. What changed is in
`doc/release_notes.rst`; in short:

- Level `ullapool_1200`, with the locked limits
  `signoff/ullapool_1200.limits.toml` (833 ps, 25 ps of setup uncertainty,
  333 ps stream budgets, the macro power for the drop scaled by
  1200/1062.5) and the configuration `signoff/ullapool_1200.toml`, which
  adds the `power_mw` goal of 69.5 mW and plants the R-10 fault.
- Sources: those of 1.4 (`build/patched/src`), unchanged.
- Constraints: `constraints/ullapool_1200/func.sdc`, the 1.3 functional
  constraints with every figure that follows the core period scaled;
  `shift` uses `constraints/shift.sdc`.
- Flow: the 1.3 stage scripts, run by `flow/ullapool_1200/grade.mk` in
  `build/g1200/tree`, where the grade's settings
  (`flow/ullapool_1200/settings.tcl`, merged into the 1.3 settings by
  `scripts/ullapool_1200/merge_settings.py`), constraints, synthesis script
  and limits stand under the names the scripts read. The plan notes give
  the closure plan (1.2 GHz grade of release 1.5), and
  `flow/ullapool_1200/measure.tcl` with
  `scripts/ullapool_1200/measure_report.py` times a routed layout at the
  grade's constraints.
- Review: rows S-1 to S-11 of `doc/design_review.rst`.

To build it alone, run `make grade-layout`, `make grade-signoff` and
`make grade-checks`; `make signoff` runs them after the other two levels.
`make views` writes the hand-off of both grades to `build/views/`, one
folder each (`ullapool_1062` for 1.4 and `ullapool_1200` for 1.5), with
the grade in every file name and a manifest. The cell in both is
`ullapool`.

## Release 1.4

Release 1.4 is the layout that `make signoff` builds at commit da51cb1 in
`build/patched`, after it has rebuilt the 1.3 layout in `build/`. What
changed from 1.3 is in `doc/release_notes.rst`; in short:

- Sources: `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch` on the 1.3
  sources, which `make eco-sources` applies to a copy in
  `build/patched/src`; `rtl/`, `model/`, `tb/`, `constraints/` and the 1.3
  flow are unchanged. `eco/cases/` holds the patched model's cases
  (`make check-eco-cases`), and `eco/faults/` the fault of review row R-10.
- Layout: `eco/metal_change.py` defines the taps and the logic of the
  change; `scripts/eco/metal_plan.py` finds the taps in the 1.3 netlist,
  maps the logic onto spare cells and checks the plan; `flow/metal_edit.tcl`,
  `flow/metal_route.tcl` (the changed nets alone, every other net held),
  `scripts/eco/splice_def.py`, `flow/metal_load.tcl` and
  `flow/metal_final.tcl` make the layout (`make metal-layout`), and
  `scripts/eco/compare_layers.py` compares the two GDS layer by layer
  (`check-layers`). The plan notes give the change (Metal-only ECO of
  release 1.4), and `runs/release_1_4.rst` the spare-use table and the
  masks.
- Sign-off: `signoff/ullapool_metal.toml`, with the frozen 1.3 layout, the
  cell goals and the R-10 fault; `make metal-signoff` and `make
  metal-checks` run it and the own checks on the changed layout.
- Review: rows M-1 to M-13 of `doc/design_review.rst`.

To build release 1.4, run `make signoff` (the 1.3 layout, its sign-off and
own checks, then the changed layout, its sign-off and own checks, then
those of the 1.2 GHz grade) and `make views`, whose `build/views/ullapool_1062/`
is the 1.4 hand-off (also in `build/patched/handoff/`); the 1.3 hand-off
stays in `build/handoff/`. To rebuild 1.4 with its own records and notes,
check out da51cb1 in a clean clone and run the same there. The hand-off holds the same kinds of
files as that of 1.3 (below), made from the changed layout.

## Release 1.3

Release 1.3 is the layout that `make signoff` builds at commit b994dde in
`build/`, and that release 1.4 rebuilds byte for byte as its start. To
rebuild it with its own records and notes, check out b994dde in a clean
clone and run `make signoff` and `make views` there. What changed from 1.2
is in `doc/release_notes.rst`; in short:

- Sources: the 1.2 patches are folded into `rtl/`, `model/` and `tb/`, and
  `eco/` holds no patch. Its make rules (`eco-sources`, `eco-layout`,
  `eco-checks`, `eco-picture`) and the ECO scripts stay for the next
  functional ECO, which runs in `build/patched`.
- Layout: the whole flow again, with 69 spare islands placed after global
  placement (`flow/spares.tcl`, `runs/release_1_3.rst` with the spare
  table), `scan_en` timed in shift (`constraints/shift.sdc`) and built as a
  tree after the scan stitch, and the routed repair's buffers in front of
  input port paths under 13 ps of hold.
- Views: Liberty of `shift` at SS, TT and FF beside those of `func`,
  compared pair by pair with the flat block (`check-views`). The LEF
  abstract is byte for byte that of 1.0 (`check-lef`).
- Review: rows R-1 to R-11 of `doc/design_review.rst`.

At b994dde, `make signoff` builds the layout to GDS, the views, the whole
sign-off and the own checks, and `make views` writes the hand-off in
`build/handoff/`. Each of 1.0, 1.1 and 1.2 is rebuilt the same way from a
clean clone of its own commit (below), with the default of eight threads.

| View | Corners | Content |
|---|---|---|
| `ullapool.gds` | | routed layout merged with the kit's cells; the SRAM cells are empty, and the chip merges its own SRAM layouts |
| `ullapool.lef` | | abstract: pins where the layout has them, VDD and VSS as the M7 straps, M1 to M6 closed over the outline and M7 between the straps, the 12 x 12 um keep-out free on every layer |
| `ullapool_SS.lib`, `_TT.lib`, `_FF.lib` | SS, TT, FF | timing models of `func`, each written alone, with the clock insertion as clock tree paths |
| `ullapool_shift_SS.lib`, `_TT.lib`, `_FF.lib` | SS, TT, FF | timing models of `shift`, with `scan_en` against both clocks and every chain's ports |
| `ullapool.v` | | the routed netlist with its 16 scan chains and the spare cells |
| `ullapool.spef` | every corner | extracted parasitics (the kit has one set of rules) |
| `func.sdc`, `shift.sdc` | | constraints of both modes, standing alone, with the reference pins resolved |
| `clocks_SS.txt` to `_FF.txt`, `clocks_shift_SS.txt` to `_FF.txt` | SS, TT, FF | insertion delay and skew of `clk` and `ring_clk` in each mode |

`make views` writes a manifest that gives each file's stage, corner,
checksum and commit. None of them is committed. The integration notes say
how the chip uses them and give the 1.3 figures.

## Release 1.2

Release 1.2 is signed off at commit ba44969 (`runs/release_1_2.rst`): the
output wait count added by a functional ECO on the routed 1.1 database, with
the patches in `eco/` of that commit and its own sign-off configuration,
`ullapool_eco`. To rebuild it, check out ba44969 in a clean clone and run
`make signoff` there (the 1.1 layout in `build/`, then the ECO'd layout in
`build/r12`) and `make eco12` for its views.

## Release 1.1

Release 1.1 is signed off at commit 9545ed6 (`runs/release_1_1.rst`). To
rebuild it with its own records and notes, check out 9545ed6 in a clean
clone and run `make signoff` and `make views` with the default of eight
threads. What changed from 1.0: a clock gate on each of the nine SRAM
clocks and on each port clock of the register file, an assertion that the
register file's two ports never meet on one word, and the output stage's
round bit read inside its vector.

## Release 1.0

Release 1.0 is signed off at commit c53a042 (`runs/release.rst`). To rebuild
it and its views, check out that commit in a clean clone and run
`make signoff` and `make views` there with the default of eight threads.
Its layout is byte for byte the one recorded at commit 52f8337, and its
integration notes, README and records are those of that commit.

## Documents

- `doc/plan.rst`: units, subband schedule, pipelines, clocks, memories,
  the floorplan with its derived sizes, the power plan, the ECO plan of
  release 1.2, the respin plan of release 1.3 (spare cells, `scan_en`,
  views), the metal-only ECO of release 1.4 and the closure plan of the
  1.2 GHz grade of release 1.5.
- `doc/interface.rst`: ports, message formats, the ring map, status, resets
  and the outcome wherever requests meet.
- `doc/arithmetic.rst`: every number the block computes, to the bit.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
- `doc/integration.rst`: integration notes for the chip team: abutment
  and pins, clocks, resets, scan, spare cells, power and the hand-off views.
- `doc/release_notes.rst`: what changed in each release.
- `runs/`: the table of runs and a record of each run that decided
  something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and our own SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases generated from the model, among them the saturation and drain cases that host runs replay as sections |
| `eco/` | the release 1.4 patches, the metal-only change, its cases, searches and fault, and the make rules of a functional or metal-only ECO |
| `constraints/` | SDC for the modes `func` and `shift`, and in `ullapool_1200/` the 1.2 GHz grade's `func` |
| `flow/` | one Tcl script per layout stage, and the stage settings; in `ullapool_1200/` the grade's settings, make rules and timing measurement |
| `scripts/` | the CI driver, the project's own checks, the ECO scripts, the grade's and the derivative's scripts, and the clip probe |
| `signoff/` | the sign-off configurations of 1.3, 1.4, the 1.2 GHz grade and the four-lane derivative, the locked limits and the open items |
| `tools/` | synthesis script, tool command lines and tool notes |

## Running

`bash .ci/run` installs what CI needs and runs `make ci`, the test command.
It runs the model's self-test, checks that the generated cases are current,
runs the sign-off's lock, design, bench, coverage and mutant checks, checks
that the patched model's cases are current and runs the same sign-off checks
on the patched sources, takes the 1.2 GHz grade's flow through placement
with its lock, floorplan check, equivalence and early check, takes the 1.3
flow through placement, checks the floorplan rules, proves the placed
netlist equal to the RTL and runs the sign-off's early check on the placed
layout. Beside these it runs the four-lane derivative's sign-off checks of
function and its flow through placement, the saturation bounds of the
specification (`make check-bounds`) and the clip tables of both sizes
(`make clips`, `make l4-clips`), which fail unless every reachable
narrowing saturates in every lane and part, and every run of the 1.4
bench at three lanes (`make three-lanes`). Every bench run of CI and of
`make signoff` replays its sections, so CI runs all the cases.
It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, the 1.3
layout, the layout of the 1.4 sources, the 1.2 GHz grade and the four-lane
derivative, and runs the whole sign-off and the project's own checks on
each (`make checks`: reset from unknown, threshold mix, clock tree, macro
drop, views, abutted pair, scan flush and the frozen LEF abstract, and on
all but the 1.3 layout also the floorplan check). `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv` in the same run. Other targets: `synth`, `place`, `cts`,
`route`, `eco`, `final`, `gds`, `views`, `picture`, `picture-spares`,
`checks`, `pin-table`, `power-activity`, for the 1.4 sources `eco-sources`,
`check-eco-cases`, `metal-layout`, `metal-signoff`, `metal-checks`,
`metal-picture` (the routed layout of the 1.0625 GHz grade), `eco-search`
(not in CI) and `three-lanes`, for release 1.5 `grade-layout`,
`grade-signoff`, `grade-checks`, `grade-place`, `grade-equivalence`,
`grade-early` and `grade-picture`, for release 1.6 `l4-layout`,
`l4-signoff`, `l4-checks` and `l4-phases`, for release 1.7 `clips`,
`l4-clips`, `check-bounds` and `saturation-search` (not in CI), and for a later functional ECO `eco-layout`, `eco-checks`
and `eco-picture`. Runs use
eight threads unless `THREADS` says otherwise, and the recorded layouts
were made at eight.

The tools needed are the machine's `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 kit
under `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run
on the tools named in `tools/README.rst`.
