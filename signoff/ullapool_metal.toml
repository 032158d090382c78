include = "signoff/ullapool.limits.toml"
design = "build/patched/design.json"
name = "ullapool_metal"

[files]
synth = "build/patched/synth/ullapool.v"
def = "build/patched/final/ullapool.def"
gds = "build/patched/final/ullapool.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload,ready=always"

# CROSSINGS
# In shift, scan_mode takes both resets past their synchronizers to every register, and scan_en is
# no longer held, so capture paths are searched as well
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "under scan_mode each reset bypasses its synchronizer and acts on every register of its domain as data; the tester holds both still while it shifts and changes them only between loads, and the shift constraints bound them by one shift period"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.capture_acknowledge", "u_config_core.transfer_acknowledge", "u_ring.capture_request", "u_ring.transfer_request", "u_config_core.cfg_valid"]
reason = "four-phase request and acknowledge of the configuration transfer and the status capture, and the core's set-valid level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "outside pin, asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "outside pin, asynchronous ring reset into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.second_stage"]
to = ["u_sync_ring_reset.first_stage"]
reason = "the ring domain's reset level into the core clock through a two-flop synchronizer, so that the repeat slice is cleared only while both domains are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_weights", "u_ring.transfer_step", "u_ring.transfer_lambda", "u_ring.transfer_f0", "u_ring.transfer_carrier"]
to = ["u_config_core.cfg_weights", "u_config_core.cfg_step", "u_config_core.cfg_lambda", "u_config_core.cfg_f0", "u_config_core.cfg_carrier"]
reason = "the ring's send set is held from one ring cycle before the transfer request until the handshake is idle; the core's shadow set is clocked only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.status_flags", "u_config_core.status_clipped", "u_config_core.status_queue", "u_config_core.status_running", "u_config_core.status_solves", "u_config_core.status_wait", "u_config_core.status_output_wait"]
to = ["u_ring.segment"]
reason = "the core's status snapshot is held from the capture request until the handshake is idle; the ring writes it into the segment only at the edge where the synchronized acknowledge is first seen"

# FAULTS
# Review row R-10: a lost reset of the IDFT's group pointer must fail the bench
[[fault]]
patch = "eco/faults/idft_group_reset.patch"
fails = "bench:run/test=exponents,ready=always"
