Ettringite-HSA station units
============================

The station partition ``hsa_station`` resolves hit ownership for one station. A candidate is accepted into the partition input register (P0) and given a slot. Its hits are steered by layer to four bank engines, even layers in the first cycle and odd layers in the next. Each bank looks up the hit's entry in its SRAM, compares qualities, writes the winner back and keeps a claim record for every slot. The results return to the slots, which keep the owned-hit counts and decide at the end of the window whether the candidate survives.

Cycles in this document are counted from P0. A candidate that arrived at the top's west port in cycle a is in P0 in cycle q = a+2. The rules seen at the ports are in the Ettringite-HSA interface, and the reasons for the cycle of every event at the hand-on of a slot are in the Ettringite-HSA specification (Pipeline, Slot reuse).

Every register has an asynchronous active-low reset from the internal reset ``reset_n = rst_n | test_mode``, so that the reset is held inactive during scan shift. The SRAM contents are not cleared. The RTL contains no scan logic. ``scan_in`` is unused and ``scan_out`` is tied to 0 until the chains are stitched in the layout.

Hierarchy
---------

===============================  ======================  =============================================
Instance                         Module                  Function
===============================  ======================  =============================================
``u_input``                      ``hsa_station_input``   P0, two-cycle rule, slot allocation,
                                                         duplicate-layer resolution
``u_request``                    ``hsa_request_xbar``    per-layer requests to the banks by phase
``g_bank[b].u_bank``             ``hsa_bank``            bank b, layers 2b and 2b+1
``g_bank[b].u_bank.u_sram``      ``hsa_sram``            one ``RM_IHPSG13_2P_256x16_c2_bm_bist``
``u_response``                   ``hsa_response_xbar``   bank results regrouped by slot
``u_retract``                    ``hsa_retract``         retraction queue, count decrements
``u_slots``                      ``hsa_slots``           window delay line, slot parameters, counts,
                                                         decision and survivor record
===============================  ======================  =============================================

Pipeline
--------

The table gives the cycle in which each register holds the candidate. Phase 1 (odd layers) runs one cycle behind phase 0 (even layers) from the request crossbar on.

================================================  ==================  =======  =======
Registers                                         Unit                Phase 0  Phase 1
================================================  ==================  =======  =======
``p0_valid``, ``p0_slot`` and the P0 fields       ``u_input``         q        q
``odd_valid``, ``odd_wire``, ``odd_slot``,        ``u_request``                q+1
``odd_quality``
``request_*``, drives the address of port A       bank                q+1      q+2
``lookup_*``, SRAM read                           bank                q+2      q+3
``compare_*``, ``stored_owner``,                  bank                q+3      q+4
``stored_quality`` (read data register)
``result_*``, claim records, write latched by     bank                q+4      q+5
port B
``count[s]``                                      ``u_slots``         q+5      q+6
``prior_owner``, ``prior_quality`` (bypass only)  bank                q+5      q+6
================================================  ==================  =======  =======

The lookup latency from P0 to the first cycle in which ``u_slots.count[s]`` shows the hit is therefore 5 for even layers and 6 for odd layers in every bank. The crossbars and the retraction queue hold no register on the lookup path, so a register added in front of the banks or behind them moves every figure after it by one cycle.

Input stage
-----------

=================  =====  =====  ==================================================
Port               Dir    Width  Function
=================  =====  =====  ==================================================
``cand_valid``     in     1      candidate at the partition pins
``cand_data``      in     132    link word, the spare bits are not used
``cfg_threshold``  in     4      threshold, sampled with the candidate
``release_valid``  in     1      a slot is freed in this cycle (window tap 47)
``release_slot``   in     5      the freed slot
``p0_valid``       out    1      P0 holds an accepted candidate
``p0_slot``        out    5      its slot
``p0_parameters``  out    36     link word bits [131:96]
``p0_threshold``   out    4      its threshold
``layer_valid``    out    8      layer L has a request, from P0
``layer_wire``     out    8 x 7  wire of the request on layer L
=================  =====  =====  ==================================================

A candidate is accepted when ``cand_valid`` is high, ``p0_valid`` is low and a slot is free. A slot is free when its busy bit is clear or when the window delay line releases it in the same cycle. The lowest free slot is taken. The busy bit is set at the accepting edge and cleared at the edge after the release, unless the slot is taken again at that edge. A slot of a candidate with P0 = q can thus be given to a candidate with P0 = q+48.

``p0_valid`` is loaded every cycle. The slot, parameters, threshold and the valid, layer and wire of the eight hit fields are loaded only at an accepting edge, through a clock gate.

