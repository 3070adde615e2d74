Model the realign command of release 1.1: refused with status bit 5 when conv_valid is low in slot cycle 14, slot timer unchanged

--- a/model/top.py
+++ b/model/top.py
@@ -10,6 +10,12 @@
 FILL_SLOTS = 16
 LAGS_PER_GROUP = 16
 IDENTITY = 0xEC
+STATUS_BITS = 0x3F
+REALIGN_REFUSED = 0x20
+
+# Slot cycle in which conv_valid at the pins decides a realign, which is the even cycle of the next slot's first
+# sample
+REALIGN_CHECK_CYCLE = 14
 
 # Take the Q bit from two state bits so that it runs 1024 symbols ahead of the I bit. The complex pilot's
 # quadrature sidelobes then lie 1023 lags from its peak, outside any 512-lag search.
@@ -231,6 +237,8 @@
         self.slot = 0
         self.lines = np.zeros(0, dtype=np.int64)
         self.aligned = False
+        self.valid_history = np.zeros(0, dtype=np.int64)
+        self.realign_slots = []
         self.wideband = np.zeros((2, 0), dtype=np.int64)
         self.wideband_slot = 0
 
@@ -255,8 +263,8 @@
     def write_top(self, address, data):
         registers = self.registers
         if address == 0x01:
-            if data & 0x04:
-                raise ValueError("the model does not realign the slot timer")
+            if data & 0x04 and self.aligned and self.slot not in self.realign_slots:
+                self.realign_slots.append(self.slot)
             registers["direct_mode"] = bool(data & 0x02)
             registers["enable"] = bool(data & 0x01)
             self.estimator.set_enable(registers["enable"], self.slot)
@@ -287,9 +295,11 @@
             if registers["direct_mode"]:
                 self.send_command((self.direct_high << 8) | self.direct_low)
         elif address == 0x10:
-            self.status &= ~data & 0x1F
+            self.status &= ~data & STATUS_BITS
 
     def read_top(self, address):
+        if address == 0x10:
+            self.decide_realign(self.slot)
         registers = self.registers
         estimator = self.estimator
         state = (int(estimator.tracked_valid) | (int(estimator.candidate_held) << 1)
@@ -330,16 +340,34 @@
         self.current_delay = value
         self.status |= 0x10
 
+    # Realign command
+
+    def decide_realign(self, slot):
+        """Decide every realign held in a slot before this one at that slot's end."""
+        for held in [held for held in self.realign_slots if held < slot]:
+            line = SLOT_CYCLES * held + REALIGN_CHECK_CYCLE + 2
+            if line >= len(self.valid_history):
+                continue
+
+            # Keep the slot timer as it is, and refuse when the stream is not at its slot phase
+            self.realign_slots.remove(held)
+            if not self.valid_history[line]:
+                self.status |= REALIGN_REFUSED
+
     # Converter stream
 
     def feed(self, lines):
-        self.lines = np.concatenate([self.lines, np.asarray(lines, dtype=np.int64)])
+        lines = np.asarray(lines, dtype=np.int64)
+        if self.aligned:
+            self.valid_history = np.concatenate([self.valid_history, (lines >> 32) & 1])
+        self.lines = np.concatenate([self.lines, lines])
         if not self.aligned:
             valid = np.nonzero((self.lines >> 32) & 1)[0]
             if len(valid) == 0:
                 self.lines = self.lines[:0]
                 return
             self.lines = self.lines[valid[0]:]
+            self.valid_history = (self.lines >> 32) & 1
             self.aligned = True
 
         # Convert whole slots of sample pairs
@@ -372,6 +400,7 @@
 
     def run_slot(self):
         slot = self.slot
+        self.decide_realign(slot)
         for block, address, data in self.events.pop(slot, []):
             self.write(block, address, data)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -629,6 +629,39 @@
     assert (top.read(0, 0x0D), top.read(0, 0x14), top.read(0, 0x10)) == (0x01, 0x02, 0x00)
 
 
+def realign_run(slot, lines, before_stream=False):
+    top = EchoCanceller()
+    if before_stream:
+        top.write(0, 0x01, 0x05)
+    if slot is not None:
+        top.schedule(slot, 0, 0x01, 0x05)
+    top.feed(lines)
+    return top
+
+
+def test_realign_is_refused_only_at_a_pause_in_slot_cycle_14():
+    paused = stream_lines(12)
+    paused[16 * 6] = paused[16 * 6 + 1] = 0x01000200
+    early = stream_lines(12)
+    early[16 * 6 - 2] = 0x01000200
+
+    # Slot 5 ends with no sample in its cycle 14, which is the even cycle of slot 6's first sample
+    plain = realign_run(None, paused)
+    refused = realign_run(5, paused)
+    assert refused.read(0, 0x10) == 0x21
+    assert refused.framer_words(10) == plain.framer_words(10)
+    assert realign_run(4, paused).read(0, 0x10) == 0x01
+    assert realign_run(6, paused).read(0, 0x10) == 0x01
+    assert realign_run(5, early).read(0, 0x10) == 0x01
+    assert realign_run(5, stream_lines(12)).read(0, 0x10) == 0x00
+
+    # A clear by writing 1, and a realign before the stream, which has nothing to do
+    refused.write(0, 0x10, 0x20)
+    assert refused.read(0, 0x10) == 0x01
+    assert realign_run(None, [0] * 5 + paused, before_stream=True).read(0, 0x10) == 0x01
+    assert refused.read(0, 0x01) == 0x01
+
+
 def test_counters_and_framer_order():
     top = EchoCanceller()
     lines = stream_lines(4)
