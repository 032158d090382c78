diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 17:21:17.418339889 +0000
+++ b/model/gen_cases.py	2026-12-21 17:25:51.256725785 +0000
@@ -25,6 +25,8 @@
 OP_BEAT_AT_RELEASE = 0x0E
 OP_SCAN_MODE = 0x0F
 
+AT_RELEASE = 1 << 16                 # capture argument: driven as rst_n rises
+
 RING_CYCLE = 8.5                     # core cycles in a ring cycle, rounded up
 IDFT_CYCLES = 330
 STREAM_CYCLES = 128
@@ -35,6 +37,7 @@
 RESET_SWEEP_STEPS = 24
 
 FULL = 0xFF
+REVISION_BYTE = 11
 
 
 # CASE BUILDER
@@ -65,6 +68,16 @@
         self.beats = 0
         self.known = 0
 
+        # release 1.4 fields, and the phase after the run's own commands
+        self.clipped = []            # byte 11 and byte 1 bit 5 of each capture, with their mask
+        self.clip_settled = 0        # blocks that no later capture can report
+        self.clip_flight = set()     # tags of clipping solves that may have met the last snapshot
+        self.clip_solves = {}
+        self.phase = False
+        self.block_base = 0
+        self.expected_base = 0
+        self.phase_start = 0.0
+
     # COMMANDS
 
     def command(self, op, argument=0):
@@ -144,7 +157,7 @@
         assert not self.counting_lost, f"{self.name}: block count unknown after a reset"
         if total is None:
             total = self.listed() + sum(solve.count for solve in self.model.queue)
-        self.command(OP_WAIT_BLOCKS, total)
+        self.command(OP_WAIT_BLOCKS, total - self.block_base)
         while self.received < total:
             step = min(total, self.listed()) - self.received
             assert step > 0, f"{self.name}: waiting for blocks that no solve gives"
@@ -164,7 +177,10 @@
             self.received += step
             self.release()
 
-    def capture(self, exact_queue=False, settle=True):
+    def capture(self, exact_queue=False, settle=True, at_release=False, in_reset=False):
+        # With at_release the capture is driven as rst_n rises, so the core may answer it or let it
+        # expire. With in_reset the core is held in reset, so it expires. The core fields are 0 in
+        # either case, but set-valid as the ring sees it may not have caught up with the reset.
         assert not any(block.pivots for block in self.model.pending), \
             f"{self.name}: capture while a clamped subband is due"
         if exact_queue:
@@ -173,6 +189,7 @@
             self.idle(FLAG_SETTLE)
         busy = bool(self.model.pending or self.model.running or self.model.queue)
         taken = self.model.ring_quiet == 0
+        clipped = self.clip_expected() if taken else None
         value = self.model.ring_capture()
         self.model.ring_idle(10)
         for _ in range(model.SEGMENT_BYTES):
@@ -182,10 +199,55 @@
             mask[6] = mask[7] = 0
         if taken and busy and not exact_queue:
             mask[3] = mask[4] = mask[5] = 0
-        self.command(OP_RING_CAPTURE, len(self.status))
-        self.status.append((value, mask))
+        if at_release or in_reset:
+            mask[2] &= ~0x02
+
+        # The locked files keep the status of release 1.3, without bit 5 and byte 11
+        locked = list(value)
+        if taken:
+            assert clipped is None or clipped == bool(value[1] & model.FLAG_CLIPPED), f"{self.name}: clip window"
+            locked[1] &= ~model.FLAG_CLIPPED
+            locked[REVISION_BYTE] = 0
+            if clipped is None:
+                mask[1] &= ~model.FLAG_CLIPPED
+        bit = int(bool(value[1] & model.FLAG_CLIPPED))
+        known = int(not taken or clipped is not None)
+        self.clipped.append((value[REVISION_BYTE] << 8 | bit, FULL << 8 | known))
+
+        self.command(OP_RING_CAPTURE, (AT_RELEASE if at_release else 0) | len(self.status))
+        self.status.append((value if self.phase else locked, mask))
         self.now += 37 * RING_CYCLE
 