For each layer the request takes the wire of the lowest valid hit field that names the layer, and other fields on that layer are dropped. ``layer_valid`` is low while ``p0_valid`` is low.

Request crossbar
----------------

==================  =====  =====  ====================================================
Port                Dir    Width  Function
==================  =====  =====  ====================================================
``layer_valid``     in     8      requests of the candidate in P0
``layer_wire``      in     8 x 7
``layer_slot``      in     5      ``p0_slot``
``layer_quality``   in     4      quality field of ``p0_parameters``
``access_valid``    out    4      lookup for bank b in this cycle
``access_parity``   out    4      layer mod 2 of that lookup
``access_wire``     out    4 x 7
``access_slot``     out    5      requester, shared by the four banks
``access_quality``  out    4
==================  =====  =====  ====================================================

Bank b receives layer 2b from P0 in cycle q and layer 2b+1 from the crossbar's odd registers in cycle q+1. The odd registers are loaded every cycle. Bank b takes the odd request whenever its own odd register is valid, and the shared slot and quality come from the odd registers whenever any of them is valid. The two phases never meet, because P0 is empty in the cycle after an accepted candidate.

Bank engine
-----------

=====================  =====  =====  ===============================================
Port                   Dir    Width  Function
=====================  =====  =====  ===============================================
``scan_en``            in     1      test enable of the record clock gates
``access_valid``       in     1      lookup in this cycle
``access_parity``      in     1      layer mod 2
``access_wire``        in     7
``access_slot``        in     5      requester's slot
``access_quality``     in     4      requester's quality
``even_close_valid``   in     1      clear the even-layer record of a slot
``even_close_slot``    in     5
``odd_close_valid``    in     1      clear the odd-layer record of a slot
``odd_close_slot``     in     5
``result_won``         out    1      the requester took the entry
``result_displaced``   out    24     one-hot slot of a displaced live owner, or 0
=====================  =====  =====  ===============================================

Entries
~~~~~~~

The SRAM address is {parity, wire}. Bits [4:0] of an entry hold the owner's slot and bits [8:5] the owner's quality. Bits [15:9] are written as 0 and never read.

Stages
~~~~~~

An access presented in cycle t goes through the bank as follows.

=====  ==========================  ============================================================
Cycle  Registers                   Work
=====  ==========================  ============================================================
t+1    ``request_*``               port A address and read enable (``request_valid``)
t+2    ``lookup_*``                SRAM read, address compares for the bypass
t+3    ``compare_*``,              bypass select, liveness, quality compare, port B inputs
       ``stored_*``
t+4    ``result_*``, records       results out, write latched by port B, records updated
t+5    ``prior_*``                 kept for the bypass of the access two behind
=====  ==========================  ============================================================

``result_won`` and ``result_displaced`` of an access presented in cycle t are therefore valid in cycle t+4 and for that cycle only.

The four valid bits are loaded every cycle. The other fields of a stage load through a clock gate on the valid bit of the stage ahead of them: the request fields on ``access_valid``, the lookup fields on ``request_valid``, and the compare fields, bypass flags and read data register on ``lookup_valid``. The result and prior fields load on ``compare_valid`` or ``result_valid``, so that ``result_won`` and ``result_displaced`` return to 0 in the cycle after a result and change in no other cycle. A held field differs from what it would have loaded only in a stage that holds no access, and every use of a field is qualified by its stage's valid bit or by a bypass flag that requires it.

Bypass
~~~~~~

A read does not see a write at its own edge or later, and port B writes two cycles after port A reads, so an access must be compared against the results of the two accesses ahead of it. In its read cycle t+2, an access compares its address with the access in the compare stage (one ahead) and with the access in the result stage (two ahead), and registers the outcome as ``compare_use_result`` and ``compare_use_prior``. In cycle t+3 the entry is taken from ``result_owner`` and ``result_quality`` when ``compare_use_result`` is set, else from ``prior_owner`` and ``prior_quality`` when ``compare_use_prior`` is set, else from the read data register.

The result of an access is the entry as it stands after the access: the requester when it won, otherwise the entry it compared against. A lost access writes nothing but still serves as a bypass source, because the entry it saw may itself have come from the bypass.

Compare and write-back
~~~~~~~~~~~~~~~~~~~~~~

For every slot s, ``claim_match[s]`` is high when the record of s for the access's parity is held with the access's wire, and ``owner_live[s]`` is ``claim_match[s]`` qualified by a decode of the entry's owner slot. The owner is live when any bit of ``owner_live`` is set. Because liveness is an AND-OR over the records, an owner slot that reads as unknown, or as a number of 24 or more, gives no live owner.

