Whole sign-off
==============

Two whole runs of the sign-off command were made on the routed, filled layout
with GDS, in both modes at every corner, with ``--record``.

The first (commit 2c2ae4c) failed three checks on its configuration alone::

   ERROR power   power.workload is plusargs, or one of the bench's runs
   ERROR ir      (the same)
   FAIL  crossings  unlisted/func: 205 crossings with no [[crossing]] entry

The workload was named ``test=workload`` where the run is
``test=workload,ready=always``, and the configuration listed no crossing. The
crossings are the configuration transfer and status capture handshakes
(two-flop synchronizers), the held configuration and status words that they
qualify, the two raw resets into their synchronizers, and the tail of the
ring-clock scan chain on ``scan_out[15]``, which carries data only in mode
``shift``. Partial runs on the fixed configuration then passed crossings (8 of
8), power and the static drop.

The second (commit 848bb29, configuration only changed) passed every check::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.034344 hold_slack_ns=0.009756 power_mw=77.588
            lane_cycles_per_subband=3542 synth_cells=70310
   SIGNOFF PASS ullapool: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Notes that the run printed, and what they leave out:

- The SRAMs have typical timing views only, so paths through them, their
  power and the drop are estimates (10% derate on them in the SDC).
- The DRC deck ran on 59 of the die's 294 windows; 70,797 markers lie in 15
  rules that stock blocks break too, and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The SRAMs are black boxes.
- Equivalence compares only with ``scan_en`` and ``scan_mode`` at 0. The scan
  chains are checked by our own shift simulation.
- The mutants check leaves three survivors (README, open items).

The block is not signed off while one of the project's own checks fails:
the Liberty views miss 4 of 650 boundary arcs (own checks record).

Clean rebuild
-------------

``make signoff`` was run once from a clean clone at commit 0d7d467 with four
threads: the flow rebuilt the layout to GDS and the views in about 6 minutes,
and the whole run then gave the same figures as the recorded one (setup
+34.3 ps, hold +9.8 ps, 3,542 lane cycles a subband). It ended::

   FAIL  record  1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL ullapool (not signed off): 27 passed; failed: record

because that clone's record predated the second run, which added
``power_mw``; the lock check read N/A there, since the clone stood outside
the project's folder. Of the own checks, ``check-views`` failed as listed, and
``check-scan`` stopped on ``ICGx5p33DC``, a clock gate size that its model list
did not name. With the list widened, ``check-scan`` passed on that netlist.
The whole target took 71 minutes.

After the closing changes
-------------------------

The scan ports on their own chain's clock, the two-mode repair and the frozen
outline changed the layout, so the flow was run again from synthesis at eight
threads (commit ab0e5b0; the netlist of synthesis was the same). Two whole
runs were made on that layout.

The first (commit ab0e5b0, without ``--record``) passed every check but the
record::

   FAIL  record  18 of 19 items passed
         excepted_endpoints: 2886, recorded as 2890 (within 0.02)
   SIGNOFF FAIL ullapool (not signed off): 27 passed; failed: record

The exceptions now cover four endpoints fewer, because ``scan_in[15]`` and
``scan_out[15]`` are no longer bounded crossings. That is the intended change,
so the second run (commit 52f8337, with the ``mid_reset`` bench run in)
recorded the new figures and passed::

   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
         all 96.667 % (29 of 30), control 100 % (20 of 20)
   figures: setup_slack_ns=0.036548 hold_slack_ns=0.005993 power_mw=77.319
            excepted_endpoints=2886 wire_length_um=431810
   SIGNOFF PASS ullapool: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The crossings check has 7 items, one fewer than before, since the entry for
the ring-clock scan chain's tail went with its cause. Hold at FF is 3.8 ps
lower than in the earlier layout (+6.0 ps against +9.8 ps); the flow's own
extraction reads +7.0 ps. Every own check passed on this layout
(``make checks``, 2 min 38 s).

========================  ==============  ==============
figure                    848bb29         52f8337
========================  ==============  ==============
setup slack, SS           +34.3 ps        +36.5 ps
hold slack, FF            +9.8 ps         +6.0 ps
placed cells              76,110          76,990
power on the workload     77.6 mW         77.3 mW
excepted endpoints        2,890           2,886
mutants caught            93%, 95%        96.7%, 100%
Liberty view arcs         646 of 650      652 of 652
abutted ``func``, SS      +295.3 ps       +201.1 ps
abutted ``func``, FF      +76.0 ps        +88.8 ps
abutted ``shift``, SS     +9,169.6 ps     +9,148.0 ps
abutted ``shift``, FF     +52.1 ps        +68.4 ps
========================  ==============  ==============

The abutted rows are the worst setup at SS and the worst hold at FF across the
joint of two instances (``check-abutted``). The ``func`` setup margin fell by
94 ps with the new layout and stays well inside the period. Its worst path
now runs from the east instance's ``rpt_in_ready`` to the west instance's
repeat slice. The cause of the change was not traced.
