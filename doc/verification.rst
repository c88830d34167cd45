Ettringite-HSA verification
===========================

The block is verified at its top-level ports against a reference model written from the Ettringite-HSA interface, independently of the RTL. A self-checking testbench drives the four west links, runs the model beside the design and compares the east link in every cycle from the first reset on. A second testbench probes the count registers inside the partitions to measure the lookup latency of every bank. Both were written from the interface alone, with the port lists of ``hsa_top`` and ``hsa_station`` and the package ``hsa_pkg``. A third testbench drives one bank engine at its own ports, written from the Ettringite-HSA station units (Bank engine), because the partition never presents it the accesses that its two-deep bypass exists for.

Reference model
---------------

The class ``hsa_model`` in ``model/hsa_model.sv`` is called once a cycle with ``rst_n``, ``test_mode`` and the four link words and returns the ``east_frame`` and ``east_data`` expected in that cycle. It processes the accepted candidates of each station one at a time in arrival order, as the interface defines the outcome (Hit ownership), rather than following the pipeline. It covers:

* configuration packets, applied from the cycle after the packet,
* acceptance by enable, the two-cycle rule and ``SLOTS`` slots held for 48 cycles,
* the lowest field number on a shared layer,
* ownership with liveness a\ :sub:`X` - a\ :sub:`O` < 48, displacement, and no second attempt by a candidate that lost a hit,
* the decision 48 cycles after arrival with the threshold in effect at arrival,
* survivor records, and frames at 3X+69 to 3X+71 sorted by quality, arrival phase and station,
* reset: every word in flight discarded, a word in the first cycle with ``rst_n`` high ignored, cycle 0 one cycle later, outputs 0 until cycle 69,
* ``test_mode``: in a cycle with ``test_mode`` high the block is not held in reset, whatever ``rst_n`` does.

The model holds the block in reset in every cycle with ``rst_n`` low and in the first cycle with ``rst_n`` high, unless ``test_mode`` is high in that cycle. This follows the reset register, which is cleared by ``rst_n`` alone and released on the clock, with ``test_mode`` ORed in behind it (Ettringite-HSA interface, Reset and Scan and test). The model's output is unknown until it has first held the block in reset, and nothing is compared before that.

Top-level testbench
-------------------

``hsa_top_tb`` (``tb/hsa_top_tb.sv``) instantiates ``hsa_top`` as ``dut`` with ``scan_en`` and ``scan_in`` tied to 0. ``test_mode`` is 0 except in one stretch of the reset run. Each run builds a schedule of link words, reset cycles and test-mode cycles before the clock starts. Inputs are driven and outputs sampled at the falling edge, so the bench holds no race with the design's registers.

``rst_n`` is 1 from time 0, by its declaration, and is driven low a quarter period later, before the first rising edge of the clock. The reset register is asynchronous, and a simulator clears it only on an edge of ``rst_n``, so a reset that started low would leave a register that starts at a random value unreset until the first clock edge. The first reset lasts four cycles. In every cycle the bench:

* compares ``east_frame`` and ``east_data`` with the model, as four-state values, and stops at the first mismatch with the cycle and the expected and seen beats,
* checks, in every cycle in which the block is held in reset, that both are 0 a quarter cycle after the inputs were driven, so before the end of that cycle,
* collects each frame and checks that records are ordered by the interface's key, that no record follows an empty one and that every record names a candidate the bench sent,
* measures the end-to-end latency of every survivor from its own record of the cycle the candidate entered and the cycle in which the reset was released, and fails unless every survivor leaves after exactly 69 cycles.

Directed runs also state the outcome of chosen candidates by hand (dropped, or surviving with a given owned-hit count), which checks the model as well as the design. A run that sees no survivor fails. Random values come from the bench's own generator and are drawn in plain statements, so both simulators build the same traffic from one seed. A watchdog fails a run that has not ended 200 cycles after its planned end. The last line of a passing run is ``BENCH PASS``.

The testbenches share three files in ``tb/``. ``bench_pkg.sv`` holds the generator (an xorshift class, ``bench_random``), which the stimulus class of ``hsa_top_tb`` extends and ``hsa_bank_tb`` instantiates. ``bench_common.svh`` is included in the module of ``hsa_top_tb``, ``hsa_latency_tb`` and ``hsa_bank_tb`` and holds the clock, ``rst_n``, the fail task, which ends the run at the first failure, and ``start_clock``, which drives ``rst_n`` low a quarter period after time 0, starts the clock and arms the watchdog. ``hsa_top_dut.svh`` holds the ``hsa_top`` instance and its outputs, and is included by ``hsa_top_tb``, ``hsa_latency_tb`` and the four-state reset check (``checks/xcheck_tb.sv``). That check keeps its own clock and reset, because it holds ``rst_n`` low from time 0 and reports through its own lines, and it has no generator. The sign-off bench lists ``tb/bench_pkg.sv`` first and ``tb`` as an include folder in the design description, for the top and for the partition.

Runs
~~~~

The runs are the plusargs entries of the design description. The last column names the finding of the design review or the section of the Ettringite-HSA interface that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - Plusargs
     - Checks
     - Covers
   * - ``+test=smoke``
     - A candidate in cycle 0, a loser, a displaced owner, a winner and a later owner after the window on every link, threshold 4.
     - Hit ownership
   * - ``+test=workload``
     - Every link at full rate with ghosts and threshold 0. Every candidate must survive. Throughput over a steady-state window.
     - R2, R7, Throughput
   * - ``+test=random +seed=1``, also seeds 2 and 3
     - Random traffic with ghosts on all links, packets with thresholds 0 to 15 and enable off, candidates that break the two-cycle rule.
     - all rules
   * - ``+test=hotspot``
     - One entry looked up by every candidate, by every other one and at random gaps, with rising, equal and falling quality. The partition serves these from the bypass of the access two ahead only. The bypass of the access one ahead is left to the bank testbench. Then the one-bypass-register case of the protocol models at threshold 1 (below).
     - R3
   * - ``+test=window``
     - Competitors 44 to 48 cycles after the owner A, stronger, equal and weaker. The next occupant of A's slot at A+48 on A's wires, with no hit and with odd layers only. A competitor at A+47 displacing A on the even, the odd and all eight layers, four retractions a cycle. Then four counterexamples of the protocol models at threshold 1 (below).
     - R1, R2
   * - ``+test=abc``
     - A (quality 9), B (30 cycles later, 7) and C (50 cycles later, 5) on one wire, alone and at full rate. C takes the hit and B none.
     - R11
   * - ``+test=reset``
     - One-cycle and six-cycle resets in mid-traffic with frames on the east link. Packets and candidates in the cycle in which ``rst_n`` is first high and in the cycle after it. Threshold and enable back at their reset values. Then ``rst_n`` low for three cycles with ``test_mode`` high (``scan_en`` low) in mid-traffic, with frames on the east link, a candidate in the first of these cycles that displaces an earlier owner and one in the first cycle with ``rst_n`` high. ``test_mode`` rises four cycles ahead of ``rst_n`` and falls five cycles after it, so the reset register has been released. Nothing may be reset.
     - R4, Reset, Scan and test
   * - ``+test=config``
     - Candidate, packet and candidate in cycles 100 to 102. A threshold change after every candidate. Thresholds 0, 8, 9 and 15, enable off and on next to candidates, and packets in every cycle whose other bits look like strong hits.
     - R5, R10
   * - ``+test=rules``
     - Duplicate layers (an invalid lower field too), one hit named twice, no valid hit, candidates in every cycle, the edges of the hit fields. An owner with both layers of every bank on wires of their own, challenged by weaker, equal and stronger candidates on the even and the odd layers. Then a slot reuse stream and an other-layer stream on every link (below).
     - Candidate acceptance, R1
   * - ``+test=order``
     - Eight survivors of one quality in a crossing, and random phases with quality ties.
     - R12

