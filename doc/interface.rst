Ettringite-HSA interface
========================

Ettringite-HSA takes segment candidates from four drift-tube stations, cancels the candidates of each station that claim the same hits (ghosts), and sends the survivors of every bunch crossing, sorted by quality, to the track finder. This document gives what is seen at the ports of the top level ``hsa_top`` and of the station partition ``hsa_station``, cycle by cycle, and the outcome wherever requests meet on one address or resource. A reference model written from it must match the east link on every beat.

Cycles and crossings
--------------------

There is one clock, ``clk`` (120.24 MHz, three times the 40.08 MHz bunch-crossing clock). Cycles are counted from the first cycle after reset, which is cycle 0. Crossing X is made of cycles 3X, 3X+1 and 3X+2. A word at the west port in cycle a belongs to crossing a div 3 and has the arrival phase a mod 3.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It clears a reset register at the top at once and is released through it on the clock. The register's output resets every register of both levels asynchronously. The block has one clock domain and one reset.

============================  ===============================================================
Event                         Effect
============================  ===============================================================
``rst_n`` low in cycle t      Every register is at its reset value from cycle t on, and
                              ``east_frame`` and ``east_data`` are 0 at the end of cycle t.
                              Every word of cycle t and earlier that is still in the block is
                              discarded.
``rst_n`` first high in r     The block is still in reset in cycle r. A word in cycle r is
                              ignored.
cycle r+1                     Cycle 0 of crossing 0. A word in this cycle is accepted.
cycles 0 to 68                ``east_frame`` and ``east_data`` are 0.
cycle 69                      First beat of the frame of crossing 0.
============================  ===============================================================

No port accepts a word while the logic behind it is in reset. After reset every station has threshold 4 and is enabled, no hit has an owner and every candidate slot is free. The contents of the SRAMs are not cleared and have no effect after reset.

Top-level ports
---------------

==========================  =====  =====  ===========================================
Port                        Dir    Width  Function
==========================  =====  =====  ===========================================
``clk``                     in     1      clock
``rst_n``                   in     1      reset, active low
``west0_valid`` .. ``3``    in     1      link word valid, station s
``west0_data`` .. ``3``     in     132    link word, station s
``east_data``               out    128    frame beat
``east_frame``              out    1      high on beat 0 of every frame
``scan_en``                 in     1      scan shift enable (0 in functional mode)
``test_mode``               in     1      test mode (0 in functional mode)
``scan_in``                 in     19     scan chain inputs
``scan_out``                out    19     scan chain outputs
``bist_start``              in     1      memory self-test start (release 1.3)
``bist_done``               out    1      memory self-test done (release 1.3)
``bist_fail``               out    4      memory self-test fail, bit s for station s
                                          (release 1.3)
==========================  =====  =====  ===========================================

Link word
---------

A link word is a candidate or a configuration packet. There is no back-pressure: a word is taken in the cycle it is valid.

==============  =========================================================
Bits            Field
==============  =========================================================
[12i+11]        hit i valid (i = 0 to 7)
[12i+10:12i+8]  hit i layer (0 to 7)
[12i+7:12i+1]   hit i wire (0 to 127)
[12i]           hit i spare
[105:96]        position
[115:106]       angle
[119:116]       quality (larger is better)
[131:120]       bunch crossing (carried, not interpreted)
==============  =========================================================

A valid word whose bit 0 (the spare bit of hit 0) is set is a configuration packet. Every other valid word is a candidate.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=========  =========  =================================================
Bits       Field      Reset value
=========  =========  =================================================
[0]        1          
[15:12]    threshold  4, owned hits a candidate needs to survive
[16]       enable     1, candidates of the station are accepted
[17]       mask       0, survivors of the station are left out of the
                      frames (release 1.2)
=========  =========  =================================================

Every other bit of a packet is ignored. A packet on link s sets all fields of station s. Threshold and enable of a packet at the port in cycle c apply to the candidates of that station from cycle c+1 on, and to none before. The mask has a timing rule of its own, given in `Station mask`_. A candidate keeps the threshold that was in effect in its own arrival cycle until its decision. A packet may arrive in any cycle, including the cycle right after or right before a candidate. It never counts as a candidate.

