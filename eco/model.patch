diff -ruN a/model/molalla_model.py b/model/molalla_model.py
--- a/model/molalla_model.py
+++ b/model/molalla_model.py
@@ -4,6 +4,8 @@
 DELAY_MAX = (507 * 128 + 127) * 256 + 255
 INCREMENT_MAX = 65535
 LATENCY = 11
+REVISION = 1
+SATURATION_MAX = 4095
 
 
 def signed(value, bits):
@@ -103,8 +105,9 @@
     return [sincos[a], sincos[b], sincos[(c + 128) % 256], sincos[(b + c - a) % 256]]
 
 
-def precode(stream0, stream1, entries):
+def precode_with_clipping(stream0, stream1, entries):
     outputs = []
+    clipped = []
     for row in range(2):
         real = 0
         imaginary = 0
@@ -114,10 +117,17 @@
             sine = signed(word >> 16, 16)
             real += cosine * u_i - sine * u_q
             imaginary += cosine * u_q + sine * u_i
-        out_i = saturate((real + (1 << 16)) >> 17, 10)
-        out_q = saturate((imaginary + (1 << 16)) >> 17, 10)
+        rounded_i = (real + (1 << 16)) >> 17
+        rounded_q = (imaginary + (1 << 16)) >> 17
+        out_i = saturate(rounded_i, 10)
+        out_q = saturate(rounded_q, 10)
         outputs.append(pack_sample(out_i, out_q))
-    return outputs
+        clipped.append(out_i != rounded_i or out_q != rounded_q)
+    return outputs, clipped
+
+
+def precode(stream0, stream1, entries):
+    return precode_with_clipping(stream0, stream1, entries)[0]
 
 
 class DelayLine:
@@ -174,25 +184,49 @@
         self.windows = deque([None] * 3)
         self.samples = deque([None] * 3)
         self.antennas = deque([None] * 3)
+        self.saturation_counts = [0, 0]
+        self.clearing = [False, False]
+
+    def read(self, address):
+        if address not in (0x006, 0x007):
+            raise ValueError("the sample path holds only SATCOUNT0 and SATCOUNT1")
+
+        # the count clears at the next clock, which is the edge of the read itself
+        row = address - 0x006
+        self.clearing[row] = True
+        return self.saturation_counts[row]
 
     def clock(self, mod_valid, mod_data, mute, delays, coefficient_words, entries):
         antenna = self.antennas.popleft()
         if antenna is not None and antenna[0] and not mute:
-            dac = antenna
+            valid, data, clip_flags = antenna
+            dac = (valid, data)
         else:
             dac = (0, 0)
+            clip_flags = [False, False]
+
+        # saturation counts
+        for row in range(2):
+            rise = int(clip_flags[row])
+            if self.clearing[row]:
+                self.saturation_counts[row] = rise
+            else:
+                self.saturation_counts[row] = min(self.saturation_counts[row] + rise, SATURATION_MAX)
+        self.clearing = [False, False]
 
         pair = self.samples.popleft()
         if pair is None:
             self.antennas.append(None)
         else:
             valid, streams = pair
-            earlier = precode(streams[0][0], streams[1][0], entries)
-            later = precode(streams[0][1], streams[1][1], entries)
+            earlier, earlier_clipped = precode_with_clipping(streams[0][0], streams[1][0], entries)
+            later, later_clipped = precode_with_clipping(streams[0][1], streams[1][1], entries)
             data = 0
+            clipped = []
             for row in range(2):
                 data |= ((later[row] << 20) | earlier[row]) << (40 * row)
-            self.antennas.append((valid, data))
+                clipped.append(earlier_clipped[row] or later_clipped[row])
+            self.antennas.append((valid, data, clipped))
 
         windows = self.windows.popleft()
         if windows is None:
@@ -396,7 +430,7 @@
 
     def read(self, address):
         if address == 0x000:
-            return 0x4D500000 | self.taps
+            return 0x4D500000 | (REVISION << 8) | self.taps
         if address == 0x001:
             return self.control
         if address == 0x002:
@@ -407,6 +441,8 @@
             raise ValueError("STATUS depends on the sample path and the report port")
         if address == 0x005:
             return self.reports
+        if address in (0x006, 0x007):
+            raise ValueError("SATCOUNT0 and SATCOUNT1 are kept by the sample path")
         if address in (0x008, 0x009):
             return self.dacc[address - 0x008] >> 8
         if 0x00C <= address <= 0x00F:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -19,6 +19,7 @@
     pack_coefficients,
     pack_sample,
     precode,