The slot reuse stream sends a candidate every two cycles on one link, so candidate k+24 always takes the slot that candidate k leaves, whatever the slot is. In case k, A (candidate k) owns one layer of a bank, B (candidate k+24, in A's slot) claims only the other layer of that bank on the same wire, and C (candidate k+25) claims A's hit. C must take it, whatever its quality, because A's window has closed and B holds no claim record of A's layer. A record of A's parity set by B's win on the other parity would make A's entry live again. C then loses the hit on equal or lower quality, or displaces B on higher quality, and either shows in the owned-hit counts. The bank of case k is (k + k div 24) mod 4 and A's layer is even for cases 0 to 95 and odd for cases 96 to 191, so over the 192 cases every slot meets every bank with either layer as A's. The three roles of one candidate fall in three different banks. Every candidate's count is stated by hand (one for each role it has) with threshold 0.

The other-layer stream follows at threshold 1, again with a candidate every two cycles and every slot free at its start, so the p-th candidate of the stream takes slot p mod 24. In each case A owns the even and the odd layer of one bank on wires of their own. B, stronger than A, claims one of the two hits 8 cycles later. C, weaker than A or equal, claims A's other hit 8 cycles after B, and D claims it again 8 cycles after C, stronger than A or equal. All of them fall inside A's window. B displaces A from one layer only, so A's record of the other layer must still be held. C must therefore lose, and D either takes the hit from A (A drops, D survives with one hit) or loses it on the tie (A survives with one hit, D drops). B survives with one hit. A round holds one case in each bank, sent as the four A, the four B, the four C and the four D, followed by an empty candidate, 17 candidates in all. The empty candidate moves A to another slot in the next round, so over 48 rounds A takes every slot once in every bank with the even layer taken (rounds 0 to 23) and once with the odd layer taken (rounds 24 to 47). If a displacement cleared A's record of the other layer, C would take the hit without a displacement and survive, and D would then displace C instead of A, so A would survive when D is stronger.

Counterexamples of the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models (Hit ownership protocol models, Counterexamples and bench cases) is a directed case of its own, sent as the models give it at threshold 1, and every candidate of it has its outcome stated by hand. Link 0 sends each case on the layer that the models found it on. Link 1 uses the other layer of the same bank, and links 2 and 3 the same two layers in bank 2 (``window``) or the layers 3, 6 and 7 (``hotspot``). Where a case needs the slot of A handed on at A+48, empty candidates are sent every other cycle from A+2 to A+46, so A's slot is the only one free at A+48.

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 30

   * - Counterexample
     - Run
     - Case
     - Checked outcome
   * - early reallocation
     - ``window``
     - A at q with no hit on layer 0, B in A's slot at q+48 with layer 0 wire 17 quality 5, D at q+60 on the same hit and quality
     - A and B survive with count 1, D is dropped
   * - close shortcut
     - ``window``
     - A at q with layer 1 wire 5 quality 5, C at q+47 on the same hit with quality 9
     - A is dropped, C survives with count 1
   * - records cleared at q+48
     - ``window``
     - A at q with layer 1 wire 17 quality 9, C at q+44, q+45, q+46 or q+47 on the same hit and quality, four cases
     - A survives with count 1, C is dropped, in each case
   * - records cleared at the decision
     - ``window``
     - A at q with layer 0 wire 17 quality 5, B in A's slot at q+48 on the same hit and quality
     - A and B survive with count 1
   * - one bypass register
     - ``hotspot``
     - X at q-100 with layer 2 wire 40 quality 3, A at q and B at q+2 on the same hit with quality 7, and the same with B at q+3
     - X and A survive with count 1, B is dropped, in both cases

The earlier cases of ``window`` come close to three of these but differ in threshold, quality or the number of A's hits. The equal-quality competitors at A+44 to A+47 on link 1 (layer 1) match the records cleared at q+48 with an owner of three hits, and the next occupant with A's hits and lower quality matches the records cleared at the decision. They are kept as they were.

All twelve runs take about 4.7 s together in the simulator on the RTL.

Figures
~~~~~~~

===============================  ======================  ================================================================
Line                             Run                     Measured as
===============================  ======================  ================================================================
``FIGURE end_to_end_cycles``     every run               the smallest latency from the first cycle of a survivor's
                                                         crossing to beat 0 of its frame, the run fails unless all are 69
``FIGURE throughput_mcps``       ``workload``            survivor records seen on the east link for the crossings of the
                                                         window, over the window's cycles at ``+period_ns``
``FIGURE slots``                 ``workload``            ``hsa_pkg::SLOTS``
===============================  ======================  ================================================================

The workload window starts 12 crossings after the first candidate and ends 12 crossings before the last, and the configuration packets come before it. With ``SLOTS`` at 24 the run also fails if a single candidate of the window is missing from the east link.

Lookup-latency testbench
------------------------

``hsa_latency_tb`` (``tb/hsa_latency_tb.sv``) is run by ``make latency`` and not by the sign-off bench check, because it reads registers inside the partitions (Ettringite-HSA interface, Lookup latency). For each layer in turn it resets the block, sets threshold 1 and sends one candidate with one hit on that layer on every link, each at a different arrival phase. For every station it records the cycle in which ``u_input.p0_valid`` is high and the slot in ``u_input.p0_slot``, and the first cycle in which ``u_slots.count`` of that slot is not zero. It fails unless P0 is at a+2, every bank has the same even and odd latency in every station, none exceeds 8 cycles, the values are the interface's 5 and 6, and every survivor leaves after 69 cycles.

=====  ============  ===========
Bank   Even layer    Odd layer
=====  ============  ===========
0      5             6
1      5             6
2      5             6
3      5             6
=====  ============  ===========

End-to-end latency in the same runs is 69 cycles.

Bank testbench
--------------

``hsa_bank_tb`` (``tb/hsa_bank_tb.sv``) instantiates one ``hsa_bank`` with its SRAM and the kit's simulation models. It is run by ``make bank-test`` and not by the sign-off bench check, which takes one top only. In the partition the bank sees an even-layer access and an odd-layer access of one candidate in consecutive cycles, which name different entries, so one entry is looked up at most every other cycle and the bypass from the access one ahead (``compare_use_result``) is never used on a matching address (design review, R3). This testbench drives the bank's ports directly.

A slot that makes an access in cycle n is closed on that parity in cycle n + H + 2, as a window tap would, and is free again from n + H. H is 23, 48 or 8 cycles for seeds 1, 2 and 3. One access in eight may take a slot a cycle early, so that its claim record is set in the cycle in which the previous occupant's record of that parity is closed. The schedule holds:

* one entry looked up every cycle, every other cycle and at gaps of 1 to 5 cycles, with 24 accesses each of rising, equal, falling and random quality,
* the entry among entries one address bit away from it (every wire bit and the parity bit), one or two cycles apart,
* two entries in turn, so that the access two ahead names the same entry and the one ahead does not,
* extra closes of random slots, which end an owner's liveness early,
* a two-cycle reset with the SRAM still written, followed by the same entries again.

The reference is written from the units document (Bank engine). It keeps the owner and quality of every entry that has been written and the held bit and wire of every claim record. In the compare cycle t+3 of an access presented in cycle t, the owner is live when its record of the access's parity is held with the access's wire. The requester wins when the owner is not live or its quality is higher, a live owner it beats is displaced, and the records then change at the edge, clears first and the requester's set last, so that a set wins over a clear. A reset clears the records and leaves the entries. In every cycle the testbench compares ``result_won`` and ``result_displaced`` with the reference's result of the access presented four cycles earlier, and with 0 where there is none, because the response crossbar adds the four banks' results in every cycle. A run fails unless it saw displacements, ties, losses, compares on the entry of the access one ahead and on that of the access two ahead only, and a set that met a close.

Make targets
------------

====================  ==========================================================================
Target                Action
====================  ==========================================================================
``bench``             builds the bench in the simulator under ``build/tb/verilator`` and runs
                      every plusargs entry of the design description, one log each
``bench-4state``      the same runs in the four-state simulator under ``build/tb/four-state``
``bench-starts``      every run from 20 random register and memory values (seeds 1 to 20) and
                      from all ones, on a build that gives every register its own random value,
                      with the RTL's assertions, under ``build/tb/starts``
``latency``           builds and runs the latency testbench, prints the ``LATENCY`` lines
``bench-fault``       plants each fault below in a copy under ``build/tb/fault`` and fails
                      unless at least one run fails on it
``bank-test``         the bank testbench with seeds 1 to 3, from zero and from a random start
``bank-test-fault``   plants each bank fault below and fails unless a bank run fails on it
====================  ==========================================================================

A run passes when the simulator exits 0, its last line is ``BENCH PASS`` and no line reads ``BENCH FAIL``. Each target closes with the number of runs passed and failed. The simulator builds with four jobs and simulates on one thread. RTL faults are built without the RTL's assertions, as the mutation check of the sign-off command runs the design, so that a fault is caught by a run and not by an assertion.

=============  ===================================  ===================================================
Fault          Planted in                           Change
=============  ===================================  ===================================================
tie            reference model                      equal quality displaces the owner
window         reference model                      liveness ends one cycle early
two_cycle      reference model                      the rule looks two cycles back
order          reference model                      arrival phase sorted descending
threshold      reference model                      the count must exceed the threshold
test_mode      ``hsa_top``                          ``test_mode`` no longer holds the reset off
reuse          ``hsa_bank``                         the odd-layer record of slot 13 set by an
                                                    even-layer win
clear_even     ``hsa_bank``                         the even-layer record of slot 18 cleared by an
                                                    odd-layer displacement instead of an even-layer
                                                    one
clear_odd      ``hsa_bank``                         the odd-layer record of slot 18 cleared by an
                                                    even-layer displacement instead of an odd-layer
                                                    one
close_early    ``hsa_pkg``                          both close taps at q+48, the records cleared
                                                    three and four cycles early
close_late     ``hsa_pkg``                          both close taps at the decision (q+53)
bypass_prior   ``hsa_bank``                         the bypass from the access two ahead removed
write_late     ``hsa_sram``                         port B writes one cycle late, through a register
                                                    on its enable, address and data
latency        latency testbench                    expected even-layer latency of 4
prior          ``hsa_bank`` (bank testbench)        the bypass from the access two ahead removed
result         ``hsa_bank`` (bank testbench)        the bypass from the access one ahead removed
address        ``hsa_bank`` (bank testbench)        wire bit 1 left out of the one-ahead compare
write          ``hsa_sram`` (bank testbench)        the write one cycle late, as in write_late
=============  ===================================  ===================================================

Results
-------

On the RTL of this revision, with the counterexample cases and the shared bench code:

====================  ===========================================================================
Target                Result
====================  ===========================================================================
``bench``             12 passed, 0 failed, throughput 240.50 M/s at 8.316 ns, 24 slots, end-to-end
                      69 cycles in every run
``bench-4state``      12 passed, 0 failed, with the same traffic and figures as in the two-state
                      simulator
``bench-starts``      every run passes from each of the 21 starts, with the RTL's assertions
``latency``           passed, 5 and 6 cycles in every bank of every station, end-to-end 69
``bench-fault``       14 caught, 0 missed (test_mode only by ``reset``, reuse and clear_even only
                      by ``rules``, close_early in 9 runs, close_late in 11, bypass_prior in 9,
                      write_late in 7)
``bank-test``         6 passed, 0 failed
``bank-test-fault``   4 caught, 0 missed, each in all three seeds
``xcheck-top``        passed, 16 survivors, no unknown control value after reset
``xcheck-fails``      failed as it must on the indexed liveness read (``dut.surv_valid[0]`` unknown
                      in cycle 80)
====================  ===========================================================================

Every fault of ``bench-fault`` is first caught by the model compare, which stops a run before its directed outcomes are read. To see that the counterexample cases catch the design's faults by their stated outcomes alone, ``window`` and ``hotspot`` were also run by hand on planted copies with the model compare removed from the bench. On the unchanged RTL both passed.

==============  ========  =====================================================================
Fault           Run       Directed outcomes missed in the counterexample cases
==============  ========  =====================================================================
close_early     window    close shortcut (A survives) on every link, records cleared at q+48
                          (C survives) at q+44 to q+47 on links 0 and 2 and at q+45 to q+47 on
                          links 1 and 3, whose even-layer compare at q+47 still sees A
close_late      window    records cleared at the decision (B dropped) on every link, early
                          reallocation (D survives) on links 0 and 2
bypass_prior    hotspot   one bypass register with B at q+2 (A dropped, B survives) on every
                          link
write_late      hotspot   one bypass register with B at q+3 (A dropped, B survives) on every
                          link
==============  ========  =====================================================================

On the odd layers of links 1 and 3 the late close of ``close_late`` meets the next occupant's first set in the same cycle (q+53), and the set wins, so the early reallocation case passes there. The case with B at q+3 is not caught by ``bypass_prior`` or by the one-ahead bypass removed. B reads the entry at the edge that ends A's P0+4, one edge after A's write, so B is served from the SRAM and the case checks the SRAM's write timing. With ``write_late`` A's write lands at B's read edge, and B reads X's contents. X and A took the same slot (the lowest free one), so B finds A live with X's quality 3, wins and displaces A. With the model compare removed, A and B on each link were the only outcomes that ``hotspot`` missed (eight in all), and the same bench passed ``hotspot`` on the unchanged RTL. In ``bench-fault`` the model compare stops seven runs first (the three ``random`` runs, ``hotspot``, ``reset``, ``config`` and ``rules``), in ``random`` with seed 1 at cycle 125. The bank testbench fails every seed on the same fault (``write``), first at cycle 332 of seed 1 with a displacement of slot 8 expected and none seen.

On the previous revision of the bench, in which ``rst_n`` was low from time 0, starts 16 and 20 failed every run at the first clock edge on the first survivor-protocol assertion in ``hsa_frame`` (``!(arrived[s] && arrived_before[s])``), because the reset register had not been cleared yet and the assertion was not disabled. The latency testbench now drives its reset the same way, and passed by hand from random starts 3, 16 and 20 and from all ones. The bank testbench's runs show each of the cases it must exercise, the set that meets a close one to three times a seed and the others hundreds of times. Since its generator moved to the shared package, the bank testbench builds a schedule that differs from the previous revision's in every seed, although the generator, its start value and the draws are the same. The cause was not found. The top-level bench's runs give the same summary lines in both simulators.

============  ======  ========  =========  ====  ============  =============  ===========
Seed          H       Results   Displaced  Ties  One ahead     Two ahead      Set meets
                                                 (same entry)  only           close
============  ======  ========  =========  ====  ============  =============  ===========
1             23      1,000     166        127   342           337            1
2             48      718       133        65    197           228            3
3             8       1,000     211        126   342           343            2
============  ======  ========  =========  ====  ============  =============  ===========

Sign-off checks of the top on the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command was run on the top with ``--only lock,design,bench,coverage,mutants`` and four jobs (about 11 minutes) on this revision's bench. Lock, design, bench, coverage and mutants passed. Coverage left nothing uncovered. The bench check took 36 s with its build in a run of ``--only lock,design,bench`` alone and 63 s beside the other checks, and the twelve runs take about 5 s of that.

================  ======================  ============================================
Mutant draw       Caught                  Not counted
================  ======================  ============================================
all modules       28 of 30 (bar 26)       1 proved equivalent, 2 set aside by rule
control logic     19 of 20 (bar 14)       none
================  ======================  ============================================

Numbers 90 and 91, which survived the previous bench, make a bank of station 2 set its even-layer claim record on an odd-layer win. Rebuilt with the previous bench and model, the mutated design passed all twelve runs with either. The rules case that had been added for them challenged an owner's layers one by one, in whatever slot the owner had, and never reused the slot. The present bench fails ``rules`` with both, in the slot reuse stream, and ``reset`` with 90. The ``reuse`` fault above is the same kind of fault in the odd-layer record of one slot, and only the slot reuse stream catches it. Numbers 5 and 95, ``test_mode`` stuck at 0 in a partition's internal reset, are no longer drawn. The same fault in the top's internal reset is caught by the ``reset`` run (the ``test_mode`` fault above). In a partition it cannot be shown at the ports, because the partition's ``rst_n`` is the top's internal reset, which already holds ``test_mode``, so ``rst_n | test_mode`` equals ``rst_n`` in the block as placed. A planted copy passed every run.

Three mutants survived. No stimulus at the top's ports can show them, because each changes the design only in states that cannot be reached from reset. The command's proof starts from zeros with the SRAM's read data left free, and it did not settle them in its time.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Number
     - Change
     - Why no run reaches it
   * - 15
     - ``entry_owner == slot`` stuck at 1 in a bank's liveness (``owner_live``)
     - The owner compare of Surviving mutants below, where the argument is given: a matching record always belongs to the entry's owner.
   * - 29
     - ``u_slots.g_slot[5].data`` never reset
     - The slot's parameters and threshold are read only for a valid decision, at q+53 of the slot's candidate, and that candidate wrote them at the edge that ends q+5. A reset empties the window delay line, so no decision reaches a slot that has not been written since the reset.
   * - 108
     - a displaced owner's odd-layer record not cleared (``displaced[slot] && compare_parity`` stuck at 0)
     - The stale record names the entry that the owner lost. It could only make that entry live again if the entry's owner were the same slot, and the owner changes only by a win, which sets the record to that wire anyway. Within the window the slot makes no second access on that layer, and its odd-layer close at q+51 clears the record before its next occupant's first odd-layer compare at q+52. The RTL's assertion that at most one record matches the compared entry does fire on this fault, but mutants run without assertions.

The arguments for 15 and 108 also hold at the bank's own ports, where a slot may look up one entry any number of times, so the bank testbench cannot reach them either. Planted in every slot of every bank and built without assertions, each of the two passed all twelve runs and the three bank runs. Number 25, bit 1 of the lookup address stuck at 0 in the one-ahead bypass compare, was set aside by rule. It cannot show at the top's ports (consecutive accesses of one bank differ in parity), but the bank testbench catches a fault of the same compare (``address`` above).

Mutants of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's mutation check (``--only mutants`` on the partition's configuration, four jobs, 170 s) runs the top-level bench with all four stations replaced by the mutated ``hsa_station``. It was run on the bench before the counterexample cases and the shared code were added, and has not been rerun since.

