Power of release 1.0
====================

The sign-off of release 1.0 (``make signoff`` from a clean clone of c53a042,
runs, release run) gave ``power_mw`` = 77.32 mW on the workload
``test=workload,ready=always`` in mode ``func`` at TT. The breakdown below was
made from that run's per-instance power table by
``scripts/power/breakdown.py``, which checks that its sum matches the
sign-off's figure::

   python3 scripts/power/breakdown.py build/signoff/ullapool/power/instances.tsv \
     --limits signoff/ullapool.limits.toml --report build/signoff/ullapool/report.json

   power_mw 77.32
   macro allowance 20.00
   design 57.32
   leakage 1.24

==========================  ======  =====
group                       cells   mW
==========================  ======  =====
SRAM macros                 9       29.81
flops                       13,273  15.77
clock tree and clock gates  532     6.31
other buffers, inverters    20,377  2.00
other logic                 42,808  3.44
fixed macro allowance                20.00
total                               77.32
==========================  ======  =====

Synthesis flattens the logic, so only flops and macros keep their unit's name.
Every combinational cell, the clock tree and the repair buffers fall under
the top level.

================================  =====  =====  =====
unit                              mW     SRAM   flops
================================  =====  =====  =====
channel buffer                    12.23  11.98  0.25
top level (tree, repair, logic)   11.72
output stage                      7.83   5.98   1.85
coefficient store                 5.98   5.98
factor store                      5.87   5.87
lane 1                            3.62          3.62
lane 0                            3.61          3.61
LDL^H                             2.89          2.89
IDFT                              2.16          2.16
unpacker                          0.54          0.53
matrix array control              0.33          0.33
report slice                      0.26          0.26
solve queue                       0.21          0.21
configuration core                0.06          0.06
================================  =====  =====  =====

Each macro draws 2.86 mW on its clock pin alone (1.345 pJ an edge in its
view, whatever its enable), plus 0.13 mW of leakage. The register file has two
clock pins. A flop whose output never moves draws 0.92 uW, against 1.19 uW for
the average flop, so about three quarters of the flop power is clock power.

Workload activity
-----------------

``make power-activity`` runs the workload on the RTL with a value dump and
counts, for every register bank and every macro port, the ``clk`` cycles in
which it changes or is accessed. The run covers 44,638 cycles with the core
out of reset, and the testbench passed. The macro table, per cycle::

   sram                                         port   access   write    read    used
   u_channel_buffer.g_memory[0].u_sram          rw     0.1505  0.0172  0.1333  0.1333
   u_coef_store.g_bank[0].u_sram                rw     0.0617  0.0057  0.0559  0.0559
   u_coef_store.g_bank[1].u_sram                rw     0.0000  0.0000  0.0000  0.0000
   u_output_stage.g_memory[0].u_sram            rw     0.0688  0.0344  0.0344  0.0344
   u_matrix_array.u_factor_store.u_regfile      read   0.3360  0.0000  0.3360  0.3360
   u_matrix_array.u_factor_store.u_regfile      write  0.0500  0.0500  0.0000  0.0000

   u_channel_buffer.g_memory[0].u_sram: 5184 of 5952 reads reach a lane

The other channel buffer and output stage macros read the same. The
workload's reports use slots 0 to 15, so the second coefficient bank is never
accessed. The register banks, flop-weighted over each unit::

   unit                                         banks  flops  share %
   u_idft                                         107   1694     5.97
   u_channel_buffer                                12    187    16.58
   u_matrix_array.u_ldl                            42   1967    18.90
   u_matrix_array.u_ldl.u_recip                    16    216     4.23
   u_matrix_array.g_lane[0].u_lane                 34   2664    23.67
   u_matrix_array.g_lane[1].u_lane                 34   2664    22.84
   u_output_stage                                  66   1492     2.46

Over all 453 banks (12,533 flops at the RTL) the share is 14.7%. The causes
and the estimated savings are in the plan's power plan.
