# ----------------------------------------------------------------------
# model.patch
# Revision 2 in the reference model and its checks
# ----------------------------------------------------------------------

--- a/model/dfc_model.py
+++ b/model/dfc_model.py
@@ -48,7 +48,7 @@
 }
 
 AGE_LIMIT_CLAMP = (1 << 18) - 1
-IDENTITY_CODE = 0xDFC1
+IDENTITY_CODE = 0xDFC2
 
 MANTISSA_TABLE = (0, 22, 44, 63, 82, 100, 118, 134,
                   150, 165, 179, 193, 207, 220, 232, 244)
@@ -348,7 +348,7 @@
             oblique = self.window[slot][2]
         score = self.classify(intensities, oblique)
         threshold = to_signed(self.registers[REGISTER_THRESHOLD], 20)
-        particle = score >= threshold
+        particle = slot is not None and score >= threshold
         result = (int(slot is not None) << 30) | (int(particle) << 29) \
             | ((time & 0x1FF) << 20) | (score & 0xFFFFF)
         self.results.append(result)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -86,12 +86,14 @@
 
     def test_unpaired_event(self):
         # Position difference 17 is one beyond the gate; feature 7 is then
-        # L(30) - L(0) > 0, so the walk still ends at leaf 254
+        # L(30) - L(0) > 0, so the walk still ends at leaf 254. The score
+        # of 14 passes threshold 0, and the unpaired word still reads pit.
         model = self.model
         model.oblique_word(event_word(3000, 100, (50, 60, 70)))
         model.normal_word(event_word(3000, 117, (10, 10, 10)))
         self.assertFalse(model.scans[-1].paired)
-        self.assertEqual(model.results[-1] >> 30, 0)
+        self.assertEqual(model.results[-1] >> 29, 0)
+        self.assertEqual(model.results[-1] & 0xFFFFF, 14)
 
 
 class DelayLineTest(unittest.TestCase):
@@ -159,7 +161,7 @@
         model.normal_word(packet_word(OPERATION_TABLE_READ, table_address(9, 5)))
         model.normal_word(packet_word(OPERATION_REGISTER_READ, 9))
         self.assertEqual(model.results, [
-            0x8068DFC1,
+            0x8068DFC2,
             0x80000000 | (0x253 << 20) | 0x3FFFF,
             0xC0000000 | (0x105 << 20) | 0x9ABCD,
             0xC0000000 | (0x105 << 20),
