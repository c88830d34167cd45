RTL freeze
==========

The RTL is frozen at commit 98a4b93. That commit made the last change for a report: the reset is asserted at once and released on the clock, and clock gates are held open during reset, after the partition's first whole sign-off failed gate-level simulation from random starts (``station_signoff_1.rst``). After the freeze an RTL change needs a reason from a report, a review or a failing test, and is recorded here.

=====================================  =================  ==========================================
Figure at the freeze                   Value              Source
=====================================  =================  ==========================================
Partition, synthesized cells           10,691             synthesis log, station-3
Partition, logic cells (sign-off)      10,432 of 26,000   sign-off size check, station-3
Partition, registers                   3,834
Top, synthesized cells                 5,435              synthesis log, top-4
Top, registers                         2,209
Partition core                         1,320.0 x 880.74   fixed from here on
Partition placed utilization           52.4%              sign-off placement check, station-3
Coverage, lines and branches           100% and 100%      sign-off coverage check
=====================================  =================  ==========================================

Coverage runs in CI from this point, with mutants, beside the bench.

Changes after the freeze
------------------------

Release 1.1 changed the RTL for power, with the bench and reference model held as they were: the partition's window delay line, slot counts, decision fields and bank stage fields in commit ca986db, and the top's frame delay line in commit 667d03c. The power analysis that gives these changes their reason, and what each saved, is in ``power_recovery.rst``. The ports, the latency and the outlines did not change.

======================================  =================  ==========================================
Figure at release 1.1                   Value              Source
======================================  =================  ==========================================
Partition, synthesized cells            11,606             sign-off size check, station-7
Top, synthesized cells                  6,424              sign-off size check, top-9
Partition flops and clock gates         3,840 and 310      synthesis, station-7
Top flops and clock gates               2,211 and 20       synthesis, top-9
Partition placed utilization            52.5%              sign-off placement check, station-7
======================================  =================  ==========================================

Release 1.2 leaves the RTL of release 1.1 as it is, since the base is rebuilt from it with spare cells. The station mask is a change of the RTL made as an ECO. It stands as the patch ``eco/rtl.patch``, which make applies to a copy under ``build/eco``, together with the patches of the reference model and the testbench (``eco_mask.rst``).
