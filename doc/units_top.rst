Ettringite-HSA top-level units
==============================

The top level ``hsa_top`` registers the four station links in a west strip, takes the configuration packets out of them, passes the candidates to the four station partitions and collects their survivors in a frame builder in the east strip. Its own logic is the reset register, four ``hsa_link_input`` instances (``u_link0`` to ``u_link3``, written out by name like the partitions), one ``hsa_config`` (``u_config``) and one ``hsa_frame`` (``u_frame``). The partitions are ``u_station0`` (north) to ``u_station3`` (south), and station s is fed by link s.

Release 1.2 adds the station mask (Ettringite-HSA interface, Station mask) to the link input, the configuration and the frame builder. The RTL in ``rtl/`` is release 1.1's, which is also the base of release 1.2 on all layers. The mask is kept as the patch ``eco/rtl.patch`` on that RTL, and it was made in the layout as an ECO in metal from spare cells of the base top. The units below are described with the patch applied, and what it adds is marked as release 1.2.

Cycle numbers below follow the Ettringite-HSA interface. A word is at the west port in cycle a and belongs to crossing X = a div 3.

Reset register
--------------

``rst_n`` clears one register at once and sets it on the clock, so that the reset is asserted without waiting for an edge and released in step with the clock. Its output, ORed with ``test_mode``, is the internal reset. That net is the asynchronous active-low reset of every other top register and the ``rst_n`` of the four partitions. The block leaves reset in the cycle after the one in which ``rst_n`` is first read high, and that cycle is cycle 0. A word in the cycle in which ``rst_n`` is first high meets input registers that are still held in reset, so it is ignored. ``test_mode`` holds the internal reset inactive, so that scan shift does not clear the registers on it. The reset register itself is a scan flop on one of the top's chains and is cleared by ``rst_n`` directly, so ``rst_n`` must be high while ``scan_en`` is 1 (Ettringite-HSA interface, Scan and test).

Every clock gate (``hsa_clock_gate``) is held open while its reset input is low, so the registers behind it take their reset state on the clock too. A simulator that starts with the reset already low sees no edge on it, and would otherwise leave gated registers at their random start values.

Link input (``hsa_link_input``)
-------------------------------

====================  =====  =====  ==========================================================
Port                  Dir    Width  Function
====================  =====  =====  ==========================================================
``clk``               in     1      clock
``rst_n``             in     1      internal reset
``scan_en``           in     1      test enable of the clock gate
``link_valid``        in     1      ``westN_valid``
``link_data``         in     132    ``westN_data``
``cand_valid``        out    1      the input register holds a candidate
``cand_data``         out    132    the input register's word, to ``cand_data`` of the partition
``packet_valid``      out    1      the input register holds a configuration packet
``packet_threshold``  out    4      bits [15:12] of the word
``packet_enable``     out    1      bit 16 of the word
``packet_mask``       out    1      bit 17 of the word (release 1.2)
====================  =====  =====  ==========================================================

The input register holds the word in cycle a+1. Its valid bit is loaded every cycle, and its 132 data bits are loaded through a clock gate that opens only for a valid word. ``cand_data`` therefore keeps the last valid word while no word arrives, which spares the partition's input logic the toggling of an idle link. A valid word with bit 0 set is a packet, every other valid word is a candidate.

Configuration (``hsa_config``)
------------------------------

=====================  =====  =====  ============================================
Port                   Dir    Width  Function
=====================  =====  =====  ============================================
``clk``, ``rst_n``     in     1      clock, internal reset
``packet_valid``       in     4      packet in the input register of each link
``packet_threshold``   in     4x4    threshold field of each packet
``packet_enable``      in     4      enable field of each packet
``word_cand_valid``    in     4      candidate in the input register of each link
``packet_mask``        in     4      mask field of each packet (release 1.2)
``cand_valid``         out    4      candidate of an enabled station, to the partitions
``threshold``          out    4x4    ``cfg_threshold`` of each partition
``mask``               out    4      mask of each station, to the frame builder
                                     (release 1.2)
=====================  =====  =====  ============================================

==============  =====  ===========  ====================================
Register        Width  Reset value  Loaded
==============  =====  ===========  ====================================
``threshold``   4x4    4            at the end of cycle c+1 for a packet
                                    at the west port in cycle c
``enable``      4      1            with ``threshold``
``mask``        4      0            with ``threshold`` (release 1.2)
==============  =====  ===========  ====================================

A packet at the port in cycle c is in the input register in c+1 and in the configuration registers from c+2. The candidate of cycle c+1 is at the partition pins in c+2, where the partition samples ``cfg_threshold`` with it, so the packet applies from the cycle after it and to no earlier candidate. ``cand_valid`` is the input register's candidate bit ANDed with the station's enable, so a disabled station's candidate never reaches its partition.

