diff --git a/design.json b/design.json
index b13c47b..4d3e16b 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=queue_parity",
       "+test=bc0",
       "+test=ring",
-      "+test=lock"
+      "+test=lock",
+      "+test=l1a_mask"
     ],
     "timescale": "1ns/1ps"
   },
