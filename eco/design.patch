--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 30,
+    "seconds": 45,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -78,7 +78,9 @@
       "+test=ctrl_reset +seed=1",
       "+test=both_resets +seed=1",
       "+test=registers",
-      "+test=phases"
+      "+test=phases",
+      "+test=capacity",
+      "+test=capacity_resets +case=capacity"
     ]
   },
   "spec": "doc/specification.rst",