``mask`` is not read with the candidate. The frame builder reads it at its survivor input register, which takes the survivor of a candidate of cycle a at the end of cycle a+56. A mask packet at the port in cycle c therefore acts on the survivors of candidates from cycle c-54 on, including some that arrived before the packet. In the layout each mask register is a spare flop beside its link's input register, held between packets by a spare mux, and its inverted output reaches the frame builder through two spare buffers.

Partitions and scan
-------------------

Every partition takes the internal reset, ``scan_en`` and ``test_mode``. The scan chains are assigned as follows.

===================  ==========================  ===================================
Chains               Owner                       In the RTL
===================  ==========================  ===================================
0 to 2               top                         ``scan_out`` tied to 0, ``scan_in``
                                                 unread, both stitched in layout
3+4s to 6+4s         ``u_station<s>``            connected straight through
===================  ==========================  ===================================

Frame builder (``hsa_frame``)
-----------------------------

================  =====  =======  ============================================
Port              Dir    Width    Function
================  =====  =======  ============================================
``clk``           in     1        clock
``rst_n``         in     1        internal reset
``scan_en``       in     1        test enable of the clock gates
``surv_valid``    in     4        ``surv_valid`` of each partition
``surv_data``     in     4x48     ``surv_data`` of each partition
``mask``          in     4        mask of each station (release 1.2)
``east_data``     out    128      beat register, to the port
``east_frame``    out    1        first-beat flag register, to the port
================  =====  =======  ============================================

The frame builder counts the crossing phase (cycle mod 3, 0 in cycle 0) and the crossings ahead of the first frame. The survivor of a candidate of cycle a is at the partition pins in cycle a+56, which the package holds as ``SURVIVOR_CYCLES``.

Collection
~~~~~~~~~~

Each partition's survivor is registered at the frame builder before anything else is done with it, apart from the mask gate of release 1.2, because the northmost and southmost partitions are about 1,400 um away. The register keeps the owned-hit count and the 36 parameter bits, loaded through a clock gate on the survivor's valid, and a valid bit for this cycle and for the cycle before. The slot number, the reserved bits and the arrival phase of the partition's record are not kept.

Release 1.2 gates each station's valid with its mask ahead of the input register. ``kept`` is ``surv_valid`` and not ``mask``, and it takes the place of ``surv_valid`` as the input register's valid bit and as the enable of its clock gate (``u_gate_arrival``). A masked survivor is therefore neither flagged nor loaded, and every later stage sees no survivor of that station in that cycle. The assertions on the partition pins read ``surv_valid`` itself, so they still check every survivor, masked or not. In the layout the gate is a spare AND gate beside the partition's survivor pins.

A station has at most two survivors in a crossing, because its accepted candidates are at least two cycles apart. The first one has arrival phase 0 or 1 and the second one phase 2. The collection therefore has two fixed positions a station. Position 2s takes station s's survivor of phase 0 or 1, written at the end of the cycle in which the phase-1 survivor is in the input register. A phase-0 survivor is still there in that cycle, because the input register loads only on a survivor. Position 2s+1 takes the phase-2 survivor one cycle later. The station of a position and the phase of position 2s+1 follow from the position, so a position stores a valid bit, 40 data bits and, for position 2s only, one bit that tells phase 1 from phase 0. The arrival phase that the frame carries is taken from the phase counter and the cycle in which the survivor arrived, and an assertion checks it against the partition's field.

Schedule
~~~~~~~~

=============================================  ==========================
Register                                       Holds crossing X in cycles
=============================================  ==========================
partition pins ``surv_valid``, ``surv_data``   3X+56 to 3X+58
survivor input registers                       3X+57 to 3X+59
collection, position 2s                        3X+59 to 3X+61
collection, position 2s+1                      3X+60 to 3X+61
frame entry, newest                            3X+62 to 3X+64
frame entry, second oldest, sort keys read     3X+65 to 3X+67
frame entry, oldest, and rank register         3X+68 to 3X+70
``east_data`` (beats 0, 1, 2)                  3X+69 to 3X+71
=============================================  ==========================

The three frame entries (``g_entry[e].held``) form a ring, each behind its own clock gate. At the end of every phase-1 cycle the oldest entry takes the collection and the one-hot pointer moves on, so a crossing is written once and stays in the same entry for nine cycles. ``pointer`` has two bits, and entry 0 is the oldest when neither is set, so that no register of the ring resets to one. The second-oldest entry gives the sort keys and the oldest entry the leaving frame, both through AND-OR multiplexers on the pointer, and an assertion checks that the pointer stays one-hot. The ranks of crossing X are computed from the second-oldest entry in cycle 3X+67 and loaded at the edge at which that entry becomes the oldest. In cycles 3X+68, 3X+69 and 3X+70 the beat register is loaded with beats 0, 1 and 2 of the frame that the oldest entry and the ranks give, so ``east_frame`` is high in 3X+69. ``east_frame`` is held low until the phase-2 cycle of crossing 22, so that cycles 0 to 68 carry no frame. The beats of those cycles are zero because every valid bit of the ring starts at zero.