The requester wins when the owner is not live or the requester's quality is higher. On equal quality the owner keeps the entry. Port B writes {0, quality, slot} of the requester at the compare address only when the requester wins. ``result_displaced`` is ``owner_live`` when the requester wins and 0 otherwise.

Claim records
~~~~~~~~~~~~~

Each bank holds 48 records, one for each slot and parity, each a held bit and a 7-bit wire. A record changes only at the edge that ends the compare cycle t+3 or a close cycle.

==========================================================  =================================
Condition in the cycle before the edge                      Record after the edge
==========================================================  =================================
the slot wins an entry of this parity                       held, with the compared wire
the slot is displaced from an entry of this parity          cleared
the close input of this parity names the slot               cleared
none of these                                               unchanged
==========================================================  =================================

A set wins over a clear in the same cycle. Each record has its own clock gate, enabled by set or clear. Its held bit takes the set condition and its wire takes the compared wire, so the record needs no hold multiplexer. The wire of a cleared record has no meaning.

The close inputs come from taps 50 and 51 of the window delay line, so the even-layer records of the candidate with P0 = q are cleared from q+51 and its odd-layer records from q+52.

Response crossbar and retraction queue
--------------------------------------

=======================  =====  ========  ==================================================
Port                     Dir    Width     Function
=======================  =====  ========  ==================================================
``bank_won``             in     4         ``result_won`` of each bank
``bank_displaced``       in     4 x 24    ``result_displaced`` of each bank
``result_wins``          out    3         number of banks the requester won in
``retract_request``      out    24 x 4    displaced flags of each slot, one per bank
=======================  =====  ========  ==================================================

In any cycle the four banks hold results of one requester, because candidates are at least two cycles apart. The retraction queue turns the four displaced flags of each slot into ``retract_count[s]`` (0 to 4). Every displaced owner is taken in the cycle its result arrives, so nothing is stored. Neither unit has a register.

Slots
-----

=======================  =====  ========  ==================================================
Port                     Dir    Width     Function
=======================  =====  ========  ==================================================
``scan_en``              in     1         test enable of the clock gates
``p0_valid``             in     1         from the input stage
``p0_slot``              in     5
``p0_parameters``        in     36
``p0_threshold``         in     4
``result_wins``          in     3         hits won by this cycle's requester
``retract_count``        in     24 x 3    decrements of each slot in this cycle
``release_valid``        out    1         tap 47
``release_slot``         out    5
``even_close_valid``     out    1         tap 50
``even_close_slot``      out    5
``odd_close_valid``      out    1         tap 51
``odd_close_slot``       out    5
``surv_valid``           out    1         survivor record valid
``surv_data``            out    48        survivor record, 0 while ``surv_valid`` is low
=======================  =====  ========  ==================================================

Window delay line
~~~~~~~~~~~~~~~~~

Stage k of the window delay line (k = 1 to 52) holds the valid bit and slot of the candidate whose P0 was k cycles earlier. The taps are the following.

=====  =======  ==================================================================
Tap    Cycle    Use
=====  =======  ==================================================================
4      q+4      requester of the even results, and the slot's first count update
5      q+5      requester of the odd results, and the write of the slot's fields
47     q+47     slot released, so the next P0 can take it in q+48
50     q+50     even-layer records cleared from q+51
51     q+51     odd-layer records cleared from q+52
52     q+52     decision register loaded, holding the candidate in q+53
=====  =======  ==================================================================

Only the stages that are tapped are registers: stages 1 to 5 (``early_valid``, ``g_carry[k].slot``) and 47 to 52 (``late_valid``, ``g_late[k].slot``). Stages 6 to 46 are a ring of 41 entries (``g_ring[e]``). At every edge the entry that ``ring_pointer`` (0 to 40) names takes stage 5, so that entry holds stage 46 in the cycle before it is written again, and stage 47 loads it from there. Each entry is clocked once in 41 cycles through its own gate, where a shifting line would clock 246 flops in every cycle.

The slot registers of stages 1 to 5 and 47 to 52 load through a clock gate on the valid bit of the stage before them. ``p0_slot`` changes only on an accepted candidate, so the slot of an empty stage always equals the slot of the stage after it, and a gated slot register holds exactly the value that it would otherwise load. An assertion in each stage checks this.

Slot fields
~~~~~~~~~~~

