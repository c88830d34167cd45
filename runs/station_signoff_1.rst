Station partition, first whole sign-off (station-1)
===================================================

The sign-off command was run whole on the routed partition of run station-1 (RTL of commit 43e270a with the assertion change of 83a0af1). Every layout, timing and deck check that had finished passed, and three checks failed.

========== ========================================================================================
Check      Failure
========== ========================================================================================
gatesim    0 of 24. Every run failed one cycle after reset from every random start and from all
           ones: ``expected east_frame 0 east_data 0...0, seen east_frame 0 east_data 153e...0000``.
rtl        ``sync/rst_n``: the design description called the reset synchronous, but ``rst_n``
           resets registers only asynchronously.
structure  ``unread_input``: the spare bits of the eight hit fields (``cand_data[0]``,
           ``cand_data[12]`` and six more) are not read.
========== ========================================================================================

Gate-level simulation starts every register at a random value. The top's reset register sampled ``rst_n`` on the clock only, so a start value of 0 gave the internal reset no falling edge, and a register behind a clock gate that stayed closed during reset was never cleared. The frame builder's delay line is such a register, so its random contents reached ``east_data`` at once. The same failure was reproduced on the RTL with a random start. A start value of 1 let the reset act, but the RTL assertions were then evaluated on random state at the first edge.

Fixes (commit 98a4b93 and the two after it):

* The reset register is cleared at once by ``rst_n`` and set on the clock, so the reset is asserted without waiting for an edge and released in step with the clock. The interface's Reset section was changed to match: the outputs are 0 at the end of the cycle in which ``rst_n`` is low.
* Every clock gate is held open while the reset is low, so gated registers take their reset state on the clock too.
* The design descriptions of both levels give the reset as asynchronous.
* The spare bits are listed as unread inputs of the partition, with the reason.

After the fix all twelve runs pass on the RTL in Verilator from random starts 1, 2 and 3 (36 of 36) and from all ones (12 of 12). A rarer start can still fire an RTL assertion in the frame builder at the first clock edge, before the bench's reset has fallen; the bench is to drive a falling edge on ``rst_n`` before the first clock edge. The gate-level runs wait for the partition to be rebuilt from the new RTL.

================================  ========  =========
Figure                            Before    After
================================  ========  =========
bench runs, RTL, zero start       12 of 12  12 of 12
bench runs, RTL, random starts    0 of 36   36 of 36
gatesim items                     0 of 24   not rerun
================================  ========  =========
