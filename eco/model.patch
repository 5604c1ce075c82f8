--- a/model/ncc_model.py
+++ b/model/ncc_model.py
@@ -38,6 +38,7 @@
 
 LENGTH_ERROR_BIT = 56
 TEMPLATE_ERROR_BIT = 57
+ERRORS_LIMIT = 0xFFFF
 
 
 def signed16(value):
@@ -244,6 +245,9 @@
         self.errors = 0
         self.results = []
 
+    def count_error(self):
+        self.errors = min(self.errors + 1, ERRORS_LIMIT)
+
     def valid_bits(self):
         return sum(1 << angle for angle in range(ANGLES) if self.valid[angle])
 
@@ -251,14 +255,14 @@
         angle = (header >> 8) & 0x1F
         if angle >= ANGLES:
             if complete:
-                self.errors += 1
+                self.count_error()
             return
 
         self.valid[angle] = False
         if not complete:
             return
         if len(payload) != TEMPLATE_WORDS:
-            self.errors += 1
+            self.count_error()
             return
         self.templates[angle] = Template(unpack_pixels(payload, TEMPLATE_SIDE))
         self.valid[angle] = True
@@ -270,7 +274,7 @@
         template_error = self.valid_bits() != ALL_VALID
         length_error = len(payload) != REGION_WORDS
         if template_error or length_error:
-            self.errors += 1
+            self.count_error()
             self.results.append(error_word(tag, length_error, template_error))
             return
         region = unpack_pixels(payload, REGION_SIDE)
@@ -284,7 +288,7 @@
         elif kind == KIND_REGION:
             self.region_packet(header, payload, complete)
         elif complete:
-            self.errors += 1
+            self.count_error()
 
     def run(self, words):
         for header, payload, complete in split_packets(words):
--- /dev/null
+++ b/tests/model/test_errors_limit.py
@@ -0,0 +1,63 @@
+"""Error count of the reference model at its 0xFFFF limit."""
+
+import sys
+import unittest
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+import ncc_model as model  # noqa: E402
+
+
+def unknown_kind(kind=3):
+    return [(1, kind)]
+
+
+def region_without_templates(tag):
+    return [(0, 2 | tag << 16)] + [(int(i == 511), 0xFEDCBA9876543210) for i in range(512)]
+
+
+def angle_out_of_range():
+    return [(1, 1 | 24 << 8)]
+
+
+def short_template(angle):
+    return [(0, 1 | angle << 8), (1, 0x0123456789ABCDEF)]
+
+
+class ErrorsLimit(unittest.TestCase):
+    def feed(self, matcher, words, expected, step):
+        matcher.run(words)
+        self.assertEqual(matcher.errors, expected,
+                         f"errors limit: after {step}, expected 0x{expected:04X}, got 0x{matcher.errors:04X}")
+
+    def test_steps_to_the_limit(self):
+        matcher = model.Matcher()
+        matcher.errors = 0xFFFD
+        self.feed(matcher, unknown_kind(), 0xFFFE, "an unknown kind")
+        self.feed(matcher, region_without_templates(0x0101), 0xFFFF, "a region without templates")
+        self.feed(matcher, unknown_kind(0xF), 0xFFFF, "an unknown kind at the limit")
+        self.feed(matcher, region_without_templates(0x0102), 0xFFFF, "a region without templates at the limit")
+        self.assertEqual(matcher.results, [model.error_word(0x0101, False, True),
+                                           model.error_word(0x0102, False, True)])
+
+    def test_every_error_stops_at_the_limit(self):
+        # Each place that counts an error starts afresh, so that one left
+        # without the limit fails on its own.
+        for step, words in [("an unknown kind", unknown_kind()),
+                            ("a region without templates", region_without_templates(7)),
+                            ("a template angle out of range", angle_out_of_range()),
+                            ("a short template", short_template(5))]:
+            with self.subTest(step=step):
+                matcher = model.Matcher()
+                matcher.errors = 0xFFFE
+                self.feed(matcher, words, 0xFFFF, step)
+                self.feed(matcher, words, 0xFFFF, f"{step} at the limit")
+
+    def test_count_from_reset(self):
+        matcher = model.Matcher()
+        self.feed(matcher, unknown_kind() * 0xFFFE, 0xFFFE, "0xFFFE unknown kinds from reset")
+        self.feed(matcher, unknown_kind() * 3, 0xFFFF, "three more unknown kinds")
+
+
+if __name__ == "__main__":
+    unittest.main()
