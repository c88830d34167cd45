Ettringite-HSA release notes
============================

A release of Ettringite-HSA is one commit, from a clean checkout of which ``make signoff`` was run as one job and then ``make handoff``. The records of those runs are kept in ``runs/release_run.txt``, newest first. The current release is described in Ettringite-HSA, with its open items and known limits in Status. The releases below are kept as they were released.

Release 1.4.1
-------------

Release 1.4.1 is commit 851b7f2. Its RTL and layouts are those of release 1.4 (Release 1.4 below), in which a candidate of quality 0 takes part in sharing but never survives. It runs the self-test configurations and the four-state reset check on the shipped layouts as well as on the bases, runs the ECO script's gating for an inverted compare on a case of the routed partition, and writes ``runs/signoff.csv`` from the release run.

``make signoff``, run as one job from a clean checkout of that commit, rebuilt both bases to GDS, applied both ECOs and gave ``SIGNOFF PASS`` for ``hsa_station`` (30 checks passed), ``hsa_top`` (32), ``hsa_station_eco`` (32) and ``hsa_top_eco`` (33), with the frozen checks of both ECOs. The self-test configurations of all four layouts passed their bench, gate-level, power and drop checks. Every sign-off figure equals that of release 1.4's run. The project's checks passed on the bases and on the shipped layouts, the inverted-compare case of the ECO script included, and ``make handoff`` then wrote the views and passed its check. The run took 58 minutes on 15 cores, and CI passed on a clean clone of the same commit in 6.5 minutes (``runs/release_run.txt``).

Figures are from that release run, and the last column names the layout each comes from. The shipped layouts are station-9-eco and top-12-eco2, and the bases station-9 and top-12 are signed off in the same run.

==================================  ==========================  ===============================================  ============================
Target                              Specification               Measured                                         Run
==================================  ==========================  ===============================================  ============================
Power on the workload, typical      partition at most 14.8 mW,  partition 13.65 mW, top 67.53 mW (bases 13.61    station-9-eco, top-12-eco2,
corner (release 1.1 goals)          top at most 70.0 mW         and 67.36 mW)                                    ``release_run.txt``
Clock, ``func`` and ``bist``        8.316 ns (120.24 MHz)       partition +1.312 ns, top +1.681 ns setup (slow)  same
Hold, every mode                    0 ns or better (fast)       partition +0.047 ns, top +0.030 ns               same
Scan shift, ``shift``               40 ns (25 MHz)              partition +26.90 ns, top +27.37 ns setup         same
Flat timing across both levels      met at both corners' RC     setup +1.312 ns, hold +0.033 ns in ``func``,     top-12-eco2 with
                                                                ``shift`` and ``bist``, every partition budget   station-9-eco,
                                                                met in all four copies (thinnest margin          ``flat_timing_top.txt``
                                                                0.050 ns)
Memory self-test                    March C- on both ports and  11,264 accesses, ``bist_done`` at t+11,270,      self-test testbench,
                                    the two-port elements,      every planted memory fault flagged at its        ``mbist.rst``
                                    11,264 cycles               station, port and address
Power and drop in ``bist``          1.5% drop at each level     partition 8.78 mW, 0.040%; top 41.56 mW, 0.057%  station-9-eco, top-12-eco2
Metal-only ECOs                     frozen base layers, pins,   frozen checks passed at both levels, no cell     station-9-eco,
                                    ports, outline, clock tree  added; the partition's abstract equal to the     top-12-eco2
                                                                base's
Link and reset input delay          3.7 ns                      in the top's SDC, met                            top-12-eco2
East output delay                   3.3 ns                      in the top's SDC, met                            top-12-eco2
Global routing overflow             none before detailed route  0 at both levels, frame builder's tightest       station-9, top-12
                                                                area 99%
