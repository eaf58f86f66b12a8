--- a/model/mdr_model.py
+++ b/model/mdr_model.py
@@ -182,7 +182,8 @@
     elif address == ADDRESS_GAIN:
         return "gain", value & 0xFF
     elif address == ADDRESS_FLOOR:
-        return "floor", max(value, 1)
+        if value:
+            return "floor", value
     return None
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -197,7 +197,30 @@
         for position, (address, value) in enumerate(writes):
             flags = model.FLAG_TUSER | (model.FLAG_TLAST if position == len(writes) - 1 else 0)
             stream.feed(position, model.Event(0, flags, model.pack_register_write(address, value)))
-        self.assertEqual(stream.shadow, {"width": 64, "leak": 2, "gain": 16, "floor": 1})
+        self.assertEqual(stream.shadow, {"width": 64, "leak": 2, "gain": 16, "floor": 16})
+
+    def test_floor_of_zero_is_ignored(self):
+        def shadow_after(*packets):
+            stream = model.StreamModel()
+            index = 0
+            for writes in packets:
+                for position, (address, value) in enumerate(writes):
+                    flags = model.FLAG_TUSER | (model.FLAG_TLAST if position == len(writes) - 1 else 0)
+                    stream.feed(index, model.Event(0, flags, model.pack_register_write(address, value)))
+                    index += 1
+            return stream.shadow
+
+        reset = dict(model.RESET_CONFIGURATION)
+        self.assertIsNone(model.decode_register_write(model.pack_register_write(model.ADDRESS_FLOOR, 0)))
+        self.assertEqual(model.decode_register_write(model.pack_register_write(model.ADDRESS_FLOOR, 1)),
+                         ("floor", 1))
+        self.assertEqual(shadow_after([(model.ADDRESS_FLOOR, 0)]), reset)
+        self.assertEqual(shadow_after([(model.ADDRESS_FLOOR, 40)], [(model.ADDRESS_FLOOR, 0)])["floor"], 40)
+        self.assertEqual(shadow_after([(model.ADDRESS_FLOOR, 300), (model.ADDRESS_FLOOR, 0)])["floor"], 300)
+        self.assertEqual(shadow_after([(model.ADDRESS_FLOOR, 0), (model.ADDRESS_FLOOR, 300)])["floor"], 300)
+        self.assertEqual(shadow_after([(model.ADDRESS_GAIN, 90), (model.ADDRESS_FLOOR, 0), (model.ADDRESS_LEAK, 2),
+                                       (model.ADDRESS_WIDTH, 64)]),
+                         {"width": 64, "leak": 2, "gain": 90, "floor": 16})
 
     def test_case_file_round_trip(self):
         import os
