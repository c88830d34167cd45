Ettringite-HSA specification
============================

Ettringite-HSA is the hit-sharing arbiter of a drift-tube sector trigger processor. Four stations send segment candidates on their own west-edge links. Candidates of one station that claim the same drift-tube hit compete for it, and a candidate survives only if it still owns the station's threshold number of hits when its sharing window of 48 cycles closes. The survivors of each bunch crossing are sorted by quality and leave on the east link 69 cycles after their crossing entered.

The block is built in IHP SG13G2 with one clock of 120.24 MHz. The top level ``hsa_top`` places four copies of the hardened station partition ``hsa_station``, one per link, and each partition contains four two-port SRAMs ``RM_IHPSG13_2P_256x16_c2_bm_bist``. Ports, link word, configuration packet, survivor record, frame and the outcome of every conflict are specified in the Ettringite-HSA interface and are not repeated here.

Units
-----

=====  =======================  ================================================================
Level  Unit                     Function
=====  =======================  ================================================================
top    ``hsa_link_input``       input register of one link, configuration packets taken out
top    ``hsa_config``           packet decoder, threshold and enable of each station
top    ``hsa_frame``            survivors collected per crossing, sorted, sent as three beats
top    reset register           cleared by ``rst_n`` at once, released on the clock; resets both levels
part.  ``hsa_station_input``    partition input register (P0), two-cycle rule, slot allocation,
                                duplicate-layer resolution
part.  ``hsa_request_xbar``     steers each hit by layer to its bank
part.  ``hsa_bank`` (4)         ownership lookup, compare, write-back, claim records
part.  ``hsa_sram`` (4)         one SRAM, ``*_DLY`` tied high, BIST inputs from ``hsa_mbist``,
                                compare registers and sticky fail flags for each port
part.  ``hsa_response_xbar``    returns lookup results to the slots
part.  ``hsa_retract``          retraction queue, up to four displaced owners a cycle
part.  ``hsa_slots``            parameters, threshold, owned-hit counts, window and decision
part.  ``hsa_clock_gate``       ``sg13g2_slgcp_1`` with ``scan_en`` as test enable
part.  ``hsa_mbist``            memory self-test controller: sequence, broadcast accesses,
                                expected words, ``bist_done`` and ``bist_fail`` (release 1.3)
=====  =======================  ================================================================

Ownership
---------

Layer L is served by bank L/2 (integer division). The bank's SRAM holds 256 entries at address {L mod 2, wire}, and each entry holds the owner's slot number and quality. A lookup takes the hit when the entry has no live owner or when the live owner's quality is lower. On equal quality the owner keeps the hit, which matches the interface's rule because one layer's lookups are served in arrival order, so the owner always arrived first. A winner that displaces a live owner sends that owner's slot to the retraction queue, which takes one displaced owner from each bank in the same cycle.

Claim records
~~~~~~~~~~~~~

Every bank keeps a claim record for each slot and each of its two layers, made of a held bit and the 7-bit wire. An entry is live only if the claim record of its owner slot for that layer is held with the entry's wire. A record is set when its slot wins a hit and is cleared when the slot is displaced from it or when the slot's window closes (see Slot reuse).

The records replace an age stamp in the entry. A stamp of the five to seven bits that fit beside slot and quality would wrap, and an entry left untouched for longer than the wrap would read as live again. Because liveness comes from the records alone, the SRAM's contents after power-up have no effect and no clearing sweep follows reset.

Liveness is formed as an AND-OR over the held records of all slots, each term qualified by a decode of the entry's owner slot. An owner slot that reads as unknown from an uninitialised SRAM then gives 0 in four-state simulation, where an indexed read of the records would spread the unknown into the counts.

Until its window closes, the owned-hit count of a slot equals the number of its held claim records in the four banks, one cycle later, because a count is updated the cycle after the record.

Bank accesses
~~~~~~~~~~~~~

Port A of the SRAM reads the entry and port B writes the result back two cycles after the read. At full rate both ports are busy every cycle, with the even-layer and odd-layer lookups of successive candidates alternating.

The SRAM resolves no conflict between its ports, and a read does not see a write that lands at its own clock edge or later. An access is therefore compared against the write-back results of the two accesses ahead of it in the same bank when their address matches, the newer one first. These are the writes that land at the access's own read edge and one edge after it. A write before the read edge is already in the SRAM. Two accesses to one entry are at least two cycles apart in normal traffic, because a layer is looked up in one phase only and accepted candidates are at least two cycles apart. The one-cycle case is still served, so that the bank engine takes an access to the entry written in the previous cycle.

Pipeline
--------

