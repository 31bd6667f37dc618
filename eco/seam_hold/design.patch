--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "seam_aligner",
   "files": [
-    "rtl/*.v"
+    "build/seam_hold/src/rtl/*.v"
   ],
   "inc": [],
   "clocks": [
@@ -31,31 +31,31 @@
   "bench": {
     "top": "seam_aligner_tb",
     "files": [
-      "tb/seam_aligner_tb.sv"
+      "build/seam_hold/src/tb/seam_aligner_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/seam_hold/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=bist",
-      "+test=bist_fault +sram_fault=g_seam[2].u_slice.u_odd.u_macro,g_seam[1].u_slice.u_even.u_macro:5:0",
-      "+test=limits",
-      "+test=edge",
-      "+test=stalls",
-      "+test=core_reset",
-      "+test=apb_reset",
-      "+test=bist_traffic",
-      "+test=order_error",
-      "+test=registers",
-      "+test=faint"
+      "+test=workload +cases=build/seam_hold/src/tests/cases",
+      "+test=bist +cases=build/seam_hold/src/tests/cases",
+      "+test=bist_fault +sram_fault=g_seam[2].u_slice.u_odd.u_macro,g_seam[1].u_slice.u_even.u_macro:5:0 +cases=build/seam_hold/src/tests/cases",
+      "+test=limits +cases=build/seam_hold/src/tests/cases",
+      "+test=edge +cases=build/seam_hold/src/tests/cases",
+      "+test=stalls +cases=build/seam_hold/src/tests/cases",
+      "+test=core_reset +cases=build/seam_hold/src/tests/cases",
+      "+test=apb_reset +cases=build/seam_hold/src/tests/cases",
+      "+test=bist_traffic +cases=build/seam_hold/src/tests/cases",
+      "+test=order_error +cases=build/seam_hold/src/tests/cases",
+      "+test=registers +cases=build/seam_hold/src/tests/cases",
+      "+test=faint +cases=build/seam_hold/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/seam_model.py",
+  "model": "build/seam_hold/src/model/seam_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64"
