--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 12,
+    "seconds": 17,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -82,7 +82,8 @@
       "+test=random_gaps +seed=1 +case=noisy",
       "+test=random_gaps +seed=2 +case=clean",
       "+test=reset_pulse",
-      "+test=bit_order"
+      "+test=bit_order",
+      "+test=input_wait +hold_words=16 +stop_windows=17147:17148,17275:17276,17403:17404"
     ]
   },
   "spec": "doc/plan.rst",
