diff --git a/model/rsmp_model.py b/model/rsmp_model.py
index ffe0ca4..73cde1a 100644
--- a/model/rsmp_model.py
+++ b/model/rsmp_model.py
@@ -76,6 +76,7 @@ AHB_CTRL = 0x004
 AHB_EPOCH_LEN = 0x008
 AHB_EPOCH_LOAD = 0x00C
 AHB_STATUS = 0x010
+AHB_SKEW_LIMIT = 0x014
 AHB_IRQ_MASK = 0x024
 AHB_LANE_BASE = 0x100
 AHB_LANE_STRIDE = 0x40
@@ -85,10 +86,15 @@ LOOP_KI_RESET = 14
 EPOCH_LEN_RESET = 999
 EPOCH_LOAD_RESET = 0
 IRQ_MASK_RESET = 0xFFFF
+SKEW_LIMIT_RESET = 0x3FFFF
 
 # CTRL bits
 CTRL_RESYNC_ARM = 1 << 0
 CTRL_IRQ_EN = 1 << 1
+CTRL_LOCK = 1 << 2
+
+# registers that take no write while CTRL.LOCK is set, from release 2.1
+LOCKED_REGISTERS = (AHB_EPOCH_LEN, AHB_EPOCH_LOAD, AHB_SKEW_LIMIT)
 
 
 # pilot
@@ -483,6 +489,8 @@ class Simulation:
         self.resync_arm = 0
         self.irq_en = 0
         self.irq_mask = IRQ_MASK_RESET
+        self.lock = 0
+        self.skew_limit = SKEW_LIMIT_RESET
         self.counter = 0
         self.epoch_number = 0
         self.resync_next = False
@@ -497,15 +505,20 @@ class Simulation:
             lane.underflows = 0
 
     def _register_write(self, address, data):
+        if self.lock and address in LOCKED_REGISTERS:
+            return
         if address == AHB_CTRL:
             self.resync_arm = data & CTRL_RESYNC_ARM
             self.irq_en = int(bool(data & CTRL_IRQ_EN))
+            self.lock = int(self.lock or bool(data & CTRL_LOCK))
         elif address == AHB_IRQ_MASK:
             self.irq_mask = data & 0xFFFF
         elif address == AHB_EPOCH_LEN:
             self.epoch_len = data & 0xFFF
         elif address == AHB_EPOCH_LOAD:
             self.epoch_load = data & 0xFFF
+        elif address == AHB_SKEW_LIMIT:
+            self.skew_limit = data & 0x3FFFF
         elif address == AHB_STATUS:
             self.status["count"] &= ~data & 0xF
             self.status["overflow"] &= ~(data >> 4) & 0xF
@@ -532,7 +545,13 @@ class Simulation:
     # SKEW (bit 15) is not modelled, so the model's STATUS and irq leave it out
     def register_read(self, address):
         if address == AHB_CTRL:
-            return self.resync_arm | (CTRL_IRQ_EN if self.irq_en else 0)
+            return self.resync_arm | (CTRL_IRQ_EN if self.irq_en else 0) | (CTRL_LOCK if self.lock else 0)
+        if address == AHB_EPOCH_LEN:
+            return self.epoch_len
+        if address == AHB_EPOCH_LOAD:
+            return self.epoch_load
+        if address == AHB_SKEW_LIMIT:
+            return self.skew_limit
         if address == AHB_STATUS:
             return self.status_word()
         if address == AHB_IRQ_MASK:
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 1e587e1..0c3d8a4 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -257,6 +257,83 @@ def test_resync_irq():
     assert not simulation.irq()
 
 