Candidate acceptance
--------------------

A candidate at the west port of station s in cycle a is accepted when all of these hold:

* the station is enabled,
* no candidate of the same station was accepted in cycle a-1,
* one of the station's ``SLOTS`` candidate slots is free.

A candidate that fails any of these is discarded. It has no effect on ownership, counts, slots or frames. A candidate that follows an accepted one by one cycle breaks the two-cycle rule and is always discarded, whatever its content. The candidate after it is judged again against the rule, so a word two cycles after the last accepted one is accepted.

An accepted candidate occupies a slot for 48 cycles. The slot of a candidate accepted in cycle a is free again for a candidate arriving in cycle a+48. ``SLOTS`` is a parameter of ``hsa_pkg`` (16 to 24, 24 in this design). With 24 slots, a link that keeps the two-cycle rule is never refused.

Hit ownership
-------------

Each station arbitrates its own hits. Stations never interact. A hit is named by its layer and wire.

Of the valid hit fields of one candidate that name the same layer, only the one with the lowest field number is used. The others are not looked up and not counted. Hit fields whose valid bit is clear are ignored.

The outcome is defined by processing the accepted candidates of a station one at a time in arrival order. Each hit has at most one owner. For candidate X, accepted in cycle a\ :sub:`X`, each of its hits h is resolved as follows. The current owner O of h is live for X when O exists, O has not been displaced from h, and a\ :sub:`X` - a\ :sub:`O` < 48.

* No live owner: X becomes the owner of h and its owned-hit count rises by one.
* A live owner with lower quality than X: X becomes the owner, its count rises by one, and O is displaced, so its count falls by one.
* A live owner with equal or higher quality: O keeps h. X has lost h for good and does not compete for it again.

A candidate competes only with the live owner of a hit. A candidate that lost a hit is never its owner later, even when the owner that beat it is no longer live. As an example, A (cycle 0, quality 9), B (cycle 30, quality 7) and C (cycle 50, quality 5) claim layer 0 wire 17. B loses to A. C arrives 50 cycles after A, so A is not live for C, and C takes the hit. B does not compete for it.

Decision
--------

The owned-hit count of candidate X at its decision is the number of hits it owns after every candidate accepted before cycle a\ :sub:`X` + 48 has been processed. X survives when its quality is not 0 and this count is at least the threshold it was accepted with. With threshold 0 every accepted candidate of quality 1 to 15 survives, with no valid hit too. With a threshold above 8 none survives.

From release 1.4 a candidate of quality 0 (link word bits [119:116] all 0) never survives, whatever it owns and whatever the threshold, 0 included. It still takes part in sharing exactly as before. It claims hits, keeps them against later candidates of equal quality, loses them to better ones and then gives them up as any displaced candidate does. Only its own survivor record is never sent. In the partition, ``surv_valid`` stays 0 and ``surv_data`` stays all zeros in the cycle of its decision. Every other candidate is decided as in release 1.3, and the latency stays 69 cycles.

A user of the east link sees no record of a quality-0 candidate. Because a crossing has at most eight survivors, no other survivor gains or loses a frame position, and a frame that in release 1.3 held only quality-0 survivors is now all zeros. The configuration packet is unchanged, and the station mask still acts at the top, so a survivor is sent only when its quality is not 0 and its station is not masked. Release 1.3 sent quality-0 survivors in the last positions of the frame, by the order below.

Survivor record
---------------

==========  ===========================================================
Bits        Field
==========  ===========================================================
[35:0]      candidate parameters, link word bits [131:96]
[39:36]     owned-hit count at the decision (0 to 8)
[41:40]     arrival phase (a mod 3)
[43:42]     station
[46:44]     reserved, 0
[47]        valid, 1
==========  ===========================================================

A record position that holds no survivor is all zeros.

East link and frames
--------------------

