--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "seam_aligner",
   "files": [
-    "build/seam_hold/src/rtl/*.v"
+    "build/gain_hold/src/rtl/*.v"
   ],
   "inc": [],
   "clocks": [
@@ -31,31 +31,31 @@
   "bench": {
     "top": "seam_aligner_tb",
     "files": [
-      "build/seam_hold/src/tb/seam_aligner_tb.sv"
+      "build/gain_hold/src/tb/seam_aligner_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/seam_hold/src/tests/cases"
+      "build/gain_hold/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/seam_hold/src/tests/cases",
-      "+test=bist +cases=build/seam_hold/src/tests/cases",
-      "+test=bist_fault +sram_fault=g_seam[2].u_slice.u_odd.u_macro,g_seam[1].u_slice.u_even.u_macro:5:0 +cases=build/seam_hold/src/tests/cases",
-      "+test=limits +cases=build/seam_hold/src/tests/cases",
-      "+test=edge +cases=build/seam_hold/src/tests/cases",
-      "+test=stalls +cases=build/seam_hold/src/tests/cases",
-      "+test=core_reset +cases=build/seam_hold/src/tests/cases",
-      "+test=apb_reset +cases=build/seam_hold/src/tests/cases",
-      "+test=bist_traffic +cases=build/seam_hold/src/tests/cases",
-      "+test=order_error +cases=build/seam_hold/src/tests/cases",
-      "+test=registers +cases=build/seam_hold/src/tests/cases",
-      "+test=hold +cases=build/seam_hold/src/tests/cases"
+      "+test=workload +cases=build/gain_hold/src/tests/cases",
+      "+test=bist +cases=build/gain_hold/src/tests/cases",
+      "+test=bist_fault +sram_fault=g_seam[2].u_slice.u_odd.u_macro,g_seam[1].u_slice.u_even.u_macro:5:0 +cases=build/gain_hold/src/tests/cases",
+      "+test=limits +cases=build/gain_hold/src/tests/cases",
+      "+test=edge +cases=build/gain_hold/src/tests/cases",
+      "+test=stalls +cases=build/gain_hold/src/tests/cases",
+      "+test=core_reset +cases=build/gain_hold/src/tests/cases",
+      "+test=apb_reset +cases=build/gain_hold/src/tests/cases",
+      "+test=bist_traffic +cases=build/gain_hold/src/tests/cases",
+      "+test=order_error +cases=build/gain_hold/src/tests/cases",
+      "+test=registers +cases=build/gain_hold/src/tests/cases",
+      "+test=hold +cases=build/gain_hold/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/seam_hold/src/model/seam_model.py",
+  "model": "build/gain_hold/src/model/seam_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64"