================  ======================  ============================================
Mutant draw       Caught                  Not counted
================  ======================  ============================================
all modules       26 of 30 (bar 26)       2 proved equivalent
control logic     18 of 20 (bar 14)       1 proved equivalent
================  ======================  ============================================

Number 20 inverts ``!compare_parity`` in the even-layer record clear of slot 18 in bank 0, so that an owner displaced on the odd layer loses its even-layer record as well, and one displaced on the even layer keeps it. It passed all twelve runs of the bench before the other-layer stream, and ``rules`` now fails on it in that stream. The same fault was planted by hand in one slot of one bank of one station at a time, for every slot, bank and station, and also with the odd-layer clear inverted instead (768 copies, built without assertions). ``rules`` failed on every one. The ``clear_even`` and ``clear_odd`` faults above plant the two in slot 18 of every bank of every station.

Six mutants survived. None of them can be shown at the top's ports, for the reasons below. Every input of the top is synchronous to ``clk``, and ``test_mode`` can hold the internal reset off only in whole cycles, so an internal reset always spans at least one rising edge. In the mutation check a register that is never reset is loaded from its input on every edge, also in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Number
     - Change
     - Why no run reaches it
   * - 16
     - ``lookup_address`` of bank 1 never reset
     - Its input ``request_address`` is reset, so the register is 0 from the first edge of every reset, as in the design, and the two hold the same state from then on. Before that edge it feeds only registers that are themselves held in reset.
   * - 22
     - ``u_slots.stage_slot`` never reset
     - The window delay line keeps shifting slot numbers during a reset, so a reset of n edges leaves slot numbers from before it in stages n+1 to 52, where the design holds zeros. ``stage_valid`` is reset in both, and a stage's valid bit and slot number move together, so a stage that is valid after the reset holds the slot of its own candidate in both. Every use of a stage's slot is qualified by that stage's valid bit: the slot release, both close taps, the slot write, the count updates, and the decision, which reaches the survivor record only through ``decision_valid``.
   * - 25
     - ``entry_owner == slot`` stuck at 1 in bank 3's ``owner_live``
     - The change of number 15 of the top's draw (the owner compare of Surviving mutants below).
   * - 27
     - bit 6 of bank 2's ``request_address`` inverted at the register output
     - Every reader of the address sees the same inverted bit: the SRAM's read port, and through ``lookup_address`` and ``compare_address`` its write port, both bypass compares, the compared wire and the wire stored in a claim record. Every comparison is between two such values, so the bank works as the design with wire w of each layer kept in SRAM row w XOR 64 and its records holding w XOR 64. Its results carry no address. They could differ only if the design's results depended on the SRAM's contents at reset, and they do not, because an entry is only read as live through a held record, and a record is only set together with a write of its entry. The reset value seen (64) only travels down the pipeline with the valid bits low.
   * - 92
     - ``request_valid`` of bank 3 never reset
     - The unreset ``request_valid`` of Surviving mutants below, where the argument is given: its input is reset, so it is 0 from the first edge of every reset.
   * - 102
     - ``requester_wins`` stuck at 1 in bank 0's odd-layer record set
     - ``compare_parity`` is 1 only with ``compare_valid``, because the parity bit travels with the valid bit from ``access_parity``, which is ``odd_valid``. So the requester's odd-layer record is also set when it loses, naming an entry that another slot owns. The owner compare in ``owner_live`` makes such a record give no result. It could matter only if the entry's owner became the record's slot, which takes a win of that slot on that entry, or if it replaced another odd-layer record of the same slot in that bank. Neither can happen, because a slot's occupant makes exactly one odd-layer access in each bank, and with q the cycle in which it was in P0, its odd-layer close at q+51 clears the record before the next occupant's first odd-layer compare at q+52.

The six were also planted by hand in every bank of every station, built without assertions, and each passed all twelve runs from zeros, from all ones and from random starts 1 to 3. In those runs the never-reset registers of 16 and 92 differed from the design's at 995 and 553 edges inside resets and at none after them. The stale slot numbers of 22 were seen 237,161 times in a stage at a clock edge, never with the stage valid. A losing requester's odd-layer record was set 41,960 times with 102, and records of other slots matched a compared entry 98,340 times, which the owner compare masked. With 25 no record ever matched an entry owned by another slot. The proof of the sign-off command starts from zeros with the SRAM's read data left free, and it did not settle these six in its time.

Release 1.1
-----------

Release 1.1 gates registers of both levels for power (Ettringite-HSA partition units, Window delay line, Bank engine and Clock gates, and Ettringite-HSA top-level units, Frame builder). The benches and the reference model are those of release 1.0. Two assertions were added to the RTL: every gated slot register of the window line already holds the slot of the stage ahead when that stage is empty, and the frame ring's pointer is one-hot. Both held in every run below, which all ran with the RTL's assertions.

====================  ===========================================================================
Target                Result on the RTL of release 1.1
====================  ===========================================================================
``bench``             12 passed, 0 failed, throughput 240.50 M/s at 8.316 ns, 24 slots, end-to-end
                      69 cycles in every run
``bench-4state``      12 passed, 0 failed
``bench-starts``      0 of 21 starts failed
``latency``           passed, 5 and 6 cycles in every bank of every station, end-to-end 69
``bench-fault``       14 caught, 0 missed (test_mode only by ``reset``, reuse and clear_even only
                      by ``rules``, close_early in 9 runs, close_late in 11, bypass_prior in 9,
                      write_late in 7)
``bank-test``         6 passed, 0 failed
``bank-test-fault``   4 caught, 0 missed, each in all three seeds
``xcheck-top``        passed, 16 survivors, no unknown control value after reset
``xcheck-fails``      failed as it must, ``dut.surv_valid[0]`` unknown in cycle 80
====================  ===========================================================================

Every fault pattern of the bench still matches a line of the RTL, since the gated registers kept the lines that the faults change.

The whole sign-off runs of the release layouts (station-7 and top-9) drew new mutants, because the draw follows each expression's text:

================  =========================================  =========================================
Mutant draw       Partition                                  Top
================  =========================================  =========================================
all modules       28 of 30 (bar 26), 2 proved equivalent     27 of 30 (bar 26), 1 proved equivalent,
                                                             1 set aside by rule
control logic     18 of 20 (bar 14), 2 proved equivalent     19 of 20 (bar 14), 1 set aside by rule
================  =========================================  =========================================

The survivors were the changes argued at release 1.0 and four in new or moved code: the count of slot 21 without its reset (partition 23), ``request_valid`` of bank 3 without its reset (partition 93), ``u_link0.word`` without its reset (top 11) and the enable of one bank's compare gate stuck at 1 (top 91). The survivors of the current release are listed with their reasons in Surviving mutants below.

Lockstep with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker decided none of the comparisons of release 1.0 with release 1.1, so the two are also compared in simulation. ``make lockstep`` simulates the RTL of release 1.0 (commit 2ee517a) and the current RTL side by side and compares ``east_frame`` and ``east_data`` of both tops in every cycle, from the first reset on. The files of release 1.0 are read from git, and every module and package of that copy is renamed with the prefix ``r10_``, so that both tops are built into one testbench (``checks/lockstep_tb.sv``) with the kit's SRAM and cell models. Both tops receive the same inputs, driven at the falling edge, with ``scan_en``, ``test_mode`` and ``scan_in`` at 0. The first difference ends the run with its cycle and the beats of both tops.