Cycle a is the cycle in which a word is at the west port. Each row gives the cycle in which the stage's register holds the candidate. The odd layers (phase 1) run one cycle behind the even layers (phase 0), so that a candidate with a hit on both layers of a bank uses it in two consecutive cycles.

==========================================================  =======  =======
Stage                                                       Phase 0  Phase 1
==========================================================  =======  =======
west port                                                   a        a
top input register, configuration packets taken out         a+1      a+1
partition input register (P0), slot allocated,              a+2      a+2
threshold sampled
request register in the bank                                a+3      a+4
SRAM read, address at port A                                a+4      a+5
read data register, compare during this cycle               a+5      a+6
write-back latched by port B, claim records and result      a+6      a+7
registers updated
requester's count raised, displaced owners' counts lowered  a+7      a+8
lookup latency from P0                                      5        6
==========================================================  =======  =======

The lookup latency is the same in every bank because the four banks have the same stages and the crossbars add no register. The limit is 8 cycles. The two cycles left below it are kept for pipeline registers that the floorplan may need, one between the request crossbar and the banks and one on the response side. Such a register is added to all four banks at once. Each moves every later cycle of this section and of Slot reuse by one, together with the lookup latency and the survivor's cycle at the partition pins given in the Ettringite-HSA interface (Lookup latency, Station partition ports). The frame builder takes a survivor at a+57 with no change to the end-to-end latency. A second register needs one delay stage less in the frame builder.

The threshold at ``cfg_threshold`` is sampled into P0 with the candidate and carried with it down the pipeline, and the slot takes it at P0+6 together with the other parameters. A configuration packet at the west port in cycle c is in the top input register in c+1, and the decoded threshold is at ``cfg_threshold`` from c+2. That is the cycle in which the candidate of cycle c+1 is at the partition pins, so a packet applies from the cycle after it, as the Ettringite-HSA interface requires (Configuration packet).

Slot reuse
----------

A slot is allocated at P0 and may be given to a new candidate 48 cycles later. The events around that hand-on are listed for candidate A with P0 = q. Candidate C is A's last possible competitor, with P0 = q+47. Candidate B is the next occupant of A's slot at the earliest, with P0 = q+48.

=========================================================  ======  ==============================================
Event                                                      Cycle   Reason
=========================================================  ======  ==============================================
C's even-layer compare, must see A as live                 q+50    C's P0 plus 3
A's even-layer claim records cleared                       q+51    between C's and B's even compares
B's even-layer compare, must not see A                     q+51    B's P0 plus 3
C's odd-layer compare, must see A as live                  q+51    C's P0 plus 4
A's odd-layer claim records cleared                        q+52    between C's and B's odd compares
B's odd-layer compare, must not see A                      q+52    B's P0 plus 4
C's odd-layer displacement lowers A's count                q+53    C's P0 plus 6, A's last count change
B's first count update, count cleared first                q+53    B's P0 plus 5
A's decision register                                      q+53    count and A's own decrements of that edge
B's parameters, threshold and arrival phase written        q+54    B's P0 plus 6
A's survivor record at the partition's east pins           q+54    a+56 for A's arrival cycle a
=========================================================  ======  ==============================================

A clear that came later would let B find A live. Because A and B use the same slot number, B would then lose the hit to its own slot. A clear that came earlier would let C take the hit from A without a displacement, and A would survive as a ghost. Each clear therefore has no cycle to spare. The two limits come from different traffic, because a competitor at q+47 and an occupant at q+48 would be one cycle apart and the second would be discarded by the two-cycle rule. A competitor at q+47 means that the slot is reused at q+49 at the earliest, and a reuse at q+48 means that the last competitor came at q+46. The design serves both limits with the same taps.

The clears come from taps of a delay line of (valid, slot) that starts at P0. A set by the new occupant wins over a clear in the same cycle.

A's decision is taken at the same edge at which B's first update clears the count. The decision register is loaded from the count and the decrements of A's own slot pending at that edge, so the retraction by C still counts for A and B's count starts at zero. B's parameters are written at its P0+6 so that A's record, built during q+53, still reads A's own parameters. The record leaves the partition's output register at q+54.

Survivors and frames
--------------------

The survivor record of a candidate that arrived in cycle a is at the partition pins in cycle a+56. The latest candidate of crossing X arrives in cycle 3X+2.

===============================================================  ============
Event, latest candidate of crossing X                            Cycle
===============================================================  ============
west port                                                        3X+2
P0                                                               3X+4
decision register                                                3X+57
survivor record at the partition pins                            3X+58
survivor record in the frame builder's input register            3X+59
the same with a pipeline register in the channel                 3X+60
beat 0 of the frame (``east_frame`` high)                        3X+69
beat 2 of the frame                                              3X+71
===============================================================  ============

