diff -ru c/checks/xcheck_top_probes.svh d/checks/xcheck_top_probes.svh
--- a/checks/xcheck_top_probes.svh	2026-12-21 21:54:00.001851435 +0000
+++ b/checks/xcheck_top_probes.svh	2026-12-21 21:54:00.009836538 +0000
@@ -25,6 +25,8 @@
 `PROBE(dut.packet_valid)
 `PROBE(dut.cand_valid)
 `PROBE(dut.u_config.enable)
+`PROBE(dut.u_config.mask)
+`PROBE(dut.u_frame.kept)
 `PROBE(dut.u_frame.pointer)
 `STATION_PROBES(0)
 `STATION_PROBES(1)