The traffic is drawn in stretches of 500 to 8,499 cycles. Each stretch gives every link a candidate rate of 0, 1/64, 1/16, 1/4, 1/2, 3/4 or 1 per cycle, or a candidate in exactly every other cycle, and in a quarter of the stretches all four links share one rate. Any rate drawn at random puts some candidates in consecutive cycles, which breaks the two-cycle rule. The hits of a stretch are drawn from 1 to 8 adjacent layers and from 1 to 128 adjacent wires, with 1/8 to 8/8 of the hit valid bits set, so that candidates claim the same hits and name one layer in several fields. Qualities are drawn from 1, 2, 3 or 16 adjacent values, which makes ties frequent. Configuration packets arrive on each link at odds of 0, 1/4000, 1/400, 1/40 or 1/8 per cycle. Every bit of a packet is random except bit 0. The threshold is redrawn from 0 to 3 in half to four fifths of the packets, so that candidates survive, and up to half of the packets of a stretch have enable 0. The data of an idle link are random or zero. Resets of 1 to 6 cycles start at odds of 1/20,000 per cycle, and words keep arriving during them. Runs with an odd seed start from random register and memory values, drawn separately for the two tops.

A run passes when no cycle differs and its traffic reached what the comparison relies on: survivors from every station, packets with each threshold from 0 to 15, a packet with enable 0, a candidate in the cycle after another on the same link, and at least one reset after the first. A run that misses any of these fails. The current RTL is built with its assertions.

The figures of seeds 1 to 8, 300,000 cycles each, four runs at a time:

=================================  ==============================================
Figure                             Value
=================================  ==============================================
cycles                             2,400,000
resets after the first             110
candidates                         4,303,731, of which 2,479,008 in the cycle
                                   after another on the same link
accepted candidates                2,416,411
configuration packets              250,716, of which 51,856 with enable 0
frames compared                    797,188, of which 423,607 with survivors
survivors by station               205,664, 183,399, 196,155 and 178,975
most records in one frame          8
differences                        none
time                               278 s for the runs, 349 s with the build
=================================  ==============================================

``make lockstep-fails`` plants each fault below in a copy of one file of the current RTL, builds it without assertions and runs seeds 1 and 2. Every run must stop at a difference on the east link. It also requires a run of 60 cycles to fail for want of survivors, and the summary to fail on a run that left no log.

=============  ===============  ======================================================  ==================
Fault          Planted in       Change                                                  First difference
                                                                                        (cycle after reset)
=============  ===============  ======================================================  ==================
ring_wrap      ``hsa_slots``    the window ring's pointer wraps one entry early         240 and 6,312
result_gate    ``hsa_bank``     the result stage's clock gate opens only behind a       69 and 75
                                compare, so the last lookup's results are held
quality        ``hsa_bank``     a requester of equal quality takes the hit              525 and 6,321
=============  ===============  ======================================================  ==================

Every fault was caught in both seeds, and the short run and the missing log failed as they must.

The lockstep run does not cover scan shift, ``scan_in``, ``scan_out`` and ``test_mode``, which are held at 0, nor unknown values, since the simulation has two states and registers and memories start from 0 or from random values. It cannot reach the slot check, which never refuses a candidate with 24 slots, and it compares neither the partition ports nor the netlists. Its coverage is statistical, and the stimulus goals are counted over all links of a run, not for each station. It needs the commit of release 1.0 in the clone, and fails at reading it from a shallow clone. ``make signoff`` runs it, and CI does not.

Release 1.2
-----------

Release 1.2 keeps the RTL, the testbench and the reference model of release 1.1 for its base, so every result of release 1.1 above stands for the base. The station mask (Ettringite-HSA interface, Station mask) is made as an ECO, and its RTL, reference model, testbench and check changes are patches in ``eco/`` that make applies to a copy under ``build/eco``. The patched testbench was written from the interface document, apart from the RTL patch. ``make eco-bench`` runs it on the patched RTL, the CI runs the sign-off command's design and bench checks on it (``make eco-signoff-rtl``), and the sign-off run of the ECO'd top runs it on the RTL, on the ECO's netlist and for coverage and mutants.

The patched reference model reads the mask from bit 17 of a packet, clears it in reset, and leaves a survivor of a candidate of cycle a out of its frame when the station's mask after the packets of cycle a+54 is 1. It keeps a list of the survivors it left out, so that the bench can check them.

Mask scenarios
~~~~~~~~~~~~~~

The scenarios of release 1.2 drive configuration packets with the mask bit. Every other packet of the bench has bit 17 at 0 and its remaining bits random, so the earlier scenarios keep their intent. Each directed candidate of a mask scenario is stated as dropped, as kept with its owned-hit count, or as left out with its count. A left-out candidate must not appear on the east link, and the model must list it among the survivors that the mask kept out of their frames, with the stated count. A run also fails when the model leaves out a survivor that no scenario stated as left out, which holds the earlier scenarios to mask 0. Unless a row says otherwise, every link sends threshold 0, enable 1 and mask 0 in the scenario's cycle 0, and the hits of every candidate are its own.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Scenario
     - Checks
     - Covers
   * - ``mask_reset``
     - Mask packets in the first reset (link 0) and in the cycle in which ``rst_n`` is first high (link 1) are ignored, so candidates every five cycles on all links at the reset threshold 4 are kept. Links 0, 1 and 3 are masked at cycles 121 to 124, and link 2 in the cycle before a three-cycle reset at cycle 300 in mid-traffic. After that reset every mask is 0, a mask packet in the release cycle (link 3) is ignored, and a mask packet 101 cycles after cycle 0 hides link 0 alone. Candidates whose frame would end after the reset starts must be dropped (137 left out, 248 kept).
     - Reset, Station mask
   * - ``mask_stations``
     - Each station masked alone for 100 cycles in turn, then stations 0 and 2 from cycle 760 to 840 and stations 1 and 3 from 800 to 880, with a candidate every seven cycles on every link. Only the masked stations lose survivors (100 left out, 409 kept).
     - Station mask
   * - ``mask_boundary``
     - 54 cases on every link, each a candidate and a packet 50 to 58 cycles after it that sets the mask, the next case clearing it, so that every offset meets candidates of every arrival phase in both directions. A survivor follows its own case's packet at offsets up to 54 and the previous case's packet from 55 on (108 left out, 108 kept).
     - Station mask, E3
   * - ``mask_pair``
     - Two candidates of one station in one crossing (phases 0 and 2) and a packet 53 to 57 cycles after the first, setting or clearing the mask, 20 cases on every link. At 55 and 56 the two survivors are treated differently. All links use the same crossings and quality 7, so the records that remain must close up in phase and station order (77 left out, 83 kept).
     - Station mask, East link and frames
   * - ``mask_config``
     - Mask 1 with threshold 3 in one packet and later mask 0 with threshold 1 (link 0). Mask 1 with enable 0, then with enable 1 (link 1): the refused candidate takes no hit, a masked candidate keeps its hit against a later kept one, and a packet with enable 0 and mask 0 in exactly the a+54 cycle of a candidate keeps it. A threshold change that keeps the mask (link 2) and packets in four consecutive cycles, of which the last decides (link 3). Threshold and enable still apply from the cycle after the packet (15 left out, 12 kept, 7 dropped).
     - Configuration packet, Station mask
   * - ``mask_all``
     - Every link at full rate with ghosts, every station masked from cycle 150 to 450. Every beat of the frames of crossings 33 to 131 must be zero while the candidates are still accepted and survive (600 left out, 796 kept).
     - Station mask
   * - ``mask_hold``
     - The station is masked and unmasked within the window of X (quality 9), which is left out. X displaces W from one hit and keeps another against Y (quality 3), and Z (quality 12) takes that hit from X. The mask is set at x+40 and cleared at x+56, or set at x-20, before X arrives, and cleared at x+55. At threshold 1, W survives with 2 hits, Y with 1, Z with 2 and X with 1. Six cases on every link cover X in every phase (36 left out, 60 kept).
     - Station mask, Hit ownership
   * - ``mask_sender``
     - Links 1 and 3 send packets with every bit set outside threshold and enable, as a sender of release 1.1 may, and lose every survivor until a packet with mask 0 (89 left out, 468 kept).
     - Station mask, E3
   * - ``mask_toggle``
     - Every link at full rate, with the mask set or cleared at random between candidates, so that kept and left-out survivors of one station follow each other two cycles apart in every phase.
     - Station mask

The scenarios ``mask_stations``, ``mask_all``, ``mask_sender`` and ``mask_toggle`` state each candidate from the bench's own list of the packets it sent, as kept or left out by the last packet at or before a+54. The others state each outcome by hand. ``mask_all`` also checks that ``east_data`` is zero in every cycle of the empty frames. Every mask scenario fails when the mask is ignored.

Runs of the patched bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command allows twelve runs, so a run of the patched bench lists its scenarios separated by ``:``. Every scenario after the first starts with a reset of four cycles that the bench drives, and from the generator's start value, so it draws the same traffic and states the same outcomes as in a run of its own. Serial numbers of candidates go on across the scenarios of a run, so no two candidates share a key, and masks, the empty-frame cycles and the throughput window are kept by absolute cycle. A scenario that sees no survivor fails its run.

=============================================================  =========================================
Plusargs                                                       Scenarios
=============================================================  =========================================
``+test=smoke``, ``+test=workload``, ``+test=random +seed=N``  as in the base bench, one scenario each
(N = 1 to 3), ``+test=hotspot``, ``+test=window``
``+test=abc:order``                                            ``abc``, ``order``
``+test=reset:mask_reset``                                     ``reset``, ``mask_reset``
``+test=config:rules``                                         ``config``, ``rules``
``+test=mask_stations:mask_boundary:mask_pair:mask_config``    four mask scenarios
``+test=mask_all:mask_hold:mask_sender:mask_toggle``           four mask scenarios
=============================================================  =========================================

All twelve runs take about 5 s together in the simulator on the patched RTL.

Faults of the patched bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C build/eco/src BUILD=build bench-fault`` plants the faults of the base bench and the faults below in the patched copy. The faults in the bench's own statements and bookkeeping change the bench while the model and the design still agree, which shows that the stated outcomes, the empty frames and the run structure are checked. Three bad scenario lists (``workload:workload``, ``abc::order`` and ``abc:none``) must be refused.

=====================  ===================================  ===================================================
Fault                  Planted in                           Change
=====================  ===================================  ===================================================
mask_early             reference model                      the last packet at or before a+53 decides
mask_late              reference model                      the last packet at or before a+55 decides
mask_ignored           reference model                      the mask bit of a packet is ignored
mask_acceptance        reference model                      the mask in effect at acceptance decides
mask_reset             reference model                      the mask keeps its value through a reset
mask_station           reference model                      station s follows the mask of station s xor 1
stated_boundary        ``hsa_top_tb``                       ``mask_boundary`` states a+53 as the last cycle
stated_left_out        ``hsa_top_tb``                       only the left-out candidates of link 3 are stated
quiet_early            ``hsa_top_tb``                       the empty frames of ``mask_all`` start a crossing
                                                            early
scenario_seen,         ``hsa_top_tb``                       the per-scenario survivor check, the reset between
scenario_reset,                                             scenarios, masks kept by absolute cycle, unique
mask_relative,                                              keys, the serial's range, words before a scenario's
key_repeat,                                                 reset and masks read across a reset, each weakened
serial_wrap,
word_early,
mask_across_reset
=====================  ===================================  ===================================================

RTL faults of the mask
~~~~~~~~~~~~~~~~~~~~~~

Each fault below is a mutant of a line that the RTL patch changed, planted in the patched copy by ``make -C build/eco/src BUILD=build bench-fault`` together with the faults above.