End-to-end latency                  exactly 69 cycles           69 in every bench run, patched bench too         sign-off bench
Lookup latency                      at most 8, same every bank  5 (even layers) and 6 (odd) in every bank        ``latency.txt``
Throughput at 24 slots              240 M candidates/s          240.50 M/s (8.316 ns period)                     sign-off bench
Candidate slots                     16 to 24                    24                                               sign-off bench
Cells, partition                    about 10,700 (at freeze)    12,077 synthesized, 360 spare cells added in     station-9
                                                                layout
Cells, top                          about 5,400 (at freeze)     6,434 synthesized, 406 spare cells added in      top-12
                                                                layout
Partition outline                   die 1.13 to 1.25 mm2        1,330.56 x 895.86 um die, 1.192 mm2              station-9
Top outline                         die 6.1 to 6.3 mm2,         1,687.20 x 3,711.96 um die, 6.263 mm2 (2.20:1),  top-12
                                    channels 40 um at most      channels 37.8 um
DRC, LVS, antennas                  clean                       LVS and antennas clean at both levels and        station-9, top-12,
                                                                after both ECOs; DRC clean in the partition,     station-9-eco, top-12-eco2
                                                                and in each top one TM2.bR space of 4.44 um
                                                                against 5.0 um (Ettringite-HSA, Status)
Static IR drop, ``func``            1.5% + 1.5% per rail        partition 0.044%, top 0.058% (typical corner)    station-9-eco, top-12-eco2
==================================  ==========================  ===============================================  ============================


The cell counts at freeze are those of release 1.0's RTL. The gated registers, rings and their multiplexers of release 1.1 added 919 cells to the partition's synthesis and 993 to the top's, and the self-test of release 1.3 added 471 to the partition's and 10 to the top's. The patched RTL synthesises to 6,464 cells at the top and 12,072 in the partition, which serve only as the ECOs' references for equivalence.

Release 1.4
-----------