The frame builder has 9 or 10 cycles between the latest survivor and beat 0. It collects a crossing's survivors, holds them in a delay line and ranks them on the key given in the Ettringite-HSA interface (East link and frames) one crossing before beat 0 leaves at 3X+69. Its schedule is given in the Ettringite-HSA top-level units (Frame builder). Every crossing sends a frame, so the east link carries a beat in every cycle.

Throughput
----------

A slot is occupied for 48 cycles, so a station accepts at most SLOTS/48 candidates a cycle over any long interval. With 24 slots this is 0.5 a cycle, the rate of a link that keeps the two-cycle rule.

=====  ==============================  ================================
SLOTS  Candidates a cycle per station  Block, 4 stations at 120.24 MHz
=====  ==============================  ================================
24     24/48 = 0.5                     4 x 0.5 x 120.24 = 240.48 M/s
16     16/48 = 0.333                   4 x 0.333 x 120.24 = 160.32 M/s
=====  ==============================  ================================

No candidate is refused for want of a slot at 24 slots. A candidate arriving in cycle b finds busy only the slots of candidates accepted in cycles b-47 to b-1. The two-cycle rule discards it if one was accepted in b-1, and the cycles b-47 to b-2 hold at most 23 accepted candidates, so one slot is always free.

The specification's limit is 10.0 M candidates/s per slot for the block, which 240.48/24 = 10.02 meets with 0.2% to spare. The measured figure is therefore counted over a steady-state window of the workload run that leaves out pipeline fill, drain and configuration packets.

Clocking
--------

=============  =============================================================
Item           Value
=============  =============================================================
clock          ``clk``, 8.316 ns (120.24 MHz = 3 x 40.08 MHz), one domain
shift clock    the same port, 40.0 ns (25 MHz)
modes          ``func`` (``scan_en`` = 0, ``test_mode`` = 0),
               ``shift`` (``scan_en`` = 1, ``test_mode`` = 1)
uncertainty    250 ps setup, 50 ps hold, both modes
derate         5% early and late on cells and nets at every corner
setup corner   slow, 1.08 V, 125 C, maximum RC
hold corners   slow, and fast at 1.32 V with minimum RC
=============  =============================================================

The fast views are the cell library at 1.32 V, -40 C and the SRAM's at 1.32 V, -55 C, the nearest that the PDK gives. The SRAM has slow, typical and fast Liberty views, so none of its timing rests on a typical-only model.

Register to register, a path at the slow corner has 8.316 - 0.25 = 8.066 ns less the register's setup. The derates count a data path of d ns as 1.05 d and take 0.10 L from the margin, where L is the part of the clock tree that launch and capture do not share. With L = 1 ns and 0.1 ns of setup, a data path of (8.066 - 0.1 - 0.1) / 1.05 = 7.5 ns fits.

The reset register's output resets every register of both levels asynchronously. Its tree is timed for recovery and removal in one cycle like a data path.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the insertion delay of the tree is not part of them.

=========================  ==============  ==========================================  ===============
Ports (func)               Outside delay   Left inside at slow, 8.316 - delay - 0.25   Less 5% derate
=========================  ==============  ==========================================  ===============
``west*``, ``rst_n``       3.7 ns input    4.366 ns                                    4.16 ns
``east_data``,             3.3 ns output   4.766 ns                                    4.54 ns
``east_frame``
=========================  ==============  ==========================================  ===============

On the west side, the 4.2 ns cover the input buffer, the wire to the input register and its setup, which is why the input registers sit in a strip beside the pins. On the east side, the 4.5 ns cover the clock-to-output of the frame builder's output register and the wire to the pins. The minimum input and output delays are 0 ns, so hold at the input registers is checked against the port path alone and may need delay cells at the fast corner.

SRAM paths
~~~~~~~~~~

The figures below are read from the SRAM's Liberty views for clock and input slews up to 0.35 ns at the slow corner and 0.2 ns at the fast one. Times are in ns.

========================================  ============  ============
SRAM figure                               Slow          Fast
========================================  ============  ============
clock to ``A_DOUT``                       5.0 to 5.4    1.8 to 2.0
the same with the 5% late derate          up to 5.7
setup, ``*_MEN``, ``*_WEN``, ``*_REN``    up to 0.74    up to 0.37
setup, address, data and mask             below 0       about 0
hold, ``*_MEN``, ``*_WEN``, ``*_REN``     up to 0.72    up to 0.35
hold, data and mask                       up to 0.91    up to 0.36
hold, address                             up to 1.16    up to 0.51
========================================  ============  ============

After 5.7 ns of clock-to-output and 0.25 ns of uncertainty, 8.316 - 5.7 - 0.25 = 2.4 ns are left for the wire to the read data register and its setup. The read data register therefore sits at the SRAM's pins with no logic in front of it, and the compare runs in the next cycle.