+# configuration lock
+
+LOCKED = {model.AHB_EPOCH_LEN: (model.EPOCH_LEN_RESET, 0x5A5, 0xFFF),
+          model.AHB_EPOCH_LOAD: (model.EPOCH_LOAD_RESET, 0x123, 0xFFF),
+          model.AHB_SKEW_LIMIT: (model.SKEW_LIMIT_RESET, 0x2F00F, 0x3FFFF)}
+
+
+def test_lock_register():
+    simulation = model.Simulation(model.load_case(case_dir("resync")), [[] for _ in range(4)])
+    simulation._reset_registers()
+    assert simulation.register_read(model.AHB_CTRL) == 0
+    for address, (reset, _, _) in LOCKED.items():
+        assert simulation.register_read(address) == reset
+
+    # the write that sets LOCK writes RESYNC_ARM and IRQ_EN too, and a write of 0 leaves it set
+    simulation._register_write(model.AHB_CTRL, 0xFFFFFFFF)
+    assert simulation.register_read(model.AHB_CTRL) == 0x7
+    simulation._register_write(model.AHB_CTRL, 0x0)
+    assert simulation.register_read(model.AHB_CTRL) == model.CTRL_LOCK
+    simulation._register_write(model.AHB_CTRL, model.CTRL_RESYNC_ARM)
+    assert simulation.register_read(model.AHB_CTRL) == model.CTRL_LOCK | model.CTRL_RESYNC_ARM
+    simulation._register_write(model.AHB_CTRL, model.CTRL_IRQ_EN)
+    assert simulation.register_read(model.AHB_CTRL) == model.CTRL_LOCK | model.CTRL_IRQ_EN
+
+    # the locked registers keep their values, every other register takes its write
+    for address, (reset, written, _) in LOCKED.items():
+        simulation._register_write(address, written)
+        assert simulation.register_read(address) == reset, hex(address)
+    simulation._register_write(model.AHB_IRQ_MASK, 0x00A5)
+    assert simulation.register_read(model.AHB_IRQ_MASK) == 0x00A5
+    simulation.status["strobe_mismatch"] = 1
+    simulation._register_write(model.AHB_STATUS, 0x4000)
+    assert simulation.register_read(model.AHB_STATUS) == 0
+    simulation._register_write(model.AHB_LANE_BASE + model.AHB_LANE_STRIDE, 0x0C05)
+    assert (simulation.lanes[1].kp, simulation.lanes[1].ki) == (5, 12)
+
+    # only the core reset clears it
+    simulation._reset_registers()
+    assert simulation.register_read(model.AHB_CTRL) == 0
+    for address, (reset, written, mask) in LOCKED.items():
+        simulation._register_write(address, written | ~mask & 0xFFFFFFFF)
+        assert simulation.register_read(address) == written, hex(address)
+
+
+def test_lock_in_case():
+    case = model.load_case(case_dir("resync"))
+    lines = [model.read_hex_lines(os.path.join(case_dir("resync"), f"lane{lane}.hex")) for lane in range(4)]
+    simulation = model.Simulation(case, lines)
+    simulation.run()
+    assert any("loaded with 300" in text for _, text in simulation.events)
+
+    # LOCK set before the EPOCH_LOAD write: the armed strobe loads 0, and the later CTRL writes keep LOCK
+    locked = model.load_case(case_dir("resync"))
+    locked["registers"].insert(0, {"time_ps": cases.mid_cycle(20), "address": model.AHB_CTRL,
+                                   "data": model.CTRL_LOCK})
+    simulation = model.Simulation(locked, lines)
+    simulation.run()
+    loads = [text for _, text in simulation.events if "loaded with" in text]
+    assert loads and all(text.endswith("loaded with 0") for text in loads), loads
+    assert simulation.register_read(model.AHB_CTRL) & model.CTRL_LOCK
+    assert simulation.register_read(model.AHB_EPOCH_LOAD) == 0
+
+    # the core reset of the resets case clears LOCK, and a write after it is taken
+    case = model.load_case(case_dir("resets"))
+    lines = [model.read_hex_lines(os.path.join(case_dir("resets"), f"lane{lane}.hex")) for lane in range(4)]
+    release = case["resets"]["core_rst_n"][1][1]
+    case["registers"] = [
+        {"time_ps": cases.mid_cycle(3000), "address": model.AHB_CTRL, "data": model.CTRL_LOCK},
+        {"time_ps": release + 200 * case["clocks"]["core_clk"]["period_ps"], "address": model.AHB_EPOCH_LOAD,
+         "data": 0x0AB},
+    ]
+    simulation = model.Simulation(case, lines)
+    simulation.run()
+    assert simulation.register_read(model.AHB_CTRL) == 0
+    assert simulation.register_read(model.AHB_EPOCH_LOAD) == 0x0AB
+
+
 def test_jump_samples():
     simulation, result = model.simulate(WORKLOAD)
     samples = simulation.jump_samples()
