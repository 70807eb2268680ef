diff --git a/design.json b/design.json
index d322351..6fba986 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=register_reset +seed=9",
       "+test=registers +seed=11",
       "+test=collisions +seed=13",
-      "+test=refresh +seed=15"
+      "+test=refresh,corrected_max +seed=15"
     ]
   },
   "spec": "doc/specification.rst",