The request and write-back registers drive the SRAM inputs from close by, so their paths are far shorter than the SRAM's hold times, which are largest at the slow corner. Delay cells are inserted at the SRAM inputs for hold, and they are counted in the area estimate below.

Floorplan
---------

Partition area
~~~~~~~~~~~~~~

The partition's outline is sized from an estimate, to be replaced by the first placed partition and then fixed at RTL freeze. The estimate uses the scan flop ``sg13g2_sdfrbpq_1`` (63.5 um²) and about 10 um² for other cells.

=====================================================  ===========  ===========
Group                                                  Flops        Area, um²
=====================================================  ===========  ===========
claim records, 4 banks x 2 layers x 24 slots x 8 bits  1,536
slot parameters and counts, 24 x (36 + 4)              960
hand-on delay line and carried fields                  250
pipelines and ports                                    800
flops, 3,550 x 63.5                                    3,550        225,400
other cells, 9,500 x 10                                             95,000
synthesized cells                                                   320,400
clock tree, timing repair and SRAM hold cells, +20%                 64,100
routed cells                                                        385,000
four SRAMs, 4 x 419.95 x 136.97                                     230,100
core at 53% utilization, (385,000 + 230,100) / 0.53                 1,160,000
=====================================================  ===========  ===========

At 1.5:1 the core is about sqrt(1.5 x 1,160,000) = 1,320 um wide and 880 um tall. Utilization counts cells and macros over the core area. The RTL of release 1.0 held 3,834 flops (Ettringite-HSA station units, Size), 284 more than the estimate, and that of release 1.1 holds 3,840. With them, and with the scan flop that has both outputs (``sg13g2_sdfrbp_1``, 68.9 um²), the routed cells grow by about 47,000 um², or four points of utilization at the same outline if the other cells keep to the estimate.

Partition placement
~~~~~~~~~~~~~~~~~~~

The SRAMs' signal pins are on Metal2 along their lower edge, and their supply pins are vertical Metal4 stripes. Two SRAMs lie along the north edge in orientation R0 and two along the south edge in MX, so that the pins of all four face the central band. The two of a row take 2 x 419.95 = 840 um of the 1,320 um width and are centred in it, which leaves about 240 um at each end. The central band between the rows is 880 - 2 x 137 = 606 um tall.

The units are placed along the data flow from west to east. The input stage and the request crossbar sit at the west end of the central band, each bank engine at the pin edge of its SRAM, the slots and the retraction queue in the middle of the band, and the survivor output at the east end. The longest request wire runs from the input stage to the engines of the two eastern banks, about 1,100 um by this estimate, and sets the lookup path that the spare pipeline register would cut.

=============  ======================================================================
Edge           Pins
=============  ======================================================================
west           ``clk``, ``rst_n``, ``cand_valid``, ``cand_data``, ``cfg_threshold``,
               ``scan_en``, ``test_mode``, ``scan_in``, ``bist_start``
east           ``surv_valid``, ``surv_data``, ``scan_out``, ``bist_done``, ``bist_fail``
=============  ======================================================================

Top outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The top stacks the four partitions north to south in orientation R0, ``u_station0`` at the north. The partition's die is 1,330.56 x 895.86 um. The plain channels between partitions are 37.80 um, the largest whole number of rows under the 40 um limit, so that the partition pins stay on the top's tracks. The stack is 4 x 895.86 + 3 x 37.80 = 3,696.8 um tall, and the die is 1,687.20 x 3,711.96 um (2.20:1). The partitions stand at x = 115.20 um, which leaves a west strip of 109.92 um and an east strip of 236.16 um. The top's own cells fill 15% of the core outside the partitions.

The west strip holds each link's input register beside its partition, so the 532 input bits cross only the strip. The east strip holds the frame builder at the height of the middle channel, about 1,400 um from the survivor pins of the northmost and southmost partitions. ``clk`` enters at the middle of the west edge and ``east_data`` and ``east_frame`` leave at the middle of the east edge. The scan ports are on the south edge.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========================================  ==========================================
Level      Signals                                      Power
=========  ===========================================  ==========================================
partition  Metal1 to Metal5, Metal5 also over the       Metal1 rails, TopMetal1 straps, Metal5
           SRAMs                                        across the SRAMs' Metal4 supply pins,
                                                        supply pins on TopMetal1
top        Metal1 to Metal5, TopMetal1 outside the      TopMetal2 straps over the partitions'
           partitions                                   TopMetal1 pins
=========  ===========================================  ==========================================