Every crossing has a frame of three beats, empty or not. The frame of crossing X is sent in cycles 3X+69, 3X+70 and 3X+71, so each survivor leaves exactly 69 cycles (23 crossings) after the first cycle of its crossing. ``east_frame`` is high in cycle 3X+69 only. Beat j carries frame bits [128j+127:128j].

A frame holds eight records. Record n is in frame bits [48n+47:48n]. The survivors of the crossing fill records 0 upwards in this order:

1. quality, higher first,
2. arrival phase, lower first,
3. station, lower first.

This key is unique within a crossing, because a station has at most two accepted candidates in a crossing and they differ in arrival phase. At most eight survivors can share a crossing for the same reason. Records after the last survivor are zero.

Station mask
------------

Release 1.2 adds the mask bit. Release 1.1 ignores bit 17 of a packet, so the change is not compatible for a sender that sets unused packet bits (all ones, for example). Such a sender masks its station with release 1.2 and loses every survivor of it without an error.

With mask 1 a station's candidates are still accepted when the station is enabled, and they still compete for hits in their station, so they still displace and hold hits. Only their survivor records are left out of the frames. The other stations' survivors fill the records in the usual order, and a frame with no survivor left is all zeros.

The mask acts on each survivor at the frame builder's survivor input register, which loads the survivor of a candidate of cycle a at the end of cycle a+56. A packet at the port in cycle c is in the station's mask register from cycle c+2. A survivor of a candidate of cycle a is therefore left out exactly when the last packet of its station at or before cycle a+54 had mask 1, and kept when that packet had mask 0 or when there was none since reset. A mask packet thus also acts on survivors of candidates that arrived before it, up to 54 cycles earlier, unlike threshold and enable. Two survivors of one station in one crossing (arrival phases 0 and 2) can be treated differently by a packet that falls between their a+54 cycles.

==================================  ===========================================
Packet of station s in cycle c      Survivors of station s left out
==================================  ===========================================
mask 1                              candidates of cycles a >= c-54, until the
                                    next packet of station s with mask 0
mask 0                              none of candidates of cycles a >= c-54,
                                    until the next packet with mask 1
==================================  ===========================================

Station partition ports
-----------------------

=================  =====  =====  ===========================================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================================
``clk``            in     1      clock
``rst_n``          in     1      the top's registered reset
``cand_valid``     in     1      candidate word valid (configuration packets and candidates of
                                 a disabled station already removed)
``cand_data``      in     132    link word as received
``cfg_threshold``  in     4      threshold of the station
``surv_valid``     out    1      survivor record valid
``surv_data``      out    48     survivor record
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
``bist_start``     in     1      memory self-test start, from the top's register, west edge
``bist_done``      out    1      memory self-test done, east edge
``bist_fail``      out    1      memory self-test fail of this station, east edge
=================  =====  =====  ===========================================================

A candidate at the west port of the top in cycle a is at the partition's ``cand_*`` pins in cycle a+1. ``cfg_threshold`` is sampled in the same cycle as the candidate. The partition applies the two-cycle rule and the slot check. Its survivor record is at ``surv_valid`` and ``surv_data`` in cycle a+56, one cycle at most for each candidate, and the frame builder places it in the frame of crossing a div 3.

The partition's ``surv_data`` has the layout of the survivor record, except that bits [46:42] carry the candidate's slot number (for debug). The top replaces them with the station number and the reserved zeros. ``surv_data`` is 0 while ``surv_valid`` is low.

Lookup latency
--------------

The lookup latency is counted from the cycle in which a candidate is in the partition input register (P0, cycle a+2) to the first cycle in which its owned-hit count shows a hit. It is 5 cycles for even layers and 6 for odd layers, in every bank. The latency testbench observes these registers:

===================================  ==========================================
Register                             Contents
===================================  ==========================================
``u_input.p0_valid``                 P0 holds an accepted candidate
``u_input.p0_slot``                  slot allocated to it
``u_slots.count[s]``                 owned-hit count of slot s (4 bits)
===================================  ==========================================

Where requests meet
-------------------

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
One entry looked up in consecutive cycles,  The access is served from the write-back results of
or in the cycle its previous write lands    the two accesses ahead of it in the same bank, newest
                                            first. The result equals processing in arrival order.
