Hit ownership protocol models
=============================

Hit ownership is checked by two Murphi models before the bank and slot RTL
is written. The message model (``protocol/hsa_messages.m``) has the protocol
as messages between slots, banks and the retraction queue, with no timing.
The pipeline model (``protocol/hsa_bank_pipeline.m``) runs one bank engine
cycle by cycle with its SRAM, bypass registers, claim records, counts and the
close taps of the slot delay line. Both are checked with Rumur by
``make model``. ``make model-faults`` builds each model with a known bug and
expects Rumur to find it. Neither target runs in CI.

Message model
-------------

Two slots claim two entries. The entries lie either on one layer (wires 0
and 1) or on two layers (wire 0 each), and the start state picks the layout,
so one run covers both. Every slot can hold two occupancies at once, the
candidate whose window is open and the previous one, which has closed and
not yet decided.

===========  ===================  ==============================================
Message      Path                 Action
===========  ===================  ==============================================
claim        slot to bank         compare with the live owner, write the entry
                                  and the claim record on a win
claim        bank to slot         result of the compare, increments the count
                                  on a win
displace     bank to retraction   sent for a live owner that loses the hit
             queue
retract      retraction queue to  decrements the displaced slot
             slot
close        slot to bank to      clears the slot's record in the layer, then
             slot                 follows the results of that layer back to the
                                  slot
===========  ===================  ==============================================

Each layer has one ordered request queue and one ordered response queue,
each two messages deep. A slot decides when its close has come back on both
layers. A message that the receiving state does not expect stops the check
with an error: a claim from a slot whose record in that layer is held, a close
that finds the record held by another occupancy of the slot, a claim result or
a retraction for an occupancy that has decided, and a close that arrives at
the slot ahead of a claim result of the same layer.

The SRAM starts with any owner and quality, and every claim record starts
clear. The checks are listed below.

=============================  ===============================================
Check                          Form
=============================  ===============================================
one live owner per entry       at most one slot holds a record with the
                               entry's layer and wire
record and entry agree         a held record names a slot that the SRAM entry
                               names as owner
count                          while the window is open, the count plus the
                               results and retractions in flight equals the
                               occupancy's held records
decision                       the count at the decision equals the wins less
                               the displacements that the banks made
no deadlock                    from every state the queues can drain and every
                               occupancy can decide (Rumur liveness), and no
                               state only stutters
=============================  ===============================================

Pipeline model
--------------

The pipeline model holds one bank with its two layers (phase 0 even, phase
1 odd). Each clock edge is one rule, which either takes no candidate or takes
one candidate into P0 with a free slot, a quality and a hit (or none) on each
layer. A candidate follows the previous one by two cycles or more. The
registers below are modelled, and every register of an idle stage is
undefined, so that idle contents do not multiply the states.

========================  =====================================================
Register                  Contents
========================  =====================================================
P0                        candidate, split into its even and odd access
odd wait                  odd access, one cycle behind the even one
request                   access for the bank (P0+1 even, P0+2 odd)
read                      access and the SRAM data read at the edge into P0+2
                          or P0+3, before the write at that edge
compare                   read data register, compare during P0+3 or P0+4
bypass new, bypass old    write-back results of the two accesses ahead
update                    winner and displaced owner, counted one edge later
SRAM                      owner slot and quality per entry
claim record              held bit and wire per slot and layer
count                     owned-hit count per slot
delay line                (valid, slot) for P0 to P0+W+4
========================  =====================================================

The compare takes the entry from the newer bypass register when its layer and
wire match, else from the older one, else from the read data. The owner is
live when its claim record for the layer is held with the entry's wire. A win
writes the entry through port B, sets the winner's record and clears the
displaced owner's record at the edge after the compare, and the counts change
one edge after that.

For a candidate with P0 = q and a window of W cycles, the delay line acts at
these edges (W = 48 in the design).

=====================================  ============  ===========
Event                                  Design        Model (W)
=====================================  ============  ===========
slot free for the next candidate       q+48          q+W
even-layer records cleared, from       q+51          q+W+3
odd-layer records cleared, from        q+52          q+W+4
next occupant's count starts at zero   q+53          q+W+5
decision register                      q+53          q+W+5
=====================================  ============  ===========