The partition's grid uses Metal1, Metal5 and TopMetal1. The Metal1 rails along the cell rows are tied by via stacks straight to vertical TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um for each net, which are also the partition's supply pins. Over each SRAM, horizontal Metal5 straps 2.0 um wide at a pitch of 20 um cross the SRAM's vertical Metal4 supply stripes and connect them to the TopMetal1 straps above. The SRAM's ``VDDARRAY`` pins are tied to ``VDD``. The floorplan check holds these layers, with no Metal5 strap in the core and no supply strap on another layer.

Metal5 serves only the SRAMs because it gains almost nothing in the core. It runs horizontally like the rails, so a strap lowers the drop only on the one rail under it. A trial of run station-4 (commit e5ca5ea), station-4m5 in the run table, put 1.2 um Metal5 straps on every eighth rail of each net, a pair every 30.24 um, each tied to its rail by single-cut stacks every 7.68 um on the Metal2 and Metal4 tracks. That grid routed without violations and kept timing, but it took 11% of the Metal5 capacity and 5% of Metal2 for a worst drop 0.02 mV lower on ``VDD``, which is already 23 times under its limit. The trial was placed anew, so part of its differences in drop, power and hold come from placement. The drops are from the sign-off command's IR check on each layout.

==========================================================  ===================  ===================
Figure, partition                                           Current grid         Metal5 in the core
==========================================================  ===================  ===================
Metal5 capacity at global route, after derating (tracks)    291,714              258,875
Metal2 capacity at global route, after derating (tracks)    83,735               79,424
Overflow of the first global routes (tracks)                49                   162
Overflow after global routing (tracks)                      0                    0
Setup WNS at global route and final (ns)                    2.159, 2.170         2.142, 2.162
Hold WNS at global route and final (ns)                     0.100, 0.059         0.100, 0.029
Workload power (mW)                                         18.5                 19.1
Static drop on ``VDD``, worst and mean (mV)                 0.776, 0.205         0.753, 0.175
Static drop on ``VSS``, worst and mean (mV)                 0.721, 0.197         0.648, 0.169
==========================================================  ===================  ===================

The static IR-drop limit is 3% per rail at the activity of the workload run. The drops of the two levels add, so the limit is shared as 1.5% in the partition and 1.5% at the top. The drop inside an SRAM is not analysed, because its abstract shows only the Metal4 pins, and its current is taken from its Liberty power.

Scan and clock gating
---------------------

Every flop is a scan flop with asynchronous reset, and the chains are stitched by placement after a first global placement. A chain has at most 1,000 flops, which is 40 us of shift at 25 MHz.

==========  ======  ========================  =============================================
Level       Chains  Flops                     Ports
==========  ======  ========================  =============================================
partition   4       3,941, 983 to 986 a       ``scan_in`` west, ``scan_out`` east
                    chain
top         3       2,248, 748 to 750 a       ``scan_in`` and ``scan_out`` bits 0 to 2
                    chain
all                                           19 = 3 + 4 x 4 at the top ports
==========  ======  ========================  =============================================

The partitions' chains are brought to the top ports unchanged (bits 3+4s to 6+4s for station s). In ``shift``, case analysis holds ``scan_en`` and ``test_mode`` high, and ``test_mode`` holds the internal reset inactive, so that the shift does not clear the registers on it. ``rst_n`` must be high in every cycle of the shift, since it clears the top's reset register, a scan flop on one of the top's chains, directly (Ettringite-HSA interface, Scan and test). The clock gates take ``scan_en`` as their test enable and are open during shift. The SRAMs are not on the chains.

The counts include the spare flops of release 1.2 (24 in the partition, 30 at the top) and the self-test's flops of release 1.3 (77 in the partition, 7 at the top). Release 1.2 had 966 and 747 a chain, release 1.1 960 and 737.

Spare cells
-----------

Both levels carry groups of spare cells for late changes in metal. A group is sized for the changes that a block of this kind meets after sign-off: a new configuration bit (a register and its load mux), a gate on a valid or enable (two-input gates and inverters), a repeater on a long net (buffers of two sizes), and an antenna diode for a new long net, so that no new cell is needed. The station mask of release 1.2 (Ettringite-HSA interface, Station mask) takes a flop and a mux beside each link's input register, an AND gate beside each partition's survivor pins, and two buffers on the 1,500 um mask net of each station. The quality-0 rule of release 1.4 takes six cells of one partition group, ``g51``: a NAND, an AND, an inverter, a NOR, the mux and the ``buf_8`` (Quality-0 rule (release 1.4)).

==============================  =====================================================================
Group                           Cells
==============================  =====================================================================
every group                     ``sdfrbp_1`` scan flop, ``mux2_1``, ``nand2_1``, ``nor2_1``,
                                ``and2_1``, ``or2_1``, ``xor2_1``, two ``inv_1``, ``buf_2``,
                                ``buf_8``, ``antennanp``, and ``tielo`` cells for the inputs,
                                eight inputs to each (205 um\ :sup:`2`)
