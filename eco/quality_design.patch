--- a/design.json
+++ b/design.json
@@ -43,17 +43,17 @@
   "data": [],
   "seconds": 40,
   "plusargs": [
-   "+test=smoke",
+   "+test=smoke:quality_owner",
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=3",
    "+test=hotspot",
-   "+test=window",
+   "+test=window:quality_share",
    "+test=abc:order",
    "+test=reset:mask_reset",
    "+test=config:rules",
-   "+test=mask_stations:mask_boundary:mask_pair:mask_config",
+   "+test=mask_stations:mask_boundary:mask_pair:mask_config:quality_mask",
    "+test=mask_all:mask_hold:mask_sender:mask_toggle"
   ]
  },
--- a/designs/hsa_station.json
+++ b/designs/hsa_station.json
@@ -44,18 +44,18 @@
   "seconds": 40,
   "instance": "dut.u_station0",
   "plusargs": [
-   "+test=smoke",
+   "+test=smoke:quality_owner",
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=3",
    "+test=hotspot",
-   "+test=window",
-   "+test=abc",
-   "+test=reset",
-   "+test=config",
-   "+test=rules",
-   "+test=order"
+   "+test=window:quality_share",
+   "+test=abc:order",
+   "+test=reset:mask_reset",
+   "+test=config:rules",
+   "+test=mask_stations:mask_boundary:mask_pair:mask_config:quality_mask",
+   "+test=mask_all:mask_hold:mask_sender:mask_toggle"
   ]
  },
  "spec": "doc/interface.rst",
