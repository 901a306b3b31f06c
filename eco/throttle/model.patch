diff --git a/model/dorris_iq_model.py b/model/dorris_iq_model.py
index 35421c3..11e072d 100644
--- a/model/dorris_iq_model.py
+++ b/model/dorris_iq_model.py
@@ -95,14 +95,15 @@ class MicroOp:
 
 
 class ConfigPacket:
-    __slots__ = ("policy", "limits")
+    __slots__ = ("policy", "limits", "throttle")
 
-    def __init__(self, slot, entries):
+    def __init__(self, slot, entries, throttle_field):
         self.policy = bits(slot, 0, 2)
         self.limits = []
         for q in range(QUEUES):
             limit = bits(slot, 2 + 6 * q, 6)
             self.limits.append(min(max(limit, 1), entries))
+        self.throttle = bits(slot, 26, 2) if throttle_field else 0
 
 
 class Entry:
@@ -125,8 +126,10 @@ class Calendar:
 
 
 class DorrisIqModel:
-    def __init__(self, entries=ENTRIES):
+    # Release 1.2 ignores bits 27:26 of a configuration packet. throttle_field=False models it.
+    def __init__(self, entries=ENTRIES, throttle_field=True):
         self.entries_per_queue = entries
+        self.throttle_field = throttle_field
         self.cycle = 0
 
         # RESET STAGES
@@ -163,6 +166,8 @@ class DorrisIqModel:
         self.transport_register = [None] * QUEUES
         self.policy = POLICY_LEAST_LOADED
         self.limits = [n] * QUEUES
+        self.throttle = 0
+        self.throttle_wait = 0    # cycles after this one that disp_ready stays low
         self.pointer = [0, 2]
         self.count = [0] * QUEUES
         self.freed_last = [0] * QUEUES
@@ -194,6 +199,7 @@ class DorrisIqModel:
         n = self.entries_per_queue
         wakeups = self.wakeup_register
         kill = self.kill_register
+        throttle = self.throttle  # the D1 group's packets set T from the next cycle
 
         # SNOOP WAKEUPS AND KILL
         for item in self.group:
@@ -366,6 +372,7 @@ class DorrisIqModel:
         if packets:
             self.policy = packets[-1].policy
             self.limits = list(packets[-1].limits)
+            self.throttle = packets[-1].throttle
         self.buffers = new_buffers
         self.steer_register = steer
 
@@ -399,14 +406,20 @@ class DorrisIqModel:
                     continue
                 slot = inputs["disp_uop"][i]
                 if bits(slot, 76, 1):
-                    group.append(ConfigPacket(slot, n))
+                    group.append(ConfigPacket(slot, n, self.throttle_field))
                 else:
                     uop = MicroOp.from_slot(slot)
                     group.append(uop)
                     taken_per_class[uop.klass] += 1
         self.group = group
         room = all(len(self.buffers[c]) + taken_per_class[c] <= BUFFER_ACCEPT_LIMIT for c in range(2))
-        disp_ready = room and not self.reset_first and not self.reset_second
+
+        # THROTTLE WAIT
+        if taken:
+            self.throttle_wait = throttle
+        elif self.throttle_wait:
+            self.throttle_wait -= 1
+        disp_ready = room and not self.throttle_wait and not self.reset_first and not self.reset_second
 
         # INPUT REGISTERS
         self.wakeup_register = frozenset(inputs["wk_tag"][w] for w in range(WAKEUPS) if inputs["wk_valid"][w])
diff --git a/model/generate_traces.py b/model/generate_traces.py
index a9890ae..b2f47fd 100644
--- a/model/generate_traces.py
+++ b/model/generate_traces.py
@@ -340,9 +340,11 @@ class ExecutionUnits:
         return sum(1 for count in self.writebacks.values() if count > 1)
 
 
+# The trace is release 1.2's. Its packets carry random filler in bits 27:26, which release 1.2
+# ignores, so both runs leave the throttle out.
 def generate():
     rng = random.Random(SEED)