The parameters and threshold travel from P0 through five carry stages (``g_carry[1..5].g_data``), behind the same clock gates as the slots of those stages. Tap 5 enables the clock gate of the slot, which takes the 40 bits at the edge that ends q+5. The slot's fields therefore change in q+6, after the previous occupant's record has been built in q+53 of its own window (next P0 at q+48 or later). The arrival phase is not stored. The counter ``record_phase`` holds (t-1) mod 3 in cycle t, with reset value 2, which in the record's build cycle q+53 = a+55 is a mod 3.

Counts
~~~~~~

``count[s]`` loads through a clock gate when slot s is raised or has a retraction, which are the only cycles in which it can change. Slot s is raised when tap 4 or tap 5 names it.

================================  ===============================================
Slot s in the cycle                ``count[s]`` after the edge
================================  ===============================================
named by tap 4                    ``result_wins``, the old count is dropped
named by tap 5                    ``count[s] + result_wins``
not raised                        ``count[s] - retract_count[s]``
================================  ===============================================

A raised slot never has a retraction in the same cycle. Its requester cannot be displaced in its own result cycle, and the previous occupant's records are closed before the new occupant's first compare.

Decision and survivor record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the edge that ends q+52 the decision register takes the slot from tap 52, ``count[s]`` as it stands in q+52 and ``retract_count[s]`` of q+52. The count still belongs to candidate A, because a next occupant with P0 = q+48 first updates it at the same edge, and the retractions are A's last ones (from a competitor with P0 = q+47). In q+53 the final count is the decision count less the decision decrements, and the candidate survives when it is valid and the final count is at least the slot's threshold. The record register loads the record (or 0) at the edge that ends q+53, so ``surv_valid`` and ``surv_data`` show it in q+54 = a+56. The slot, count and retractions of the decision register load through a clock gate on the valid bit of tap 52, since they are read only with ``decision_valid``.

==========  ==========================================
Bits        ``surv_data``
==========  ==========================================
[35:0]      slot parameters
[39:36]     final count
[41:40]     ``record_phase``
[46:42]     slot
[47]        ``surv_valid``
==========  ==========================================

Clock gates
-----------

Every gate is an ``hsa_clock_gate`` with ``scan_en`` as test enable.

=====================================================  =====  =========  ==========================================
Instance                                               Gates  Flops      Enable
=====================================================  =====  =========  ==========================================
``u_input.u_p0_gate``                                  1      133        candidate accepted
``u_slots.g_carry[k].u_gate``, k = 1 to 5              5      45 each    stage k-1 valid (``p0_valid`` for k = 1)
``u_slots.g_ring[e].u_gate``                           41     6 each     ``ring_pointer`` equal to e
``u_slots.g_late[k].u_gate``, k = 47 to 52             6      5 each     stage k-1 valid
``u_slots.g_slot[s].u_gate``                           24     40 each    tap 5 valid and naming s
``u_slots.g_count[s].u_gate``                          24     4 each     slot s raised or with a retraction
``u_slots.u_decision_gate``                            1      12         tap 52 valid
``g_bank[b].u_bank.u_request_gate``                    4      17 each    ``access_valid``
``g_bank[b].u_bank.u_lookup_gate``                     4      17 each    ``request_valid``
``g_bank[b].u_bank.u_compare_gate``                    4      28 each    ``lookup_valid``
``g_bank[b].u_bank.u_result_gate``                     4      51 each    ``compare_valid`` or ``result_valid``
``g_bank[b].u_bank.g_claim[s].g_parity[p].u_gate``     192    8 each     record p of slot s set or cleared
=====================================================  =====  =========  ==========================================

Size
----

============================================  ======
Registers                                     Flops
============================================  ======
input stage                                   158
request crossbar                              41
claim records, 4 x 384                        1,536
bank pipelines, 4 x 117                       468
window delay line and ring                    318
carry stages                                  200
slot fields and counts, 24 x (40 + 4)         1,056
decision, phase counter and survivor record   63
total                                         3,840
============================================  ======

The slot and quality fields of the request, lookup and compare stages are equal in the four banks. They are kept once per bank so that each copy can be placed at its own SRAM.

Assertions
----------

=====================  ==============================================================
Unit                   Checked in every cycle
=====================  ==============================================================
``hsa_bank``           at most one record matches the compared entry
``hsa_slots``          no retraction for a slot that is raised in the same cycle
``hsa_slots``          a retraction never exceeds the count
``hsa_slots``          no count exceeds 8
``hsa_slots``          the slot register of an empty stage already holds the slot ahead
=====================  ==============================================================
