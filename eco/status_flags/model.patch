diff -ruN a/model/flinders_model.py b/model/flinders_model.py
--- a/model/flinders_model.py	2026-12-25 07:24:45.222951148 +0000
+++ b/model/flinders_model.py	2026-12-25 07:25:13.541263558 +0000
@@ -10,6 +10,11 @@
 the block copies to the ring a little later, so the caller must also keep
 status still for the copy's refresh bound before a capture, or range the
 fields that move.
+
+The saturation flags are set as each snapshot is applied. In the block an
+update that clears them keeps an event of its own cycle or later, so a caller
+that times such an update against products still in the pipeline applies
+those snapshots after the update.
 """
 
 from __future__ import annotations
@@ -30,6 +35,8 @@
 
 STATUS_LSB = 0
 STATUS_VALID = 42
+SAT_OUTPUT = 43
+SAT_SUM = 44
 ACCESS_LSB = 48
 CONTROL_LSB = 123
 CONFIG_LSB = 131
@@ -99,6 +106,12 @@
     return sat16((raw * reciprocal + (1 << (14 + length))) >> (15 + length))
 
 
+def scale_limited(raw: int, reciprocal: int, length: int) -> bool:
+    """Whether sat16 changes the pass-1 term."""
+    value = (raw * reciprocal + (1 << (14 + length))) >> (15 + length)
+    return sat16(value) != value
+
+
 def interpolate(low: int, high: int, fraction: int) -> int:
     """One pass-2 term, sat16(lo + ((f * (hi - lo) + 128) >>> 8))."""
     return sat16(low + ((fraction * (high - low) + 128) >> 8))
@@ -186,12 +199,14 @@
 # ------------------------------------------------------------------------------
 
 def readout(raw_i: list[list[int]], raw_q: list[list[int]], weight: list[int],
-            cfg: int, length: int, lanes: int) -> tuple[list[int], list[int], bool]:
-    """Scaler passes 1 and 2. Returns u_I, u_Q and whether err_slot is set."""
+            cfg: int, length: int, lanes: int) -> tuple[list[int], list[int], bool, bool]:
+    """Scaler passes 1 and 2. Returns u_I, u_Q, whether err_slot is set and
+    whether pass 1 limited a value (sat_output)."""
     slot_count = slots(lanes)
     u_i = [0] * LAGS
     u_q = [0] * LAGS
     slot_error = False
+    limited = False
 
     # pass 1
     for lag in range(LAGS):
@@ -206,8 +221,10 @@
             continue
         u_i[lag] = scale(raw_i[bank][slot], reciprocal, length)
         u_q[lag] = scale(-raw_q[bank][slot], reciprocal, length)
+        limited |= scale_limited(raw_i[bank][slot], reciprocal, length)
+        limited |= scale_limited(-raw_q[bank][slot], reciprocal, length)
 
-    # pass 2
+    # pass 2, whose values lie between their ends and are never limited
     def value(values: list[int], lag: int) -> int:
         return values[lag] if lag < LAGS else 0
 
@@ -221,7 +238,7 @@
         u_i[lag] = interpolate(value(u_i, low), value(u_i, high), fraction)
         u_q[lag] = interpolate(value(u_q, low), value(u_q, high), fraction)
 
-    return u_i, u_q, slot_error
+    return u_i, u_q, slot_error, limited
 
 
 # ------------------------------------------------------------------------------
@@ -308,7 +325,9 @@
         "in_use": status >> 37 & 15,
         "enabled": status >> 41 & 1,
         "status_valid": status >> STATUS_VALID & 1,
-        "status_spare": status >> 43 & 7,
+        "sat_output": status >> SAT_OUTPUT & 1,
+        "sat_sum": status >> SAT_SUM & 1,
+        "status_spare": status >> 45 & 1,
         "lost": status >> 46 & 1,
         "busy": status >> 47 & 1,
         "command": access & 3,
@@ -398,6 +417,8 @@
         self.err_context = 0
         self.err_slot = 0
         self.err_refused = 0
+        self.sat_output = 0
+        self.sat_sum = 0
         self.reset_seen = 1
 
         # last access
@@ -436,7 +457,7 @@
         return mask
 
     def status_word(self) -> int:
-        """Live status bits 41:0, without status_valid."""
+        """Live status bits 44:0, without status_valid."""
         return (self.snapshots & 0xFFFF
                 | (self.matrices & 0xFFFF) << 16
                 | self.err_beat << 32
@@ -445,7 +466,9 @@
                 | self.err_refused << 35
                 | self.reset_seen << 36
                 | self.in_use << 37
-                | self.enable << 41)
+                | self.enable << 41
+                | self.sat_output << SAT_OUTPUT
+                | self.sat_sum << SAT_SUM)
 
     def access_word(self) -> int:
         """Live last access, as the access segment."""
@@ -517,6 +540,8 @@
             self.err_context = 0
             self.err_slot = 0
             self.err_refused = 0
+            self.sat_output = 0
+            self.sat_sum = 0
         if refused:
             self.err_refused = 1
         if fields["enable"] and not self.enable:
@@ -639,8 +664,12 @@
         if load:
             acc_i, acc_q = p_i, p_q
         else:
-            acc_i = sat32(self.bank_i[lane][word] + p_i)
-            acc_q = sat32(self.bank_q[lane][word] + p_q)
+            sum_i = self.bank_i[lane][word] + p_i
+            sum_q = self.bank_q[lane][word] + p_q
+            acc_i = sat32(sum_i)
+            acc_q = sat32(sum_q)
+            if acc_i != sum_i or acc_q != sum_q:
+                self.sat_sum = 1
         self.bank_i[lane][word] = acc_i
         self.bank_q[lane][word] = acc_q
         if store:
@@ -652,10 +681,12 @@
     # --------------------------------------------------------------------------
 
     def _read_out(self, ctx: int, cfg: int, length: int) -> None:
-        u_i, u_q, slot_error = readout(self.raw_i, self.raw_q, self.weight,
-                                       cfg, length, self.lanes)
+        u_i, u_q, slot_error, limited = readout(self.raw_i, self.raw_q, self.weight,
+                                                cfg, length, self.lanes)
         if slot_error:
             self.err_slot = 1
+        if limited:
+            self.sat_output = 1
         self.matrix_log.append((ctx, u_i, u_q))
         self._beats += matrix_beats(u_i, u_q, ctx)
         self.matrices = (self.matrices + 1) & 0xFFFF
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 07:24:45.223009758 +0000
+++ b/model/test_model.py	2026-12-25 07:25:44.816012458 +0000
@@ -11,9 +11,10 @@
                        pack_bases, pairs_by_lag, program_frames, reciprocal)
 from flinders_model import (Engine, Frame, contexts, decode_capture,
                             decode_frame, decode_schedule_lane, encode_frame,
-                            interpolate, matrix_beats, ring_bits, sat16, sat32,
-                            scale, schedule_lane, slots, snapshot_beats,
-                            unpack_matrix_beat, weight_hole, weight_present)
+                            interpolate, matrix_beats, readout, ring_bits,
+                            sat16, sat32, scale, schedule_lane, slots,
+                            snapshot_beats, unpack_matrix_beat, weight_hole,
+                            weight_present)
 
 INT32_MAX = (1 << 31) - 1
 INT32_MIN = -(1 << 31)
@@ -357,12 +358,110 @@
     assert engine.raw_i[1][0] == INT32_MIN
     _, u_i, _ = engine.matrix_log[-1]
     assert (u_i[0], u_i[1]) == (32767, -32768)
+    assert (engine.sat_sum, engine.sat_output) == (1, 1)
 
     # next period starts again from the product
     send(engine, 0, elements)
     assert engine.bank_i[0][0] == 127 * (1 << 23)
 
 
+# ------------------------------------------------------------------------------
+# Saturation flags
+# ------------------------------------------------------------------------------
+
+def sum_flag_engine():
+    """Lag 1 holds x1 * conj(x0) in bank 1 over 16 snapshots, read at the
+    smallest gain, so that no output is limited."""
+    engine = Engine()
+    program(engine, [schedule_lane(1, 1, 0, 0, 1, 1) << 16],
+            [0, weight_present(1, 1, 0)], length=4)
+    send(engine, 0, elements_with(e0=(1, 0)))
+    return engine
+
+
+@pytest.mark.parametrize("before, product, flagged", [
+    (INT32_MAX - 5, 5, 0),
+    (INT32_MAX, 0, 0),
+    (INT32_MAX, 1, 1),
+    (INT32_MAX - 5, 6, 1),
+    (INT32_MIN + 5, -5, 0),
+    (INT32_MIN + 5, -6, 1),
+])
+@pytest.mark.parametrize("part", ["real", "imaginary"])
+def test_sum_flag_on_limits(part, before, product, flagged):
+    engine = sum_flag_engine()
+    bank = engine.bank_i if part == "real" else engine.bank_q
+    bank[1][0] = before
+    element = (product, 0) if part == "real" else (0, product)
+    send(engine, 0, elements_with(e0=(1, 0), e1=element))
+    assert bank[1][0] == sat32(before + product)
+    assert (engine.sat_sum, engine.sat_output) == (flagged, 0)
+
+
+def raw_entries(value):
+    return [[value] * 16 for _ in range(3)]
+
+
+@pytest.mark.parametrize("raw_i, raw_q, flagged", [
+    (32767, 0, False),
+    (32768, 0, True),
+    (-32768, 0, False),
+    (-32769, 0, True),
+    (0, -32767, False),
+    (0, -32768, True),
+    (0, 32768, False),
+    (0, 32769, True),
+])
+def test_output_flag_on_limits(raw_i, raw_q, flagged):
+    weight = [weight_present(0x8000, 2, 5)] + [0] * 63
+    u_i, u_q, _, limited = readout(raw_entries(raw_i), raw_entries(raw_q), weight, 0, 0, 3)
+    assert (u_i[0], u_q[0]) == (sat16(raw_i), sat16(-raw_q))
+    assert limited == flagged
+
+
+def test_output_flag_only_from_present_lags():
+    # Holes between both limits, words that name a limited entry only in
+    # bits that their kind ignores, and present words out of range
+    present = weight_present(0xFFFF, 0, 3)
+    weight = [weight_present(0x8000, 0, 0), weight_present(0x8000, 1, 0),
+              weight_hole(0, 1, 128), weight_hole(1, 0, 255), weight_hole(0, 1, 0xC8),
+              present & 0x3FFFFFFF, present | 3 << 30,
+              weight_present(0xFFFF, 3, 3), weight_present(0xFFFF, 0, 19)] + [0] * 55
+    assert weight[4] >> 16 & 3 == 0 and weight[4] >> 18 & 31 == 3
+    raw_i = raw_entries(0)
+    raw_q = raw_entries(0)
+    raw_i[0][0], raw_i[1][0] = 32767, -32768
+    raw_q[0][0], raw_q[1][0] = -32767, 32768
+    raw_i[0][3] = raw_q[0][3] = INT32_MAX
+    u_i, u_q, slot_error, limited = readout(raw_i, raw_q, weight, 0, 0, 3)
+    ends = [(32767, -32768, 128), (-32768, 32767, 255), (32767, -32768, 0xC8)]
+    assert u_i[:2] == u_q[:2] == [32767, -32768]
+    assert u_i[2:5] == u_q[2:5] == [interpolate(*end) for end in ends]
+    assert u_i[5:] == u_q[5:] == [0] * 43
+    assert slot_error and not limited
+
+
+def test_flags_sticky_until_clear_or_core_reset():
+    engine = sum_flag_engine()
+    engine.sat_output = engine.sat_sum = 1
+    fields = captured(engine)
+    assert (fields["sat_output"], fields["sat_sum"], fields["status_spare"]) == (1, 1, 0)
+    assert engine.capture() >> 43 & 7 == 3
+
+    # other updates keep the flags, and a ring reset only hides them
+    control(engine, enable=0)
+    control(engine, enable=1)
+    access(engine, 1, 1, 200, 0x1234)
+    assert engine.capture() >> 43 & 3 == 3
+    assert engine.capture(copied=False) & ((1 << 46) - 1) == 0
+
+    control(engine, clear_errors=1)
+    assert engine.capture() >> 43 & 3 == 0
+    engine.sat_output = engine.sat_sum = 1
+    engine.core_reset()
+    assert engine.capture() >> 43 & 3 == 0
+
+
 def test_slot_errors():
     engine = Engine()
     schedule = [schedule_lane(1, 0, 0, 16, 1, 1) | schedule_lane(1, 0, 0, 0, 1, 1) << 16]
@@ -628,7 +727,7 @@
     control(engine, enable=1, ctx_len=[2] * 16)
     send(engine, 0, elements_with())
     image = engine.capture(copied=False)
-    assert image & ((1 << 43) - 1) == 0
+    assert image & ((1 << 45) - 1) == 0
     assert image >> 48 == engine.capture() >> 48
     assert engine.capture(busy=True, copied=False) == 1 << 47
 
