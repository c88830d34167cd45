Power recovery for release 1.1
==============================

Release 1.0 draws 87.87 mW on the workload run at the typical corner, 18.53 mW in each partition (run station-4) and 13.73 mW in the top's own cells (run top-6). Release 1.1 holds the same ports, latency and throughput at 20% less power. The goals are 14.8 mW for ``hsa_station`` and 70.0 mW for ``hsa_top``, from the sign-off power check on the same workload run. Every figure below is that check's, read from its instance table with ``flow/power_table.py``, unless it is marked as an estimate.

Release 1.0
-----------

Power by class, in mW:

=================  ===========  ========================
Class              hsa_station  hsa_top, own cells
=================  ===========  ========================
total              18.535       13.730 (87.869 in all)
internal           14.830       10.713
switching          3.700        3.014
leakage            0.005        0.003
clock              4.361        2.748
sequential         10.903       9.052
combinational      1.892        1.931
macro              1.379        74.139 (four partitions)
=================  ===========  ========================

In the partition the clock and the registers that it reaches every cycle took most of it. A scan flop on the free-running clock costs about 4.4 uW in its clock pin alone, against about 0.8 uW for one behind a closed gate, and 0.1 uW more for each MHz of toggles at its output. A clock gate costs about 2.3 uW, and its clock pin (5 fF) is a larger load on the tree than a flop's.

============================  ===========  =====  ======
Partition, 1.0                Clock        Cells  mW
============================  ===========  =====  ======
flip-flops                    free         1,005  7.109
flip-flops                    gated        2,829  3.794
clock-tree buffers            free         217    3.252
clock-tree buffers            gated        432    0.600
clock gates                                222    0.507
SRAMs                                      4      1.379
other buffers and logic                           1.893
============================  ===========  =====  ======

Of the 217 buffers of the free-running tree, 29 were ``sg13g2_buf_16`` at 33 uW each, and each of the 222 gated nets had a ``buf_16`` root after its gate. The largest register groups:

=======================================================  =====  =====  =====
Partition register group, 1.0                            Flops  Free   mW
=======================================================  =====  =====  =====
claim records' wires, four banks                         1,344  0      1.697
window delay line, ``stage_slot``                        260    260    1.614
window delay line, ``stage_valid``                       52     52     0.837
carry stages                                             200    0      0.749
slot fields                                              960    0      0.639
bank ``result_displaced``                                96     96     0.509
owned-hit counts                                         96     96     0.429
survivor record                                          47     47     0.415
bank request, lookup, compare and result addresses       128    128    1.120
=======================================================  =====  =====  =====

At the top the registers were mostly gated already. The four links' word registers (528 flops, 3.10 mW) load only on a valid word, 47% of the cycles on the workload, and their power is the toggling of random data. The frame delay line (996 flops, 2.62 mW) shifted every third cycle, so every crossing was written three times. ``east_data`` (128 flops, 1.24 mW) loads every cycle. The top's clock tree took 2.64 mW, 1.47 mW of it behind gates, and its other buffers 1.12 mW.

Levers
------

=============================================  ==========  ========================================  =========
Lever                                          Estimate    Risk                                      Taken
=============================================  ==========  ========================================  =========
window line stages 6 to 46 as a ring           -1.7 mW     41:1 read multiplexer; its output is      yes
                                                           registered as stage 47
slot registers of the tapped stages, counts    -0.6 mW     none found, the gating is exact           yes
and decision fields behind gates
bank stage fields behind the stage valids      -1.2 mW     enables on the SRAM read path, which      yes
                                                           had 5 ns to spare
clock-tree plan for the gated nets             -1 mW       hold and skew, since the tree's slew      yes
                                                           aim is relaxed
frame delay line as a ring                     -1.0 mW     3:1 multiplexers on 332 bits in the       yes
                                                           frame builder, whose area routes at
                                                           full demand
``east_data`` held while zero                  -0.03 mW    a gate at an output with a budget         no
carry stages as a ring of three                -0.45 mW    pointer carried with the window stages    no
clock gates placed at their sinks' centroid    none        none                                      no
trunk of ``buf_4`` only                        -0.35 mW    skew 0.25 ns, over the 0.15 ns limit      no
=============================================  ==========  ========================================  =========

