--- a/design.json
+++ b/design.json
@@ -53,7 +53,15 @@
    "+test=reset",
    "+test=config",
    "+test=rules",
-   "+test=order"
+   "+test=order",
+   "+test=mask_reset",
+   "+test=mask_stations",
+   "+test=mask_boundary",
+   "+test=mask_pair",
+   "+test=mask_config",
+   "+test=mask_all",
+   "+test=mask_hold",
+   "+test=mask_sender"
   ]
  },
  "spec": "doc/interface.rst",
