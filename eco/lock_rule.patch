diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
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
@@ -48,31 +48,31 @@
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
-      "+test=workload",
-      "+test=modulations",
-      "+test=modswitch",
-      "+test=pilots",
-      "+test=slip",
-      "+test=arith",
-      "+test=framing",
-      "+test=reset_core",
-      "+test=reset_cfg",
-      "+test=reset_both",
-      "+test=config",
-      "+test=gaps"
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=modulations +cases=build/eco/src/tests/cases",
+      "+test=modswitch +cases=build/eco/src/tests/cases",
+      "+test=pilots +cases=build/eco/src/tests/cases",
+      "+test=slip +cases=build/eco/src/tests/cases",
+      "+test=arith +cases=build/eco/src/tests/cases",
+      "+test=framing +cases=build/eco/src/tests/cases",
+      "+test=reset_core +cases=build/eco/src/tests/cases",
+      "+test=reset_cfg +cases=build/eco/src/tests/cases",
+      "+test=reset_both +cases=build/eco/src/tests/cases",
+      "+test=config +cases=build/eco/src/tests/cases",
+      "+test=gaps +cases=build/eco/src/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
   "spec": "doc/plan.rst",
-  "model": "model/cru_model.py",
+  "model": "build/eco/src/model/cru_model.py",
   "macros": [
     "fakeram_256x64"
   ],
diff -ruN a/model/cru_model.py b/model/cru_model.py
--- a/model/cru_model.py
+++ b/model/cru_model.py
@@ -278,7 +278,8 @@
     if abs(innovation) <= LOCK_LIMIT:
         inside = min(inside + 1, 2)
         return int(lock or inside == 2), inside, 0
-    return 0, 0, min(outside + 1, 2)
+    outside = min(outside + 1, 2)
+    return int(lock and outside < 2), 0, outside
 
 
 def forward_starts(group):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -297,15 +297,28 @@
         self.assertEqual(lock_levels([INSIDE, OUTSIDE, INSIDE]), [0, 0, 0])
         self.assertEqual(lock_levels([INSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 1])
 
-    def test_cleared_by_one_outlier(self):
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE]), [0, 1, 0])
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 1, 0, 0, 1])
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE]), [0, 1, 0, 0, 0])
+    # release 1.0 cleared lock at the first outlier, so these gave [0, 1, 0] and [0, 1, 0, 0, 1]
+    def test_held_through_one_outlier(self):
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE]), [0, 1, 1])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 1, 1])
 
+    def test_cleared_by_two_outliers_in_a_row(self):
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 0])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, -OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 0, 0, 1])
+        self.assertEqual(lock_levels([OUTSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 1])
+
+    # release 1.0 cleared lock at each outlier here, [0, 1, 0, 0, 0]
+    def test_in_range_between_outliers_starts_the_count_again(self):
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE]), [0, 1, 1, 1, 1])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 1, 0])
+
+    # the direct load also clears the outlier count; release 1.0 gave [0, 1, 0, 0, 0, 1, 0]
     def test_cleared_by_a_direct_load(self):
         self.assertEqual(lock_levels([INSIDE, INSIDE, None, INSIDE, INSIDE]), [0, 1, 0, 0, 1])
         self.assertEqual(lock_levels([INSIDE, None, INSIDE]), [0, 0, 0])
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, None, OUTSIDE]), [0, 1, 0, 0, 0])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, None, INSIDE, INSIDE, OUTSIDE]),
+                         [0, 1, 1, 0, 0, 1, 1])
+        self.assertEqual(lock_levels([OUTSIDE, None, OUTSIDE]), [0, 0, 0])
 
     def test_cleared_by_the_core_reset(self):
         model = cru.CruModel()
diff -ruN a/rtl/cru_smoother.v b/rtl/cru_smoother.v
--- a/rtl/cru_smoother.v
+++ b/rtl/cru_smoother.v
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
diff -ruN a/tests/cases/pilots.cfg b/tests/cases/pilots.cfg
--- a/tests/cases/pilots.cfg
+++ b/tests/cases/pilots.cfg
@@ -1,3 +1,3 @@
 0027402000100000400a0000
-002b402000100000000b0000
+002b402000100000400b0000
 000000000000000000000000
diff -ruN a/tests/cases/pilots.lock b/tests/cases/pilots.lock
--- a/tests/cases/pilots.lock
+++ b/tests/cases/pilots.lock
@@ -1,11 +1,7 @@
 00000000
 00009711
-0000d710
-00015711
-00019710
+0001d710
 00025711
-00029710
-00039711
 00049d90
 000525b1
 00056860
