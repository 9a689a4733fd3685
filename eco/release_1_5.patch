diff -u a/design.json b/design.json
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
diff -u a/model/cru_model.py b/model/cru_model.py
--- a/model/cru_model.py
+++ b/model/cru_model.py
@@ -51,7 +51,7 @@
 REG_COMMIT = 0x08
 REG_STATUS = 0x10
 
-ID_VALUE = 0x43525501
+ID_VALUE = 0x43525502
 SHADOW_RESET = {
     REG_PILOT_LO: 0x6C93E41B,
     REG_PILOT_HI: 0x2DB471C8,
@@ -280,8 +280,8 @@
     if abs(innovation) <= LOCK_LIMIT:
         inside = min(inside + 1, 2)
         return int(lock or inside == 2), inside, 0
-    outside = min(outside + 1, 2)
-    return int(lock and outside < 2), 0, outside
+    outside = min(outside + 1, 3)
+    return int(lock and outside < 3), 0, outside
 
 
 def forward_starts(group):
diff -u a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -282,6 +282,18 @@
     return levels
 
 
+RTL_LOCK_START = (0, 0, 0)
+
+
+def rtl_lock_step(state, innovation):
+    # lock, streak and streak_before of cru_smoother.v at the end of a forward pass
+    lock, streak, streak_before = state
+    direct = innovation is None
+    in_range = not direct and abs(innovation) <= cru.LOCK_LIMIT
+    lock = not direct and (in_range and (lock or streak) or lock and (streak or streak_before))
+    return int(lock), int(in_range), streak
+
+
 def measured_frames(starts, innovations, epoch=1):
     frames = []
     for n, (start, innovation) in enumerate(zip(starts, innovations)):
@@ -311,23 +323,58 @@
         self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE]), [0, 1, 1])
         self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 1, 1])
 
-    def test_cleared_by_two_outliers_in_a_row(self):
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 0])
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, -OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 0, 0, 1])
+    # release 1.4 cleared lock at the second outlier: [0, 1, 1, 0] and [0, 1, 1, 0, 0, 1]
+    def test_held_through_two_outliers_in_a_row(self):
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, -OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 1, 1, 1])
         self.assertEqual(lock_levels([OUTSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 1])
 
-    # release 1.0 cleared lock at each outlier here, [0, 1, 0, 0, 0]
+    # release 1.4 gave [0, 1, 1, 0, 0], [0, 1, 1, 0, 0, 0, 1, 1] and [0, 1, 1, 0, 0, 0]
+    def test_cleared_by_three_outliers_in_a_row(self):
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 0])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, -OUTSIDE, OUTSIDE, INSIDE, INSIDE, INSIDE]),
+                         [0, 1, 1, 1, 0, 0, 1, 1])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 0, 0])
+        self.assertEqual(lock_levels([OUTSIDE, OUTSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 0, 1])
+
+    # release 1.4 gave [0, 1, 1, 1, 1, 0], [0, 1, 1, 0, 0, 0, 0] and [0, 1, 1, 1, 1, 0, 0]
     def test_in_range_between_outliers_starts_the_count_again(self):
         self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE]), [0, 1, 1, 1, 1])
-        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 1, 0])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 1, 1])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE]),
+                         [0, 1, 1, 1, 1, 1, 1])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE, OUTSIDE]),
+                         [0, 1, 1, 1, 1, 1, 0])
 
-    # the direct load also clears the outlier count; release 1.0 gave [0, 1, 0, 0, 0, 1, 0]
+    # the direct load also clears the outlier count
     def test_cleared_by_a_direct_load(self):
         self.assertEqual(lock_levels([INSIDE, INSIDE, None, INSIDE, INSIDE]), [0, 1, 0, 0, 1])
         self.assertEqual(lock_levels([INSIDE, None, INSIDE]), [0, 0, 0])
         self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, None, INSIDE, INSIDE, OUTSIDE]),
                          [0, 1, 1, 0, 0, 1, 1])
         self.assertEqual(lock_levels([OUTSIDE, None, OUTSIDE]), [0, 0, 0])
+        self.assertEqual(cru.lock_step((1, 0, 2), None), cru.LOCK_START)
+
+    # release 1.4 gave [0, 1, 1, 0, 0, 0] and [0, 1, 1, 0, 0, 0, 1, 1, 0]
+    def test_direct_load_between_outliers(self):
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, None, OUTSIDE]), [0, 1, 1, 1, 0, 0])
+        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, None, INSIDE, INSIDE, OUTSIDE, OUTSIDE]),
+                         [0, 1, 1, 1, 0, 0, 1, 1, 1])
+
+    def test_smoother_registers_give_the_count_rule(self):
+        # every pair of register and count states that innovations and direct loads reach from reset
+        start = (RTL_LOCK_START, cru.LOCK_START)
+        seen = {start}
+        waiting = [start]
+        while waiting:
+            registers, counts = waiting.pop()
+            for innovation in (INSIDE, OUTSIDE, None):
+                pair = (rtl_lock_step(registers, innovation), cru.lock_step(counts, innovation))
+                self.assertEqual(pair[0][0], pair[1][0], (registers, counts, innovation))
+                if pair not in seen:
+                    seen.add(pair)
+                    waiting.append(pair)
+        self.assertEqual(len(seen), 11)
 
     def test_cleared_by_the_core_reset(self):
         model = cru.CruModel()