link group (top)                a second flop and a second ``mux2_1`` (292 um\ :sup:`2`)
pin group (top)                 a second ``and2_1`` and a second diode (220 um\ :sup:`2`)
==============================  =====================================================================

==========  ========================================================  ======  =====  ==============
Level       Places                                                    Groups  Flops  Area, um\ :sup:`2`
==========  ========================================================  ======  =====  ==============
partition   6 by 4 grid over the band between the memory rows         24      24     4,921
top         beside each link's input register (4), beside each        26      30     5,736
            partition's survivor pins (4), along each channel at a
            quarter, half and three quarters of its length (9), and
            a grid of 400 um pitch over both strips (9)
==========  ========================================================  ======  =====  ==============

The grid at the top leaves out the frame builder's core (y = 1,450 to 2,150 um in the east strip), the tightest routing of the die. The partition's spares take 0.42% of its core. Groups are placed by ``flow/spares.tcl`` after the first global placement, legal and firm, before the chains are stitched. Inputs are tied low and outputs are open. Gates, diodes and ties are dont_touch. The flops are not, because the clock-tree builder stops on a dont_touch sink. They are kept by their places on the chains and on the free-running clock tree, with their reset on the level's reset net, so that a used one is timed and tested like any other. A partition chain may take at most 40 spare flops (1,000 less 960), so six a chain are used. Each spare flop costs its clock pin and a share of the tree, and each partition spare counts four times at the top, so the flops are budgeted against both power goals of release 1.1. With the 7 uW of the plan, the 24 partition flops cost 0.17 mW of the partition's 1.54 mW of margin (13.26 of 14.8 mW), and 0.67 mW at the top for the four copies, with 0.21 mW for the top's own 30, of its 4.91 mW of margin (65.09 of 70.0 mW).

==============================  =========================  ==========================  ======================
Spare power, typical corner     Partition (station-8)      Top (top-11)                Goal
==============================  =========================  ==========================  ======================
spare cells' own power          0.126 mW, 5.3 uW a flop    0.160 mW                    --
level                           13.48 mW                   66.90 mW, 66.93 mW after    14.8 mW and 70.0 mW
                                                           the ECO
==============================  =========================  ==========================  ======================

The cells' own figure leaves out the clock tree's share, which is part of each level's rise from release 1.1 (0.22 mW in the partition, 1.81 mW at the top with the new placement).

Partition port budgets
----------------------

The partition is timed alone against these budgets. Every budget counts from the mean clock arrival at the partition's registers, like the top's. The link, configuration, reset and survivor budgets leave the top about 5 ns of the period for its side of each path. The scan budgets were raised after flat timing of the top showed that the scan pins of ``u_station0``, 3.7 mm from the top's scan ports on the south edge, were reached 1.0 ns later and required 0.7 ns earlier than the first budgets (2.5 and 3.5 ns in ``func``, 10 ns in ``shift``) allowed.

=====================================================  =========  ===========  ============  ===========
Pins                                                   Direction  func, ns     shift, ns     bist, ns
=====================================================  =========  ===========  ============  ===========
``cand_valid``, ``cand_data``, ``cfg_threshold``       input      3.0          3.0           3.0
``rst_n``                                              input      3.0          held          held
``surv_valid``, ``surv_data``                          output     3.5          3.5           3.5
``scan_in``                                            input      5.0          12.0          5.0
``scan_out``                                           output     5.0          12.0          5.0
``bist_start``                                         input      3.0          3.0           3.0
``bist_done``, ``bist_fail``                           output     5.0          5.0           5.0
=====================================================  =========  ===========  ============  ===========

Flat timing of the top holds each copy in place to the partition's own port timing, with each level's parasitics extracted at the corner's RC. The worst margins over the four copies, from run top-6 with station-4 (``flat_timing_top.txt``), are below in ns. A late margin is how much later an input may arrive, or how much earlier an output may be required, than the partition alone assumed. An early margin is the same for hold.

========  ======  ===========================  ===========================  ==============================  ==============================
Mode      Corner  Input late                   Output late                  Input early                     Output early
========  ======  ===========================  ===========================  ==============================  ==============================
func      slow    0.804 (``rst_n``)            0.848 (``scan_out``)         0.137 (``scan_in``)             0.008 (``surv_data``)
func      fast    2.129 (``scan_in``)          1.369 (``scan_out``)         0.044 (``scan_in``)             0.030 (``surv_data``)
shift     slow    0.902 (``scan_in``)          1.148 (``scan_out``)         0.137 (``scan_in``)             0.008 (``surv_data``)
shift     fast    1.629 (``scan_in``)          1.669 (``scan_out``)         0.044 (``scan_in``)             0.030 (``surv_data``)
========  ======  ===========================  ===========================  ==============================  ==============================

