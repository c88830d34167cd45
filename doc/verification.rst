Ettringite-HSA verification
===========================

The block is verified at its top-level ports against a reference model written from the Ettringite-HSA interface, independently of the RTL. A self-checking testbench drives the four west links, runs the model beside the design and compares the east link in every cycle from the first reset on. A second testbench probes the count registers inside the partitions to measure the lookup latency of every bank. Both were written from the interface alone, with the port lists of ``hsa_top`` and ``hsa_station`` and the package ``hsa_pkg``.

Reference model
---------------

The class ``hsa_model`` in ``model/hsa_model.sv`` is called once a cycle with ``rst_n`` and the four link words and returns the ``east_frame`` and ``east_data`` expected in that cycle. It processes the accepted candidates of each station one at a time in arrival order, as the interface defines the outcome (Hit ownership), rather than following the pipeline. It covers:

* configuration packets, applied from the cycle after the packet,
* acceptance by enable, the two-cycle rule and ``SLOTS`` slots held for 48 cycles,
* the lowest field number on a shared layer,
* ownership with liveness a\ :sub:`X` - a\ :sub:`O` < 48, displacement, and no second attempt by a candidate that lost a hit,
* the decision 48 cycles after arrival with the threshold in effect at arrival,
* survivor records, and frames at 3X+69 to 3X+71 sorted by quality, arrival phase and station,
* reset: every word in flight discarded, a word in the first cycle with ``rst_n`` high ignored, cycle 0 one cycle later, outputs 0 until cycle 69.

The model's output is unknown until it has seen ``rst_n`` low, and nothing is compared before that.

Top-level testbench
-------------------

``hsa_top_tb`` (``tb/hsa_top_tb.sv``) instantiates ``hsa_top`` as ``dut`` with ``scan_en``, ``test_mode`` and ``scan_in`` tied to 0. Each run builds a schedule of link words and reset cycles before the clock starts. Inputs are driven and outputs sampled at the falling edge, so the bench holds no race with the design's registers. In every cycle it:

* compares ``east_frame`` and ``east_data`` with the model, as four-state values, and stops at the first mismatch with the cycle and the expected and seen beats,
* checks, in a cycle with ``rst_n`` low, that both are 0 a quarter cycle after ``rst_n`` was driven low, so before the end of that cycle,
* collects each frame and checks that records are ordered by the interface's key, that no record follows an empty one and that every record names a candidate the bench sent,
* measures the end-to-end latency of every survivor from its own record of the cycle the candidate entered and the cycle in which the reset was released, and fails unless every survivor leaves after exactly 69 cycles.

Directed runs also state the outcome of chosen candidates by hand (dropped, or surviving with a given owned-hit count), which checks the model as well as the design. A run that sees no survivor fails. Random values come from the bench's own generator and are drawn in plain statements, so both simulators build the same traffic from one seed. A watchdog fails a run that has not ended 200 cycles after its planned end. The last line of a passing run is ``BENCH PASS``.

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
     - One entry looked up by every candidate, by every other one and at random gaps, with rising, equal and falling quality.
     - R3
   * - ``+test=window``
     - Competitors 44 to 48 cycles after the owner A, stronger, equal and weaker. The next occupant of A's slot at A+48 on A's wires, with no hit and with odd layers only. A competitor at A+47 displacing A on the even, the odd and all eight layers, four retractions a cycle.
     - R1, R2
   * - ``+test=abc``
     - A (quality 9), B (30 cycles later, 7) and C (50 cycles later, 5) on one wire, alone and at full rate. C takes the hit and B none.
     - R11
   * - ``+test=reset``
     - One-cycle and six-cycle resets in mid-traffic with frames on the east link. Packets and candidates in the cycle in which ``rst_n`` is first high and in the cycle after it. Threshold and enable back at their reset values.
     - R4, Reset
   * - ``+test=config``
     - Candidate, packet and candidate in cycles 100 to 102. A threshold change after every candidate. Thresholds 0, 8, 9 and 15, enable off and on next to candidates, and packets in every cycle whose other bits look like strong hits.
     - R5, R10
   * - ``+test=rules``
     - Duplicate layers (an invalid lower field too), one hit named twice, no valid hit, candidates in every cycle, the edges of the hit fields. An owner with both layers of every bank on wires of their own, challenged by weaker, equal and stronger candidates on the even and the odd layers.
     - Candidate acceptance
   * - ``+test=order``
     - Eight survivors of one quality in a crossing, and random phases with quality ties.
     - R12

All twelve runs take about 2.5 s together in the simulator on the RTL.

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

Make targets
------------

==================  ==========================================================================
Target              Action
==================  ==========================================================================
``bench``           builds the bench in the simulator under ``build/tb/verilator`` and runs
                    every plusargs entry of the design description, one log each
``bench-4state``    the same runs in the four-state simulator under ``build/tb/four-state``
``latency``         builds and runs the latency testbench, prints the ``LATENCY`` lines
``bench-fault``     plants each fault below in a copy under ``build/tb/fault`` and fails
                    unless at least one run fails on it
==================  ==========================================================================

A run passes when the simulator exits 0, its last line is ``BENCH PASS`` and no line reads ``BENCH FAIL``. Each target closes with the number of runs passed and failed. The simulator builds with four jobs and simulates on one thread.

=============  ===================================  =======================================
Fault          Planted in                           Change
=============  ===================================  =======================================
tie            reference model                      equal quality displaces the owner
window         reference model                      liveness ends one cycle early
two_cycle      reference model                      the rule looks two cycles back
order          reference model                      arrival phase sorted descending
threshold      reference model                      the count must exceed the threshold
latency        latency testbench                    expected even-layer latency of 4
=============  ===================================  =======================================

Results
-------

On the RTL of this revision:

==================  ===========================================================================
Target              Result
==================  ===========================================================================
``bench``           12 passed, 0 failed, throughput 240.50 M/s at 8.316 ns, 24 slots, end-to-end
                    69 cycles in every run
``latency``         passed, 5 and 6 cycles in every bank of every station, end-to-end 69
``bench-fault``     6 caught, 0 missed
``bench-4state``    12 passed, 0 failed, with the same traffic and figures as in the two-state
                    simulator
==================  ===========================================================================

The runs were also made by hand with the RTL in the two-state simulator from random register and memory values, as the sign-off check of the netlists starts them, and from all ones. All twelve runs pass from 20 random starts and from all ones when the immediate assertions of the RTL are left out. With the assertions, two of the 20 random starts stop at the first clock edge on an assertion in ``hsa_frame`` while ``rst_n`` is low.

Not checked
-----------

* A candidate refused for want of a slot. With 24 slots and the two-cycle rule no candidate is ever refused, so the slot check is only reachable with ``SLOTS`` below 24, which no run builds.
* ``scan_out`` and the scan and test inputs. They are tied to 0, and the interface gives no value for ``scan_out`` in functional mode.
* The partition ports (``surv_data`` in cycle a+56 with the slot number in bits [46:42]). Only the top-level ports are compared.
* Lookup latency under contention. The latency testbench sends one candidate per link at a time.
* The bench is not run on netlists here. Gate-level runs are made by the sign-off command.