With ``SURVIVOR_CYCLES`` at 57, for a pipeline register in the partition or in the channel, both positions are still written before the ring moves, and only the phases at which they are written change. At 58 and above the ring needs one entry less and a position written at the same edge as the move, which the RTL does not provide.

Sort
~~~~

The key of a position is the inverted quality above the arrival phase, six bits in which smaller is earlier. The rank of a valid position is the number of valid positions ahead of it, where a position j is ahead of i when its key is smaller, or equal with j < i. Because positions are numbered by station, an equal key is ordered by station, as the interface requires. The ranks of valid positions are 0 upwards without gaps. Record n of the frame is the OR of every valid position whose rank is n, and is zero when no position has that rank. Each rank is a population count of seven compare results, about three full-adder delays after the six-bit compares, and the output path is a three-bit decode, an eight-way AND-OR and the three-way beat select.

Order of sort and delay
~~~~~~~~~~~~~~~~~~~~~~~

Crossing X is in the frame builder from 3X+57 to 3X+71, so about four crossings are held at a time whatever the order. What changes is the width of a held crossing. Unsorted, a crossing needs 332 bits because station and phase are given by the position. Sorted, every record has to carry its station and phase, 360 bits a crossing. The crossings are therefore held unsorted and ranked one crossing before it leaves, so that only the 24 rank bits of the leaving crossing are added. Delaying the survivor stream before the collection costs more than both, since every cycle needs a register for every station, whether it brings a survivor or not.

===========================================  =========================
Order                                        Flops, input registers to
                                             beat register excluded
===========================================  =========================
collect, delay unsorted, rank at the end     332 + 3 x 332 + 24 = 1,352
collect, sort, delay sorted                  332 + 24 + 3 x 360 = 1,436
delay the survivor stream, collect, sort     about 1,830
===========================================  =========================

A shifting line of three stages needs no read multiplexer, but clocks every frame flop once in three cycles and copies each crossing three times. The ring needs the same flops and 3:1 multiplexers on the 332 bits of the leaving frame and the 44 key bits of the sort, about 1,000 cells in synthesis, and clocks each flop once in nine cycles. On the workload the frame flops took 2.62 mW as a line and 1.13 mW as a ring (Power recovery record, runs top-6 and top-7).

Clock gates
-----------

Every gate is an ``hsa_clock_gate`` with ``scan_en`` as its test enable.

=======================================  =====  ==============================  =====
Gate                                     Count  Enable                          Flops
=======================================  =====  ==============================  =====
``u_linkN.u_gate_word``                  4      ``westN_valid``                 132
``u_frame.g_station[s].u_gate_arrival``  4      ``kept[s]``, unmasked survivor  40
``u_frame.g_station[s].u_gate_first``    4      position 2s written             41
``u_frame.g_station[s].u_gate_second``   4      position 2s+1 written           40
``u_frame.u_gate_shift``                 1      phase 1                         26
``u_frame.g_entry[e].u_gate_entry``      3      phase 1 and entry e oldest      332
=======================================  =====  ==============================  =====

In release 1.1's RTL ``u_gate_arrival`` is enabled by ``surv_valid`` of station s.

Flops
-----

==========================================  =====
Register group                              Flops
==========================================  =====
reset register                              1
link input registers, 4 x (1 + 132)         532
threshold and enable, 4 x 5                 20
mask, 4 x 1 (release 1.2)                   4
phase and lead counters                     7
survivor input registers, 4 x (2 + 40)      168
collection                                  332
frame entries, 3 x 332                      996
ring pointer                                2
rank register, 8 x 3                        24
``east_data`` and ``east_frame``            129
total of release 1.1's RTL                  2,211
total with the mask                         2,215
==========================================  =====

The totals are what a generic mapping of the top gives with the partitions as black boxes, of which 1,658 are in the frame builder. The layout adds 30 spare flops to the top's chains. The ECO took four of them as the mask registers, so the layout of release 1.2 has the flops of its base.

Assertions
----------

The frame builder checks, for every station, that survivors are never in consecutive cycles (two of phases 0 and 1 would share position 2s), that ``surv_data`` is zero without ``surv_valid``, and that a survivor has its valid bit set, a slot number below ``SLOTS`` and the arrival phase that its cycle gives. It also checks that the pointer of the frame ring is one-hot. The checks of a survivor's fields read ``surv_valid`` at the pins, ahead of the mask, so they cover masked survivors too. The check on consecutive survivors reads the valid bits of the input register, so it sees only the survivors that were kept. Every assertion is disabled during reset.

Status
------

The units lint clean in Verilator with every warning enabled and elaborate in Yosys, both with the partition RTL in place. ``make eco-src`` applies ``eco/rtl.patch`` to a copy under ``build/eco``, and the sign-off run of the ECO'd top proved its netlist equal to the patched RTL. The top's synthesis, layout and sign-off runs are listed in the runs table.