+    precode_with_clipping,
     saturate,
     sincos_table,
     unpack_coefficients,
@@ -27,6 +28,8 @@
 
 UNIT_TAP = pack_coefficients([0, 1 << 14, 0, 0], 4)
 FLAT_MATRIX = matrix_entries([0, 0, 0, 0], sincos_table())
+SATCOUNT0 = 0x006
+SATCOUNT1 = 0x007
 
 
 def antenna_samples(data):
@@ -316,3 +319,88 @@
     assert sequencer.writes == [3]
     assert sequencer.reports == [4]
     assert (7, "sin/cos table") in sequencer.conflicts()
+
+
+def sample_word(stream0, stream1):
+    word = 0
+    for position, sample in enumerate((stream0, stream0, stream1, stream1)):
+        word |= pack_sample(*sample) << (20 * position)
+    return word
+
+
+# the unit tap makes each stream 4x its input, and the flat matrix gives antenna 0 the sum of the streams
+# and antenna 1 their difference
+CLIP_ANTENNA0 = sample_word((400, 0), (400, 0))
+CLIP_ANTENNA1 = sample_word((0, -400), (0, 400))
+CLIP_BOTH = sample_word((400, -400), (400, 400))
+NO_CLIP = sample_word((300, 300), (300, -300))
+
+
+def run_words(path, words, mute=False):
+    # at delay 1 the centre tap falls on whole words, so every input word leaves as one output word
+    return [path.clock(word is not None, word or 0, mute, [1, 1], [UNIT_TAP] * 2, FLAT_MATRIX)
+            for word in words]
+
+
+def test_clip_flags_mark_values_outside_ten_bits():
+    # a stream sum of 2894 rounds to 512, and one of -2900 to -513
+    cases = [
+        ((1447, 0), (1446, 0), [False, False]),
+        ((1447, 0), (1447, 0), [True, False]),
+        ((-1449, 0), (-1450, 0), [False, False]),
+        ((-1450, 0), (-1450, 0), [True, False]),
+        ((0, -1447), (0, 1447), [False, True]),
+    ]
+    for stream0, stream1, flags in cases:
+        outputs, clipped = precode_with_clipping(stream0, stream1, FLAT_MATRIX)
+        assert clipped == flags, (stream0, stream1)
+        assert outputs == precode(stream0, stream1, FLAT_MATRIX)
+
+
+def test_saturation_counts_follow_each_antenna():
+    path = SamplePath(4)
+    words = [CLIP_ANTENNA0] * 3 + [None] * 2 + [CLIP_ANTENNA1] * 2 + [CLIP_BOTH] + [NO_CLIP] * 4
+    outputs = run_words(path, words + [None] * 20)
+    assert sum(valid for valid, data in outputs) == 10
+    assert path.read(SATCOUNT0) == 4
+    assert path.read(SATCOUNT1) == 3
+
+
+def test_words_leaving_muted_are_not_counted():
+    path = SamplePath(4)
+    run_words(path, [CLIP_BOTH] * 4)
+    outputs = run_words(path, [None] * 20, mute=True)
+    assert all(valid == 0 for valid, data in outputs)
+    assert path.saturation_counts == [0, 0]
+
+
+def test_saturation_count_stops_at_4095():
+    path = SamplePath(4)
+    run_words(path, [CLIP_BOTH] * 5000)
+    assert path.saturation_counts == [4095, 4095]
+
+    # at the stop a rise at the read's edge still leaves 1
+    assert path.read(SATCOUNT0) == 4095
+    run_words(path, [CLIP_BOTH])
+    assert path.saturation_counts == [1, 4095]
+
+
+def test_read_clears_the_count_and_keeps_a_rise_at_its_edge():
+    path = SamplePath(4)
+    run_words(path, [CLIP_ANTENNA0] * 8 + [None] * 7)
+    assert path.saturation_counts == [3, 0]
+
+    # the word that rises at the read's edge is not in the value read, but stays in the count
+    assert path.read(SATCOUNT0) == 3
+    assert run_words(path, [None])[0][0] == 1
+    assert path.saturation_counts == [1, 0]
+
+    run_words(path, [None] * 5)
+    assert path.read(SATCOUNT0) == 5
+    assert run_words(path, [None])[0][0] == 0
+    assert path.saturation_counts == [0, 0]
+
+
+def test_id_carries_the_revision_field():
+    assert LoopEngine(3).read(0x000) == 0x4D500103
+    assert LoopEngine(4).read(0x000) == 0x4D500104