================  ==============  =========================================================  ===========================================
Fault             Planted in      Change                                                     Caught by
================  ==============  =========================================================  ===========================================
rtl_mask_reset    ``hsa_config``  the mask registers reset to 1                              ``smoke``, ``random``, ``reset:mask_reset``
rtl_mask_sticky   ``hsa_config``  a packet with mask 0 cannot clear the mask                 both runs of four mask scenarios
rtl_mask_bit      ``hsa_pkg``     the mask read from bit 18                                  every run but ``smoke``
rtl_mask_ignored  ``hsa_frame``   ``kept`` is ``surv_valid``, the mask ignored               ``reset:mask_reset``, both mask runs
rtl_mask_valid    ``hsa_frame``   the input register's valid bit takes ``surv_valid``        ``reset:mask_reset``, both mask runs
rtl_mask_late     ``hsa_frame``   the mask registered once more, so a+55 decides             the run of ``mask_boundary``
rtl_mask_gate     ``hsa_frame``   the input register's clock gate enabled by ``surv_valid``  none (listed miss, below)
================  ==============  =========================================================  ===========================================

The last of them, rtl_mask_gate, passes every run and stays in the list as a miss, so ``bench-fault`` of the patched copy ends with 39 caught and 1 missed (``signoff/pending``). No stimulus at the ports can show it. With the fault the input register also loads survivors that the mask leaves out, but their valid bit stays 0. A kept survivor of arrival phase 0 is written to its frame position from the register in the next cycle, and one of phase 2 in the cycle it is loaded. A survivor that the mask leaves out can only reach the register two cycles after a kept one of the same station, because of the two-cycle rule, so it never overwrites data that is still to be written. The scenario ``mask_toggle`` was added to try it, with kept and left-out survivors two cycles apart in every phase at full rate, and the fault survived it too. It changes only the register's power.

Mutants of the ECO's sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of the ECO'd top draws its mutants from the patched RTL and runs them against the patched bench. Of 30 mutants drawn over all modules, 27 were caught (bar 26) and 3 survived, and two more, one proved equivalent and one set aside by rule, were redrawn. Of 20 in control logic, 19 were caught (bar 14) and 1 survived, and one more was set aside and redrawn. The survivors were top 11, 16, 27 and 91, the same changes as in the base top's run of release 1.2. Two drawn mutants fall in the code of the patch: ``packet_valid`` inverted as the condition of the configuration registers' load (number 7, caught by ``smoke``) and ``packet_valid[1]`` stuck at 0 in the load of ``u_config.mask`` (number 92, caught by the run of ``mask_config``).

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========================================================
Target                                 Result on the patched RTL
=====================================  ===========================================================
``make eco-bench``                     12 passed, 0 failed, throughput 240.50 M/s, end-to-end 69
                                       cycles in every run
``bench-4state`` (patched copy)        12 passed, 0 failed
``bench-fault`` (patched copy)         39 caught, 1 missed (rtl_mask_gate)
``make eco-xcheck``                    passed, 16 survivors, no unknown control value after reset,
                                       the mask registers probed
``make eco-latency``                   passed, 5 and 6 cycles in every bank, end-to-end 69
sign-off of the ECO'd top              bench, gate-level simulation on the ECO's netlist, coverage
                                       and mutants passed (``runs/signoff_top_eco.txt``)
=====================================  ===========================================================


Not checked
-----------

* A candidate refused for want of a slot. With 24 slots and the two-cycle rule no candidate is ever refused, so the slot check is only reachable with ``SLOTS`` below 24, which no run builds.
* ``scan_out``, ``scan_en`` and ``scan_in``. They are tied to 0, and the interface gives no value for ``scan_out`` in functional mode. ``test_mode`` is only raised in functional mode, with ``scan_en`` low, and never across the release of the reset register.
* The partition ports (``surv_data`` in cycle a+56 with the slot number in bits [46:42]). Only the top-level ports are compared.
* Lookup latency under contention. The latency testbench sends one candidate per link at a time.
* The bank testbench is run only in the two-state simulator, and only on the bank. The other units have no testbench of their own.
* A slot making a second odd-layer access in one bank while it holds a record there, which would show mutant 102. Neither the partition nor the bank testbench makes one.
* The bench is not run on netlists here. Gate-level runs are made by the sign-off command.
* The benches simulate the SRAM from the kit's functional model of the macro, so the macro's own write timing is taken as given. The case with B at q+3 was seen to fail only on the wrapper's write moved one cycle late (Results).

Memory self-test bench
----------------------

``hsa_bist_tb`` (``tb/hsa_bist_tb.sv``) checks the memory self-test of release 1.3 at the top-level ports. It was written from the Ettringite-HSA interface (Memory self-test, Reset, Top-level ports, Scan and test) apart from the RTL. It instantiates ``hsa_top`` once as ``dut`` with every port connected, ``scan_en``, ``scan_in`` and the three self-test ports included, and takes the clock, the reset, the fail task and the watchdog from ``bench_common.svh``. Functional traffic comes from a generator of its own, with hits on twelve wires a layer, so that candidates meet live owners, and random packets, and the east link is compared with ``hsa_model`` in every cycle outside test mode. One process checks the outputs and drives the inputs at each falling edge, and the scenarios only set the next cycle's inputs and wait for it. The simulator copies a task that waits on the clock into every caller, so the work of a cycle is kept in one place.

Checks
~~~~~~

Cycle t is the first cycle with ``bist_start`` 1, ``test_mode`` 1 and ``scan_en`` 0 after a cycle with ``bist_start`` 0 and ``test_mode`` 1, and u is the first cycle with ``bist_start`` 0 after it. A ``bist_start`` that is 1 when ``test_mode`` rises starts no run. Every value is compared as a four-state value.

================================================  ===============================================================
Cycles                                            Checked
================================================  ===============================================================
after a cycle with ``test_mode`` 0                ``bist_done`` and ``bist_fail`` 0
t and t+1                                         0, or, where ``bist_start`` was 0 for fewer than three cycles, what
                                                  is accepted in u+1 and u+2 of the run before; with t = r+1,
                                                  as in Self-test edge cases
t+2 to t+262                                      0
t+263 to t+11,269                                 ``bist_done`` 0, and a ``bist_fail`` bit that rises is a memory
                                                  fault and must stay 1
t+11,270 on, ``bist_start`` still 1               ``bist_done`` 1, ``bist_fail`` unchanged
u                                                 as in the rows above
u+1 and u+2                                       ``bist_done`` 0, or 1 where u+2 is t+11,270 or later; each
                                                  ``bist_fail`` bit 0, or 1 where it rose by cycle u
u+3 on                                            0 until the next run
after ``scan_en`` 1 in test mode                  nothing until a cycle with ``bist_start`` 0 and ``scan_en`` 0,
                                                  then as from u
================================================  ===============================================================

A run also fails unless each self-test run that it plans reaches ``bist_done`` at exactly t+11,270, and unless each stretch of traffic shows survivors on the east link.

When bit s of ``bist_fail`` first rises in cycle c, the bench takes the access k = c - t - 7 and names from the test sequence its background, port, element, address and expected word. It fails with a line such as ``memory fault: bist_fail[2] first 1 in cycle t+443: station 2, access 436: solid background, port A, element 'up: read D(a), write ~D(a)', address 90 (0x5a), expected 0x0000``, which adds that the bank is not visible at the ports in RTL. The scan unload of ``fail_a`` and ``fail_b`` names it. With ``+expect_station``, ``+expect_port`` and ``+expect_address`` the bench instead requires that station alone, and a read of that port at that address, as the first flag of every run, and ``bist_fail`` with that bit alone at ``bist_done``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Plusargs
     - Checks
     - Covers
   * - ``+test=bist``
     - Two whole runs, the second after one cycle with ``bist_start`` 0. The results are held for 30 and 20 cycles, and ``bist_start`` is then 0 for five cycles. The first run prints ``FIGURE bist_cycles 11270``, and ``FIGURE bist_start_ns`` and ``FIGURE bist_done_ns`` bound it as a power window. 22,617 cycles.
     - Cycles, Running the test
   * - ``+test=functional``
     - ``test_mode`` 0 with traffic. ``bist_start`` toggles 60 times after 1 to 7 cycles, is unknown for 100 cycles and is then 1 for 11,570 cycles. ``test_mode`` then rises for 24 cycles with ``bist_start`` still 1 and the links idle, and traffic resumes without a reset. A run started there would overwrite entries that are still live. No self-test output may rise, and the east link must match the model (6,669 beats with survivors in 12,575 cycles).
     - Modes, Cycles
   * - ``+test=mode_fall``
     - Traffic, then a run. ``test_mode`` falls at t+5,222, while both ports run the two-port element, with ``bist_start`` still 1, and traffic starts in the same cycle without a reset. It must match the model for 900 cycles. If the SRAMs stayed on their self-test inputs, the lookups would read wrong entries. Then one cycle of test mode with ``bist_start`` 0 and a new run, checked for 600 cycles.
     - Modes, Cycles (``test_mode`` falls)
   * - ``+test=mode_reset``
     - A run, and ``test_mode`` and ``bist_start`` fall at t+2,862 in the port-B march. ``rst_n`` is low for three cycles, and 800 cycles of traffic follow.
     - Modes, Reset
   * - ``+test=faults +memory_faults=rotate``
     - Eight runs on the project's memory model (below), each stopped three cycles after its expected flag. In run n the model inverts bit 0 of address 17 in the reads of bank n mod 4 of every station, on port A for n < 4 and on port B for n >= 4. Every station must raise ``bist_fail`` at the first read of address 17 on that port, t+297 for port A and t+2,857 for port B, and nowhere else. With the kit's model the run fails in its first run.
     - Faults (compare registers and flags of every bank and port)
   * - ``+test=restart``
     - A two-cycle pulse and a restart after two cycles at 0. ``scan_en`` 1 for 40 cycles at t+2,000 with random ``scan_in``, then one cycle with ``bist_start`` 0. A restart at t+5,704 in the checkerboard background after one cycle at 0 and one at t+700 after four cycles at 0. A whole run with ``rst_n`` low in t and t+1, t+300, six cycles from t+5,500 and five cycles from t+11,268. ``test_mode`` then falls with the result held, and a reset and 400 cycles of traffic follow.
     - Cycles (restart, ``rst_n``, ``scan_en``, ``test_mode`` falls)

A restarted run's ``bist_done`` is expected 11,270 cycles after the last rise alone, so the done of an earlier run fails it. After a scan shift the east link is not compared until the next reset, because on a netlist the shift replaces the functional state. The five runs take 17.5 to 22.3 s together in the simulator on the RTL, and the twelve runs of the top-level testbench 4.7 to 5.8 s from the same build rules, depending on the machine's load.

Memory model
~~~~~~~~~~~~