Two hit fields of a candidate on one layer  The lower field number is used, the others ignored.
Several displaced owners naming one slot    All are taken in that cycle (up to four, one a bank)
in one cycle                                and the count falls by their number.
A slot's last retraction in the cycle it    The retraction counts for the old occupant's
is handed on                                decision. The next occupant's count starts at zero.
A configuration packet next to a candidate  The packet applies from the cycle after it.
A candidate that breaks the two-cycle rule  Discarded.
A candidate that finds no free slot         Discarded.
Equal quality on one hit                    The live owner keeps it.
A hit whose owner's window has closed       The next candidate takes it without a displacement.
==========================================  =====================================================

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` high the internal reset is held inactive. It resets every register of both levels but the top's reset register, which ``rst_n`` clears directly (Reset) and which is a scan flop on one of the top's chains 0 to 2. ``rst_n`` must therefore be high in every cycle in which ``scan_en`` is 1. A low ``rst_n`` holds that flop at 0, and its chain then unloads 0 from that flop on, whatever was shifted in. The partitions' chains do not pass through it. With ``scan_en`` high every scan flop shifts from its chain input, and clock gates are open. Chains 0 to 2 of ``scan_in`` and ``scan_out`` belong to the top, and chains 3+4s to 6+4s to station s, brought to the top ports unchanged. The SRAMs are not on the chains; the memory self-test below tests them.

Memory self-test
----------------

From release 1.3 each partition holds a memory self-test (MBIST) controller, ``hsa_mbist``, that tests the four SRAMs of its station in parallel through the macros' own BIST inputs. It is run from three ports of the top: ``bist_start``, ``bist_done`` and ``bist_fail[3:0]``. The functional ports behave as before.

Modes
~~~~~

=========================================  =====================================================================
Condition                                  Self-test
=========================================  =====================================================================
``test_mode`` 0 (functional mode)          Idle. The top takes ``bist_start`` AND ``test_mode``, so ``bist_start``
                                           has no effect, driven or not; the controller's clock is gated off and
                                           ``bist_done`` and ``bist_fail`` are 0.
``test_mode`` 1, ``scan_en`` 0             A run is started by a rise of ``bist_start`` in test mode (timing
                                           mode ``bist``).
``test_mode`` 1, ``scan_en`` 1             Scan shift: the controller's and the compare registers shift with
                                           their chains, so a run that is on is lost (below).
=========================================  =====================================================================

With ``test_mode`` high the internal reset is held inactive (Scan and test), so ``rst_n`` does not stop or clear a run. Between runs the controller is cleared by ``bist_start`` being low. Each macro's ``A_BIST_EN`` and ``B_BIST_EN`` is the AND of ``test_mode`` and the controller's enable, so that a fall of ``test_mode`` returns every macro to its functional inputs and clock in the same cycle, whatever the controller holds. Functional use after test mode needs a reset, as after power-up: ``test_mode`` low, then ``rst_n`` low for at least one cycle. After a scan shift in test mode the registers hold arbitrary values, so ``rst_n`` is taken low after ``scan_en`` falls and before ``test_mode`` falls, and the block is then in reset from the first functional cycle. The west ports are to be idle in test mode, and the east link's contents are not defined then.

Test sequence
~~~~~~~~~~~~~

A run is 11,264 accesses, one a cycle, numbered k = 0 to 11,263. D(a) is the background at address a: 0x0000 for the solid background and, for the checkerboard, 0x5555 at even and 0xAAAA at odd addresses. ~D is its complement. Writes set all 16 bits (bit mask all ones). Each background b (0 solid, 1 checkerboard) takes accesses 5,632 x b + offset:

============  ======  ==========================================================================
Offset        Port    Element (March C-, then the two-port elements)
============  ======  ==========================================================================
0 - 255       A       up: write D(a)
256 - 767     A       up: read D(a), write ~D(a) (two accesses for each address)
768 - 1279    A       up: read ~D(a), write D(a)
1280 - 1791   A       down: read D(a), write ~D(a)
1792 - 2303   A       down: read ~D(a), write D(a)
2304 - 2559   A       up: read D(a)
2560 - 5119   B       the same six elements on port B
5120 - 5375   A, B    access j = 0 to 255: port A reads address j while port B writes ~D to
                      address (j-1) mod 256; A expects D(j), and ~D(255) for j = 255
5376 - 5631   A       up: read ~D(a)
============  ======  ==========================================================================

"up" takes addresses 0 to 255 and "down" 255 to 0; in an element of two accesses for each address, the read of address a comes in the cycle before its write. Every read compares all 16 bits of the macro's read data with the expected word, in a register beside each macro, one for each port; a mismatch sets that bank's and port's sticky fail flag.

Cycles
~~~~~~

Cycle t is the first cycle in which ``bist_start`` is 1 at the top port, with ``test_mode`` 1 and ``scan_en`` 0, after at least one cycle in which it was 0 with ``test_mode`` 1. A ``bist_start`` that is already 1 when ``test_mode`` rises starts nothing until it has been 0 in test mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - cycle t
     - ``bist_start`` rises. ``bist_done`` and ``bist_fail`` are 0 in cycles t and t+1, unless
       ``bist_start`` was 0 for fewer than three cycles before t: then they show what the rows for cycles u
       and r give, which may be the previous run's result.
   * - cycle t+1
     - ``bist_start`` at the partitions' pins.
   * - cycle t+2+k
     - Access k at the SRAMs' BIST pins, for k = 0 to 11,263.
   * - read k fails
     - ``bist_fail[s]`` is 1 from cycle t+7+k, for the station s whose compare register found the mismatch,
       and stays 1 until ``bist_start`` falls.
   * - cycles t+2 to t+11,269
     - ``bist_done`` is 0. ``bist_fail`` is 0 from t+2 to t+262, since the first read is access 256.
   * - cycle t+11,270
     - ``bist_done`` is 1, and ``bist_fail`` holds the result of the whole run. Both hold while
       ``bist_start`` stays 1.
   * - ``bist_start`` first 0 in cycle u
     - The run stops if it is still on. In cycles u to u+2 ``bist_done`` and ``bist_fail`` show what they
       would show with ``bist_start`` still 1. They are 0 from cycle u+3, and the fail flags are cleared.
   * - ``bist_start`` falls and rises again during a run
     - The first run stops, and a new run starts from access 0; there is no other way to start a run while
       one is on.
   * - ``test_mode`` first 0 in cycle f, during a run
     - The SRAMs take their functional inputs and clock in cycle f. The controller's clock stops, and
       ``bist_done`` and ``bist_fail`` are 0 from cycle f+1. In cycle f they still show the run's state, or
       0 when the block is in reset in cycle f (``rst_n`` low in f, or first high in f). A reset follows
       before functional use.
   * - ``test_mode`` first 1 again in cycle r, after it fell in cycle f
     - No run goes on or starts, whether ``bist_start`` is 0 or 1. The top's start register fell with
       ``test_mode``, so the controller is cleared in cycle r. ``bist_done`` and ``bist_fail`` are 0 in
       cycle r, show in cycle r+1 alone what they would have shown in cycle f+1 had ``test_mode`` stayed 1,
       and are 0 from cycle r+2, also when a run starts in cycle r+1. For a run that was on, ``bist_done``
       is thus 1 in cycle r+1 when f is t+11,269 or later. A reset while ``test_mode`` is 0 clears the
       controller, and both outputs then stay 0.
   * - ``bist_start`` still 1 when ``test_mode`` rises again
     - Nothing starts, however long ``bist_start`` stays 1. A new run needs ``bist_start`` 0 for at least
       one cycle in test mode, then 1, and that rise is cycle t.
   * - ``rst_n`` low during a run
     - No effect while ``test_mode`` is 1.
   * - ``scan_en`` 1 during a run
     - The controller's state is shifted out and replaced, so the run's result is not defined;
       ``bist_start`` low for one cycle with ``scan_en`` 0 clears the controller for a new run.
   * - ``bist_start`` rises while ``scan_en`` is 1
     - The top does not take the rise as a start, because its start register shifts with its chain. While
       ``bist_start`` stays 1 after ``scan_en`` falls, what follows depends on the values the shift loaded.
       A run can go on from a loaded step and raise ``bist_done`` later, and ``bist_done`` and
       ``bist_fail`` can show a result that no run gave. With every chain loaded with zeros (at least 1,000
       cycles of shift, the longest chain) nothing starts, and both outputs are 0 from the first cycle with
       ``scan_en`` 0. In every case a run needs ``bist_start`` 0 for at least one cycle with ``scan_en`` 0,
       then 1. With u the first such cycle at 0, the outputs are 0 from cycle u+3.
   * - ``bist_start`` rises while ``scan_en`` is 1, in RTL simulation
     - The RTL has no scan chains, and there ``scan_en`` has no effect in test mode. The rise is taken as
       cycle t, as with ``scan_en`` 0, and the run completes at t+11,270.

A run thus takes 11,264 cycles of access and 11,270 cycles from the rise of ``bist_start`` to ``bist_done``, 93.7 us at 120.24 MHz. At the partition's pins every event is one cycle earlier than at the top ports (the top registers ``bist_start`` and both outputs).

Running the test
~~~~~~~~~~~~~~~~

A tester powers up the block with ``rst_n`` low, then sets ``test_mode`` 1, ``scan_en`` 0 and ``bist_start`` 0 for at least one cycle and raises ``rst_n``, which in test mode changes nothing but the top's reset register (Scan and test). It then raises ``bist_start`` and waits for ``bist_done`` (11,270 cycles), with the clock at the functional period or slower. ``bist_fail[s]`` then tells whether any SRAM of station s failed. For diagnosis it leaves ``bist_start`` at 1 and, with ``rst_n`` high, unloads the scan chains: each bank's two sticky flags (``g_bank[b].u_bank.u_sram.fail_a`` and ``fail_b`` in each partition, for port A and port B of bank b) are scan flops, so the unloaded chains name the bank and port; the cycle in which ``bist_fail[s]`` rose names the access, and so the element and address, of the first failing read. The flags lie on the partitions' chains, which a low ``rst_n`` would not disturb; the top's chains 0 to 2 need ``rst_n`` high. It then sets ``scan_en`` to 0, takes ``rst_n`` low, sets ``bist_start`` and ``test_mode`` to 0, and resets the block before functional use.

Faults
~~~~~~

March C- on each port finds every stuck-at, transition and address-decoder fault of the cells it reaches (no access, several cells at one address, two addresses at one cell) and every coupling fault between two words (inversion, idempotent and state coupling). The checkerboard adds coupling between neighbouring bits of a word and between the data lines. The element with both ports busy finds a write on one port that is lost or disturbed by a read on the other port in the same cycle, in the same row (addresses j and j-1 share a row of the macro's two-word column mux for odd j) or not, which March C- cannot, since it runs one port at a time.

Not found: faults that show only after a pause (data retention), faults that need two reads in a row of one cell (read-disturb and some stuck-open faults), coupling within a word that neither background excites, faults of the macros' functional input pins and of their selection between functional and BIST inputs (which the self-test does not use), and bit-mask faults (every self-test write sets all 16 bits, as the functional writes do).

Bench figures
-------------

=============================  ================================================================
Figure                         Meaning
=============================  ================================================================
``FIGURE throughput_mcps``     accepted candidates per second of the whole block, in millions,
                               at 120.24 MHz, over a steady-state window of the workload run
                               with every link at full rate and threshold 0
``FIGURE slots``               ``SLOTS`` of ``hsa_pkg``
``FIGURE end_to_end_cycles``   cycles from the first cycle of a survivor's crossing to beat 0
                               of the frame that carries it (69)
=============================  ================================================================

The throughput is counted from the candidates seen on the east link, and the workload run requires every accepted candidate to leave there, so it is also a check that none was lost. From release 1.4 the workload's candidates therefore draw their quality from 1 to 15, since a quality-0 candidate no longer leaves. The figure keeps its meaning, and quality 0 is tested in runs of its own.
