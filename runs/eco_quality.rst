Quality-0 ECO of the partition (station-9-eco)
==============================================

Release 1.4 drops every candidate of quality 0 at its decision (Ettringite-HSA interface, Decision). The change is made in metal on release 1.3's routed partition, run station-9, with the partition's own spare cells, and is then carried to the top in all four places without a change to the top's layout. The ECO'd partition is run station-9-eco and the top with it top-12-eco2, which is release 1.3's base top-12 with the station mask's ECO made again by the unchanged ``eco/mask.tcl`` and the views of station-9-eco. The design of the change is in the Ettringite-HSA specification (Quality-0 rule (release 1.4)).

Cut and quality bits
--------------------

``eco/quality.tcl`` opens station-9's final database and finds everything by query. It walks back from ``surv_valid``'s D pin and keeps the nets whose combinational fanout reaches exactly the 48 D pins of ``surv_valid`` and the record register, each pin with one sense. The nets of the compare's own fanin have that cone too, so it takes the one with no such net downstream, and requires the decision count among the registers behind it. The quality bits are the inputs of the D gates of record bits 20 to 23 that lie off the compare's cone. From the run's log::

    eco: count compare _04628_ at _12738_ (sg13g2_a21o_1), fanout 6
    eco: registers ahead of it: u_slots.decision_count u_slots.decision_retract u_slots.decision_slot u_slots.g_slot
    eco: quality bit 0 on _05070_, inverted, fanout 1
    eco: cone check: _04628_ reaches exactly the 48 D pins of the survivor register
    eco: cut _04628_, true survival at surv_valid
    eco: spare group g51, 132.5 um from the 8 pins on average
    eco: 6 spares used, 13 nets rerouted

The compare feeds ``surv_valid`` and bits 36 to 46 through ``_13437_`` (a NAND with ``decision_valid``), a buffer and inverters, and bits 0 to 35 through an inverter and a NOR a bit, as the review of the plan found. Its sense at ``surv_valid`` is true, so the compare is ANDed with the OR of the quality bits.

``make eco-station-fails`` runs the script once with the cut forced to ``surv_valid``'s D pin. It stops before any change::

    eco: cone check: the fanout of _05333_ is not exactly the D pins of the survivor register (1 of 48 pins reached, with one sense each)

The same cut made without the check (a netlist only, not routed) is refused by the equivalence check against the patched RTL (``NOT-EQUIVALENT``, exit 1), since a dropped candidate's record stays on ``surv_data``.

Spares used and nets rerouted
-----------------------------

=========================  ====================  =====================================================
Spare (group g51)          Cell                  Use
=========================  ====================  =====================================================
``spare_g51_nand2_1_4``    ``sg13g2_nand2_1``    q0 OR q1, from the inverted bits
``spare_g51_and2_1_6``     ``sg13g2_and2_1``     qn2 AND qn3
``spare_g51_inv_1_1``      ``sg13g2_inv_1``      the compare inverted
``spare_g51_nor2_1_5``     ``sg13g2_nor2_1``     the compare AND (q2 OR q3)
``spare_g51_mux2_1_3``     ``sg13g2_mux2_1``     the compare where q0 OR q1, else the NOR's output
``spare_g51_buf_8_2``      ``sg13g2_buf_8``      drives the compare's six loads
=========================  ====================  =====================================================

The router rewired 13 nets on Metal1 to Metal5 (the compare ``_04628_``, the four quality bits, six new nets and two tie nets the spares left) with no violation and no antenna, in under a second. The picture shows those nets over the cells around them.

.. image:: hsa_station_eco.png
   :width: 480

The first try gated the compare with a spare group beside the compare's driver, 104 um from it, and ended the chain in the mux. At the placement estimate the new path missed setup by 0.104 ns: the quality bits arrive 5.5 ns into the cycle from the slot multiplexer's long decode, the slot multiplexer's ``nor3_1`` drove the far group through 0.93 ns, and the ``mux2_1`` drove the compare's six loads through 0.69 ns. The final gating lets each quality bit meet at most three gates, ends in the group's ``buf_8`` and takes the group nearest the quality bits' pins. It gave +0.690 ns at the placement estimate and +1.310 ns routed.

Sign-off and timing
-------------------

``signoff/hsa_station_eco.toml`` holds the partition's limits and its self-test limits, with the patched RTL resynthesised as the reference, a frozen check against station-9's DEF and the goals below. Its whole run gave ``SIGNOFF PASS hsa_station_eco: 31 passed`` in ``func``, ``shift`` and ``bist``, and 32 with the record check in the release run of commit 92e962a (``runs/signoff_station_eco.txt``), which rebuilt every figure below from a clean checkout. The ECO'd top passed whole in the same run (``SIGNOFF PASS hsa_top_eco: 33 passed``, 67.53 mW, +1.681 / +0.030 ns, frozen against top-12, ``runs/signoff_top_eco.txt``).

==============================  ======================  ======================  ================================
Figure                          station-9 (base)        station-9-eco           Goal or limit
==============================  ======================  ======================  ================================
setup slack, slow               +1.3949 ns              +1.3117 ns              0 or better
hold slack, fast                +0.0465 ns              +0.0465 ns              0 or better
worst path                      elsewhere               decision slot to        --
                                                        ``surv_record[42]``
                                                        through the gating
power on the workload           13.612 mW               13.648 mW               at most 14.8 mW
static drop                     0.044%                  0.0435%                 1.5%
cells added, removed, moved,    --                      0, 0, 0, 0              0
resized
frozen items                    --                      8 of 8, 0 changes       base layers, ports, pins, pin
                                                                                order, outline, clock tree,
                                                                                TopVia1, TopMetal1
equivalence with the RTL        --                      51 outputs, 3,916       proved
                                                        registers proved
==============================  ======================  ======================  ================================

Paths through the gating at the extracted parasitics (``eco/quality_report.tcl``): setup +1.310 ns through the mux and the ``buf_8``, +1.567 ns through the AND and NOR, hold at least +0.559 ns, and at the register ``surv_valid`` +1.839 / +0.408 ns and the record +1.310 / +0.163 ns. The base's paths through the compare had +3.11 ns.

Flat timing of top-12-eco2 with four copies of station-9-eco (``make eco-flat-timing``, both corners' RC, ``func``, ``shift`` and ``bist``) passed with every partition budget met in all four copies: worst setup +1.312 ns (was +1.395 ns on top-12 with station-9), worst hold +0.033 ns and thinnest budget margin 0.050 ns, both unchanged (``runs/flat_timing_top.txt``). The scan shift through all 19 chains, the self-test testbench on both routed netlists and the diagnosis check passed on the ECO'd layouts as well.

The equivalence checker proved the ECO'd netlist equal to the patched RTL resynthesised (``make eco-station-equiv``, ``EQUIVALENT``, 10 s). The sign-off faults check planted the OR over bits [2:0], the OR over bits [3:1] and the inverted term in the patched copy, and the patched testbench failed on each (run ``smoke:quality_owner``).

Inverted compare
----------------

Station-9's compare has the true sense at ``surv_valid``, so the script's gating for an inverted compare (an ``or2_1`` in place of the inverter and the NOR) does not run on it. ``make eco-station-inverted`` runs it on a case of station-9 that ``tests/cases/inverted_compare.tcl`` writes: an inverter after the compare's driver and one before each of its six loads, placed beside the pins they serve, with every other cell held in place. The case is equivalent to the base RTL, the script then finds the inverted net as the compare, and its netlist, written before routing, is equivalent to the patched RTL. The case is not routed or signed off, and its slack is a placement estimate.

::

  case: _04628_ inverted after _12738_ onto inverted_compare_n and again before 6 of its 6 loads, 7 inverters placed
  eco: count compare inverted_compare_n at inverted_compare (sg13g2_inv_1), fanout 6
  eco: cut inverted_compare_n, inverted survival at surv_valid
  eco: 5 spares used: spare_g51_and2_1_6 spare_g51_buf_8_2 spare_g51_mux2_1_3 spare_g51_nand2_1_4 spare_g51_or2_1_7
  eco: slack through the cut 0.672 ns at the slow corner, placement estimate
  Verdict: EQUIVALENT (exit 0)

A case with one load left on the inverted net without its inverter stops at the first equivalence (``make eco-station-inverted-fails``, not equivalent, exit 1). With the OR swapped for a NOR in a copy of the script, the equivalence of the gated netlist with the patched RTL failed at ``surv_data[12]``. Station-9-eco itself was made again by the script after the netlist-only mode was added, and its DEF and netlist are byte for byte those of release 1.4.

Views
-----

``make eco-station-views`` writes the ECO'd partition's abstract and its Liberty at each corner, one corner a session, and fails unless the abstract equals station-9's byte for byte, which it did. The netlist and the corner SPEFs are written again from the ECO'd database.

What failed on the way
----------------------

* The first gating missed setup at the placement estimate (above).
* The first path report of the gating opened the final database as the earlier stages do, with ideal clocks, and gave +1.450 ns where the flow's report gave +1.310 ns. The report scripts of both ECOs now open the final database with its tree, as the mode timing does. The mask report of releases 1.2 and 1.3 (``eco/mask_report.tcl``) had the same fault, so its figures in ``runs/eco_mask.rst`` are from ideal clocks, 0.6 ns more setup slack than with the tree.
* The cone check's bad input first failed on the right message but the make rule looked for it at the start of a line, where the router's error prefix sits.

Not checked: a quality-0 candidate's own sharing cannot be seen at the ports (Ettringite-HSA verification, Release 1.4 bench), and the partition's ``surv_valid`` and ``surv_data`` pins are held by the RTL's assertions and by equivalence, not by the testbench.