A clean memory never gives a mismatch, so the compare registers and fail flags of a bank show nothing at the ports unless that bank reads wrong data. The sign-off configurations therefore name a memory model of the project's own, ``tb/hsa_memory_model.sv``, for ``RM_IHPSG13_2P_256x16_c2_bm_bist``. It instantiates the kit's behavioural core (the module that the kit's own model instantiates), so that every run of the sign-off command, the interface testbench's included, simulates the kit's memory. Only with ``+memory_faults=rotate`` does it plant a read fault, in the runs that the ``faults`` run names above. ``make bist-bench`` and the other targets of ``tb/bist.mk`` build on the kit's model itself, and ``make bist-bench-model`` runs ``faults`` and ``bist`` on the project's model.

Faulty memory
~~~~~~~~~~~~~

``hsa_sram_fault`` (``tests/cases/hsa_sram_fault.sv``) has the ports of the kit's macro ``RM_IHPSG13_2P_256x16_c2_bm_bist`` and instantiates it. It plants one fault, chosen by its parameters, in the instance whose path holds every word of ``TARGET`` (``"u_station2 g_bank[1]"``, for example), prints a ``FAULT PLANTED`` line with that path and leaves the other instances clean. It selects each port's functional or self-test inputs as the macro does, so a fault acts in both modes. Decoder faults and lost writes change the macro's inputs. A faulty cell's content is kept beside the macro and replaces its bit on reads, and a read fault inverts one bit of one port's read data.

Each patch in ``tests/cases/faults`` starts with a line 'deliberate test bug' and a line ``expected:`` with the plusargs of the flag it must give. It replaces the macro instance in ``rtl/hsa_sram.sv`` by the model and includes the model from the project's root, so that every bench that builds the RTL finds it. ``make bist-faults`` applies each patch to a copy of the RTL, builds the bench and runs ``+test=bist`` with the expected plusargs. It also requires the fault in exactly one macro. Every fault below was flagged in the solid background, in both runs, by its own station alone.

================  ============  ==============================================  ========  ======  ====  =======  =========================
Patch             Station,      Fault                                           First     Access  Port  Address  Element
                  bank                                                          flag
================  ============  ==============================================  ========  ======  ====  =======  =========================
stuck_station0    0, 0          bit 3 of cell 17 stuck at 1                     t+297     290     A     17       up: read D, write ~D
stuck_station1    1, 1          bit 12 of cell 200 stuck at 0                   t+1,175   1,168   A     200      up: read ~D, write D
stuck_station2    2, 2          bit 0 of cell 90 stuck at 1                     t+443     436     A     90       up: read D, write ~D
stuck_station3    3, 3          bit 15 of cell 255 stuck at 0                   t+1,285   1,278   A     255      up: read ~D, write D
no_rise           1, 3          bit 7 of cell 64 cannot rise                    t+903     896     A     64       up: read ~D, write D
no_fall           2, 0          bit 9 of cell 3 cannot fall                     t+1,791   1,784   A     3        down: read D, write ~D
alias             3, 2          address 129 decoded as 128                      t+521     514     A     129      up: read D, write ~D
coupling          0, 3          a rise of bit 2 at 10 sets bit 5 at 40          t+343     336     A     40       up: read D, write ~D
lost_write_b      2, 3          port-B writes to 77 lost                        t+3,489   3,482   B     77       up: read ~D, write D
lost_write_row    1, 0          a port-B write to 54 lost while port A reads    t+5,437   5,430   A     54       up: read ~D(a)
                                54 or 55 in the same cycle
read_a            3, 1          port-A reads of 150 return bit 11 inverted      t+563     556     A     150      up: read D, write ~D
================  ============  ==============================================  ========  ======  ====  =======  =========================

lost_write_row passes March C- on both ports and is first flagged in the read of ~D after the two-port element, so only that element finds it.

Netlists and the sign-off command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs an ``[[extra_bench]]`` in its coverage and mutants checks only. With this bench as ``[[extra_bench]]`` in a copy of the top's configuration, the bench check ran the twelve runs of the design's own bench alone, gate-level simulation ran those twelve on both netlists alone, and the design check counted the twelve runs of the design's bench. Coverage built this bench from the design's RTL files and its own files, with the folders of all of them as include folders, ran its runs under their plusargs' names (``test=bist``) and accepted a module in its files that nothing instantiates. Both benches together reached 99.5% of the lines and 99.4% of the branches, and the design's own bench alone 90.4% and 81.6%, and only that figure binds at a release.

For faults, every check first elaborates the RTL alone, so a patch whose model only a bench lists fails as 'the RTL does not elaborate' and is no catch. ``fails = "bench"`` caught stuck_station2 only because the ``rules`` run of the design's bench saw bit 0 in functional traffic, and missed stuck_station1 and lost_write_row. ``fails = "bench:run/test=bist"`` names no item, and a run that fails in coverage counts as an error there, not as a catch. A fault with ``command = "make bist-bench BIST_RUNS=+test=bist"`` and a ``says`` text with the station and cycle of the first flag was caught. The top's sign-off configuration holds these eleven entries.

With this bench as an extra bench without the ``faults`` run, the mutants check of the top caught 25 of 30 mutants over all modules (bar 26). Three survivors were in the self-test: the set term of ``fail_b`` stuck at 0 (station 3, bank 1), ``miss_b`` stuck at 0 (station 0, bank 0), and the port-B march not issuing its reads (station 3). Each acts only on a mismatch, which a clean memory never gives, so the ``faults`` run on the project's memory model was added, which makes every bank and port fail in turn. With it the sign-off runs of release 1.3 caught 28 of 30 over all modules and 19 of 20 in control logic at each level and on the ECO'd top. Their survivors are mutants that no port stimulus reaches; those of the current release are listed in Surviving mutants below. The design's own bench alone reaches 66.7% at the top and 76.7% in the partition, which is what would bind at a release with the ``--release`` bars, since an extra bench does not count there.

Since the sign-off command runs this bench on the RTL alone, ``make bist-gates`` runs it on the routed netlists of both levels, in the four-state simulator with the kit's cell models, which the two-state simulator cannot run. There the scan scenario shifts the chains. The first version of the bench compared the east link after the shift, and failed on the routed netlist in the first cycle after ``test_mode`` fell, with ``east_frame`` out of phase, so it now waits for a reset. The runs were also made on the synthesised netlists, which have no chains yet, with ``BIST_NETLISTS`` naming them.

Targets and results
~~~~~~~~~~~~~~~~~~~

``tb/bist.mk`` holds the targets. Each check was also run once on a bad input in a copy of the project under ``build/``.

======================  ================================================  ====================================================
Target                  Result                                            On a bad input
======================  ================================================  ====================================================
``bist-bench``          5 passed, 0 failed                                failed on four RTL copies: ``bist_done`` one cycle
                                                                          early (``bist`` and ``restart`` at t+11,269), the
                                                                          top's ``bist_done`` not gated by ``test_mode``
                                                                          (``restart`` at cycle 19,764), the SRAMs' selection
                                                                          without ``test_mode`` (``mode_fall``, on an
                                                                          assertion of ``hsa_bank``, and built without
                                                                          assertions on the east link at cycle 5,756),
                                                                          and the top as it was before a start needed
                                                                          ``bist_start`` 0 in test mode (``functional``,
                                                                          on the same assertion, and without assertions
                                                                          at cycle 11,958)
``bist-bench-4state``   5 passed, 0 failed, 172 s                         failed on ``bist_done`` one cycle early
``bist-gates``          5 passed, 0 failed, 28 s on the routed netlists,  failed at t+11,270 with ``bist_done`` taken from
                        and 5 passed on the synthesised ones, 21 s        the flop of ``bist_fail[0]``
``bist-faults``         11 caught, 0 missed                               a wrong station and a wrong port expected: 0
                                                                          caught, 2 missed
======================  ================================================  ====================================================

Not checked by this bench
~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3 left out a rise of ``test_mode`` with ``bist_start`` still 1 and a rise of ``bist_start`` while ``scan_en`` is 1, which the bench refused. Both are now runs of their own (Self-test edge cases below).
* The bank and port flags inside the partitions, which only a scan unload shows (Diagnosis by scan unload below, on the partition alone).
* A lost or disturbed port-A write while port B reads. The two-port element writes on port B alone.
* The exact values in cycles u+1 and u+2, which the interface gives as with ``bist_start`` still 1. The bench accepts 0 in both, and ``bist_done`` 1 in u+1 where u+1 is t+11,269. It refuses a ``bist_fail`` bit that first rises in u+1 or u+2, which the interface allows when a read fails in the last cycles before ``bist_start`` falls. Every run passed, so no run ended one of its self-test runs that way.
* Power in the self-test, which the sign-off command measures on a workload run.

Diagnosis by scan unload
~~~~~~~~~~~~~~~~~~~~~~~~

``make diagnosis`` (``checks/diagnosis.mk``) runs the self-test on the routed partition netlist with one memory fault planted, unloads the chains as a tester would for diagnosis (integration notes, Reading the fail flags) and reads the eight fail flags. The netlist and its chain order file are ``DIAGNOSIS_NETLIST`` and ``DIAGNOSIS_ORDER``, by default ``build/hsa_station/final.v`` and ``build/hsa_station/scan_chains.tsv``, so that a partition after an ECO can be checked by naming its files. The runs are made in the four-state simulator with the kit's cell models at zero delay, and the bench ``checks/diagnosis_tb.sv`` drives the partition's pins directly, with the west side idle.

Each of the eight runs plants a read fault in one bank and port of a copy of the netlist, in which that bank's macro is replaced by the faulty memory model. A read fault is used because it is the only kind in that model that the self-test finds on one port alone. A stuck cell or a lost port-B write also fails port A's reads of the word, in the two-port element and the read of ~D after it. The bench holds ``rst_n`` low for four cycles, raises ``test_mode`` with ``bist_start`` 0 for four cycles and then raises ``bist_start``. It requires ``bist_done`` in cycle s+11,268 at the partition's pins, counted from the first cycle s of ``bist_start`` there (the top's t+11,270, one cycle later at the ports), and ``bist_fail`` 1. It then sets ``scan_en`` to 1 with ``bist_start`` still 1, shifts out all four chains, and reads each flag at the chain and position that ``checks/scan_flags.py`` takes from the order file. The run passes when exactly the planted port's flag reads 1 and the other seven read 0 (an unknown counts as wrong), and its log holds exactly one planted fault.

On station-9 every run passed, and the whole check took about 8 s for the eight builds and runs:

====  ====  =======  ===  =====================================  =====
Bank  Port  Address  Bit  Flag read (chain, position)            Value
====  ====  =======  ===  =====================================  =====
0     A     17       0    ``fail_a`` of bank 0 (3, 719)           1
0     B     200      15   ``fail_b`` of bank 0 (3, 717)           1
1     A     93       6    ``fail_a`` of bank 1 (3, 718)           1
1     B     6        9    ``fail_b`` of bank 1 (3, 720)           1
2     A     255      3    ``fail_a`` of bank 2 (3, 722)           1
2     B     128      12   ``fail_b`` of bank 2 (3, 725)           1
3     A     0        10   ``fail_a`` of bank 3 (3, 723)           1
3     B     61       5    ``fail_b`` of bank 3 (3, 724)           1
====  ====  =======  ===  =====================================  =====

In each run the other seven flags read 0. A run of the bench on the netlist without a fault read all eight flags 0 with ``bist_fail`` 0 and failed, as it must.

``make diagnosis-fails`` runs the same check with a copy of the order file in which ``tests/cases/swapped_flags.py`` has swapped the entries of ``fail_a`` and ``fail_b`` of bank 0. It failed on the runs of bank 0 and passed the other six::

  diagnosis: bank 0 port A: fail_a of bank 0 at chain 3 position 717 reads 0, not 1
  diagnosis: bank 0 port A: fail_b of bank 0 at chain 3 position 719 reads 1, not 0
  diagnosis: fail, 2 of 8 planted faults not read back at their own flag alone