@@ -338,6 +385,11 @@
         # a result that would be seen after the fall is lost
         resets[1] = cru.CoreReset(2410, 2474, 2634, 2474)
         self.assertEqual(model.lock_changes(frames, resets), [(0, 0), (5697, 1)])
+        # two outliers before the reset; release 1.4 gave [(0, 0), (2417, 1), (4465, 0), (7697, 1)]
+        frames = measured_frames([320, 1344, 2368, 3392, 4416], [None, INSIDE, INSIDE, OUTSIDE, OUTSIDE])
+        frames += measured_frames([5600, 6624, 7648, 8672], [None, INSIDE, INSIDE, OUTSIDE], epoch=2)
+        resets[1] = cru.CoreReset(5000, 5064, 5224, 5064)
+        self.assertEqual(model.lock_changes(frames, resets), [(0, 0), (2417, 1), (5000, 0), (7697, 1)])
 
     def test_change_seen_49_cycles_after_eq_sof(self):
         self.assertEqual(cru.LOCK_CYCLES, 49)
diff -u a/rtl/cru_cfg.v b/rtl/cru_cfg.v
--- a/rtl/cru_cfg.v
+++ b/rtl/cru_cfg.v
@@ -19,7 +19,7 @@
   input lock
 );
 
-  localparam [31:0] ID_VALUE = 32'h43525501;
+  localparam [31:0] ID_VALUE = 32'h43525502;
   localparam [31:0] PILOT_LO_RESET = 32'h6C93E41B;
   localparam [31:0] PILOT_HI_RESET = 32'h2DB471C8;
   localparam [31:0] GAIN_FORWARD_RESET = 32'h10008000;
diff -u a/rtl/cru_smoother.v b/rtl/cru_smoother.v
--- a/rtl/cru_smoother.v
+++ b/rtl/cru_smoother.v
@@ -234,6 +234,7 @@
   reg [31:0] frequency_smoothed_hold;
   reg [3:0] carry_valid;
   reg streak;
+  reg streak_before;
   reg [7:0] used_next;
   reg [3:0] used_far;
   reg [3:0] continuous;
@@ -348,6 +349,7 @@
       frequency_prev <= 32'd0;
       lock <= 1'b0;
       streak <= 1'b0;
+      streak_before <= 1'b0;
       forward_valid <= 1'b0;
     end else begin
       forward_valid <= forward_done;
@@ -378,10 +380,13 @@
         if (~direct[11]) begin
           frequency_prev[31:24] <= frequency_new[31:24];
         end
-        // While locked, streak also marks an in-range previous innovation, so one
-        // outlier keeps the lock and a second in a row clears it.
-        lock <= ~direct[11] & (in_range & (lock | streak) | lock & streak);
+        // A third outlier in a row clears the lock, because holding it needs one of
+        // the two earlier innovations in range. streak_before is not cleared by a
+        // direct load: it is read only while lock is set, which the load clears and
+        // which takes two in-range innovations to set again.
+        lock <= ~direct[11] & (in_range & (lock | streak) | lock & (streak | streak_before));
         streak <= ~direct[11] & in_range;
+        streak_before <= streak;
         forward_interval <= interval;
       end
     end
diff -u a/tb/cru_tb.sv b/tb/cru_tb.sv
--- a/tb/cru_tb.sv
+++ b/tb/cru_tb.sv
@@ -73,7 +73,7 @@
   localparam logic [7:0] REG_COMMIT = 8'h08;
   localparam logic [7:0] REG_STATUS = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4352_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4352_5502;
   localparam logic [31:0] STATUS_IN_RESET = 32'h8000_0000;
 
   // a care word that no legal output can match, so a missing or short expect file fails
diff -u a/tests/cases/config.cfg b/tests/cases/config.cfg
--- a/tests/cases/config.cfg
+++ b/tests/cases/config.cfg
@@ -12,10 +12,10 @@
 0006722000020000b471c82d
 0006d6200010000000020000
 00079e100008000000000001
-000866200000000043525501
+000866200000000043525502
 0008ca200020000000000000
 00092e100000000012345678
-000992200000000043525501
+000992200000000043525502
 0009f6100002000071c82db4
 000abe100008000000000001
 000abf100008000000000001
diff -u a/tests/cases/pilots.cfg b/tests/cases/pilots.cfg
--- a/tests/cases/pilots.cfg
+++ b/tests/cases/pilots.cfg
@@ -1,4 +1,4 @@
 000b40200010000040030000
-001b40200010000000070000
+001b40200010000040070000
 001f40200010000000080000
 000000000000000000000000
diff -u a/tests/cases/pilots.lock b/tests/cases/pilots.lock
--- a/tests/cases/pilots.lock
+++ b/tests/cases/pilots.lock
@@ -1,9 +1,7 @@
 00000000
 00009711
-00019710
+0001d710
 00025711
-0002d710
-00035711
 00049d90
 00056531
 0005a860
diff -u a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -9,7 +9,7 @@
   localparam int STIM_DEPTH = 32768;
   localparam int ACK_TIMEOUT = 64;
   localparam int REPORT_LIMIT = 10;
-  localparam logic [31:0] ID_VALUE = 32'h4352_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4352_5502;
 
   // ports; every input starts unknown
   logic        clk_core = 1'b0;
