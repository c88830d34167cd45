--- a/design.json
+++ b/design.json
@@ -50,11 +50,11 @@
    "+test=random +seed=3",
    "+test=hotspot",
    "+test=window",
-   "+test=abc",
-   "+test=reset",
-   "+test=config",
-   "+test=rules",
-   "+test=order"
+   "+test=abc:order",
+   "+test=reset:mask_reset",
+   "+test=config:rules",
+   "+test=mask_stations:mask_boundary:mask_pair:mask_config",
+   "+test=mask_all:mask_hold:mask_sender:mask_toggle"
   ]
  },
  "spec": "doc/interface.rst",
