diff --git a/model/test_model.py b/model/test_model.py
index 054efde..426b49a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -264,6 +264,27 @@ def test_status():
     assert device.ring_capture()[2] == 2
 
 
+def test_output_wait():
+    device = configured_device()
+    device.hold_output(300)
+    assert device.ring_capture()[9:11] == [0x2C, 0x01]
+    assert device.ring_capture()[9:11] == [0, 0]
+    device.hold_output(40000)
+    device.hold_output(40000)
+    assert device.ring_capture()[9:12] == [0xFF, 0xFF, 0]
+
+    # a ring reset keeps the count, and a capture that it ignores takes nothing
+    device.hold_output(5)
+    device.ring_reset()
+    assert device.ring_capture() == [0] * model.SEGMENT_BYTES
+    device.ring_idle(model.RING_RUN_EDGE)
+    assert device.ring_capture()[9:11] == [5, 0]
+
+    device.hold_output(7)
+    device.core_reset()
+    assert device.ring_capture()[9:11] == [0, 0]
+
+
 def test_ring_release():
     device = configured_device()
     device.ring_reset()
diff --git a/model/ullapool_model.py b/model/ullapool_model.py
index e329943..028a929 100644
--- a/model/ullapool_model.py
+++ b/model/ullapool_model.py
@@ -429,7 +429,8 @@ class Ullapool:
     """Event model: stream beats and ring cycles in, precoder blocks out.
 
     Timing is outside the model. The caller says when the IDFT is done with
-    its solve (idft_done) and how many blocks the sink has taken (deliver).
+    its solve (idft_done), how many blocks the sink has taken (deliver) and
+    how many cycles it has held off the precoder stream (hold_output).
     """
 
     def __init__(self, lanes=3):
@@ -453,6 +454,7 @@ class Ullapool:
         self.running = None
         self.pending = []            # blocks of started solves, not yet delivered
         self.solves_done = 0
+        self.output_wait = 0         # output wait cycles since the last snapshot
         self.next_tag = 1
 
         # all blocks in stream order, including those a core reset drops
@@ -496,6 +498,7 @@ class Ullapool:
         self.segment = list(status)
         self.flags = 0
         self.check = False
+        self.output_wait = 0
         return status
 
     def ring_reset(self):
@@ -515,6 +518,8 @@ class Ullapool:
         status[6] = 0
         status[7] = 0
         status[8] = self.lanes
+        status[9] = self.output_wait & 0xFF
+        status[10] = self.output_wait >> 8
         return status
 
     # CORE RESET
@@ -532,6 +537,7 @@ class Ullapool:
         self.running = None
         self.pending = []
         self.solves_done = 0
+        self.output_wait = 0
         if self.hold is not None:
             self.transfer()
 
@@ -649,6 +655,9 @@ class Ullapool:
             self.pending.append(block)
             self.expected.append(block)
 
+    def hold_output(self, cycles):
+        self.output_wait = min(self.output_wait + cycles, 0xFFFF)
+
     def idft_done(self):
         self.running = None
         if self.queue:
