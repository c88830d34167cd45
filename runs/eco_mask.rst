Station mask ECO (top-11-eco)
=============================

Release 1.2 adds the station mask (Ettringite-HSA interface, Station mask) as a change in metal on the routed top of its base, run top-11. The base is release 1.1's RTL rebuilt on all layers with spare cells in both levels and the partition's pins at fixed positions (runs station-8 and top-11, commit c493811). The change needs, for each station, a mask register loaded like ``enable`` beside the link's input register, and an AND gate on the partition's ``surv_valid`` ahead of the frame builder's survivor input register. ``eco/mask.tcl`` makes both from spare cells of the base, with no cell added, moved or resized, and the router rewires the nets that change.

Base
----

The spare plan is in the Ettringite-HSA specification (Spare cells). The partition has 24 groups and the top 26, with 24 and 30 spare flops. The partition's chains grew from 960 to 966 flops and the top's from 737 to 747. Both bases were signed off whole before the ECO was made. Their equivalence and rtl checks proved every register and output of the RTL in the routed netlists with the spares aside, since in functional mode a spare flop feeds only the next flop's scan input and a spare gate drives nothing, and the CI's equivalence of the placed partition, spares included, passed as well.

=========  ============================  ====================  ====================  =========
Run        Setup, hold at GDS (ns)       Global route          Power (mW)            Sign-off
=========  ============================  ====================  ====================  =========
station-7  +2.125, +0.064 (release 1.1)  0, tightest 89%       13.26                 PASS
station-8  +1.949, +0.055                0, tightest 81%       13.48                 PASS
top-9      +2.253, +0.084 (release 1.1)  0, tightest 107%      65.09                 PASS
top-11     +2.640, +0.054                0, tightest 97%       66.90                 PASS
=========  ============================  ====================  ====================  =========

Sign-off slack of the base is +2.053 / +0.068 ns for the partition and +2.640 / +0.054 ns for the top. The spare cells' own power is 0.126 mW in each partition (5.3 uW a spare flop) and 0.160 mW at the top, so about 0.66 mW of the top's rise of 1.81 mW. The rest is the clock tree's share of the spare flops and the new placement of the top.

The frame builder's core
~~~~~~~~~~~~~~~~~~~~~~~~

The first top with spares (top-10, the flow of c493811 without the routability setting) reached 111% of what detailed routing can fill at global route, in the frame builder's core at (1,569.6, 1,742.4) um, with 1,135 tracks of overflow after the first routes. No spare group lies in that core, so the cause was looked for in the placement. Trials at global route, each from the same partition views, applied by hand to a scratch copy of the flow:

=============================================================  ============  ========  ===============
Top                                                            First routes  Tightest  Setup at global
                                                                                       route (ns)
=============================================================  ============  ========  ===============
no spare at the top                                            391           105%      +2.077
spares, none in the east strip                                 709           110%      +1.690
all spares (top-10)                                            1,135         111%      +1.687
all spares, placer's routability mode alone                    1,135         111%      +1.687
all spares, routability aim 0.90                               327           99%       +0.845
all spares, routability aim 0.85 from an overflow of 0.2       1,284         97%       +2.457
(top-11)
=============================================================  ============  ========  ===============

Spares far from the frame builder moved it as much as spares beside it, because any change to the netlist, the chains included, redraws the placement of its all-to-all logic. The placer's routability mode alone gave the very placement of top-10, so at its default aim of 100% it swelled no cell. With an aim of 85% of the router's capacity, looked at once the density overflow is down to 0.2, the placer swells the cells of the core and the tightest area falls to 97%, under release 1.1's 107% and release 1.0's 100%. The aim of 90% reached 99% but cost 1.6 ns of setup at global route in its placement. The setting is in ``flow/top.tcl`` with its reason.

Trial ECO on the base
~~~~~~~~~~~~~~~~~~~~~

The ECO was run on top-10 and again on top-11 before the base was signed off. Both routed with no violation and no antenna left, and the ECO'd netlist of top-11 was proved equal to the patched RTL (``equiv``) and its frozen items held, so the base was kept as it was.

Spares used
-----------

====================  =========================  ================  =======================================
Use, each station s   Spare (station 0)          Place (um)        Group
====================  =========================  ================  =======================================
mask register         ``spare_w0_sdfrbp_1_0``    39.8, 3,224.3     beside ``u_link0``'s input register
load mux              ``spare_w0_mux2_1_3``      65.8, 3,224.3     same
first repeater        ``spare_w0_buf_8_2``       59.5, 3,224.3     same
channel repeater      ``spare_c0b_buf_8_2``      787.2, 2,789.6    channel south of ``u_station0``, middle
AND gate              ``spare_e0_and2_1_6``      1,469.8, 3,205.4  beside ``u_station0``'s survivor pins
diode on the pin net  ``spare_e0_antennanp_11``  1,482.2, 3,205.4  same
====================  =========================  ================  =======================================

Stations 1 to 3 use the same cells of their own groups ``w1`` to ``w3`` and ``e1`` to ``e3``. The channel repeaters are ``c1b`` (station 1), ``c2b`` (station 2) and ``c2c`` (station 3, in the channel north of ``u_station3``, at three quarters of its length), since four stations share three channels. In all 24 spares are used: 4 flops, 4 muxes, 4 AND gates, 8 ``buf_8`` and 4 diodes. The mask register takes ``Q_N``, which is free, as the inverted mask, so no inverter is needed, and its ``Q`` stays on its scan chain.

Nets
----

================================  ===============================================================
Net                               Change
================================  ===============================================================
``surv_valid`` of each partition  cut at the partition's pin: the pin now drives
                                  ``eco_surv_valid_s`` to the AND gate and the diode, and the gate
                                  drives the old net (``_00049_``, ``_00098_``, ``_00147_``,
                                  ``_00196_``) with all its loads and the base's diodes
``eco_mask_next_s``               new: load mux to the mask register's ``D``
``eco_mask_s``, ``_0``, ``_1``    new: ``Q_N`` to the first repeater, to the channel repeater, to
                                  the gate
``u_links.word[17]``              joined: the mux's data input
packet decode of link s           joined: the mux's select, the NAND of ``word[0]`` and
                                  ``word_valid`` (no packet), so the mux holds the register
mask register's ``Q``             joined: the mux's hold input
spare tie nets                    left the pins that were taken
================================  ===============================================================

The sign-off command counts 53 nets rerouted. The ECO touched 52; the router also rewired one neighbour.

Layers
------

The frozen check of the ECO's sign-off holds ``base_layers`` (every cell, fill included, in the same place with the same master), ports, pins, pin order, the outline and the clock tree, and TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged. A run of the same check with every layer named gave the changes on the others:

=======  =======  =======  =======  =======  =======  =======  =======  =======  ============
Metal1   Via1     Metal2   Via2     Metal3   Via3     Metal4   Via4     Metal5   Top metals
=======  =======  =======  =======  =======  =======  =======  =======  =======  ============
35       35       49       47       53       23       23       12       12       0
=======  =======  =======  =======  =======  =======  =======  =======  =======  ============

The Metal1 changes are the landings of new Via1 cuts on cell pins. The base layers of the two layouts are therefore the same, and the GDS of each is written from its DEF with the same cell layouts.

Routing
-------

The ECO stage reads the base's final database, connects the spares, deletes the wires of every touched net and routes them incrementally. Global routing took 0.3 and 0.2 s. It found three antenna violations and mended them by jumpers (layer hops) on three nets, so no spare diode was needed beyond the four on the partitions' pin nets. Detailed routing took 0.93 s of wall time and ended with no violation, and ``check_antennas`` found none. The whole stage took 6 s on top-11.

Mask path
---------

Without repeaters the mask register's ``Q_N`` would drive each 1,500 um net alone. The ECO script first connects it so and reports the path from placement estimates, then inserts the two repeaters and reports again. The routed figures come from the extracted parasitics at the slow corner (``eco/mask_report.tcl``).

=======  ===============================  ===============================  ====================================
Station  Unbuffered, estimate             Two repeaters, estimate          Routed, extracted
         (slew at the gate, setup slack)  (slew at the gate, setup slack)  (slew, setup slack, hold slack)
=======  ===============================  ===============================  ====================================
0        2.896 ns, +2.477 ns              0.373 ns, +4.065 ns              0.122 ns, +5.348 ns, +0.704 ns
1        2.904 ns, +3.975 ns              0.373 ns, +5.463 ns              0.160 ns, +6.652 ns, +0.407 ns
2        2.904 ns, +3.889 ns              0.373 ns, +5.412 ns              0.153 ns, +6.537 ns, +0.441 ns
3        2.909 ns, +3.061 ns              0.272 ns, +4.519 ns              0.107 ns, +5.952 ns, +0.544 ns
=======  ===============================  ===============================  ====================================

Unbuffered, the slew of 2.9 ns would break the kit's limits, so the repeaters are needed. The survivor-valid path through each gate has +4.947 to +6.313 ns of setup slack.

Sign-off and checks
-------------------

The whole sign-off run of the ECO'd top (``signoff/hsa_top_eco.toml``, ``runs/signoff_top_eco.txt``) gave ``SIGNOFF PASS`` with 31 checks passed. Its frozen check passed all ten items against top-11's final DEF, with 0 cells added, removed, resized or moved and 53 nets rerouted. Equivalence compared the ECO's netlist with the patched RTL synthesised (2,215 registers, the four mask registers among them), and the rtl check with the patched RTL itself. The patched bench ran on the RTL and on the ECO's netlist, and coverage and mutants were drawn from the patched RTL. Its first run failed the design check alone, because the patched bench had twenty runs where the command allows twelve. The bench now runs its scenarios in twelve runs (Ettringite-HSA verification, Release 1.2), and the second run passed whole.

========================  ================  ================  ======================
Figure (sign-off)         Base (top-11)     ECO (top-11-eco)  Goal or limit
========================  ================  ================  ======================
setup slack, slow         +2.640 ns         +2.627 ns         0 or better
hold slack, fast          +0.054 ns         +0.053 ns         0 or better
power, workload           66.90 mW          66.93 mW          at most 70.0 mW
static drop, VDD          0.134%            0.134%            1.5%
wire length               997,850 um        1,008,800 um      --
cells added               --                0                 0
========================  ================  ================  ======================

On the ECO'd top with the base partitions, flat timing in both modes at both corners' RC met every budget in all four copies (setup +2.342 ns, hold +0.021 ns, thinnest budget margin 0.041 ns, ``flat_timing_top.txt``), the scan shift passed through all 19 chains with the mask registers on theirs (``scan_sim_top.txt``), the four-state reset check on the patched RTL found no unknown control value, the mask registers included (``xcheck.txt``), and the latency was 5 and 6 cycles in every bank and 69 end to end (``latency.txt``).

What a larger change would need
-------------------------------

The groups serve changes of a few gates a station. The link groups hold two flops each, so a new configuration field wider than one bit a station would take flops from the grid groups of the west strip, up to 400 um away, and a repeater each. Logic inside the frame builder's core has no group of its own, so a change of the sort or the frame would be wired from the groups beside the survivor pins or at the edge of the core, through its tightest routing, and would need its own trial route. A change inside the partition needs the partition's spares and a new sign-off of the partition, and then of the top with its views. A change of more than about one register a station and a handful of gates would be cheaper as a new base than as an ECO.
