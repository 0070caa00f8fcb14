--- a/model/pfb_model.py
+++ b/model/pfb_model.py
@@ -341,20 +341,21 @@
 
 # Saturation counter
 
-def saturation_counter(clips, writes=(), resets=()):
+def saturation_counter(clips, writes=(), resets=(), clearing_reads=()):
     """SATURATIONS after the edge that ends each cycle, for the clipped
     components of each cycle, the cycles in which a write executes and the
     cycles in which the core is in reset. The clips of a write's own cycle
     are counted. A read whose data is taken in cycle c returns the value
-    after cycle c - 1."""
-    writes = set(writes)
+    after cycle c - 1. While read_clears is 1 that read also clears the
+    counter in cycle c, as a write does (clearing_reads)."""
+    clears = set(writes) | set(clearing_reads)
     resets = set(resets)
     value = 0
     values = []
     for cycle, count in enumerate(clips):
         if cycle in resets:
             value = 0
-        elif cycle in writes:
+        elif cycle in clears:
             value = int(count)
         else:
             value = min(value + int(count), SATURATION_LIMIT)
--- a/model/test_pfb_model.py
+++ b/model/test_pfb_model.py
@@ -491,6 +491,23 @@
     assert model.saturation_counter(clips, writes=[6, 7]) == [2, 4, 5, 7, 7, 9, 1, 0, 0]
 
 
+def test_clearing_reads_return_every_clip_once():
+    clips = [2, 2, 1, 2, 0, 2, 1, 0, 0]
+    reads = [3, 6]
+    values = model.saturation_counter(clips, clearing_reads=reads)
+    assert values == [2, 4, 5, 2, 2, 4, 1, 1, 1]
+    returned = [values[cycle - 1] for cycle in reads]
+    assert returned == [5, 4]
+    assert sum(returned) + values[-1] == sum(clips)
+
+
+def test_clearing_read_at_65535_restarts_from_its_own_cycle():
+    values = model.saturation_counter([2] * 40000, clearing_reads=[39000])
+    assert values[38999] == 65535
+    assert values[39000] == 2
+    assert values[-1] == 2 * 1000
+
+
 def test_core_reset_clears_the_saturation_counter():
     clips = [2] * 5 + [0] * 3 + [1] * 4
     values = model.saturation_counter(clips, writes=[9], resets=[5, 6, 7])
