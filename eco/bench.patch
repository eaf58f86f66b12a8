--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -537,6 +537,37 @@
         stream.lines(gadget_dies(gadgets, width), width, 1)
 
 
+def floor_zero_segment(stream):
+    # The dies are quiet enough for the floor to move their weights, and every kept floor shows in
+    # the results.
+    quiet = [Die(0.0, level=lambda c, y: 2000.0), Die(1.0, level=lambda c, y: 2003.0),
+             Die(2.0, level=lambda c, y: 1996.0), Die(4.0, level=lambda c, y: 2010.0)]
+
+    # alone after a reset
+    stream.reset(4)
+    stream.packet([(model.ADDRESS_FLOOR, 0)])
+    stream.lines(quiet, 1024, 1)
+    stream.packet(width_packet(32))
+    stream.lines(quiet, 32, 1)
+
+    # after and before a non-zero floor of the same packet
+    stream.packet([(model.ADDRESS_FLOOR, 48), (model.ADDRESS_FLOOR, 0)])
+    stream.lines(quiet, 32, 2)
+    stream.packet([(model.ADDRESS_FLOOR, 0), (model.ADDRESS_FLOOR, 120)])
+    stream.lines(quiet, 32, 2)
+
+    # among writes that commit
+    stream.packet([(model.ADDRESS_GAIN, 40), (model.ADDRESS_FLOOR, 0), (model.ADDRESS_LEAK, 2),
+                   (model.ADDRESS_WIDTH, 36)])
+    stream.lines(quiet, 36, 2)
+
+    # every single-bit floor, each far from the floor before it
+    # A write counts when any bit of its value is set, so each bit alone must make one count.
+    for bit in (0, 15, 1, 14, 2, 13, 3, 12, 4, 11, 5, 10, 6, 9, 7, 8):
+        stream.packet([(model.ADDRESS_FLOOR, 1 << bit)])
+        stream.lines(quiet, 36, 1)
+
+
 def case_workload():
     stream = Stream(101)
     stream.packet([(model.ADDRESS_GAIN, 20), (model.ADDRESS_FLOOR, 32)])
@@ -635,6 +666,8 @@
     for change in changes:
         stream.line_beats(dies, 16, hooks={6: lambda change=change: stream.packet(change)})
     stream.lines(dies, 32, 1)
+
+    floor_zero_segment(stream)
     stream.end()
     return stream.events
 