The survivor outputs of ``u_station2`` have almost no early margin, so a partition rebuilt with faster survivor outputs must be checked flat again for hold at the frame builder. Bits [47:40] of ``surv_data`` are not read at the top, which takes the arrival phase and the station from its own counters.

Memory self-test
----------------

The self-test's function at the ports is given in the Ettringite-HSA interface (Memory self-test). Each partition holds one controller, ``hsa_mbist``, and the four SRAM wrappers hold the compare logic beside their macros.

Controller
~~~~~~~~~~

The controller steps through the sequence with a background bit, a two-bit part (March on port A, March on port B, the two-port element, the port-A read), a three-bit element, an eight-bit address and a bit for the second access of a two-access element. A decoder turns the current step into the accesses of both ports, and issue registers drive them to all four macros: memory, write and read enables, address, and two data bits (the even and the odd bits of the word, since every background word is 0x0000, 0xffff, 0x5555 or 0xaaaa). A write sets all 16 bits of the bit mask. The expected word of a read takes the same two-bit form and is delayed one cycle with the read's compare enable, so that both meet the macro's read data in the cycle after the access.

Each wrapper holds, for each port, a compare register that is set when an enabled read returns a word other than the expected one, and a sticky fail flag behind it. The controller ORs the eight flags into its ``bist_fail`` register, and a three-stage delay of the last access's mark sets ``bist_done`` in the same cycle as the last read's result. The flags are cleared while ``bist_start`` is low and in the cycle after a start.

==========================================================  =====
Registers                                                   Flops
==========================================================  =====
step (background, part, element, address, second access)    15
start, running, enable, clear                               4
issue registers, both ports                                 26
expected words and compare enables, both ports              10
last-access delay, ``bist_done``, ``bist_fail``             6
compare registers and fail flags, 4 banks x 2 ports x 2     16
top: ``bist_start`` register, its arming flag, the results  7
==========================================================  =====

A start takes the first step whatever the step register holds, so a scan load cannot start a run in the middle of the sequence. At the top, a flag set by ``bist_start`` low in test mode arms the start register, so that a ``bist_start`` left high, or undriven and taken as 1 by a simulator, starts no run when ``test_mode`` rises. The testbench of the interface raises ``test_mode`` for twelve cycles in mid-traffic in its ``reset`` run, and the gate-level runs of it from all-ones and random starts failed on the first netlists for that reason, since the run overwrote live SRAM entries.

Clocking and modes
~~~~~~~~~~~~~~~~~~

The controller and the compare registers take a clock gate of their own whose enable is ``test_mode``, so that in functional mode they only leak. Each macro's ``A_BIST_CLK`` and ``B_BIST_CLK`` are on the same net as its ``A_CLK`` and ``B_CLK``, and the clock tree drives the four clock pins of a macro from one leaf buffer. The macros' timing views relate ``A_DOUT`` and ``B_DOUT`` to ``A_CLK`` and ``B_CLK`` only, so in ``bist`` the read data is timed from those pins while the BIST inputs are checked at ``A_BIST_CLK`` and ``B_BIST_CLK``. Each macro has its own AND gate (``u_bist_select``, an ``sg13g2_and2_1`` placed in the RTL) for ``A_BIST_EN`` and ``B_BIST_EN``, which synthesis does not share across the partition.

The timing mode ``bist`` holds ``test_mode`` at 1 and ``scan_en`` at 0 by case analysis, at the functional period, so the SRAMs are tested at speed. The functional paths are timed in it as in ``func``, and the reset behind ``test_mode`` is held. The ``bist_start`` pin has the budget of the link inputs (Partition port budgets). ``bist_done`` and ``bist_fail`` first had that of the survivor outputs, 3.5 ns, but the results of ``u_station3`` travel 3.7 mm to the top's registers beside the north edge, and flat timing in ``shift`` found them 0.31 ns late in place, so they have 5.0 ns like ``scan_out``. At the top, ``bist_start`` enters on the north edge above the west strip and the results leave on the north edge above the east strip, on an edge that had no pin, so that no pin of release 1.2 moved.

Quality-0 rule (release 1.4)
----------------------------

Release 1.4 drops every candidate of quality 0 at its decision (Ettringite-HSA interface, Decision). In the RTL, ``survives`` in ``hsa_slots`` takes the OR of the four quality bits of the decision's slot data as a third term, beside ``decision_valid`` and the count compare, so that ``surv_valid`` and every record bit follow it together. Sharing, retraction and the latency are untouched. Two assertions in ``hsa_station`` hold the rule on the partition's pins: a record is zero without ``surv_valid``, and a valid record has a quality other than 0.

