--- a/design.json
+++ b/design.json
@@ -70,10 +70,10 @@
       "+test=coefficients",
       "+test=core_reset",
       "+test=reg_reset",
-      "+test=reset_sweep",
+      "+test=reset_sweep,read_clear_resets",
       "+test=power_up",
       "+test=full_scale",
-      "+test=registers",
+      "+test=registers,read_clear",
       "+test=random +seed=7",
       "+test=vectors"
     ],