+    def clip_expected(self):
+        # A block that has left the port was solved before the snapshot, and one still due may be
+        # solved on either side of it. The flag is 1 for a clipping block that has left since the last
+        # capture and was not due at it, unknown while a clipping block was or is due, else 0.
+        first_due = len(self.model.expected) - len(self.model.pending)
+        delivered = [block for block in self.model.expected[self.clip_settled:first_due] if block.clips]
+        flight = {block.tag for block in self.model.pending if block.clips}
+        flight |= {solve.tag for solve in self.model.queue if self.solve_clips(solve)}
+        if any(block.tag not in self.clip_flight for block in delivered):
+            clipped = True
+        elif flight or delivered:
+            clipped = None
+        else:
+            clipped = False
+        self.clip_settled = first_due
+        self.clip_flight = flight
+        return clipped
+
+    def solve_clips(self, solve):
+        # A queued solve may already be in the array, with the set that the core holds now
+        if solve.tag not in self.clip_solves:
+            contents = [self.model.contents[slot] for slot in solve.slots]
+            self.clip_solves[solve.tag] = any(model.solve_subband(contents, self.model.shadow, s)[6]
+                                              for s in range(solve.count))
+        return self.clip_solves[solve.tag]
+
+    def clip_window_reset(self):
+        self.clip_settled = len(self.model.expected)
+        self.clip_flight = set()
+
     def core_reset(self, cycles, at_reset=None, at_release=None, known=False):
         # With known, every listed block is taken as received or dropped, as after a reset mid-block
         if at_reset is not None:
@@ -209,6 +271,7 @@
         elif self.model.pending:
             self.counting_lost = True
         self.model.core_reset()
+        self.clip_window_reset()
         self.block_ends = self.block_ends[:self.received]
         self.array_free = self.now
 
@@ -236,7 +299,7 @@
 
     def wait_beats(self, beats):
         # Waits for a beat of the next block, so a reset after it meets the stream
-        self.command(OP_WAIT_BEATS, self.received * model.BLOCK_BEATS + beats)
+        self.command(OP_WAIT_BEATS, (self.received - self.block_base) * model.BLOCK_BEATS + beats)
         start = self.block_ends[self.received] - STREAM_CYCLES
         self.now = max(self.now, start + 2 * beats)
 
@@ -248,6 +311,18 @@
         self.capture()
         self.command(OP_END)
 
+    def start_phase(self):
+        # Commands, blocks and captures of the phase are counted from its start, and solve tags go on
+        assert not self.counting_lost and not self.model.pending, f"{self.name}: phase after a lost count"
+        self.phase = True
+        self.commands = []
+        self.status = []
+        self.clipped = []
+        self.beats = 0
+        self.block_base = self.received
+        self.expected_base = len(self.model.expected)
+        self.phase_start = self.now
+
     # SCHEDULE
 
     def listed(self):
@@ -295,7 +370,7 @@
             for value in self.commands:
                 handle.write(f"{value:024x}\n")
         with open(os.path.join(folder, "expect.hex"), "w") as handle:
-            for block in self.model.expected:
+            for block in self.model.expected[self.expected_base:]:
                 for b, data in enumerate(block.beats):
                     last = int(b == model.BLOCK_BEATS - 1)
                     handle.write(f"{block.tag << 136 | last << 132 | block.exponent << 128 | data:036x}\n")
@@ -306,9 +381,18 @@
                 values.write(f"{pack_bytes(value):048x}\n")
                 masks.write(f"{pack_bytes(mask):048x}\n")
 
+    def write_clipped(self, folder):
+        os.makedirs(folder, exist_ok=True)
+        with open(os.path.join(folder, "clipped.hex"), "w") as values, \
+                open(os.path.join(folder, "clipped_mask.hex"), "w") as masks:
+            for value, mask in self.clipped:
+                values.write(f"{value:04x}\n")
+                masks.write(f"{mask:04x}\n")
+
     def summary(self):
-        return (len(self.commands), self.beats, len(self.model.expected),
-                len(self.model.expected) * model.BLOCK_BEATS, len(self.status), int(self.now))
+        blocks = len(self.model.expected) - self.expected_base
+        return (len(self.commands), self.beats, blocks, blocks * model.BLOCK_BEATS, len(self.status),
+                int(self.now - self.phase_start))
 
 
 def pack_bytes(values):
@@ -887,6 +971,243 @@
     return case
 
 