The check does not cover:

* the top level, where the flags leave at ``scan_out`` bits 6+4s. The top's chains are checked by the scan shift alone.
* more than one fault in a run, and fault kinds that set both flags of a bank.
* the cycle in which ``bist_fail`` rose, which names the failing access. The faulty-memory runs of the self-test bench check it on the RTL.
* timing. The shift runs at zero delay with the functional period, and the shift mode's timing is left to the flat timing check.
* the state of the block after the unload and the reset before functional use.

Self-test edge cases
~~~~~~~~~~~~~~~~~~~~

Two runs check the self-test where ``bist_start`` is already 1 when test mode or a shift ends (Ettringite-HSA interface, Memory self-test, Cycles). They run in ``make bist-bench``, in both self-test configurations and as the extra bench of the four functional configurations.

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Plusargs
     - Checks
     - Covers
   * - ``+test=mode_rise``
     - ``bist_start`` is 1 from five cycles after the first reset and ``test_mode`` then rises. Nothing may show for 11,300 cycles. A run follows after one cycle at 0, and ``test_mode`` falls at t+11,269 with ``bist_start`` still 1, for 30 cycles. When it rises again in cycle r, ``bist_done`` must be 1 in r+1 alone and 0 for the next 11,300 cycles. The same with ``test_mode`` falling at t+11,268, where r+1 must show 0. A last run after one cycle at 0 must complete. 67,818 cycles.
     - Cycles (``test_mode`` first 1 again, ``bist_start`` still 1)
   * - ``+test=scan_start``
     - A shift of ones for 1,024 cycles with ``bist_start`` 0, then a shift of zeros for 1,024 cycles with the rise of ``bist_start`` after 512 of them. ``bist_start`` stays 1 for 11,300 cycles after ``scan_en`` falls, and a run after one cycle at 0 must complete. 25,220 cycles.
     - Cycles (``bist_start`` rises while ``scan_en`` is 1)

The bench tracks what the controller holds while ``test_mode`` is 0. For a run that was on when ``test_mode`` fell in cycle f, ``bist_done`` in r+1 is expected 1 when f+1 is t+11,270 or later, and each ``bist_fail`` bit is expected as it was seen by cycle f. After a reset in functional mode, and after a cycle with ``test_mode`` 1 in which the outputs were already 0, both are expected 0. Otherwise r+1 must only be known. Every run then expects 0 from r+2. The other runs raise ``test_mode`` in the same way and keep passing with this stricter check.

In ``scan_start`` the bench takes the chains from ``scan_out`` at the end of the shift of ones. With all 19 bits 0 (the RTL and the synthesised netlists) ``scan_en`` has no effect in test mode, so the rise is cycle t and the run must end at exactly t+11,270. With all 19 bits 1 (the routed netlists of both levels) the zeros leave every chain at 0, so both outputs must be 0 from the first cycle with ``scan_en`` 0 for the whole 11,300 cycles, and only one run completes. With some bits 1 (routed partitions under the RTL top, whose start register has no chain) nothing is checked until ``bist_start`` has been 0 with ``scan_en`` 0, as after any other shift.

Results
^^^^^^^

=============================================  ===========================================================
Run                                            Result
=============================================  ===========================================================
``make bist-bench`` (RTL)                      7 passed, 0 failed
``make bist-bench-4state`` (RTL)               7 passed, 0 failed
``make bist-gates`` (routed netlists)          7 passed, 0 failed, ``scan_out`` all 1 after the ones
routed partitions under the RTL top            ``bist``, ``restart``, ``scan_start``, ``mode_rise``: 4
                                               passed, ``scan_out`` 1 on the 16 partition bits alone
sign-off command, both self-test               design and bench passed, 8 runs each (11 of 11 bench items)
configurations, design and bench
sign-off command, both self-test               16 of 16 passed at each level, from three random starts and
configurations, gate-level simulation          all ones; ``scan_out`` all 0 on the synthesised netlists,
                                               and 1 on the routed level's own bits alone (the partition's
                                               16, or the top's 3), so ``scan_start`` checked the RTL's
                                               rule there and nothing after the shift here
=============================================  ===========================================================

In ``mode_rise`` the RTL showed ``bist_done`` 1 in cycle 22,620 alone, one cycle after ``test_mode`` rose, and 0 in cycle 45,219, and the routed netlists passed the same check. To see what a shift of other data leaves, ``scan_start`` was also run on the routed netlists with random data in place of the zeros, outside the bench's runs, and the outputs printed whenever they changed. ``scan_en`` fell in cycle 2,071 with ``bist_start`` 1 in all three:

====  ==================================================================================
Seed  Outputs while ``bist_start`` stayed 1
====  ==================================================================================
1     ``bist_done`` 1 from cycle 2,074 and ``bist_fail`` 1101 from 2,075, with no run
2     0 from cycle 2,072
3     0 from cycle 2,072, then ``bist_done`` 1 from cycle 13,340, 11,269 cycles after the shift,
      from a run that went on from a loaded step
====  ==================================================================================

The interface therefore gives these outputs as not defined after a shift of any data but zeros.

Planted faults
^^^^^^^^^^^^^^

``make bist-edge-faults`` applies the sed scripts ``tests/cases/bist_held_start.sed`` and ``tests/cases/bist_scan_start.sed``, each to a copy of ``rtl/hsa_top.sv``, builds the bench as ``bist-bench`` does, with the RTL's assertions, and runs all seven runs. The run that the script's ``fails`` line names must fail, and the other six must pass.

=====================  ====================================================  ============================================
Fault                  Change to the top's start register                    Result
=====================  ====================================================  ============================================
``bist_held_start``    not cleared by ``test_mode``, so a ``bist_start``     ``mode_rise`` failed at cycle 22,621 (r+2),
                       left at 1 keeps it set through functional mode and    ``bist_done`` 1 from the resumed run; the
                       the stopped controller goes on when ``test_mode``     other six passed
                       rises
``bist_scan_start``    ``bist_start`` ignored while ``scan_en`` is 1         ``scan_start`` failed at t+11,270 with
                                                                             ``bist_done`` 0; the other six passed
=====================  ====================================================  ============================================

Both faults pass the five runs that ``BIST_RUNS`` held before. Run with ``BIST_RUNS`` naming only ``bist`` and ``mode_fall``, the target gave ``0 caught, 2 missed`` and failed, as it must.

The second fault makes the RTL do what the routed netlist does with a load of zeros, so it stands for a change of the RTL's rule rather than a failure in silicon. A start that ignores ``scan_en`` cannot be planted, since the top's start register has never read it.

``make bist-gates-fault`` checks the load of zeros on the routed netlists. ``tests/cases/bist_armed_netlist.sed`` ties the D input of the top's arm register (``bist_armed$_DFF_PP0_``) to 1 in a copy of the routed top, so that any ``bist_start`` 1 in test mode starts a run, and the target requires ``scan_start`` to fail with ``bist_done`` 1. It failed at cycle 13,341, 11,270 cycles after ``scan_en`` fell. On the same netlist ``bist``, ``restart``, ``mode_fall`` and ``mode_reset`` passed, and ``functional`` and ``mode_rise`` failed, since the fault also starts a run when ``test_mode`` rises.

Not checked by these runs:

* ``bist_fail`` in r+1 after a run that flagged a station, since both runs use a clean memory. A bit whose flag rose in f+1 would be expected 0 there.
* A rise of ``bist_start`` in the last cycle of a shift of fewer cycles than the chains are long, and any load other than zeros, which the interface leaves undefined.
* A rise of ``bist_start`` in the same cycle as ``test_mode``, which the tracking treats as no start but no run drives.
* The ECO'd configurations' extra bench, which was not run here, and the sign-off command's coverage and mutants checks with the new runs.
* The load of zeros with chains at both levels, which only ``make bist-gates`` reaches. The sign-off command's gate-level simulation has chains at one level alone.

Of the cases under Not checked by this bench above, the rise of ``test_mode`` with ``bist_start`` still 1 is now checked exactly, and the rise of ``bist_start`` while ``scan_en`` is 1 as far as the interface defines it.

Release 1.4 bench
-----------------

Release 1.4 keeps the base and the mask patches of release 1.2, and adds the partition's quality rule (Ettringite-HSA interface, Decision) as four more patches in ``eco/``, applied in this order after the mask's: the RTL change, then the reference model, the testbench and the run lists of both design descriptions (the top's and the partition's, whose bench is the same top bench). The testbench and the model were written from the interface document, apart from the RTL patch.

The patched model decides a candidate as a survivor only when its quality is not 0 and its owned-hit count reaches its threshold. Sharing is unchanged, so a quality-0 candidate still claims, keeps and loses hits and is displaced as before.

Changes to the earlier scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload draws the quality of its candidates from 1 to 15, with one draw in three still forced to 6 to 8, so every accepted candidate survives at threshold 0 and leaves on the east link. The throughput figure counts the survivor records of the window's candidates seen on the east link and must equal the number sent, so it also checks that none was lost. It stays at 240.50 M candidates/s, 10.02 M/s a slot against the goal of 10.0 M/s.

Every other scenario keeps its traffic. A directed candidate of quality 0 that the scenario stated as a survivor is now stated as dropped, masked or not, and the random candidates of ``mask_all`` and ``mask_toggle`` are stated the same way from their drawn quality, so those runs check the rule at threshold 0 with the mask at random. In ``config`` the empty candidate at cycle 314 is raised to quality 1, so that it still shows threshold 0 in effect, beside the same word of quality 0 two cycles earlier.

Quality scenarios
~~~~~~~~~~~~~~~~~

