--- a/design.json
+++ b/design.json
@@ -1,22 +1,23 @@
 {
   "top": "hog_detector",
   "files": [
-    "rtl/hog_pkg.sv",
-    "rtl/hog_sync.sv",
-    "rtl/hog_reset_sync.sv",
-    "rtl/hog_clock_gate.sv",
-    "rtl/hog_sram_512x64.sv",
-    "rtl/hog_sram_1024x64.sv",
-    "rtl/hog_gradient.sv",
-    "rtl/hog_cell_hist.sv",
-    "rtl/hog_normalizer.sv",
-    "rtl/hog_lane.sv",
-    "rtl/hog_sequencer.sv",
-    "rtl/hog_window_acc.sv",
-    "rtl/hog_det_queue.sv",
-    "rtl/hog_config.sv",
-    "rtl/hog_ring_stop.sv",
-    "rtl/hog_detector.sv"
+    "build/eco/src/rtl/hog_pkg.sv",
+    "build/eco/src/rtl/hog_sync.sv",
+    "build/eco/src/rtl/hog_reset_sync.sv",
+    "build/eco/src/rtl/hog_clock_gate.sv",
+    "build/eco/src/rtl/hog_sram_512x64.sv",
+    "build/eco/src/rtl/hog_sram_1024x64.sv",
+    "build/eco/src/rtl/hog_gradient.sv",
+    "build/eco/src/rtl/hog_cell_hist.sv",
+    "build/eco/src/rtl/hog_normalizer.sv",
+    "build/eco/src/rtl/hog_lane.sv",
+    "build/eco/src/rtl/hog_sequencer.sv",
+    "build/eco/src/rtl/hog_window_acc.sv",
+    "build/eco/src/rtl/hog_det_queue.sv",
+    "build/eco/src/rtl/hog_level_marker.sv",
+    "build/eco/src/rtl/hog_config.sv",
+    "build/eco/src/rtl/hog_ring_stop.sv",
+    "build/eco/src/rtl/hog_detector.sv"
   ],
   "inc": [],
   "clocks": [
@@ -46,31 +47,31 @@
   "bench": {
     "top": "hog_detector_tb",
     "files": [
-      "tb/hog_ring_monitor.sv",
-      "tb/hog_detector_tb.sv"
+      "build/eco/src/tb/hog_ring_monitor.sv",
+      "build/eco/src/tb/hog_detector_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=small",
-      "+test=wide",
-      "+test=tall",
-      "+test=odd",
-      "+test=gaps",
-      "+test=errors",
-      "+test=refused",
-      "+test=core_reset",
-      "+test=ring_reset",
-      "+test=resets",
-      "+test=status"
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=small +cases=build/eco/src/tests/cases",
+      "+test=wide +cases=build/eco/src/tests/cases",
+      "+test=tall +cases=build/eco/src/tests/cases",
+      "+test=odd +cases=build/eco/src/tests/cases",
+      "+test=gaps +seed=3 +cases=build/eco/src/tests/cases",
+      "+test=errors +cases=build/eco/src/tests/cases",
+      "+test=refused +cases=build/eco/src/tests/cases",
+      "+test=core_reset +cases=build/eco/src/tests/cases",
+      "+test=ring_reset +cases=build/eco/src/tests/cases",
+      "+test=resets +cases=build/eco/src/tests/cases",
+      "+test=status +cases=build/eco/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/hog_model.py",
+  "model": "build/eco/src/model/hog_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_1P_1024x64_c2_bm_bist"