The SRAMs' enables need no change. In the kit's Liberty the macro's clock costs nothing while ``A_MEN`` or ``B_MEN`` is low, and both are already driven only on an access, so the 1.38 mW of the four macros is the accesses themselves. Leakage is 5 uW at the typical corner, so sizing for leakage gains nothing. Data toggling into the crossbars falls with the bank's gated request fields, which no longer return to zero on idle cycles.

Changes
-------

Window delay line (partition, ``hsa_slots``). Stages 1 to 5 and 47 to 52 are read by taps and stay registers. Stages 6 to 46 are a ring of 41 entries of six bits, one written per cycle behind its own gate, and the entry about to be written gives stage 46 (``u_slots.g_ring``, ``ring_pointer``). The slot registers of the tapped stages load through a gate on the valid bit of the stage before them, which holds them exactly when their value would not change, because ``p0_slot`` loads only on an accepted candidate. An assertion in each stage checks that. The line's flops went from 2.451 to 0.963 mW (station-4 to station-6), and its 47 new gates take 0.13 mW, against an estimate of 1.7 mW saved. The ring's valid bits take 0.20 mW, more than expected, because their data input toggles with every candidate and a scan flop's data pin costs about 0.04 uW per MHz.

Counts and decision (partition, ``hsa_slots``). ``count[s]`` loads through a gate on raised or retraction, its only cycles of change, and the decision register's slot, count and retractions on the valid bit of tap 52. The count flops went from 0.429 to 0.042 mW and their 24 gates take 0.05 mW. The decision fields went from 0.096 to 0.068 mW.

Bank stages (partition, ``hsa_bank``). The request fields load on ``access_valid``, the lookup fields on ``request_valid``, the compare fields, bypass flags and read data register on ``lookup_valid``, and the result and prior fields on ``compare_valid`` or ``result_valid``. The outputs ``result_won`` and ``result_displaced`` are gated exactly; every other held field is read only with its stage's valid or a bypass flag that requires it. The four banks' stage fields went from 3.233 to 1.877 mW, with 16 new gates. Because the compare address now holds on idle cycles, the claim records' wire inputs toggle less, and their 1,344 flops went from 1.697 to 1.130 mW (station-5) with no change to them.

Clock tree (both levels, ``flow/cts.tcl``). The tree aims at 150 ps of clock slew at the slow corner instead of the libraries' 84 ps, roots are sized by their load instead of ``buf_16`` everywhere, and a gated net that its gate drives within that slew gets no tree (none did, since ``sg13g2_slgcp_1`` alone gave 426 ps on the best eight-sink net). On the 1.0 RTL this alone took the partition from 18.535 to 17.580 mW (trial run station-4t), and on the new RTL from 14.087 (station-5) to 13.232 mW (station-6). A trunk of ``buf_4`` only was estimated at 0.35 mW less but gave 0.25 ns of skew, and clock gates moved to their sinks' centroid gained nothing.

Frame ring (top, ``hsa_frame``). The three delay stages became a ring of three entries, each behind its own gate, with a one-hot pointer. The oldest entry takes the collection at the phase-1 edge, the oldest gives the leaving frame and the second oldest the sort keys. Each crossing is written once and each frame flop is clocked once in nine cycles instead of three. The frame flops went from 2.618 to 1.129 mW (top-6 to top-7), against an estimate of 1.0 mW net; the read multiplexers added about 1,000 cells and 0.32 mW of logic, so the top's own power fell by 1.19 mW. Synthesis slack on the rank register fell to 1.17 ns; after routing the top's worst setup slack is above 2 ns.

Survivor budget (partition constraints). The new tree moved the clock arrivals at the partition's registers (on the 1.0 RTL the mean at the slow corner went from 1.441 to 1.185 ns in trial station-4t, and on station-7 it is 1.498 ns), and flat timing of station-6 in top-8 found the top capturing survivors up to 0.021 ns after a copy's mean clock arrival, where the partition alone assumed -0.026 ns: the hold-side budget missed by 0.017 ns in ``u_station1`` and 0.048 ns in ``u_station2``. The survivor outputs' minimum output delay became -0.15 ns, so the partition holds them 0.15 ns past its mean clock arrival. Its layout added one delay cell to each of the 48 survivor outputs (station-7), and every budget of every copy holds again (``flat_timing_corners.rst``).