-    model = iq.DorrisIqModel()
+    model = iq.DorrisIqModel(throttle_field=False)
     rename = Rename(rng)
     execution = ExecutionUnits(rng, rename)
     stimulus = []
@@ -384,7 +386,7 @@ def generate():
 
 
 def replay(stimulus):
-    model = iq.DorrisIqModel()
+    model = iq.DorrisIqModel(throttle_field=False)
     return [iq.pack_expect(model.step(iq.unpack_stimulus(line))) for line in stimulus]
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 895045c..99d456a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -25,8 +25,8 @@ def slot(operation, sources=(), dest_tag=0, rob=0, function=0):
     return value
 
 
-def config(policy, limits):
-    value = (1 << 76) | policy
+def config(policy, limits, throttle=0):
+    value = (1 << 76) | (throttle << 26) | policy
     for q, limit in enumerate(limits):
         value |= limit << (2 + 6 * q)
     return value
@@ -272,6 +272,56 @@ def test_reset_in_mid_traffic():
     assert bench.issues(1) == [70, start + length + 66]
 
 
+# DISPATCH THROTTLE
+
+def test_throttle_spacing():
+    for throttle in range(4):
+        bench = Bench()
+        bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, throttle))
+        for i in range(12):
+            bench.offer(slot(MUL, [(0x11, True)], rob=i), slot(FADD, [(0x12, True)], rob=100 + i))
+        bench.run(60)
+
+        # the packet's group and the next one wait by T = 0, then one group every T+1 cycles
+        spaced = [9 + (throttle + 1) * i for i in range(11)]
+        assert bench.taken_at == [7, 8] + spaced, (throttle, bench.taken_at)
+        ready = [o["disp_ready"] for o in bench.trace]
+        for cycle in range(9, spaced[-1] + 1):
+            assert ready[cycle] == (cycle in spaced), (throttle, cycle)
+
+
+def test_throttle_change_in_wait():
+    bench = Bench()
+    multiply = slot(MUL, [(0x11, True)], rob=1)
+    bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, 3))
+    bench.offer(multiply)
+    bench.offer(multiply)
+
+    # the higher slot's T = 1 wins, and the packets' own group still waits by T = 3
+    bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, 2), multiply, config(iq.POLICY_LEAST_LOADED, [24] * 4, 1))
+    bench.offer(multiply)
+    bench.offer(multiply)
+    bench.run(30)
+    assert bench.taken_at == [7, 8, 9, 13, 17, 19]
+    ready = [o["disp_ready"] for o in bench.trace]
+    assert ready[13:20] == [True, False, False, False, True, False, True]
+
+
+def test_throttle_reset():
+    bench = Bench()
+    bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, 3))
+    for i in range(8):
+        bench.offer(slot(MUL, [(0x11, True)], rob=i))
+
+    # reset in cycles 22 to 25, k = 4, while the wait of the group taken in 21 runs
+    for cycle in range(22, 26):
+        bench.at(cycle, rst_n=0)
+    bench.run(40)
+    ready = [o["disp_ready"] for o in bench.trace]
+    assert not any(ready[22:29]) and ready[29]
+    assert bench.taken_at == [7, 8, 9, 13, 17, 21, 29, 30, 31]
+
+
 # COMMITTED TRACE
 
 def test_committed_trace_replays():
@@ -281,7 +331,7 @@ def test_committed_trace_replays():
     with open(os.path.join(cases, "model_expect.hex")) as handle:
         expect = [int(line, 16) for line in handle]
     assert len(stimulus) == len(expect) == 4000
-    model = iq.DorrisIqModel()
+    model = iq.DorrisIqModel(throttle_field=False)
     for cycle, line in enumerate(stimulus):
         outputs = iq.pack_expect(model.step(iq.unpack_stimulus(line)))
         assert outputs == expect[cycle], "cycle %d differs from model_expect.hex" % cycle
