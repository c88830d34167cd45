Memory self-test
================

Release 1.3 adds the memory self-test (Ettringite-HSA interface, Memory self-test; Ettringite-HSA specification, Memory self-test) and is a new base on all layers: run station-9 of the partition, run top-12 of the top and run top-12-eco, the station mask made again by the same ECO script on top-12. The figures below come from those runs unless another run is named.

Controller in the layout
------------------------

The placer put the 62 cells of ``u_mbist`` in the central band between the memory rows, in a patch 210 x 240 um from x = 681 to 890 um and y = 488 to 730 um, under the pin edge of the two northern memories and centred 40 um east of the partition's middle. The compare register of each port sits at its memory's pin edge (``miss_a`` and ``miss_b``, 4 to 20 um inside the band), and the eight sticky flags gather beside the controller, whose OR reads them (x = 780 to 785 um, y = 578 to 643 um). Each memory's ``u_bist_select`` gate stands between the memory and the controller, 100 to 230 um from the memory's enable pins. The broadcast nets, address, data bits and enables of each port, run from the controller to the four memories, up to 650 um, and took hold buffers like the functional inputs.

==============================================  ============
Partition                                       station-9
==============================================  ============
cells after synthesis                           12,077 (11,606 at release 1.2)
flops a chain                                   986, 986, 986, 983 (966 at release 1.2)
cell area                                       395,741 um\ :sup:`2` (388,129)
wire length                                     994,583 um (904,844)
global route, tightest area                     90% (81%)
==============================================  ============

Clock pins of the memories
--------------------------

Each memory's ``A_BIST_CLK`` and ``B_BIST_CLK`` are on the net of its ``A_CLK`` and ``B_CLK``. In the first build the tree builder, which clusters sinks by place, hung the ``B_CLK`` of ``g_bank[2]`` on another leaf than its three other clock pins, 49 ps later at the slow corner. ``flow/cts.tcl`` now moves the four clock pins of each memory to the leaf of its ``A_CLK`` after the tree is built. The partition's flat timing alone reports the arrivals (``make flat-timing``, slow corner, func):

================  ==========  ==============  ==========  ==============  ==========
Memory            A_CLK, ns   A_BIST_CLK, ns  B_CLK, ns   B_BIST_CLK, ns  Spread, ps
================  ==========  ==============  ==========  ==============  ==========
``g_bank[0]``     1.2117      1.2117          1.2119      1.2119          0.2
``g_bank[1]``     1.2102      1.2102          1.2099      1.2100          0.3
``g_bank[2]``     1.2226      1.2226          1.2227      1.2226          0.1
``g_bank[3]``     1.2202      1.2202          1.2199      1.2199          0.3
================  ==========  ==============  ==========  ==============  ==========

The memories' timing views take read data from ``A_CLK`` and ``B_CLK``, so in ``bist`` the compare paths start at those pins while the BIST inputs are checked at the BIST clock pins. With the four pins on one leaf, the two clocks of a port differ by the wire between the pins only.

Timing in bist
--------------

The partition's sign-off gives the same worst slacks in ``func`` and ``bist``, +1.395 ns of setup at the slow corner and +0.047 ns of hold at the fast corner (station-9, ``hsa_station`` run). The worst setup path is the self-test's own compare path, from a memory's ``B_CLK`` through its read data (5.4 ns clock-to-output at the slow corner) and a 16-bit compare into ``miss_b``. The worst hold paths are the broadcast BIST inputs into the memories, which need up to 0.34 ns of hold at the fast corner. The flow repairs hold to 0.1 ns at global route, and after extraction at the fast corner's RC the tightest, ``u_mbist.b_write`` into ``g_bank[3]``, kept 0.033 ns in the flow's report and 0.047 ns in the sign-off's. At release 1.2 the partition had +2.053 ns of setup, set by functional paths.

Flat timing of the top with the four copies in place passes in ``func``, ``shift`` and ``bist`` at both corners' RC, with every partition budget met in all four copies. In ``bist`` the flat design's worst slacks are +1.395 ns of setup (slow) and +0.033 ns of hold (fast), and the thinnest budget margin is 0.050 ns, the hold side of ``scan_in[1]`` of ``u_station3`` at the fast corner, in every mode.

Power and static drop in bist
-----------------------------

The sign-off command measured power and drop with the self-test testbench as the workload (``signoff/hsa_station_bist.toml`` and ``signoff/hsa_top_bist.toml``, ``--only bench,gatesim,power,ir``), in mode ``bist`` over the window of one whole run, 151.8 to 93,873.1 ns of the ``bist`` run. The top takes each partition with the partition's own self-test power.

==================================  ==================  ==================  ==================
Figure, typical corner              Partition, func     Partition, bist     Top, bist
==================================  ==================  ==================  ==================
power (mW)                          13.61               8.78
of which the memories (mW)          1.36                4.42
worst static drop                   0.0435%, 0.522 mV   0.0395%, 0.474 mV
limit on each rail                  1.5%                1.5%                1.5%
==================================  ==================  ==================  ==================

In ``bist`` the memories draw three times their functional power, since every memory is accessed in every cycle, but the lookup logic is idle, so the partition draws 35% less than on the functional workload and its drop is lower.

What failed on the way
----------------------

* The first build shared one AND gate for all eight BIST enables, since synthesis merges equal gates, and its net across the partition reached two memories with 1.01 ns of slew against the limit of 1.0 ns. Each memory now has its own gate, placed in the RTL.
* The same build missed hold by 0.011 ns at ``B_BIST_ADDR[2]`` of ``g_bank[1]``. The rebuild with the separate gates placed the broadcast nets anew and ended at +0.021 to +0.033 ns in the flow, so no change was made for hold, and the margin stays thin.
* Gate-level simulation of the interface testbench's ``reset`` run failed from all-ones and one random start. The run raises ``test_mode`` for twelve cycles in mid-traffic, and the simulator gave the undriven ``bist_start`` the value 1, so a self-test run started and overwrote live SRAM entries. A start now needs ``bist_start`` 0 in test mode first.
* Flat timing in ``shift`` found ``bist_fail`` of ``u_station3``, 3.7 mm from the top's result registers, 0.31 ns late in place. The partition's budget for its results went from 3.5 to 5.0 ns.
* The tree builder split one memory's clock pins (above).
* With the top's pins placed from a table of release 1.2's positions, a diode at a partition pin became the ninth load of a reset net, over the fanout limit of 8, since the diodes are placed after repair. A design repair now follows the diodes.
* Gate-level simulation of the self-test testbench's ``restart`` run on the partition's netlist fired a survivor-protocol assertion of the frame builder after the scan shift, which leaves the partition's outputs arbitrary. Those assertions now hold in functional mode only.
* With the self-test testbench as an extra bench, the mutants check of the top caught 25 of 30 mutants (bar 26). Three survivors were in the compare path of port B, which a clean memory never exercises. The testbench's ``faults`` run on the project's memory model plants a read fault in every bank and port in turn and catches them.