Results
-------

Power by class, in mW. Runs station-4 and top-6 are release 1.0. Station-5 has the new partition RTL with the 1.0 tree settings, station-6 adds the tree plan, and station-7 the survivor budget, which is the release layout. Top-7 has the frame ring on station-5's views with the 1.0 tree settings, top-8 adds the tree plan on station-6's views, and top-9 is the release layout on station-7's views. Station-4, -6, -7 and top-6, -8, -9 are whole sign-off runs; the others are the power check alone (``--only power``) on a routed layout. The top's columns are its own cells; its total adds the four partitions at their own run's power.

==============  =========  =========  =========  =========  =======  =======  =======  =======
Class           station-4  station-5  station-6  station-7  top-6    top-7    top-8    top-9
==============  =========  =========  =========  =========  =======  =======  =======  =======
total           18.535     14.087     13.232     13.260     87.869   --       64.881   65.086
own cells       --         --         --         --         13.730   12.539   11.955   12.046
internal        14.830     10.987     10.274     10.300     10.713   9.428    9.039    9.149
switching       3.700      3.095      2.952      2.955      3.014    3.108    2.913    2.894
leakage         0.005      0.005      0.005      0.005      0.003    0.003    0.003    0.003
clock           4.361      4.013      3.208      3.207      2.748    2.551    2.144    2.061
sequential      10.903     7.052      7.028      7.027      9.052    7.618    7.592    7.573
combinational   1.892      1.664      1.637      1.668      1.931    2.371    2.219    2.413
macro           1.379      1.358      1.358      1.358      74.139   --       52.926   53.040
==============  =========  =========  =========  =========  =======  =======  =======  =======

The partition's 1.0 tree settings on the 1.0 RTL gave 18.535 mW, and the new settings on the same RTL 17.580 mW (trial station-4t), so the tree plan is worth about 0.95 mW on the old RTL and 0.86 mW on the new one. The 48 delay cells of the survivor budget added 0.03 mW.

What each lever saved in the partition, from the instance tables of station-4 and station-6, in mW. The groups are flops alone; their new clock gates are counted with all the others.

===========================================  ===========  =========  =======
Group                                        station-4    station-6  Change
===========================================  ===========  =========  =======
window delay line and ring                   2.451        0.963      -1.488
bank stage fields                            3.233        1.877      -1.356
claim records' wires (fewer data toggles)    1.697        1.127      -0.570
owned-hit counts                             0.429        0.042      -0.387
decision register                            0.096        0.068      -0.028
other flops                                  2.997        2.950      -0.047
clock gates (222, then 310)                  0.507        0.744      +0.237
clock-tree buffers                           3.854        2.464      -1.390
SRAMs                                        1.379        1.358      -0.021
other buffers and logic                      1.892        1.637      -0.255
total                                        18.535       13.232     -5.303
===========================================  ===========  =========  =======

By unit, flops and clock gates only, in mW:

==================  ==========  ==========
Unit                1.0         1.1
==================  ==========  ==========
``g_bank[0..3]``    5.396       3.521
``u_slots``         4.912       3.192
``u_input``         0.816       0.773
``u_request``       0.286       0.284
``u_frame``         5.854       4.359
``u_link0..3``      3.196       3.211
``u_config``        0.104       0.105
==================  ==========  ==========

The partition's units are from station-4 and station-7, the top's from top-6 and top-9.

Clock tree
----------

Buffers of the partition's tree by size, free-running and behind gates:

==========  ===============  ===============  ===============  ===============
Cell        station-4 free   station-4 gated  station-7 free   station-7 gated
==========  ===============  ===============  ===============  ===============
buf_16      29               209              11               1
buf_8       67               160              34               113
buf_4       109              29               27               270
buf_2       12               34               16               196
total       217              432              88               580
power       3.252 mW         0.600 mW         1.530 mW         0.934 mW
==========  ===============  ===============  ===============  ===============

The free-running tree now drives 310 clock gates and 150 flops instead of 222 gates and 1,005 flops. There are more gated buffers because there are 88 more gates, but 466 of them are ``buf_2`` and ``buf_4``.