The model carries a sequential reference as ghost state. At P0 the reference
serves the candidate's lookups at once, in arrival order: the windows that
close at that P0 are cleared first, a hit goes to the candidate only when
there is no live owner or the candidate's quality is strictly better, and a
displaced owner loses its record and one count. Each access carries the
reference's outcome down the pipeline. The checks are listed below.

=============================  ===============================================
Check                          Form
=============================  ===============================================
one live owner per hit         at most one slot holds a record with a given
                               layer and wire
record and entry agree         a held record names a slot that the SRAM entry
                               names as owner
order                          at every compare, the live owner, its slot and
                               the outcome equal the reference's
decision                       the count at the decision equals the
                               reference's count at the close of the window
count                          from P0+5 to P0+W+3, the count equals the
                               records held in the cycle before
retraction                     no decrement arrives for a slot whose
                               candidate has decided, and no count change
                               arrives for an idle slot
progress                       a free slot exists whenever a candidate may
                               arrive, and no state only stutters
=============================  ===============================================

Scaling
-------

The pipeline model uses W = 6 with three slots, one wire per layer and two
quality levels. Every event of the hand-on is an offset from P0 or from
P0+W, and the compare of a competitor with P0 = q+d happens at q+d+3 (even)
or q+d+4 (odd). Since the record of the candidate at q is cleared from q+W+3
(even) and q+W+4 (odd), a competitor sees it live exactly when d < W, for any
W. The bypass spans one and two cycles, which does not depend on W. Three
slots for W = 6 keep the design's ratio of 24 slots to 48 cycles, so at full
rate every slot is handed on exactly W cycles after its P0, as in the design.
The competitors that matter at the hand-on (d = W-4 to W-1, which is 44 to 47
in the design) and the next occupant at d = W all occur. W must be 6 or more,
so that a candidate's own count updates (last at P0+6) come before any event
of its hand-on.

The message model uses request and response queues two messages deep. A run
with queues three deep had not finished after 280 seconds and 20.8 million
states.

The following are left out:

* a second wire per layer in the pipeline model (two wires per layer with
  W = 4 and two slots did not finish in five minutes). The wire compare of
  the liveness test is covered by the message model's single-layer layout.
* more than three candidates live on one entry in one window, and more than
  two quality levels
* the other three banks, whose increments and decrements reach the same count
  in the same cycle
* the register that the floorplan may add in front of every bank, which
  shifts every figure by one cycle
* configuration packets, the threshold compare (the models compare the count
  itself) and the survivor record

Decisions
---------

The following had to be decided to write the models. The specification
takes them as written here.

* Equal quality keeps the live owner. A candidate that loses writes nothing,
  holds no record and no longer competes for the hit. A later candidate that
  finds no live owner takes the hit, with no retraction.
* The SRAM port B write is enabled only by a win, so only winning accesses
  load a bypass register. A losing access leaves the older bypass register
  and the SRAM to the access behind it.
* A read in the cycle of a write to the same address returns the old
  contents. The newer bypass register wins over the older one.
* Claim records are not bypassed, because they are updated at the edge that
  ends the compare and the next compare reads them one cycle later.
* A set by the next occupant wins over a close clear of the same record in the
  same cycle. With the hand-on at exactly W cycles the next occupant's first
  set comes one cycle after the clear (q+52 even, q+53 odd), so this priority
  is never used in the checked runs.
* A displaced owner whose window has closed is never live again, so it is not
  displaced and gets no retraction. A retraction from a compare up to q+51
  reaches the count by q+53 and is part of the decision.
* At q+53 the next occupant's count is loaded with its own increment only. A
  decrement at that edge belongs to the old candidate and goes into its
  decision, and an increment at that edge belongs to the next occupant.
* Slots are allocated in any free order, which covers every allocation
  policy.
* The SRAM powers up with any contents. Liveness is an AND-OR over the held
  records, so no junk owner is live.
* In the message model the close of a window travels the same ordered path
  as the claims and their results, so it reaches the slot behind every
  retraction and claim result of the layer. A slot is handed on when its
  close is sent and decides when the close has returned on every layer.