Each candidate of these scenarios is stated as dropped or as a survivor with its owned-hit count, and the bench checks the statement against the east link apart from the model. Frames stated in full are compared bit for bit with the record the bench builds itself (valid, station, phase, count and the candidate's parameters, in the order of the interface), and a run fails unless it saw every stated frame.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Scenario
     - Stimulus and expectation
     - Run
   * - ``quality_owner``
     - At every threshold from 0 to 8, each link sends a quality-0 candidate in phase 0 with exactly the hits the threshold asks (links 0 and 2) or all eight (links 1 and 3), and in phase 2 a candidate of quality 1, 2, 4 or 8 with the threshold's hits. The quality-0 candidates must be dropped, threshold 0 included, and the frame must hold the four others alone. Then nine crossings of eight quality-0 candidates with eight hits each at threshold 0, in which one candidate at a time is raised to quality 1. The frame must hold that one record at position 0, and the ninth, with none raised, must be all zeros.
     - ``smoke:quality_owner``
   * - ``quality_share``
     - Threshold 2 on every link. A quality-0 owner of four hits loses two to a candidate of quality 1 and two to one of quality 2, and a quality-0 challenger in between ties with it and loses (both winners survive with 2). A quality-1 owner of three hits keeps them against two quality-0 challengers (3), and a quality-1 candidate after its window takes two of them while a challenger is still live (2). A quality-0 candidate is accepted, so candidates one cycle after it are discarded. A quality-0 owner of all eight layers is displaced at a+47 by a quality-1 competitor on the link's pattern of layers with the link at full rate, and the occupant of its slot at a+49 takes what the competitor left and loses the rest (counts 4 and 4, 4 and 4, 8 and dropped, 2 and 6).
     - ``window:quality_share``
   * - ``quality_mask``
     - Every fourth crossing, each link sends a quality-0 candidate with four hits in phase 0 and, in phase 2, a candidate that takes two of them and holds 1 to 4 hits, with qualities 0, 1, 2, 4, 8 and 15 in turn across the links. Stations 1 and 3 are masked from cycle 150 to 330, the threshold is 0 and then 2 from cycle 246, and every sixth crossing has quality 0 alone. Each frame is stated in full, with the records of masked stations and of quality 0 left out, so the crossings of quality 0 alone are all zeros.
     - ``mask_stations:mask_boundary:mask_pair:mask_config:quality_mask``

The last raised crossing of ``quality_owner``, with none raised, and at least the six crossings of quality 0 alone in ``quality_mask`` are stated as all-zero frames. Every scenario above also runs against the reference model in every cycle, as the others do. Qualities 1, 2, 4 and 8 survive in ``quality_owner`` beside quality-0 candidates with the same hits and threshold, so the rule is checked on both sides of its edge and with each quality bit alone.

The twelve runs of the patched bench took 7 s together in the simulator on the patched RTL, none over 1.1 s, and 29 to 36 s with the build.

Faults of release 1.4
~~~~~~~~~~~~~~~~~~~~~

``make -C build/eco/src BUILD=build bench-fault`` plants these faults together with those of release 1.2.

=====================  ===================================  =========================================================  ==============================
Fault                  Planted in                           Change                                                     Runs failed (of 12)
=====================  ===================================  =========================================================  ==============================
quality_ignored        reference model                      a candidate of quality 0 survives as in release 1.3        11, all but ``workload``
quality_edge           reference model                      a candidate of quality 1 never survives either             12
rtl_quality_bit0       ``hsa_slots``                        ``quality_live`` is the OR of quality bits [3:1]           12
rtl_quality_bit1       ``hsa_slots``                        the OR of quality bits 0, 2 and 3                          12
rtl_quality_bit2       ``hsa_slots``                        the OR of quality bits 0, 1 and 3                          12
rtl_quality_bit3       ``hsa_slots``                        the OR of quality bits [2:0]                               12
rtl_quality_inverted   ``hsa_slots``                        ``quality_live`` inverted                                  12
rtl_quality_ignored    ``hsa_slots``                        ``quality_live`` left out of ``survives``                  11, all but ``workload``
stated_frame_mask      ``hsa_top_tb``                       the frames of ``quality_mask`` stated with the masked      1, that of ``quality_mask``
                                                            records in them
stated_frame_cycle     ``hsa_top_tb``                       every stated frame keyed one cycle late                    2, the runs with stated frames
=====================  ===================================  =========================================================  ==============================

The first eight each fail ``smoke:quality_owner`` first. The last two change the bench alone, while the model and the design agree, and show that the stated frames are compared and that a stated frame which never arrives fails its run.

The sign-off command's faults check plants ``quality_three_bits.patch`` (as rtl_quality_bit3), ``quality_upper_bits.patch`` (as rtl_quality_bit0) and ``quality_inverted.patch`` of ``tests/cases/quality`` in ``build/eco/src/rtl/hsa_slots.sv`` of a copy. Applied by hand to a copy of the patched tree, each failed all twelve runs of the patched bench, first ``smoke:quality_owner``.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========================================================
Target                                 Result on the patched RTL
=====================================  ===========================================================
``bench`` (patched copy)               12 passed, 0 failed, throughput 240.50 M/s, end-to-end 69
                                       cycles in every run, 29 to 36 s with the build
``bench-4state`` (patched copy)        12 passed, 0 failed, 35 s
``bench-fault`` (patched copy)         49 caught, 1 missed (rtl_mask_gate, as in release 1.2)
``bist-bench`` (patched copy)          7 passed, 0 failed, with the patched model
=====================================  ===========================================================

Before these patches, the bench of release 1.2 failed 11 of its 12 runs on the patched RTL (all but ``smoke``), each at its first frame that differed from the model of release 1.2.

Not checked by the release 1.4 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* How a quality-0 candidate shares hits, beyond its acceptance. To every candidate whose outcome is seen, a live owner of quality 0 is the same as no owner, because any better candidate takes the hit from it, and a quality-0 challenger never displaces anyone. The counts of quality-0 candidates never leave the block. A partition that dropped the claims of quality-0 candidates, or let one take a hit from another of quality 0, would therefore pass every run. The bench states the counts of the better candidates beside them, so a retraction of a displaced quality-0 candidate that reached another slot, or a count that the next occupant of its slot took over, would show, but no planted fault tried either. The two-cycle rule after a quality-0 candidate is checked. The partition's count registers are not probed, because the sign-off bench must not reach inside the design.
* The quality-0 candidates of the random, ``hotspot`` and ``window`` scenarios are checked against the model only, and the workload holds none.
* The frames of ``quality_share`` are compared with the model, and only its outcomes are stated.
* ``surv_valid`` and ``surv_data`` at the partition's pins in the cycle of a quality-0 decision. Only the top-level ports are compared.

The ECO'd partition
~~~~~~~~~~~~~~~~~~~

The rule on the partition's pins, which the ports cannot show, is held in two other ways. The patched RTL asserts in ``hsa_station`` that ``surv_data`` is zero while ``surv_valid`` is 0 and that a valid record has a quality other than 0, in functional mode, and every run of the patched bench passed with these assertions on, in the simulator and in the sign-off command's bench check of ``hsa_station_eco`` and ``hsa_top_eco``. The routed netlist of the ECO'd partition was proved equal to the patched RTL resynthesised (``make eco-station-equiv``), and the sign-off command's own equivalence and RTL checks of ``hsa_station_eco`` proved its 51 outputs and 3,916 registers against the patched RTL. A cut at ``surv_valid``'s input alone, made by the ECO script with its cone check off, was refused by the same equivalence check (``make eco-station-fails``), so a record left on ``surv_data`` is a difference that the check finds. The sign-off command's gate-level simulation ran the patched bench on the ECO'd netlist from three random starts and from all ones.

From release 1.4.1 the self-test testbench runs on the shipped layouts as the design's bench of ``signoff/hsa_station_eco_bist.toml`` and ``signoff/hsa_top_eco_bist.toml`` (bench, gate-level simulation, power and drop, with the patched reference model), and the four-state reset check runs on station-9-eco's routed netlist (``make eco-xcheck-station``). The ECO script's gating for an inverted compare is proved equivalent to the patched RTL on a case of station-9 (``make eco-station-inverted``, ``runs/eco_quality.rst``).

Surviving mutants
-----------------

The mutation checks of the release run of release 1.4.1 (commit 851b7f2) left six survivors in the bases' runs, three in the partition's and three in the top's (``runs/signoff_station.txt``, ``runs/signoff_top.txt``). The ECO'd top's run left the same three as the top's base, and the ECO'd partition's run the same as the partition's base but the slot count (``runs/signoff_station_eco.txt``, ``runs/signoff_top_eco.txt``). The bars of both levels were met with them. A draw numbers its mutants afresh in every run, because it follows each expression's text, so the survivors are listed by file, signal and fault, with the run's number in brackets. The same list stands in ``signoff/pending`` under keys of the project's own, and in the README (Status).

No stimulus at the top's ports can show any of the six, for the reasons below, which were argued from the RTL of this release. The sign-off command's proof starts from zeros with the SRAMs' read data left free, and it did not settle them in its time. None of the six was planted by hand and run on this release. Every input of the top is synchronous to ``clk``, and ``test_mode`` can hold the internal reset off only in whole cycles, so an internal reset always spans at least one rising edge. In the mutation check a register that is never reset is loaded from its input on every edge, also in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - File
     - Signal and fault (run's number)
     - Why no stimulus at the ports shows it
   * - ``rtl/hsa_slots.sv``
     - ``u_slots.g_count[21].value``, the owned-hit count of slot 21, never reset (partition 27)
     - A slot's count is first read at its candidate's decision, and the candidate's tap-4 update loads it from zero before that (``count_base`` is 0 on the first update). No retraction reaches a slot before that update, because a retraction needs a record of the slot, and its first record is set one edge before the update.
   * - ``rtl/hsa_bank.sv``
     - ``entry_owner == SLOT_BITS'(slot)`` stuck at 1 in ``owner_live``, in bank 3 of the partition (partition 31) and in bank 0 of ``u_station0`` (top 17)
     - The term is redundant whenever a record matches. A slot's claim record is set to wire w of a parity only at the edge at which the slot wins that entry, and the entry is written with the slot as owner at the same edge. The owner changes only when another slot wins the entry, and that slot's compare sees the record match and the owner live (through the write-back bypass where the write is still in flight), so the old owner is displaced and its record cleared at the same edge. Records are otherwise only cleared, by a displacement or by the slot's close. So a matching record always belongs to the entry's owner, and dropping the owner compare changes no result. The SRAMs' contents after reset cannot break this, because reset clears every record, and no record names an entry that has not been written since.
   * - ``rtl/hsa_bank.sv``
     - ``request_valid`` of bank 3 never reset (partition 93)
     - Its input ``access_valid`` comes from ``p0_valid`` and ``odd_valid`` of the request crossbar, both reset, so the register is 0 from the first edge of every reset, as in the design. The only difference is at that edge, when a lookup that was in flight as the reset was asserted still enables an SRAM read. The read is of row 0, because ``request_address`` is already reset, and it changes no entry. Its data reach the compare only through ``stored_owner`` and ``stored_quality``, which are held in reset and are next loaded by a lookup of its own.
   * - ``rtl/hsa_link_input.sv``
     - ``u_link0.word``, link 0's input register, never reset (top 13)
     - The word is read only through ``cand_valid`` and ``packet_valid``, which both need ``word_valid``, and the partition's input register and the configuration registers take its fields only then. ``word_valid`` is reset, and it is 1 only after an edge with ``link_valid`` 1 out of reset, and the word's clock gate is enabled by ``link_valid``, so the word was loaded from the link at that same edge in the mutant as in the design.
   * - ``rtl/hsa_clock_gate.sv``
     - ``enable`` stuck at 1 in ``enable | ~reset_n`` of ``u_station3.g_bank[1].u_bank.u_compare_gate`` (top 93)
     - The gate then opens on every edge, so the compare stage loads the lookup's fields on every edge, as release 1.0 did before the gate was added. The design loads them only at the edge that ends a cycle with ``lookup_valid`` 1. Those fields (address, slot, quality, the bypass selects and the SRAM's read data) count only in a cycle with ``compare_valid`` 1, which follows a cycle with ``lookup_valid`` 1, so the design loaded them at the same edge: the write, the displacement and the record updates all go through ``requester_wins``, which needs ``compare_valid``. The result stage also loads at an edge with ``result_valid`` 1 and ``compare_valid`` 0, and there takes a different owner and address in the mutant, but ``result_valid`` is 0 after that edge, so no bypass selects these values, nor the prior registers that take them at the next edge, before a valid compare has replaced them.

At release 1.0 the owner compare and the unreset ``request_valid`` were planted by hand in every bank of every station, built without assertions, and each passed all twelve runs from zeros, from all ones and from random starts (Mutants of the partition above). The others rest on the arguments above alone.