==============================  ==========  ==========
Partition clock                 station-4   station-7
==============================  ==========  ==========
mean insertion delay, slow      1.441 ns    1.498 ns
mean insertion delay, typical   0.926 ns    0.935 ns
mean insertion delay, fast      0.625 ns    0.614 ns
clock skew (sign-off figure)    0.110 ns    0.145 ns
port skew, slow                 0.059 ns    0.088 ns
clock slew, typical             61 ps       94 ps
==============================  ==========  ==========

The top's tree, by the same split:

==========  ===========  ===========  ===========  ===========
Cell        top-6 free   top-6 gated  top-9 free   top-9 gated
==========  ===========  ===========  ===========  ===========
buf_16      9            19           10           0
buf_8       29           63           11           63
buf_4       19           124          11           147
buf_2       22           243          49           121
total       79           449          81           331
power       1.173 mW     1.467 mW     1.034 mW     0.920 mW
==========  ===========  ===========  ===========  ===========

==============================  ==========  ==========
Top clock                       top-6       top-9
==============================  ==========  ==========
mean insertion delay, slow      2.141 ns    2.118 ns
mean insertion delay, typical   1.339 ns    1.323 ns
mean insertion delay, fast      0.873 ns    0.864 ns
clock skew (sign-off figure)    0.239 ns    0.258 ns
port skew, slow                 0.170 ns    0.174 ns
clock slew, typical             55 ps       90 ps
==============================  ==========  ==========

The partition's mean insertion delay hardly moved, because the slower slew aim lengthens each stage while the smaller free-running tree has fewer of them. Its clock skew and port skew grew, and both stay far inside their limits (0.5 ns of port skew). The views' insertion delays are in the Ettringite-HSA integration notes (Clock, reset and modes).

Timing and checks on the release layouts
----------------------------------------

Both release layouts passed the whole sign-off run, with the power goals in the project's configurations (``signoff_station.txt``, ``signoff_top.txt``): ``hsa_station`` on station-7 (29 checks passed, 13.26 mW against 14.8) and ``hsa_top`` on top-9 (30 passed, 65.09 mW against 70.0). Both runs also wrote the main figures to ``runs/signoff.csv`` (``--record``).

==================================  =====================  =====================
Figure                              1.0                    1.1
==================================  =====================  =====================
partition setup, hold (sign-off)    +2.173, +0.073 ns      +2.133, +0.073 ns
top setup, hold (sign-off)          +2.789, +0.064 ns      +2.253, +0.087 ns
partition cells, synthesis          10,687                 11,606
top cells, synthesis                5,431                  6,424
flops, partition and top            3,834 and 2,209        3,840 and 2,211
clock gates, partition and top      222 and 17             310 and 20
partition placed utilization        52.4%                  52.5%
global routing overflow             0 at both levels       0 at both levels
static IR drop, partition and top   0.065% and 0.129%      0.049% and 0.147%
scan chains, partition and top      959 and 737 at most    960 and 737 at most
==================================  =====================  =====================

The top's drop rose although its power fell. Release 1.0's figure was its ``VSS`` drop and release 1.1's is its ``VDD`` drop, which rose because the new clock tree's root sits at the dead end of a west-strip rail (Ettringite-HSA integration notes, Power and IR drop). The drop remains a tenth of the top's 1.5% share. At global routing the frame builder's core reaches 107% of what detailed routing can fill (0.1% of the die over 100%), against 100% at 1.0, and the router's extra rounds clear it. Detailed routing is clean.

