Design review
=============

The architecture of Ettringite-HSA was reviewed before design work began, and the specification was reviewed again once it was written. The reviewers had no part in the design. They worked concrete cases through it, recomputed its budgets, and reported only faults they could show with a failing case. Findings R1 to R9 come from the first review and R10 to R12 from the second. F1 and F2 come from the review of release 1.1, E1 to E5 from the review of the plan of release 1.2 (spare cells and the station mask), which worked cases through the change, H1 to H3 from the review of the plan of release 1.3 (the memory self-test), and J1 to J4 from the review of the plan of release 1.4 (quality-0 candidates never survive, a metal-only ECO of the partition). Every fix is part of the Ettringite-HSA specification or the Ettringite-HSA interface, cited by section. A testbench run is named by its ``+test`` value, as listed in the Ettringite-HSA verification (Runs), and ``make bench`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Candidate A (P0 = q) owns layer 0 wire 17. A competitor C at q+47 must still find A live at its even compare in q+50, and the next occupant B of A's slot at q+48 must not find A at its compare in q+51. Clearing A's claim records at the end of the window, at the decision or at reuse breaks one of the two. Either C takes the hit with no displacement and A survives as a ghost, or B loses the hit to its own slot number.
     - high
     - Even-layer records are cleared from q+51 and odd-layer records from q+52, from taps of a (valid, slot) delay line started at P0. A set by the new occupant wins over a clear in the same cycle (specification, Slot reuse).
     - testbench run ``window`` (competitors 44 to 48 cycles after A, the next occupant at A+48 on A's wires, a competitor at A+47 displacing A on even, odd or all layers), and the bank pipeline protocol model (``make model``)
   * - R2
     - At full rate with 24 slots every slot is reused 48 cycles after it was allocated. B wrote its parameters at q+48, so A's record, built in q+53, left with B's position, angle, quality and bunch crossing and was sorted on the wrong quality. A new occupant with no even-layer hit kept A's count.
     - high
     - The new occupant's parameters, threshold and arrival phase are written at its P0+6. Its count is cleared in its first update (q+53), and A's decision is taken at that edge from the count and A's own decrements. About 250 flops are added (specification, Slot reuse).
     - testbench runs ``workload`` (every link at full rate, every record against the reference model) and ``window`` (next occupant at A+48 with A's hits, with none, with odd layers only), and the bank pipeline protocol model
   * - R3
     - Accesses X and Y reach entry e of one bank one cycle apart. Y reads at edge t+1 but X writes back at t+2. With only writes at or before the read edge forwarded, Y compared against the stale entry and X and Y could both own e.
     - medium
     - An access is served from the write-back results of the two accesses ahead of it in the same bank, the newer first (specification, Bank accesses).
     - testbench run ``hotspot`` (one entry looked up by every candidate, by every other one and at random gaps), the bank pipeline protocol model, and the bank testbench (``make bank-test``), which looks up one entry every cycle
   * - R4
     - ``rst_n`` is first high in cycle r. The registered reset still holds the input registers at the edge that ends r, so a word in r is lost, and crossing 0 could be counted from r or from r+1, which moves the 69-cycle latency by one.
     - medium
     - The block leaves reset in r+1, which is cycle 0 of crossing 0. A word in r+1 is accepted and a word in r is ignored (interface, Reset).
     - testbench run ``reset`` (reset in mid-traffic, words and packets in r and r+1)
   * - R5
     - A candidate in cycle 100, a threshold packet in 101 and a candidate in 102 are legal, because the two-cycle limit applies to candidates. With the rule applied to every word, the packet or the second candidate was lost.
     - medium
     - The two-cycle rule applies to candidates only. A packet may come in any cycle and is taken out at the top's input register (interface, Configuration packet and Candidate acceptance).
     - testbench run ``config`` (packets between candidates two cycles apart, packets in every cycle)
   * - R6
     - 306,550 um² of cells and 230,082 um² of SRAM in a core of 1,240 x 820 um give 52.8%. Clock tree, timing repair and hold cells at the SRAM inputs add 15 to 20%, so the routed partition would reach 57 to 61%.
     - medium
     - The core is sized for the routed cells, about 1,320 x 880 um, and the die becomes about 1,680 x 3,690 um. The outline is taken from the first placed partition and fixed at RTL freeze (specification, Floorplan).
     - floorplan and scan check of the placed partition (``make station-check``)
   * - R7
     - The block carries 240.48 M candidates/s at 24 slots against a limit of 240, which is 0.2% of margin. A window that includes the 69-cycle fill, or a configuration packet in every 500 words, reads about 238.8.
     - low
     - The figure counts accepted candidates over a steady-state window with no configuration packet and threshold 0, so every accepted candidate survives. No candidate may be refused at 24 slots (specification, Throughput).
     - testbench run ``workload``, ``FIGURE throughput_mcps``
   * - R8
     - The cell limits of 26,000 and 24,000 are twice the estimates, and the size check accepts 1.5 times the limit, so a synthesized count of three times the estimate still passes.
     - low
     - Not changed. Synthesis settings alone move the count by about half, so the limit stays at twice the estimate. The estimates of 13,000 and 12,000 cells stand, ``SLOTS`` is set from the first synthesis to come nearest them, and the outline fixed at RTL freeze turns later growth into a utilization miss.
     - the first-synthesis record in the run table (``runs/first_synthesis.rst``)
   * - R9
     - After reset the SRAM model reads unknown, so an entry's owner slot is unknown. A liveness test written as an indexed read of the claim records gives an unknown and spreads it into the counts.
     - low
     - Liveness is an AND-OR over the held records, which gives 0 for an unknown owner (specification, Claim records).
     - the testbench runs in the four-state simulator (``make bench-4state``), in which an unknown on the east link fails the beat compare, and the four-state reset check (``make xcheck``), which fails on the indexed form of the liveness test
   * - R10
     - It was open which threshold applies to a candidate just ahead of a configuration packet. A candidate in cycle 100 and a packet changing the threshold from 3 to 6 in cycle 103 would take 6 if the slot's write at P0+6 read the port.
     - medium
     - ``cfg_threshold`` is sampled with the candidate into P0 and carried with it. A packet in cycle c applies from c+1 (interface, Configuration packet, and specification, Pipeline).
     - testbench run ``config`` (a threshold change in the cycle after every candidate)
   * - R11
     - The rule that two candidates compete when their P0 cycles differ by less than 48 disagreed with the ownership mechanism for three candidates on one hit: A (cycle 0, quality 9), B (30, quality 7), C (50, quality 5). Pairwise, B and C compete and B wins, but B lost the hit to A and holds no claim.
     - medium
     - A lookup competes only with the hit's live owner, and a candidate that lost a hit never competes for it again. C takes the hit, and B keeps none (interface, Hit ownership).
     - testbench run ``abc`` (A, B and C on one wire, alone and at full rate), and both protocol models
   * - R12
     - Two survivors of quality 5 in one crossing, one from station 2 in phase 0 and one from station 1 in phase 1, could be sent in either order, so the reference model and a correct design could disagree on the frame.
     - low
     - The sort key is quality descending, then arrival phase ascending, then station ascending (interface, East link and frames).
     - testbench run ``order`` (eight survivors of one quality in a crossing, random phases with ties)
   * - F1
     - The equivalence checker decided none of the comparisons of release 1.1's RTL with release 1.0's, so the claim that release 1.1 changed power and nothing else rested on the locked bench alone.
     - medium
     - Release 1.1 is compared with release 1.0 cycle by cycle in simulation on long random traffic with every configuration, and the comparison is seen to fail on planted differences (verification, Lockstep with release 1.0).
     - ``make lockstep`` (2.4 million cycles, no difference) and ``make lockstep-fails`` (three planted differences caught)
   * - F2
     - The top's static drop rose from 0.129% to 0.147% while its power fell by a quarter, with no cause given.
     - low
     - The two figures are of different rails. The VDD worst point of release 1.1 is the end of a west-strip Metal1 rail beside ``u_station1``, where the clock root buffer sits 52.5 um from the rail's only via stack (integration notes, Power and IR drop).
     - ``flow/ir_rails.py`` on the sign-off run of top-9
   * - E1
     - Spares placed after global placement and all marked dont_touch stop the clock-tree build on a dont_touch flop, so neither level reaches a database.
     - high
     - Only spare gates, diodes and ties are dont_touch. Spare flops are left free and kept by their places on the chains and the free-running tree (specification, Spare cells).
     - the base runs station-8 and top-11 reaching GDS with the spare flops on the tree and the chains, and their whole sign-off runs
   * - E2
     - Two flops a group on a 100 um grid give 186 spare flops in the partition, (3,840 + 186) / 4 = 1,007 flops a chain against the limit of 1,000 with the scan pins fixed. At about 7 uW each, counted four times at the top, 160 partition spares take 4.5 of the top's 4.9 mW of power margin.
     - medium
     - At most 40 spare flops a partition chain: 24 in the partition (966 a chain) and 30 at the top, budgeted against both power goals (specification, Spare cells).
     - the floorplan and scan check (chains of 966), the scan shift of both levels, and the power goals in the whole sign-off of the base (13.48 of 14.8 mW, 66.90 of 70.0 mW)
   * - E3
     - A sender that sets every unused bit, which release 1.1 allows, masks its station in release 1.2 and loses every survivor without an error. A mask packet at cycle 200 removes the survivor of a candidate of cycle 150, while the interface said that a packet applies to no candidate before it, so a model written from that sentence disagrees with the RTL.
     - medium
     - The change is declared incompatible for such senders in the interface, the integration notes and the README. The mask has its own timing rule, the last packet at or before a+54, and the rule of no candidate before the packet stays for threshold and enable (interface, Station mask).
     - the patched testbench's scenarios ``mask_boundary`` (packets at a+50 to a+58 for every arrival phase), ``mask_pair`` and ``mask_sender``, in its last two runs
   * - E4
     - The frame builder's core is at 107% of detailed-routing capacity at global route at release 1.1, and trials of density, strip width and pins gave 102% to 112%. Spares and the four mask nets placed there would make it worse.
     - medium
     - No spare group in the frame builder's core, the mask gates beside the partitions' survivor pins, routability-driven placement at the top, and a trial ECO route on the base before its sign-off (``runs/eco_mask.rst``).
     - the base's global route (top-11, tightest area 97%), and the trial ECO route on top-11, which routed with no violation
   * - E5
     - With the gate in ``hsa_top``, a masked survivor of cycle 300 reaches ``u_frame`` in cycle 356 with ``surv_valid`` 0 and record bit 47 set, so the assertion that ``surv_data`` is zero without ``surv_valid`` fires on every masked survivor.
     - low
     - The mask is a port of ``hsa_frame``, and the gate is inside it, after the assertions on the partition pins.
     - the patched testbench, whose runs all pass with the RTL's assertions on (``make eco-bench``), and the same runs on the ECO's netlist in the gate-level simulation of the ECO's sign-off run
   * - H1
     - A port-B write that is lost when port A reads the same row at the same edge passes all four March passes, because no cycle has both ports enabled. The function reads on port A and writes on port B every cycle, and would lose the write-back of the first such pair of lookups.
     - medium
     - Each background gets one element with both ports busy in every cycle, port A reading address j while port B writes address j-1, and then a port-A read of every address, 1,024 accesses more, 11,264 in all (interface, Memory self-test, Test sequence).
     - the planted fault ``lost_write_row`` (a port-B write lost while port A reads its row), which passes March C- on both ports and is flagged at t+5,437 in the read after the two-port element (``make bist-faults`` and the sign-off faults check of the top)
   * - H2
     - At cycle 3,000 of a run ``test_mode`` falls without a reset. The controller's clock stops with it, so the BIST enable stays 1 and port A of every macro keeps serving the held self-test address and clock, and every lookup reads a wrong entry until the next reset. A scan load that sets the enable register ends the same way.
     - low
     - Each macro's ``A_BIST_EN`` and ``B_BIST_EN`` is the AND of ``test_mode`` and the controller's enable, in a gate of its own beside the macro, and a reset follows test mode before functional use (interface, Memory self-test, Modes; specification, Memory self-test).
     - self-test testbench run ``mode_fall`` (``test_mode`` falls in the two-port element with ``bist_start`` still 1, and traffic follows at once without a reset and matches the model), which fails on a copy of the RTL whose selection leaves out ``test_mode``
   * - H3
     - Release 1.2 ties the macros' 88 BIST inputs low and release 1.3 drives them from controller registers, so a comparison of the two with the macros as black boxes finds 352 unequal pins a partition.
     - low
     - The function's evidence is the locked testbench and model, unchanged, and the lockstep simulation against release 1.0's RTL on the east link. Equivalence stays within the release, each netlist against its own RTL.
     - the interface testbench on the RTL and both netlists in the sign-off runs, ``make lockstep`` (2.4 million cycles, no difference, the self-test outputs 0 in every cycle), and the sign-off command's equivalence and RTL checks of each level
   * - J1
     - Synthesis kept no ``survives`` net. The count compare reaches ``surv_valid`` and record bits 36 to 46 through one inverted net, and bits 0 to 35 (quality among them) through inverted and buffered copies, with ``decision_valid`` folded in elsewhere. A cut at ``surv_valid``'s input sends a quality-0 candidate with threshold 0 as ``surv_valid`` 0 with its parameters still on ``surv_data[35:0]``, against the rule that an invalid record is zero, and the planned AND has the wrong polarity there.
     - high
     - The ECO gates the compare net at its driver, ahead of every copy, with the sense found on the way to ``surv_valid``. The script finds the compare by query (the net nearest the survivor register whose fanout cone is exactly the 48 D pins of ``surv_valid`` and the record, with one sense each, and with the decision count behind it), checks that cone before it changes anything, and takes the quality bits from the slot multiplexer's outputs at the record's quality bits (specification, Quality-0 rule (release 1.4)).
     - equivalence of the ECO'd partition with the patched RTL resynthesised (``make eco-station-equiv``), and ``make eco-station-fails``: the script stops on a cut at ``surv_valid``'s input (cone check, 1 of 48 pins), and that cut made without the check fails equivalence
   * - J2
     - The workload run sets threshold 0, requires every candidate to leave on the east link and counts the throughput from them. It draws quality from 0 to 15, so about 1 in 24 candidates has quality 0. After the change those are not sent, the run fails on its count, and the figure would fall to about 230.5 M candidates/s, 9.6 a slot against the goal of 10.0.
     - high
     - In the patched testbench the workload draws quality from 1 to 15, which keeps the figure's meaning and the goal. Quality 0 is tested in runs of its own (interface, Bench figures).
     - the patched testbench's ``workload`` run in the sign-off of ``hsa_station_eco`` and ``hsa_top_eco`` (throughput goal)
   * - J3
     - The frame builder reads a partition's record only through its arrival register, which loads only with a valid survivor. A fault that gates ``surv_valid`` alone leaves a dropped candidate's record on ``surv_data``, nothing at the top reads it, and every run passes.
     - medium
     - The rule is held by assertions on the partition's pins in the RTL (a record is zero without ``surv_valid``, and a valid record has a quality other than 0) and by equivalence of the netlist with the patched RTL. The faults that the testbench must catch are those that the ports can show.
     - the assertions in every run of the patched testbench, the cut at ``surv_valid`` alone refused by equivalence (``make eco-station-fails``), and the planted faults of the OR over fewer bits and of the inverted term (sign-off faults check of ``hsa_station_eco``)
   * - J4
     - The ECO make file applied every ``eco/*.patch`` in name order, so a new bench patch whose name sorts before ``tb.patch`` would be applied to the unpatched bench, its hunks would lose their context, and every ECO target would stop.
     - low
     - The patches are applied in a stated order: the station mask's patches first, as release 1.2 applied them, then the quality change's RTL, model, testbench and run-list patches (``eco/eco.mk``).
     - ``make signoff`` and CI, which build the patched copy from a clean checkout

The reviews also recomputed the following and found them sound: the SRAM orientations against the Metal2 pins on the lower edge, the lookup latencies of 5 and 6 cycles in every bank, at most eight survivors a crossing in a 384-bit frame, the latest survivor at the frame builder nine cycles before its frame leaves, the aspect ratios of both outlines, the pin count on the partition's west edge, the grid's layer directions over the SRAMs' Metal4 supply pins, the 1.5% and 1.5% split of the IR-drop limit, chains of 1,000 flops at 40 ns, and the names of ports, clock and modes.