The change is made in metal on the routed partition of release 1.3 (station-9) with the partition's own spare cells, and is then carried to the top without a change to the top's layout. Synthesis kept no ``survives`` net. The count compare is one net, ``decision_valid`` is folded in after it, and the compare reaches the record through inverted and buffered copies. The ECO therefore gates the compare net at its driver, ahead of every copy, with the sense found on the way to ``surv_valid``, and takes the quality bits from the slot multiplexer's outputs, which feed the record's quality bits through one gate each. The record register's own inputs cannot serve, since they depend on the compare.

``eco/quality.tcl`` finds the compare by query. Of the nets behind ``surv_valid``'s D pin, it keeps those whose combinational fanout reaches exactly the 48 D pins of ``surv_valid`` and the record, each with one sense, and takes the one with no such net downstream, which must have the decision count behind it. It checks that cone before anything changes, and stops on any other cut. The quality bits are the inputs of the record's bits 20 to 23 D gates that lie off the compare's cone.

=================================  ======================================================================
Item (station-9)                   Found
=================================  ======================================================================
count compare                      net ``_04628_``, output of ``_12738_`` (``sg13g2_a21o_1``), fanout 6,
                                   true sense at ``surv_valid``; decision count, retraction, slot and
                                   slot data behind it
quality bits                       ``_05070_``, ``_05087_``, ``_05104_``, ``_05121_``, inverted, fanout 1
spare group                        ``g51``, 132 um on average from the quality bits' pins
=================================  ======================================================================

The gating sends the compare on where q0 or q1 is set, and otherwise the compare ANDed with q2 OR q3, so that a late quality bit meets at most three gates, and a ``buf_8`` drives the compare's six loads from the group. From inverted bits qn this takes a ``nand2_1`` (q0 OR q1), an ``and2_1`` (qn2 AND qn3), an ``inv_1`` and a ``nor2_1`` (the compare AND q2 OR q3), the ``mux2_1`` and the ``buf_8``: six cells of one group. The quality bits come from the slot multiplexer late, about 5.5 ns into the cycle at the slow corner, against 4.3 ns for the compare, so the new paths set the partition's worst setup slack. For an inverted compare the script takes an ``or2_1`` in place of the inverter and the NOR, which station-9 does not need. That branch runs on a case of station-9 whose compare is turned round by an inverter after its driver and one before each load (``make eco-station-inverted``), and the gated netlist is equivalent to the patched RTL.

The ECO'd partition is signed off as ``hsa_station_eco``: the partition's limits and its self-test limits, a frozen check against the base's layout (cells, places, pins, outline, clock tree, TopMetal1 and TopVia1), no cell added, removed, moved or resized, and the power goal of 14.8 mW. Its abstract must equal the base's, and its timing views are written again from the ECO'd database, one corner a session. The ECO'd top is release 1.3's base top with the station mask's ECO on it and the ECO'd partition's views and layout in all four places.

Protocol decisions
------------------

Hit ownership was model-checked before the bank and slot RTL was written, in a message model and a cycle-by-cycle model of one bank's pipeline (Ettringite-HSA protocol models). Writing them required the following rules, which the design follows.

* Equal quality keeps the live owner. A requester that loses writes nothing, holds no claim record and never competes for that hit again.
* Port B writes only when the requester wins, so only a win loads a write-back (bypass) register. Of the two bypass registers the newer one wins, and a read in the cycle of a write to the same address returns the old contents.
* Claim records are not bypassed, because they change at the edge that ends the compare and the next compare reads them one cycle later.
* A set by the next occupant wins over a close of the same record in the same cycle. With the hand-on at exactly 48 cycles the set comes one cycle after the close, so the priority is never used at full rate.
* A displaced owner whose window has closed is never live again, is not displaced and gets no retraction.
* At q+53 a decrement belongs to the old occupant's decision and an increment to the next occupant.
* Slots may be allocated in any free order, and the SRAM may power up with any contents.

Each fault that the models were shown to find (early reallocation, a close that overtakes its own claim result, records cleared at q+48 or at the decision, one bypass register instead of two) is given as a stimulus at the link in that document, and the testbench runs carry these cases.

Verification
------------

A self-checking testbench, written from the Ettringite-HSA interface by an engineer other than the RTL's author, compares every east-link beat with a reference model and measures throughput, latencies and the activity for power. Its runs (``make bench``), the latency testbench with probes on the count registers of every bank (``make latency``) and the protocol models (``make model``) are described in the Ettringite-HSA verification.