Flat timing (``flat_timing_top.txt``, station-7 in top-9, each level at the corner's RC) passes in both modes at both corners, with every budget met in all four copies. The worst margins over the copies, in ns:

=====  ======  ======================  ======================  ============================  ==========================
Mode   Corner  Input late              Output late             Input early                   Output early
=====  ======  ======================  ======================  ============================  ==========================
func   slow    0.310 ``rst_n``, 1      0.463 ``scan_out``, 1   0.160 ``scan_in``, 3          0.107 ``surv_data``, 2
func   fast    1.958 ``rst_n``, 1      1.242 ``scan_out``, 0   0.042 ``cfg_threshold``, 1    0.108 ``scan_out``, 3
shift  slow    0.441 ``scan_in``, 0    0.763 ``scan_out``, 1   0.160 ``scan_in``, 3          0.107 ``surv_data``, 2
shift  fast    1.489 ``scan_in``, 0    1.542 ``scan_out``, 0   0.042 ``cfg_threshold``, 1    0.108 ``scan_out``, 3
=====  ======  ======================  ======================  ============================  ==========================

The flat design's worst slack is +2.253 ns for setup (func, slow) and +0.064 ns for hold (fast). The scan shift simulation passed through all 4 chains of the routed partition and all 19 of the routed top (``scan_sim_station.txt``, ``scan_sim_top.txt``), the four-state reset check found no unknown control value on the RTL or on the routed partition (``xcheck.txt``), and the latency measurement gave 5 and 6 cycles in every bank of every station and 69 end to end (``latency.txt``).

On the RTL, the locked bench passed its twelve runs in the two-state and four-state simulators and from 21 starts, the bank testbench passed its six runs, ``make bench-fault`` caught 14 of 14 planted faults and ``make bank-test-fault`` 4 of 4. Every fault pattern of the locked bench still matches a line of the RTL, because the gated registers kept the lines that the faults change.

Mutants
-------

Both levels meet the mutant bars. The partition's draw left survivors 23, 27, 93 and 102, and the top's 11, 16, 27 and 91. Of these, 27 and 102 of the partition and 16 and 27 of the top are the changes argued at release 1.0 (verification document, Mutants), drawn under new numbers. The others are:

* partition 23, the count register of slot 21 without its reset. The count is new code behind its gate. A slot's count is first read at its candidate's decision, and the candidate's tap-4 update loads it from zero before that. No retraction reaches a slot before that update, because a retraction needs a record of the slot and its first record is set one edge before the update.
* partition 93, ``request_valid`` of bank 3 without its reset. The register moved into the bank's block of stage valids. It is the change argued as number 92 at release 1.0: its input is reset, so it is 0 from the first edge of every reset.
* top 91, the enable of one bank's new compare-stage gate stuck at 1. The gate then opens every cycle, which loads the compare fields on every edge as 1.0 did, so no output can change. The command's proof did not end within the top's run.
* top 11, a link's word register without its reset. Its gate is open during reset, so it loads the link's data, and the word is read only with ``word_valid``, which is reset.

The three in new or moved code stand in ``signoff/pending`` under the project's own keys, since the locked bench is not changed in this release.

Comparison with release 1.0
---------------------------

``make equiv-release`` compares each unit's RTL of release 1.0, as the reference, with a netlist synthesized from the 1.1 RTL, sequentially from two cycles of reset with ``scan_en`` and ``test_mode`` low (``tools/README.rst``). No unit was decided.

================  ================================================================================  ==========
Unit              Result                                                                            Time
================  ================================================================================  ==========
``hsa_bank``      refuted at the SRAM's address pins while its port is disabled, as expected; with  835 s
                  those pins masked by their port enable, undecided
``hsa_slots``     refuted at ``release_slot``: alone, the block's ``p0_slot`` may change without    24 s
                  ``p0_valid``, which the station's input never does
``hsa_station``   undecided (with the masked SRAM pins), no trace found in which the designs part    1,150 s
``hsa_frame``     undecided, 1,997 registers without a partner                                      573 s
``hsa_top``       undecided, partitions as black boxes                                              578 s
================  ================================================================================  ==========

The undecided units are left to the locked bench, the mutants and the assertions that hold each gated register's invariant. A copy of the bank with its request gate inverted was refuted in 1 s (``make equiv-release-fails``).

Not done
--------

* ``east_data`` was left ungated: its gate could close on 6% of the workload's cycles, almost all before the first frame, about 0.03 mW.
* The carry stages still copy each candidate's 40 parameter bits through five registers (0.76 mW). A ring of three entries would save about 0.45 mW, and was not needed for the goals.
* The ring's valid bits and the claim records' wires are loaded from buses that toggle with every candidate, and a scan flop's data pin costs about 0.04 uW per MHz even while its clock is gated (0.20 and 1.13 mW). Isolating those buses was not tried.
* The top's buffers outside the clock tree (1.31 mW) were not resized.
* Power was judged at the typical corner on the one workload run, as the goals state. Glitch power is not counted by the sign-off command.
