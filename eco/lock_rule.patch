diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 09:35:20.942326939 +0000
+++ b/design.json	2026-12-24 09:35:21.150141657 +0000
@@ -1,24 +1,24 @@
 {
   "top": "cru",
   "files": [
-    "rtl/cru_sync.v",
-    "rtl/cru_clock_gate.v",
-    "rtl/cru_sram.v",
-    "rtl/cru_scan_gate.v",
-    "rtl/cru_test_phase_table.v",
-    "rtl/cru_delay.v",
-    "rtl/cru_input.v",
-    "rtl/cru_pilot.v",
-    "rtl/cru_smoother.v",
-    "rtl/cru_cfg.v",
-    "rtl/cru_interp.v",
-    "rtl/cru_coarse.v",
-    "rtl/cru_bps_lane.v",
-    "rtl/cru_bps_window.v",
-    "rtl/cru_bps_select.v",
-    "rtl/cru_slip.v",
-    "rtl/cru_rotator.v",
-    "rtl/cru.v"
+    "build/eco/src/rtl/cru_sync.v",
+    "build/eco/src/rtl/cru_clock_gate.v",
+    "build/eco/src/rtl/cru_sram.v",
+    "build/eco/src/rtl/cru_scan_gate.v",
+    "build/eco/src/rtl/cru_test_phase_table.v",
+    "build/eco/src/rtl/cru_delay.v",
+    "build/eco/src/rtl/cru_input.v",
+    "build/eco/src/rtl/cru_pilot.v",
+    "build/eco/src/rtl/cru_smoother.v",
+    "build/eco/src/rtl/cru_cfg.v",
+    "build/eco/src/rtl/cru_interp.v",
+    "build/eco/src/rtl/cru_coarse.v",
+    "build/eco/src/rtl/cru_bps_lane.v",
+    "build/eco/src/rtl/cru_bps_window.v",
+    "build/eco/src/rtl/cru_bps_select.v",
+    "build/eco/src/rtl/cru_slip.v",
+    "build/eco/src/rtl/cru_rotator.v",
+    "build/eco/src/rtl/cru.v"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "cru_tb",
     "files": [
-      "tb/cru_tb.sv"
+      "build/eco/src/tb/cru_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -72,7 +72,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/plan.rst",
-  "model": "model/cru_model.py",
+  "model": "build/eco/src/model/cru_model.py",
   "macros": [
     "fakeram_256x64"
   ],
diff -ruN a/rtl/cru_smoother.v b/rtl/cru_smoother.v
--- a/rtl/cru_smoother.v	2026-12-24 09:35:20.940585513 +0000
+++ b/rtl/cru_smoother.v	2026-12-24 09:35:21.149965328 +0000
@@ -372,7 +372,9 @@
         if (~direct[11]) begin
           frequency_prev[31:24] <= frequency_new[31:24];
         end
-        lock <= ~direct[11] & in_range & (lock | streak);
+        // While locked, streak also marks an in-range previous innovation, so one
+        // outlier keeps the lock and a second in a row clears it.
+        lock <= ~direct[11] & (in_range & (lock | streak) | lock & streak);
         streak <= ~direct[11] & in_range;
         forward_interval <= interval;
       end