Results
-------

The figures are from one ``make model`` run on the development machine
(Rumur 2025.02.02, four checker threads, C compiled with ``-O2 -mcx16``).

===================  ===========  ============  ==========  ========
Model                States       Rules fired   Run time    Result
===================  ===========  ============  ==========  ========
hsa_messages         4,584,616    14,646,648    175 s       no error
hsa_bank_pipeline    2,380,276    13,338,268    106 s       no error
===================  ===========  ============  ==========  ========

``make model-faults`` runs each variant with one checker thread, so the
search is breadth first and each trace is a shortest one.

=====================================  =====================================  =========
Variant                                Error reported                         States
=====================================  =====================================  =========
messages, early reallocation           close for another occupancy            28,250
messages, close shortcut               claim result that the slot does not    11,928
                                       expect
pipeline, clear at q+W                 count differs from the held records    139,240
pipeline, clear at the decision        live owner differs from the reference  1,279,496
pipeline, one bypass register          outcome differs from the reference     65,093
=====================================  =====================================  =========

Counterexamples and bench cases
-------------------------------

Cycles in the bench cases are P0 cycles at full scale, and a candidate has
only the hits named. Each case runs at threshold 1, so a candidate survives
exactly when it ends with a count of at least one.

**Early reallocation (messages).** The slot is handed on while its window
is still open. The new occupant's claim enters the layer queue ahead of the
old occupant's close, the claim sets the record, and the old close then finds
it held by the other occupancy. In the design this is the close tap firing
after the next occupant's first set. Bench case: A at q in slot s with no hit
on layer 0, B at q+48 in slot s (full rate, so that the slot is reused) with
layer 0 wire 17 quality 5, D at q+60 with layer 0 wire 17 quality 5. Expected:
D loses, B survives with count 1, D does not survive.

**Close shortcut (messages).** The close goes from the bank straight to the
slot instead of behind the results of its layer. A candidate with one hit
closes at once, its close overtakes its own claim result, and the slot
decides with count 0. The same ordering carries a retraction in the design.
Bench case: A at q with layer 1 wire 5 quality 5, C at q+47 with layer 1
wire 5 quality 9. Expected: C displaces A at its odd compare (q+51), A does
not survive, C survives with count 1.

**Records cleared at q+W (pipeline).** The shortest trace is a lone
candidate with one odd hit, whose count is still 1 while its record is
already clear. The ownership failure follows from it: a four-thread run of the
same variant stopped on a competitor at q+W-4 on the same odd hit and
quality, whose compare at q+W found no live owner. Bench case: A at q with layer 1 wire 17
quality 9, and in separate runs a competitor C at q+44, q+45, q+46 and q+47
with layer 1 wire 17 quality 9. Expected: C loses every time, A survives with
count 1, C does not survive.

**Records cleared at the decision (pipeline).** A at q in slot 0 with even
wire 0 quality 0, and the next occupant of slot 0 at q+W on the same wire with
the same quality. The next occupant finds its own slot number as live owner at
its even compare and loses, while the reference gives it the hit. Bench case:
full rate from q, so that the candidate at q+48 takes A's slot, A with layer 0
wire 17 quality 5, the candidate at q+48 with layer 0 wire 17 quality 5.
Expected: the candidate at q+48 takes the hit with no retraction, and both
survive with count 1.

**One bypass register (pipeline).** The SRAM powers up with owner slot 0
and quality 0 on the entry. A in slot 0 at q with even wire 0 quality 1, B at
q+2 with even wire 0 quality 1. B reads at the edge of A's write, gets the old
contents (A's slot number with the junk quality 0), finds A live and wins,
where the reference keeps the hit with A on equal quality. Bench case: X at
q-100 with layer 2 wire 40 quality 3 (so the entry holds a lower quality),
A at q with layer 2 wire 40 quality 7, B at q+2 with layer 2 wire 40 quality
7. Expected: B loses, A survives with count 1, B does not survive. The same
case with B at q+3 is served from the SRAM, not from a bypass register, and
guards the timing of A's write (a write one cycle late fails it).
