diff -ruN a/model/flinders_model.py b/model/flinders_model.py
--- a/model/flinders_model.py	2026-12-25 21:16:24.376418843 +0000
+++ b/model/flinders_model.py	2026-12-25 21:16:33.504635075 +0000
@@ -15,6 +15,13 @@
 update that clears them keeps an event of its own cycle or later, so a caller
 that times such an update against products still in the pipeline applies
 those snapshots after the update.
+
+The input-held flag (status bit 45) records that a snapshot beat was offered
+while both halves of the snapshot buffer held stored snapshots, which the
+block decides cycle by cycle from its issue timing. The model has no issue
+timing, so it takes each such hold-off from its caller (``hold_off``), in
+order with the beats, updates and resets around it. An update that clears
+the flag clears the hold-offs given before it and keeps those given after it.
 """
 
 from __future__ import annotations
@@ -37,6 +44,7 @@
 STATUS_VALID = 42
 SAT_OUTPUT = 43
 SAT_SUM = 44
+INPUT_HELD = 45
 ACCESS_LSB = 48
 CONTROL_LSB = 123
 CONFIG_LSB = 131
@@ -327,7 +335,7 @@
         "status_valid": status >> STATUS_VALID & 1,
         "sat_output": status >> SAT_OUTPUT & 1,
         "sat_sum": status >> SAT_SUM & 1,
-        "status_spare": status >> 45 & 1,
+        "input_held": status >> INPUT_HELD & 1,
         "lost": status >> 46 & 1,
         "busy": status >> 47 & 1,
         "command": access & 3,
@@ -419,6 +427,7 @@
         self.err_refused = 0
         self.sat_output = 0
         self.sat_sum = 0
+        self.input_held = 0
         self.reset_seen = 1
 
         # last access
@@ -457,7 +466,7 @@
         return mask
 
     def status_word(self) -> int:
-        """Live status bits 44:0, without status_valid."""
+        """Live status bits 45:0, without status_valid."""
         return (self.snapshots & 0xFFFF
                 | (self.matrices & 0xFFFF) << 16
                 | self.err_beat << 32
@@ -468,7 +477,8 @@
                 | self.in_use << 37
                 | self.enable << 41
                 | self.sat_output << SAT_OUTPUT
-                | self.sat_sum << SAT_SUM)
+                | self.sat_sum << SAT_SUM
+                | self.input_held << INPUT_HELD)
 
     def access_word(self) -> int:
         """Live last access, as the access segment."""
@@ -542,6 +552,7 @@
             self.err_refused = 0
             self.sat_output = 0
             self.sat_sum = 0
+            self.input_held = 0
         if refused:
             self.err_refused = 1
         if fields["enable"] and not self.enable:
@@ -588,6 +599,12 @@
     # Snapshot input
     # --------------------------------------------------------------------------
 
+    def hold_off(self) -> None:
+        """A beat offered while both halves of the snapshot buffer hold stored
+        snapshots that the issue has not yet released. The caller decides
+        that it happened; the flag stays set until a clear or a core reset."""
+        self.input_held = 1
+
     def beat(self, first: int, ctx: int, data: int) -> None:
         """One accepted snapshot beat."""
         if first:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 21:16:24.376357468 +0000
+++ b/model/test_model.py	2026-12-25 21:17:08.210075996 +0000
@@ -445,7 +445,7 @@
     engine = sum_flag_engine()
     engine.sat_output = engine.sat_sum = 1
     fields = captured(engine)
-    assert (fields["sat_output"], fields["sat_sum"], fields["status_spare"]) == (1, 1, 0)
+    assert (fields["sat_output"], fields["sat_sum"], fields["input_held"]) == (1, 1, 0)
     assert engine.capture() >> 43 & 7 == 3
 
     # other updates keep the flags, and a ring reset only hides them
@@ -462,6 +462,97 @@
     assert engine.capture() >> 43 & 3 == 0
 
 
+# ------------------------------------------------------------------------------
+# Input-held flag
+# ------------------------------------------------------------------------------
+
+def held_engine():
+    """A running engine with one balanced configuration, some snapshots
+    stored and a matrix sent, so that status is not zero around bit 45."""
+    engine = Engine()
+    config = make_configuration("full")
+    program(engine, config.schedule, config.weight, length=0)
+    rng = random.Random(45)
+    for _ in range(3):
+        send(engine, 0, [(rng.randint(-99, 99), rng.randint(-99, 99)) for _ in range(12)])
+    return engine
+
+
+def test_input_held_is_status_bit_45():
+    engine = held_engine()
+    before = engine.capture()
+    assert before >> 45 & 1 == 0
+    engine.hold_off()
+    after = engine.capture()
+    assert after ^ before == 1 << 45
+    fields = decode_capture(after, 3)
+    assert (fields["input_held"], fields["sat_output"], fields["sat_sum"]) == (1, 0, 0)
+    assert (fields["lost"], fields["busy"], fields["status_valid"]) == (0, 0, 1)
+    assert decode_capture(1 << 45, 3)["input_held"] == 1
+    assert decode_capture((1 << 45) - 1, 3)["input_held"] == 0
+    assert decode_capture(((1 << 48) - 1) ^ (1 << 45), 3)["input_held"] == 0
+
+
+def test_input_held_only_from_hold_off():
+    # Beats, stored snapshots, errors and matrices never set the flag: the
+    # model has no issue timing and takes every hold-off from its caller
+    engine = held_engine()
+    engine.beat(0, 0, 0)
+    engine.beat(1, 15, 0)
+    for _ in range(40):
+        send(engine, 1, elements_with(e0=(2047, -2048)))
+    fields = captured(engine)
+    assert (fields["err_beat"], fields["snapshots"], fields["matrices"]) == (1, 43, 43)
+    assert fields["input_held"] == 0
+
+
+def test_input_held_sticky_until_clear_or_core_reset():
+    engine = held_engine()
+    engine.hold_off()
+    engine.hold_off()
+    assert captured(engine)["input_held"] == 1
+
+    # other updates keep it: the enable off and on, a write, a read, and
+    # beats and snapshots that the model is given without a hold-off
+    control(engine, enable=0)
+    control(engine, enable=1)
+    access(engine, 1, 1, 200, 0x1234)
+    access(engine, 2, 0, 3)
+    send(engine, 0, elements_with())
+    engine.beat(0, 0, 0)
+    assert captured(engine)["input_held"] == 1
+
+    # a ring reset hides status until the ring's first copy, and no more
+    assert engine.capture(copied=False) & ((1 << 46) - 1) == 0
+    assert engine.capture() >> 45 & 1 == 1
+
+    # a clear clears it with the sticky errors and the saturation flags
+    engine.sat_sum = 1
+    control(engine, clear_errors=1)
+    fields = captured(engine)
+    assert (fields["input_held"], fields["err_beat"], fields["sat_sum"]) == (0, 0, 0)
+
+    # a hold-off given after the clearing update stays set
+    engine.hold_off()
+    assert captured(engine)["input_held"] == 1
+    engine.core_reset()
+    fields = captured(engine)
+    assert (fields["input_held"], fields["reset_seen"], fields["enabled"]) == (0, 1, 0)
+
+
+def test_input_held_clear_and_hold_off_in_one_update():
+    # An update that clears and also disables keeps a hold-off given after
+    # it, as the block keeps an event of the update's own cycle
+    engine = held_engine()
+    engine.hold_off()
+    control(engine, clear_errors=1, enable=0)
+    engine.hold_off()
+    fields = captured(engine)
+    assert (fields["input_held"], fields["enabled"]) == (1, 0)
+    control(engine, clear_errors=1)
+    assert captured(engine)["input_held"] == 0
+
+
 def test_slot_errors():
     engine = Engine()
     schedule = [schedule_lane(1, 0, 0, 16, 1, 1) | schedule_lane(1, 0, 0, 0, 1, 1) << 16]
@@ -686,7 +777,7 @@
 def test_capture_status():
     engine = Engine()
     fields = captured(engine)
-    assert fields["status_valid"] == 1 and fields["status_spare"] == 0
+    assert fields["status_valid"] == 1 and fields["input_held"] == 0
     assert fields["reset_seen"] == 1 and fields["enabled"] == 0
     assert decode_capture(1 << 42, 3)["status_valid"] == 1
 
@@ -727,7 +818,7 @@
     control(engine, enable=1, ctx_len=[2] * 16)
     send(engine, 0, elements_with())
     image = engine.capture(copied=False)
-    assert image & ((1 << 45) - 1) == 0
+    assert image & ((1 << 46) - 1) == 0
     assert image >> 48 == engine.capture() >> 48
     assert engine.capture(busy=True, copied=False) == 1 << 47
 