+# RELEASE 1.4 PHASES
+# Each phase runs after the commands of the run that hosts it, since the bench has no run to spare
+
+def phase_start(case):
+    # Both resets first, so that the phase does not depend on what ran before it
+    case.start_phase()
+    case.ring_reset(2)
+    case.core_reset(4, known=True)
+    case.settle()
+
+
+def repeated_layer(rng, carrier, first_slot):
+    # Layer 1 repeats layer 0 at another weight with zero loading. Its pivot is then a rounding
+    # residue that often takes the floor, and u_1 = z_1 * 2^20 saturates unless z_1 is 0. At equal
+    # weights L_10 comes out at exactly 1, so z_1 is 0 and nothing clips.
+    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
+                           weights=random_weights(rng))
+    reports = [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)]
+    reports[1] = with_slot(reports[0], first_slot + 1)
+    return reports, config
+
+
+def repeated_pair(rng, carrier, first_slot):
+    # Only layers 0 and 1 of a repeated layer, at a smaller second weight. The other pivots take the
+    # floor on zero columns, so y_1 = u_1, and y_0 stays in range as long as L_10 is below 1.
+    reports, config = repeated_layer(rng, carrier, first_slot)
+    first = rng.randint(16384, 49152)
+    weights = (first, int(first * rng.uniform(0.3, 0.9))) + (0,) * (model.LAYERS - 2)
+    return reports, Configuration(carrier=carrier, f0=config.f0, step=config.step, loading=0, weights=weights)
+
+
+def clean_rows(rng, carrier, first_slot):
+    config = random_config(rng, carrier, loading=2048)
+    return [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)], config
+
+
+def clipped_values(reports, config, count=1):
+    return {name for result in subbands(reports, config, count) for _, name, _, _ in result[6]}
+
+
+def clipped_parts(reports, config):
+    return {(name, part) for _, name, _, part in subbands(reports, config, 1)[0][6]}
+
+
+def scale_quotients(reports, config):
+    # Every u quotient of the first subband before its round-up, as the lane forms it
+    channels = [model.rebuild_channel(contents, weight, model.subband_frequency(config, 0))
+                for contents, weight in zip(contents_of(reports), config.weights)]
+    factors = model.factorize(model.gram(channels, config.loading))
+    quotients = set()
+    for port in range(model.PORTS):
+        z = []
+        for i in range(model.LAYERS):
+            acc = (channels[i][port][0] << 16, channels[i][port][1] << 16)
+            for k in range(i):
+                acc = model.csat(model.csub(acc, model.cmul(factors.l[i][k], z[k])), 40)
+            z.append(model.cnarrow(acc, 12, 24))
+            shift = factors.n[i] - 6
+            for part in z[i]:
+                product = part * factors.r[i]
+                quotients.add(product >> shift if shift > 0 else product << -shift)
+    return quotients
+
+
+def shared_ports(rng, carrier, first_slot):
+    # Weak reports on the same eight ports at weights over a wide range: the rows are often nearly
+    # dependent without a pivot at the floor, so y saturates while z and u stay in range
+    ports = rng.sample(range(model.PORTS), 8)
+    reports = [random_report(rng, first_slot + slot, carrier, m=rng.choice((1, 1, 2)), ref_amps=(8, 14),
+                             ports=ports) for slot in range(model.LAYERS)]
+    weights = tuple(min(65535, int(2 ** rng.uniform(8, 16))) for _ in range(model.LAYERS))
+    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
+                           loading=rng.choice((0, 0, 1)), weights=weights)
+    return reports, config
+
+
+# FORWARD CLIP
+# A solve in which z saturates and neither u nor y does. Layer 0 is weak, and L_10 at -12.05
+# saturates at -8, so z_1 keeps a part of z_0 that the next columns, whose L values are large but in
+# range, amplify to z_4 = 136 on a pivot of 149, so u_4 stays below 1 and y below 96. The set was found
+# by annealing the fields, weights and loading of a floating-point design against the model's
+# substitution values, and is narrow, so it is kept as a table. Each row gives the weight, the SCI and
+# the 32 fields (phase << 3 | differential amplitude) of a report with M = 4, window 0 and ports 0-7,
+# solved at frequency 0. Layers 5-7 have weight 0.
+FORWARD_CLIP_LOADING = 35
+FORWARD_CLIP_LAYERS = (
+    (5440, 8, "004003041c00405c0060100924530507001a426a08784406023d4d4618414959"),
+    (53714, 28, "2959024331510f7f30405006410a7a07403e3f5f403a424a4100034700601009"),
+    (50556, 28, "00051e6e40020c7c30594b2f004146474143464740422e5e4201070700601009"),
+    (53687, 0, "0060100900000307305042472858044500004507000003074009794238484346"),
+    (53687, 4, "0000034400601009402c5e6e410b7b4700000307404043470000030718680107"),
+)
+
+
+def forward_clip(rng, carrier, first_slot, imaginary=False):
+    # Every report holds -j1024 right after its SCI. Turned by 90 degrees, with the SCI moved onto that
+    # coefficient, the channel is j times the first, so A is unchanged and z, u and y turn by 90 degrees.
+    reports = []
+    weights = []
+    for layer, (weight, sci, fields) in enumerate(FORWARD_CLIP_LAYERS):
+        fields = list(bytes.fromhex(fields))
+        if imaginary:
+            assert fields[sci + 1] == 12 << 3
+            fields = [(field + (4 << 3)) & 0x7F for field in fields]
+            fields[sci] = 4 << 3
+            sci += 1
+        reports.append(Report(carrier=carrier, slot=first_slot + layer, m=4, window=0, sci=sci, ref_amp=0,
+                              bitmap=0xFF, fields=fields))
+        weights.append(weight)
+    for layer in range(len(reports), model.LAYERS):
+        reports.append(random_report(rng, first_slot + layer, carrier))
+        weights.append(0)
+    config = Configuration(carrier=carrier, f0=0, step=0, loading=FORWARD_CLIP_LOADING, weights=tuple(weights))
+    return reports, config
+
+
+def phase_clipping(case):
+    rng = random.Random(1301)
+    phase_start(case)
+    clean, clean_config = search(rng, lambda rng: clean_rows(rng, 4, 0),
+                                 lambda r, c: not clipped_values(r, c, 2) and not subbands(r, c, 2)[0][2])
+    clipping, clipping_config = search(rng, lambda rng: repeated_layer(rng, 4, 8),
+                                       lambda r, c: clipped_values(r, c) == {"u"})
+    case.configure(clean_config)
+    case.capture()
+
+    # a solve that does not clip, then one in which u alone saturates
+    for report in clean:
+        case.report(report)
+    case.solve(4, 2, range(0, 8))
+    case.wait_blocks()
+    case.capture()
+
+    # the flag holds through a clean solve, and the capture that reads it clears it
+    case.configure(clipping_config)
+    for report in clipping:
+        case.report(report)
+    case.solve(4, 1, range(8, 16))
+    case.wait_blocks()
+    case.configure(clean_config)
+    case.solve(4, 2, range(0, 8))
+    case.wait_blocks()
+    case.capture()
+    case.capture()
+
+    # every value and part alone, each solve followed by a capture that reads the flag set and by a
+    # clean solve whose capture reads it clear
+    directed = [
+        forward_clip(rng, 4, 16),
+        forward_clip(rng, 4, 16, imaginary=True),
+        search(rng, lambda rng: shared_ports(rng, 4, 16), lambda r, c: clipped_parts(r, c) == {("y", 0)}),
+        search(rng, lambda rng: shared_ports(rng, 4, 16), lambda r, c: clipped_parts(r, c) == {("y", 1)}),
+        search(rng, lambda rng: repeated_layer(rng, 4, 16), lambda r, c: clipped_parts(r, c) == {("u", 1)}),
+    ]
+    assert [clipped_parts(*solve) for solve in directed[:2]] == [{("z", 0)}, {("z", 1)}]
+    for reports, config in directed:
+        case.configure(config)
+        for report in reports:
+            case.report(report)
+        case.solve(4, 1, range(16, 24))
+        case.wait_blocks()
+        case.capture()
+        case.configure(clean_config)
+        case.solve(4, 1, range(0, 8))
+        case.wait_blocks()
+        case.capture()
+
+    # a u quotient and a y value of exactly -2^23 are in range and leave the flag clear
+    def lowest(reports, config):
+        values = {part for row in subbands(reports, config, 1)[0][3] for value in row for part in value}
+        return -(1 << 23) in values and -(1 << 23) in scale_quotients(reports, config)
+
+    reports, config = search(rng, lambda rng: repeated_pair(rng, 4, 16),
+                             lambda r, c: not clipped_parts(r, c) and lowest(r, c))
+    case.configure(config)
+    for report in reports:
+        case.report(report)
+    case.solve(4, 1, range(16, 24))
+    case.wait_blocks()
+    case.capture()
+    case.end()
+
+
+def phase_core_reset(case):
+    rng = random.Random(1302)
+    phase_start(case)
+    clipping, config = search(rng, lambda rng: repeated_layer(rng, 1, 0),
+                              lambda r, c: bool(subbands(r, c, 1)[0][6]))
+    case.configure(config)
+    for report in clipping:
+        case.report(report)
+
+    # core reset while the first block leaves, so the flag is set, and a capture as rst_n rises
+    case.solve(1, 3, range(8))
+    case.wait_beats(20)
+    case.core_reset(8, known=True)
+    case.capture(settle=False, at_release=True)
+    case.settle()
+    case.capture()
+
+    # the flag is set again after the reset, and a capture that expires returns 0 although the
+    # snapshot before it holds 1
+    for report in clipping:
+        case.report(report)
+    case.solve(1, 1, range(8))
+    case.wait_blocks()
+    case.capture()
+    case.reset_later(400, 0)
+    case.capture(settle=False, in_reset=True)
+    case.idle(400)
+    case.settle()
+    case.end()
+
+
+def phase_ring_reset(case):
+    rng = random.Random(1303)
+    phase_start(case)
+    clipping, config = search(rng, lambda rng: repeated_layer(rng, 2, 16), lambda r, c: bool(clipped_values(r, c)))
+    case.configure(config)
+    for report in clipping:
+        case.report(report)
+    case.solve(2, 1, range(16, 24))
+    case.wait_blocks()
+
+    # captures at the first and at the second ring edge after a ring reset are ignored
+    case.ring_reset(2, access_at_release=True)
+    case.capture(settle=False)
+    case.ring_reset(2, access_at_release=True)
+    case.ring_bytes([0x3C])
+    case.capture(settle=False)
+
+    # the flag has outlived both ring resets, and is clear after it was read
+    case.capture()
+    case.capture()
+    case.end()
+
+
 # RUN TABLE
 
 RUNS = {
@@ -904,25 +1225,39 @@
     "ring": run_ring,
 }
 