Release 1.4 makes a candidate of quality 0 take part in sharing without ever surviving, because the track finder has no use for it (Ettringite-HSA interface, Decision). Nothing else changes at the ports: the configuration packet, the latency of 69 cycles and the station mask stay as they were. The change is made inside the hardened partition, as a metal-only ECO on release 1.3's routed partition with six of its own spare cells (run station-9-eco), and carried up to the top without a change to the top's layout (run top-12-eco2, release 1.3's base top with the station mask's ECO and the ECO'd partition in all four places). ``eco/quality.tcl`` finds the count compare of the survivor decision by its fanout cone, checks that cone before any change and gates the compare at its driver with the OR of the quality bits. The picture of the ECO's nets and the record of its cut, spares, sign-off and timing are in ``runs/eco_quality.rst``.

==================================  =====================  =====================  =====================  ==========================
Figure                              Release 1.3            ECO'd partition        ECO'd top              Goal or limit
                                    (station-9,            (station-9-eco)        (top-12-eco2)
                                    top-12-eco)
==================================  =====================  =====================  =====================  ==========================
power, ``func``                     13.61, 67.38 mW        13.65 mW               67.53 mW               at most 14.8 and 70.0 mW
setup slack (slow)                  +1.395, +1.681 ns      +1.312 ns              +1.681 ns              0 or better
hold slack (fast)                   +0.047, +0.030 ns      +0.047 ns              +0.030 ns              0 or better
static drop, ``func``               0.044%, 0.058%         0.044%                 0.058%                 1.5%
cells added, removed, moved,        --                     none                   none                   none
resized
spare cells used                    24 at the top          6 in each partition    24 at the top, as      --
                                                                                  in release 1.3
nets rerouted                       52 at the top          13                     52                     --
abstract                            --                     equal to station-9's   unchanged              --
flat timing, worst setup and        +1.395, +0.033 ns      --                     +1.312, +0.033 ns      met at both corners' RC
hold
thinnest budget margin in place     0.050 ns               --                     0.050 ns               0 or better
==================================  =====================  =====================  =====================  ==========================

Release 1.4 is commit 92e962a. ``make signoff``, run as one job from a clean checkout of that commit placed beside the project's own, rebuilt both bases to GDS with the timing of station-9 and top-12, applied both ECOs, and gave ``SIGNOFF PASS`` for ``hsa_station`` (30 checks passed), ``hsa_top`` (32), ``hsa_station_eco`` (32) and ``hsa_top_eco`` (33), in ``func``, ``shift`` and ``bist``, with the frozen checks of both ECOs. The self-test configurations passed on the bases station-9 and top-12 (8.78 and 41.56 mW). The project's checks passed on the bases and on the ECO'd partition and top, the diagnosis check by scan unload included, and ``make handoff`` then wrote the views of release 1.4 and passed its check (``runs/release_run.txt``). The run took 57 minutes on 15 cores. The four-state reset check of station-9-eco's routed netlist was run by hand after that run and passed. The record check of that run compared ``hsa_top_eco`` with release 1.3's figures in ``runs/signoff.csv``, within its 2%.

Release 1.3
-----------

Release 1.3 adds a memory built-in self-test (MBIST) to each partition, run from three new top ports, ``bist_start``, ``bist_done`` and ``bist_fail[3:0]`` (Ettringite-HSA interface, Memory self-test). The controller ``hsa_mbist`` tests the four SRAMs of its station in parallel through the macros' own BIST inputs, so no multiplexer enters the functional SRAM paths: March C- with a solid and a checkerboard background on port A and then on port B, then for each background an element with both ports busy in every cycle (port A reads address j while port B writes j-1) and a port-A read of every address. A run is 11,264 accesses, and ``bist_done`` rises 11,270 cycles after ``bist_start`` (93.7 us at 120.24 MHz). Each bank compares every read beside its macro and keeps a sticky flag for each port, on the scan chains for diagnosis, and ``bist_fail[s]`` rises seven cycles after the first failing read of station s. The function at the functional ports, the latency, the outlines, the spare plan and the station mask are unchanged. ``bist_start`` is taken only in test mode and only after it was 0 there, so in functional mode, driven or not, it has no effect.

The release is a new base on all layers with the self-test, and the station mask made again on it by the same ECO script, with its patches regenerated where their context moved. The partition's pins of release 1.2 stay where they were and its three new pins are added to the fixed pin table, and the top's pins now come from a table of release 1.2's positions too, with the six new ports on the north edge, which had no pin. Each memory's four clock pins are on one leaf of the clock tree, within 0.3 ps of each other. The top's strips have supply straps of their own, in pairs at both ends of every strip rail.

==================================  =====================  =====================  =====================  ==========================
Figure                              Release 1.2            Base (top-12,          ECO'd (top-12-eco)     Goal or limit
                                    (top-11-eco,           station-9)
                                    station-8)
==================================  =====================  =====================  =====================  ==========================
partition power, ``func``           13.48 mW               13.61 mW               --                     at most 14.8 mW
top power, ``func``                 66.93 mW               67.36 mW               67.38 mW               at most 70.0 mW
partition power, ``bist``           --                     8.78 mW                --                     --
top power, ``bist``                 --                     41.56 mW               --                     --
setup slack (slow)                  +2.053, +2.627 ns      +1.395, +1.682 ns      +1.681 ns              0 or better
hold slack (fast)                   +0.068, +0.053 ns      +0.047, +0.030 ns      +0.030 ns              0 or better
static drop, partition ``func``     0.057%                 0.044%                 --                     1.5%
static drop, partition ``bist``     --                     0.040%                 --                     1.5%
static drop, top ``func``           0.134%                 0.058%                 0.058%                 1.5%
static drop, top ``bist``           --                     0.057%                 --                     1.5%
partition cells (synthesis)         11,606                 12,077                 --                     --
flops a partition chain             966                    986, 986, 986, 983     --                     at most 1,000
==================================  =====================  =====================  =====================  ==========================

The self-test flags every planted memory fault at the station, port and address it is planted at, and no other station: a stuck bit in a macro of each station, a transition fault each way, two aliased addresses, a coupling fault, a port-B write that is lost, a port-B write lost only while port A reads its row (found only by the two-port element) and a fault of port A only (``doc/verification.rst``, Memory self-test bench). The testbench's faults run on the project's memory model makes every bank and port of every station fail in turn. The bank is named by unloading the scan chains, not at the ports.

Power and drop in ``bist`` are the sign-off command's, with the self-test testbench as the workload (``signoff/hsa_station_bist.toml``, ``signoff/hsa_top_bist.toml``). The memories draw three times their functional power in ``bist``, but the lookup logic is idle, so both levels draw less than on the functional workload. The record of the self-test's layout, clock pins, timing, power and what failed on the way is ``runs/mbist.rst``.

Release 1.3 is commit 0ce01ec. ``make signoff``, run as one job from a clean checkout of that commit placed beside the project's own, rebuilt the base of both levels to GDS with the timing of runs station-9 and top-12, applied the ECO with the figures of top-12-eco, and gave ``SIGNOFF PASS`` for ``hsa_station`` (30 checks passed), ``hsa_top`` (32) and ``hsa_top_eco`` (32, the frozen check included), with the power goals met (13.61, 67.36 and 67.38 mW). The self-test configurations passed their bench, gate-level simulation, power and drop checks at both levels (8.78 and 41.56 mW), and the project's checks passed on the base and on the ECO'd top: flat timing in ``func``, ``shift`` and ``bist`` at both corners, the scan shift of both routed levels, the four-state reset check, the latency measurement, the lockstep comparison with release 1.0 and the self-test testbench on the routed netlists. The run took 43 minutes on 15 cores. ``make handoff`` from the same checkout then wrote the views of release 1.3 with the constraints of all three modes, and its check of the hand-off constraints passed (``runs/release_run.txt``, which keeps the records of releases 1.2, 1.1 and 1.0 below). CI on a clean clone of the same commit passed in 4.5 minutes.

Sign-off at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

At release 1.3 the partition (run station-9), the top's base (top-12) and the ECO'd top (top-12-eco) pass the sign-off command whole in ``func``, ``shift`` and ``bist`` (``SIGNOFF PASS``), with the locked limits of both modes' files, the outline goals, the project's power goals and, for the ECO, the frozen check of a change in metal only and no cell added (``runs/signoff_station.txt``, ``runs/signoff_top.txt``, ``runs/signoff_top_eco.txt``). The self-test testbench runs in the sign-off command's coverage and mutants checks at every level and as the design's bench of ``signoff/hsa_station_bist.toml`` and ``signoff/hsa_top_bist.toml``, whose bench, gate-level simulation, power and drop checks run it on the RTL and both netlists. The eleven planted memory faults are sign-off faults of the top. The project's own checks pass on the same layouts: flat timing in all three modes at both corners' RC with every partition budget met in all four copies (``runs/flat_timing_top.txt``), the scan shift through every chain of both levels (``runs/scan_sim_station.txt``, ``runs/scan_sim_top.txt``), the four-state reset check with the self-test's outputs and enables probed and ``bist_start`` undriven (``runs/xcheck.txt``), the latency measurement, the self-test testbench on the routed netlists (``make bist-gates``) and the lockstep comparison with release 1.0, in which the self-test outputs stay 0 (``runs/release_run.txt``).

Targets and results at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the runs of release 1.3 named in the last column: the partition station-9, the top's base top-12 and the top after the ECO, top-12-eco. Their records are in ``runs/``, and the runs table is ``runs/README.rst``. Sign-off slack is the sign-off command's, which extracts afresh at the corner's RC. The release's own run, from a clean checkout of its commit, is in ``runs/release_run.txt``.

==================================  ==========================  ===============================================  ============================
Target                              Specification               Measured                                         Run
==================================  ==========================  ===============================================  ============================
Power on the workload, typical      partition at most 14.8 mW,  partition 13.61 mW, top 67.38 mW (base top       station-9, top-12-eco,
corner (release 1.1 goals)          top at most 70.0 mW         67.36 mW; release 1.2: 13.48 and 66.93 mW)       ``signoff_*.txt``
Clock, ``func`` and ``bist``        8.316 ns (120.24 MHz)       partition +1.395 ns, top +1.681 ns setup (slow)  same
Hold, every mode                    0 ns or better (fast)       partition +0.047 ns, top +0.030 ns               same
Scan shift, ``shift``               40 ns (25 MHz)              partition +26.90 ns, top +27.37 ns setup         same
Flat timing across both levels      met at both corners' RC     setup +1.395 ns, hold +0.033 ns in ``func``,     top-12 with station-9,
                                                                ``shift`` and ``bist``, every partition budget   ``flat_timing_top.txt``
                                                                met in all four copies (thinnest margin
                                                                0.050 ns)
Memory self-test                    March C- on both ports and  11,264 accesses, ``bist_done`` at t+11,270,      self-test testbench,
                                    the two-port elements,      every planted memory fault flagged at its        ``mbist.rst``
                                    11,264 cycles               station, port and address
Power and drop in ``bist``          1.5% drop at each level     partition 8.78 mW, 0.040%; top 41.56 mW, 0.057%  station-9, top-12
Metal-only ECO                      frozen base layers, pins,   frozen check passed, no cell added               top-12-eco
                                    ports, outline, clock tree
Link and reset input delay          3.7 ns                      in the top's SDC, met                            top-12-eco
East output delay                   3.3 ns                      in the top's SDC, met                            top-12-eco
Global routing overflow             none before detailed route  0 at both levels, frame builder's tightest       station-9, top-12
                                                                area 99%
End-to-end latency                  exactly 69 cycles           69 in every bench run, patched bench too         sign-off bench
Lookup latency                      at most 8, same every bank  5 (even layers) and 6 (odd) in every bank        ``latency.txt``
Throughput at 24 slots              240 M candidates/s          240.50 M/s (8.316 ns period)                     sign-off bench
Candidate slots                     16 to 24                    24                                               sign-off bench
Cells, partition                    about 10,700 (at freeze)    12,077 synthesized, 360 spare cells added in     station-9
                                                                layout
Cells, top                          about 5,400 (at freeze)     6,434 synthesized, 406 spare cells added in      top-12
                                                                layout
Partition outline                   die 1.13 to 1.25 mm2        1,330.56 x 895.86 um die, 1.192 mm2              station-9
Top outline                         die 6.1 to 6.3 mm2,         1,687.20 x 3,711.96 um die, 6.263 mm2 (2.20:1),  top-12
                                    channels 40 um at most      channels 37.8 um
DRC, LVS, antennas                  clean                       LVS and antennas clean at both levels and        station-9, top-12,
                                                                after the ECO; DRC clean in the partition, and   top-12-eco
                                                                in each top one TM2.bR space of 4.44 um
                                                                against 5.0 um (Ettringite-HSA, Status)
Static IR drop, ``func``            1.5% + 1.5% per rail        partition 0.044%, top 0.058% (typical corner)    station-9, top-12-eco
==================================  ==========================  ===============================================  ============================

The cell counts at freeze are those of release 1.0's RTL. The gated registers, rings and their multiplexers of release 1.1 added 919 cells to the partition's synthesis and 993 to the top's, and the self-test of release 1.3 added 471 to the partition's and 10 to the top's. The patched RTL of release 1.3 synthesises to 6,464 cells at the top, which serves only as the ECO's reference for equivalence.

Release 1.2
-----------

Release 1.2 adds one function, the station mask, and carries spare cells in both levels for later changes in metal. Bit 17 of a configuration packet, ``mask``, leaves the survivors of its station out of the frames while its candidates are still accepted and still compete for hits. A survivor of a candidate of cycle a is left out exactly when the last packet of its station at or before cycle a+54 had mask 1 (Ettringite-HSA interface, Station mask). Latency stays 69 cycles and nothing else changes. **The change is not compatible for a sender that sets unused packet bits**, for example all ones: such a sender worked with release 1.1, since 1.1 ignores bit 17, and with release 1.2 it masks its station and loses all its survivors without an error.

The base of release 1.2 is release 1.1's RTL rebuilt on all layers (runs station-8 and top-11). The partition has 24 spare groups on a grid and the top 26, beside each link's input register, beside each partition's survivor pins, along the channels and on a grid over both strips outside the frame builder's core. A group holds a scan flop on the chains and the clock tree, a mux, NAND, NOR, AND, OR and XOR gates, inverters, two buffer sizes and an antenna diode (Ettringite-HSA specification, Spare cells). The partition's pins are placed from a table of release 1.1's positions, so that a netlist change no longer moves them. The top is placed with the placer's routability aim at 85%, which takes the frame builder's tightest area at global routing from 107% (release 1.1) to 97%.

.. image:: ../runs/hsa_top_eco.png
   :width: 160

The mask is made as an ECO on the base's routed top. The picture shows the nets it made, from the mask registers in the west strip through the channels to the gates beside the partitions' survivor pins. ``eco/`` holds the RTL, reference model, testbench and check changes as patches, which make applies to a copy under ``build/eco``, and ``eco/mask.tcl`` connects spare cells of the base and reroutes the changed nets (``runs/eco_mask.rst``). The base's RTL, bench and scripts are unchanged, so make still rebuilds the base.

==================================  =====================  =====================  ==========================
Figure                              Base (top-11)          ECO'd (top-11-eco)     Goal or limit
==================================  =====================  =====================  ==========================
cells                               406 of them spares     the same cells, 24     none added, moved or
                                                           spares connected       resized
nets rerouted                       --                     53                     --
layers changed                      --                     Metal1 to Metal5 and   top metals and base layers
                                                           Via1 to Via4           unchanged
setup slack, ``func`` (slow)        +2.640 ns              +2.627 ns              0 or better
hold slack (fast)                   +0.054 ns              +0.053 ns              0 or better
power on the workload (typical)     66.90 mW               66.93 mW               at most 70.0 mW
wire length                         997,850 um             1,008,800 um           --
mask path slew at the gate          --                     0.107 to 0.160 ns      kit limits
==================================  =====================  =====================  ==========================

The partition's base (station-8) is at +2.053 ns setup, +0.068 ns hold and 13.48 mW against the goal of 14.8 mW. The spare cells' own power is 0.126 mW in each partition and 0.160 mW at the top.

Release 1.2 is commit caaebe4. ``make signoff``, run as one job from a clean checkout of that commit placed beside the project's own, rebuilt the base of both levels to GDS with the timing of runs station-8 and top-11, applied the ECO with the figures of top-11-eco, and gave ``SIGNOFF PASS`` for ``hsa_station`` (30 checks passed), ``hsa_top`` (31) and ``hsa_top_eco`` (32, the frozen check included), with the power goals met (13.48, 66.90 and 66.93 mW), in 66 minutes. The project's checks passed on the base and on the ECO'd top (flat timing in both modes at both corners, the scan shift of both routed levels, the four-state reset check, the latency measurement), and so did the lockstep comparison with release 1.0. ``make handoff`` from the same checkout then wrote the views of release 1.2, the partition with its spares and the ECO'd top, and its check of the hand-off constraints passed (``runs/release_run.txt``, which keeps the records of releases 1.1 and 1.0 below).

The open items and known limits of release 1.2 are listed in the Status of its own commit, caaebe4.

Release 1.1
-----------

Release 1.1 is the same block at 28% less power in the partition and 26% less in the whole, on the same workload run at the typical corner. Its ports, latency, throughput, floorplan and outlines are those of release 1.0, and the testbench and reference model are unchanged. The pins keep their edges and layers, but their positions along the edges moved with the new netlists (Ettringite-HSA integration notes, Pins and routing).

==========  ===============  ===============  =========  ==================
Level       Release 1.0      Release 1.1      Goal       Runs
==========  ===============  ===============  =========  ==================
partition   18.53 mW         13.26 mW         14.8 mW    station-4, station-7
top         87.87 mW         65.09 mW         70.0 mW    top-6, top-9
==========  ===============  ===============  =========  ==================

The savings come from clock gates on registers that held their value most cycles, a ring of entries in place of the partition's window delay line and of the top's frame delay line, and a clock-tree plan that sizes each root by its load and aims at 150 ps of clock slew. The record of the analysis, each change and what it saved is ``runs/power_recovery.rst``. The partition's survivor outputs are now held 0.15 ns past its mean clock arrival, which flat timing called for once the tree had changed (``runs/flat_timing_corners.rst``).

Release 1.1 is commit e8862a5. ``make signoff``, run as one job from a clean checkout of that commit placed beside the project's own, rebuilt both levels to GDS with the timing of runs station-7 and top-9 in 48.7 minutes, gave ``SIGNOFF PASS`` for ``hsa_station`` (30 checks passed) and ``hsa_top`` (31 passed) with both power goals met (13.26 and 65.09 mW), and the project's checks passed: flat timing in both modes at both corners, the scan shift of both routed levels, the four-state reset check and the latency measurement. ``make handoff`` from the same checkout then wrote the hand-off views, and its check of the hand-off constraints passed (``runs/release_run.txt``).

Three mutants in changed code survived the unchanged bench and were listed in ``signoff/pending`` under the project's own keys, since no stimulus at the ports can show them. The survivors of the current release are listed in the README (Status).

Release 1.0
-----------

Release 1.0 is commit 2ee517a. ``make signoff``, run as one job from a clean checkout of that commit, rebuilt both levels to GDS with the timing of runs station-4 and top-6, gave ``SIGNOFF PASS`` for ``hsa_station`` (30 checks passed) and ``hsa_top`` (31 passed), and the project's checks passed: flat timing in both modes at both corners, the scan shift of both routed levels, the four-state reset check and the latency measurement. ``make handoff`` from the same checkout then wrote the hand-off views and its check of the hand-off constraints passed (``runs/release_run.txt``, which keeps that record). At that release nothing was open.

How to rebuild release 1.0 is given under Rebuilding older releases. The locked testbench and reference model are those of 2ee517a. Rebuilt this way from a clean checkout after release 1.1, 2ee517a again gave ``SIGNOFF PASS`` at both levels (30 and 31 checks, 18.53 and 87.87 mW) and passed its project checks, in 47 minutes (``runs/release_run.txt``).

Rebuilding older releases
-------------------------

To rebuild release 1.4.1, clone the project, check out its commit 851b7f2 in the clone, and run ``make signoff`` and then ``make handoff`` there, where the lock is found, as its release run did. It builds the tops top-12 and top-12-eco2, whose channel strap breaks the kit's rule TM2.bR (Ettringite-HSA, Status), where the current flow builds top-13.

To rebuild release 1.4, clone the project, check out its commit 92e962a in the clone, and run ``make signoff`` and then ``make handoff`` there, where the lock is found, as its release run did. Its ``make signoff`` runs the self-test configurations on the bases only and the four-state reset check on station-9's netlist only. Release 1.4.1 changes no RTL, bench or layout script over release 1.4, so its own release run builds the same layouts.

To rebuild release 1.3, clone the project, check out its commit 0ce01ec in the clone, and run ``make signoff`` and then ``make handoff`` there, where the lock is found, as its release run did. The lock has not changed since. That commit was not run again for release 1.4, but release 1.4 keeps release 1.3's base RTL, bench and layout scripts, and its own release run built the same base layouts with the same sign-off figures (station-9: +1.3949 ns, 13.612 mW; top-12: +1.682 ns, 67.358 mW).

To rebuild release 1.2, 1.1 or 1.0, clone the project, check out its commit (caaebe4, e8862a5 or 2ee517a) in the clone, and run ``make signoff`` and then ``make handoff`` there, **in a folder where the sign-off command finds no lock**. The lock now holds the limits of the ``bist`` mode, which those releases lack, so their lock check fails wherever the lock is found. The lock is not applicable to them, and their own records in ``runs/release_run.txt`` were made with the lock of their time.