+PHASES = {
+    "pivot": phase_clipping,
+    "invalid": phase_core_reset,
+    "ring": phase_ring_reset,
+}
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
     parser.add_argument("--lanes", type=int, default=2)
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
+    parser.add_argument("--eco-out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
+                                                           "..", "eco", "cases"))
     parser.add_argument("runs", nargs="*", default=list(RUNS))
     arguments = parser.parse_args()
 
-    print(f"{'run':<12} {'commands':>8} {'beats in':>8} {'blocks':>6} {'beats out':>9} "
+    print(f"{'run':<16} {'commands':>8} {'beats in':>8} {'blocks':>6} {'beats out':>9} "
           f"{'captures':>8} {'cycles':>8}")
     total = 0
     for name in arguments.runs:
         case = RUNS[name](arguments.lanes)
         case.write(os.path.join(arguments.out, name))
-        commands, beats, blocks, out, captures, cycles = case.summary()
-        total += cycles
-        print(f"{name:<12} {commands:>8} {beats:>8} {blocks:>6} {out:>9} {captures:>8} {cycles:>8}")
-    print(f"{'total':<12} {'':>8} {'':>8} {'':>6} {'':>9} {'':>8} {total:>8}")
+        case.write_clipped(os.path.join(arguments.eco_out, name))
+        rows = [(name, case.summary())]
+        if name in PHASES:
+            PHASES[name](case)
+            case.write(os.path.join(arguments.eco_out, name + "_eco"))
+            rows.append((name + "_eco", case.summary()))
+        for row, (commands, beats, blocks, out, captures, cycles) in rows:
+            total += cycles
+            print(f"{row:<16} {commands:>8} {beats:>8} {blocks:>6} {out:>9} {captures:>8} {cycles:>8}")
+    print(f"{'total':<16} {'':>8} {'':>8} {'':>6} {'':>9} {'':>8} {total:>8}")
 
 
 if __name__ == "__main__":
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 17:21:17.418616317 +0000
+++ b/model/test_model.py	2026-12-21 17:21:26.695783428 +0000
@@ -2,11 +2,12 @@
 import os
 import sys
 import traceback
+from types import SimpleNamespace
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import ullapool_model as model
-from ullapool_model import rhe, sat, usat
+from ullapool_model import clamps24, clips24, rhe, sat, usat
 
 
 # NARROWING
@@ -271,7 +272,7 @@
     assert device.ring_capture()[9:11] == [0, 0]
     device.hold_output(40000)
     device.hold_output(40000)
-    assert device.ring_capture()[9:12] == [0xFF, 0xFF, 0]
+    assert device.ring_capture()[9:12] == [0xFF, 0xFF, model.LAYOUT_REVISION]
 
     # a ring reset keeps the count, and a capture that it ignores takes nothing
     device.hold_output(5)
@@ -300,6 +301,135 @@
     assert device.ring_capture()[0] == 0x5A
 
 
+# CLIPPED FLAG
+
+def test_clip_rule():
+    # z and y: the value after rounding is out of range
+    assert not clips24(((1 << 23) - 1) * 4096 + 2047)
+    assert clips24(((1 << 23) - 1) * 4096 + 2048)
+    assert not clips24(((1 << 23) - 2) * 4096 + 2048)
+    assert not clips24(-(1 << 35) - 2048)
+    assert clips24(-(1 << 35) - 2049)
+    for top in ((1 << 35) - 4096, -(1 << 35)):
+        for x in range(top - 8192, top + 8192, 7):
+            assert clips24(x) == (sat(rhe(x, 12), 24) != rhe(x, 12)), x
+
+    # u: the quotient before the round-up, so 2^23 - 1 unrounded and -2^23 - 1 rounded up count
+    assert clamps24(((1 << 23) - 1) << 3, 3)
+    assert rhe(((1 << 23) - 1) << 3, 3) == (1 << 23) - 1
+    assert not clamps24((((1 << 23) - 2) << 3) + 5, 3)
+    assert rhe((((1 << 23) - 2) << 3) + 5, 3) == (1 << 23) - 1
+    assert clamps24(((-(1 << 23) - 1) << 3) + 4, 3)
+    assert rhe(((-(1 << 23) - 1) << 3) + 4, 3) == -(1 << 23)
+    assert not clamps24(-(1 << 23) << 3, 3)
+    assert not clamps24(((-(1 << 23) - 1) << 3) + 8, 3)
+
+    # pivot at the floor: n = 0, r = 16384, so u is z * 2^20
+    assert clamps24(8 * 16384, -6) and not clamps24(7 * 16384, -6)
+    assert not clamps24(-8 * 16384, -6) and clamps24(-9 * 16384, -6)
+    for shift in (1, 3, 14):
+        half = 1 << (shift - 1)
+        for base in (1 << 23, -(1 << 23)):
+            for quotient in range(base - 4, base + 4):
+                for remainder in {0, half - 1, half, half + 1, 2 * half - 1} - {2 * half}:
+                    x = (quotient << shift) + remainder
+                    value = rhe(x, shift)
+                    boundary = quotient in ((1 << 23) - 1, -(1 << 23) - 1)
+                    assert clamps24(x, shift) == (sat(value, 24) != value or boundary), (x, shift)
+
+
+def diagonal_factors(n, r):
+    return model.Factors(l=[[(0, 0)] * 8 for _ in range(8)], d=[1] * 8, n=list(n), r=list(r))
+
+
+def test_clip_substitute():
+    # Layer 1 at the pivot floor saturates u alone; layers 2 and 3 meet the two boundary quotients,
+    # each in one part
+    factors = diagonal_factors([20, 0, 13, 12, 20, 20, 20, 20], [16384, 16384, 14983, 8283] + [16384] * 4)
+    h = [(100, -7), (0, -1), (4479, 0), (0, -4051), (0, 0), (0, 0), (0, 0), (-5, 5)]
+    clips = []
+    y = model.substitute(factors, h, clips)
+    assert clips == [("u", 1, 1), ("u", 2, 0), ("u", 3, 1)]
+    assert y[1] == (0, -(1 << 23))
+    assert y[2] == ((1 << 23) - 1, 0) and y[3] == (0, -(1 << 23))
+    assert y[0] == (1600, -112)
+    assert model.substitute(factors, h) == y
+
+    clips = []
+    model.substitute(factors, [(0, 0), (0, 0), (4478, 0), (0, -4050)] + [(0, 0)] * 4, clips)
+    assert clips == []
+
+    # L at -8 makes z grow about nine times a layer, so z_2 saturates first. At a unit pivot its u
+    # then takes the clamp at a quotient of 2^23 - 1, and y_7 = u_7 is exact while y_6 saturates.
+    l = [[(0, 0)] * 8 for _ in range(8)]
+    for i in range(8):
+        for k in range(i):
+            l[i][k] = (-32768, 0)
+    factors = model.Factors(l=l, d=[1 << 20] * 8, n=[20] * 8, r=[16384] * 8)
+    clips = []
+    y = model.substitute(factors, [(32767, 0)] * 8, clips)
+    assert [layer for name, layer, _ in clips if name == "z"] == [2, 3, 4, 5, 6, 7]
+    assert [layer for name, layer, _ in clips if name == "u"] == [2, 3, 4, 5, 6, 7]
+    assert [layer for name, layer, _ in clips if name == "y"] == [6, 5, 4, 3, 2, 1, 0]
+    assert all(part == 0 for _, _, part in clips)
+    assert y == [((1 << 23) - 1, 0)] * 8
+
+
+def clipping_block(clips=((0, "u", 1, 0),)):
+    return SimpleNamespace(pivots=[], clips=list(clips), last_of_solve=True)
+
+
+def test_clip_status():
+    device = configured_device()
+    status = device.ring_capture()
+    assert status[1] == 0 and status[11] == model.LAYOUT_REVISION
+
+    # sticky until a capture reads it
+    device.pending = [clipping_block(), clipping_block([])]
+    device.deliver(2)
+    assert device.ring_capture()[1] == model.FLAG_CLIPPED
+    assert device.ring_capture()[1] == 0
+
+    # a ring reset leaves it, and the captures it ignores leave the zeros of the segment
+    device.pending = [clipping_block()]
+    device.deliver(1)
+    device.ring_reset()
+    assert device.ring_capture() == [0] * model.SEGMENT_BYTES
+    assert device.ring_capture() == [0] * model.SEGMENT_BYTES
+    device.ring_idle(model.RING_RUN_EDGE)
+    status = device.ring_capture()
+    assert status[1] == model.FLAG_CLIPPED and status[11] == model.LAYOUT_REVISION
+
+    # a core reset clears it
+    device.pending = [clipping_block()]
+    device.deliver(1)
+    device.core_reset()
+    status = device.ring_capture()
+    assert status[1] == 0 and status[11] == model.LAYOUT_REVISION
+
+
+def test_clip_window():
+    # The cases mask the flag of a capture that may meet a clipping subband in the array
+    import gen_cases
+    case = gen_cases.Case("window", 2)
+    device = case.model
+    first, second, clean = clipping_block(), clipping_block(), clipping_block([])
+    first.tag, second.tag, clean.tag = 1, 2, 3
+    device.expected = [first]
+    device.pending = [first]
+    assert case.clip_expected() is None
+    device.pending = []
+    assert case.clip_expected() is None
+    device.expected += [second, clean]
+    assert case.clip_expected() is True
+    assert case.clip_expected() is False
+    device.expected.append(clipping_block())
+    device.expected[-1].tag = 4
+    device.pending = [device.expected[-1]]
+    case.after_core_reset(known=True)
+    assert case.clip_expected() is False
+
+
 def main():
     tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
     failed = []
diff -ruN a/model/ullapool_model.py b/model/ullapool_model.py
--- a/model/ullapool_model.py	2026-12-21 17:21:17.418831981 +0000
+++ b/model/ullapool_model.py	2026-12-21 17:21:21.544076307 +0000
@@ -12,6 +12,9 @@
 FLAG_LOCKED = 0x04
 FLAG_SOLVE = 0x08
 FLAG_PIVOT = 0x10
+FLAG_CLIPPED = 0x20                  # since release 1.4
+
+LAYOUT_REVISION = 0x14               # status byte 11 since release 1.4
 
 TYPE_REPORT = 0
 TYPE_SOLVE = 1
@@ -71,6 +74,20 @@
     return (sat(a[0], bits), sat(a[1], bits))
 
 
+# CLIPPING
+
+def clips24(x):
+    value = rhe(x, 12)
+    return not -(1 << 23) <= value < (1 << 23)
+
+
+def clamps24(x, shift):
+    # The lane clamps u on the quotient before its round-up, so a quotient of 2^23 - 1 counts, and
+    # one of -2^23 - 1 that rounds up to -2^23 counts as well
+    quotient = x >> shift if shift > 0 else x << -shift
+    return not -(1 << 23) <= quotient < (1 << 23) - 1
+
+
 # TABLES
 
 REF = [1024, 861, 724, 609, 512, 431, 362, 304, 256, 215, 181, 152, 128, 108, 91, 0]
@@ -315,7 +332,11 @@
 
 # SUBSTITUTION
 
-def substitute(factors, h):
+def substitute(factors, h, clips=None):
+    # With a list in clips, every saturating part is listed there as (value name, layer, part), with
+    # part 0 for the real and 1 for the imaginary part
+    if clips is None:
+        clips = []
     l = factors.l
     z = [None] * LAYERS
     for i in range(LAYERS):
@@ -323,8 +344,13 @@
         for k in range(i):
             acc = csat(csub(acc, cmul(l[i][k], z[k])), 40)
         z[i] = cnarrow(acc, 12, 24)
+        clips += [("z", i, part) for part in range(2) if clips24(acc[part])]
 
-    u = [cnarrow(cscale(z[i], factors.r[i]), factors.n[i] - 6, 24) for i in range(LAYERS)]
+    u = [None] * LAYERS
+    for i in range(LAYERS):
+        product = cscale(z[i], factors.r[i])
+        u[i] = cnarrow(product, factors.n[i] - 6, 24)
+        clips += [("u", i, part) for part in range(2) if clamps24(product[part], factors.n[i] - 6)]
 
     y = [None] * LAYERS
     for i in reversed(range(LAYERS)):
@@ -332,6 +358,7 @@
         for k in range(LAYERS - 1, i, -1):
             acc = csat(csub(acc, cmul(conj(l[k][i]), y[k])), 40)
         y[i] = cnarrow(acc, 12, 24)
+        clips += [("y", i, part) for part in range(2) if clips24(acc[part])]
     return y
 
 
@@ -389,6 +416,7 @@
     slots: tuple
     contents: list
     last_of_solve: bool = False
+    clips: list = field(default_factory=list)    # (port, value name, layer, part) of each saturation
 
 
 def solve_subband(contents, config, s):
@@ -396,12 +424,17 @@
     channels = [rebuild_channel(contents[i], config.weights[i], f) for i in range(LAYERS)]
     a = gram(channels, config.loading)
     factors = factorize(a)
-    rows = [substitute(factors, [channels[i][port] for i in range(LAYERS)]) for port in range(PORTS)]
+    clips = []
+    rows = []
+    for port in range(PORTS):
+        row_clips = []
+        rows.append(substitute(factors, [channels[i][port] for i in range(LAYERS)], row_clips))
+        clips += [(port, name, layer, part) for name, layer, part in row_clips]
     exponents = [row_exponent(row) for row in rows]
     staged = [stage_row(row, e) for row, e in zip(rows, exponents)]
     e_blk = block_exponent(exponents)
     out_rows = [align_row(row, e, e_blk) for row, e in zip(staged, exponents)]
-    return e_blk, exponents, factors.pivots, rows, out_rows, channels
+    return e_blk, exponents, factors.pivots, rows, out_rows, channels, clips
 
 
 # DEVICE
@@ -448,6 +481,7 @@
         self.contents = [None] * SLOTS
         self.valid = [False] * SLOTS
         self.flags = 0
+        self.clipped = False
         self.message = None
         self.after_reset = True
         self.queue = []
@@ -497,6 +531,7 @@
         status = self.status()
         self.segment = list(status)
         self.flags = 0
+        self.clipped = False
         self.check = False
         self.output_wait = 0
         return status
@@ -510,7 +545,7 @@
     def status(self):
         status = [0] * SEGMENT_BYTES
         status[0] = 0x5A
-        status[1] = self.flags
+        status[1] = self.flags | (FLAG_CLIPPED if self.clipped else 0)
         status[2] = int(self.check) | int(self.shadow is not None) << 1
         status[3] = self.solves_done & 0xFF
         status[4] = (self.solves_done >> 8) & 0xFF
@@ -520,6 +555,7 @@
         status[8] = self.lanes
         status[9] = self.output_wait & 0xFF
         status[10] = self.output_wait >> 8
+        status[11] = LAYOUT_REVISION
         return status
 
     # CORE RESET
@@ -531,6 +567,7 @@
         self.contents = [None] * SLOTS
         self.valid = [False] * SLOTS
         self.flags = 0
+        self.clipped = False
         self.message = None
         self.after_reset = True
         self.queue = []
@@ -646,12 +683,13 @@
         solve.config = self.shadow
         self.running = solve
         for s in range(solve.count):
-            e_blk, exponents, pivots, rows, out_rows, channels = solve_subband(solve.contents, solve.config, s)
+            e_blk, exponents, pivots, rows, out_rows, channels, clips = solve_subband(solve.contents,
+                                                                                      solve.config, s)
             block = Block(tag=solve.tag, subband=s, exponent=e_blk, beats=output_beats(out_rows),
                           row_exponents=exponents, pivots=pivots, rows=rows, out_rows=out_rows,
                           channels=channels, config=solve.config, slots=solve.slots,
                           contents=solve.contents,
-                          last_of_solve=s == solve.count - 1)
+                          last_of_solve=s == solve.count - 1, clips=clips)
             self.pending.append(block)
             self.expected.append(block)
 
@@ -668,5 +706,7 @@
             block = self.pending.pop(0)
             if block.pivots:
                 self.raise_flag(FLAG_PIVOT)
+            if block.clips:
+                self.clipped = True
             if block.last_of_solve:
                 self.solves_done = (self.solves_done + 1) & 0xFFFF
