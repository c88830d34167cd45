Top level, first layout (top-1 to top-3)
=========================================

``hsa_top`` was taken from synthesis to GDS with four placed copies of the station partition of run station-2 (its abstract, its slow, typical and fast timing views and its GDS). Runs top-1 and top-2 used the RTL of commit cebbcfa and were stopped at global routing. Run top-3 is the committed flow of b6a2b43 on the RTL of 98a4b93, and reached GDS.

Floorplan
---------

The die is 1,687.20 x 3,711.96 um (2.20:1) and the core keeps 5.28 um and 7.56 um to the die edge. The four partitions of 1,330.56 x 895.86 um, read from the abstract, stand in R0 at x = 115.20 um, ``u_station0`` at the north. They lie 933.66 um apart, the largest whole number of rows that leaves a channel of at most 40 um, so each channel is 37.80 um and every partition pin stays on the top's tracks. That leaves a west strip of 109.92 um and an east strip of 236.16 um.

===================  ============================================================
Item                 Placement
===================  ============================================================
``west<s>_*``        west edge, within the height of ``u_station<s>``
``clk``, ``rst_n``   west edge, middle of the die (the middle channel)
``east_*``           east edge, 300 um either side of the middle
scan ports           south edge, inputs and controls under the west strip,
                     ``scan_out`` under the east strip
===================  ============================================================

The placer kept each link input register in the west strip beside its own partition and centred the frame builder in the east strip on the middle channel, as the data flow pulls them, so no region or fence was needed. The picture of the routed top is ``hsa_top.png``.

The grid has Metal1 rails, TopMetal1 straps of 2.2 um every 75.6 um in the strips and channels, and TopMetal2 straps of 6 um every 56 um across the die, which are the top's supply pins. A macro grid joins the TopMetal2 straps to the partitions' TopMetal1 pins with vias alone. Signals use Metal2 to TopMetal1, and the abstract blocks Metal1 to TopMetal1 over each partition, so no top wire crosses one. Three top chains of 737, 737 and 735 flops were stitched by location after the first global placement, and ``scan_en`` reaches all 2,226 scan enables of the top (2,209 flops and 17 clock gates) through 394 buffers and inverters, at most 8 loads a net. Before global routing 763 diodes were put beside the partitions' input pins and beside every gate that a partition drives.

Global routing
--------------

Run top-1 stopped at global routing with 814 tracks of overflow after 50 extra iterations (GRT-0116). The congestion report put the tightest area at (1,411, 1,872) to (1,440, 1,901) um, at 266% of what detailed routing can fill, which is the east mouth of the middle channel. The channels held rows, and the placer had pulled part of the frame builder into the middle one, where the horizontal tracks are fewest. Soft placement blockages over the three channels keep logic out of them while clock and repair buffers may still go there. Run top-2 then left 26 tracks on 25 gcell edges over the adjusted capacity, nearly all on Metal2 in the frame builder's sort logic.

The layer adjustments had been taken from the station (Metal2 0.65, Metal3 0.5), where they reserve the tracks that the SRAM pins need. The top has no SRAM pins of its own, so Metal2 and Metal3 were set to 0.4 and 0.3 and run top-3 routed globally without overflow.

==========  ==========================================  ======================  ===========================
Run         Change                                      Overflow, global route  Tightest area
==========  ==========================================  ======================  ===========================
top-1       first layout                                814 tracks (stopped)    266% at the middle channel
top-2       soft blockages over the channels            26 tracks               102% in the frame builder
top-3       Metal2 0.4 and Metal3 0.3                   0                       100% in the frame builder
==========  ==========================================  ======================  ===========================

Timing of top-3
---------------

Setup is at the slow corner and hold at the fast corner, in ns, with the partitions timed by their views.

=========================  =========  ===  ========
Stage                      Setup WNS  TNS  Hold WNS
=========================  =========  ===  ========
placement (ideal clock)    +1.816     0    +0.100
clock tree, repaired       +2.351     0    +0.050
global route, repaired     +2.679     0    +0.079
routed, extracted          +2.761     0    +0.086
routed, shift mode         +27.734    0    +0.086
=========================  =========  ===  ========

The clock tree allows for the partitions' own insertion delay (``max_clock_tree_path`` in their views, 1.2 ns and more at the slow corner). The partitions' clock pins are reached at 0.8 to 0.9 ns and the top's registers at up to 2.25 ns, so the link registers and the frame builder's survivor registers are balanced against the partitions' registers. No path of the top needed pipelining. After routing the worst setup paths at the slow corner are these:

================================================  ==============================  ======
Path                                              Endpoint                        Slack
================================================  ==============================  ======
``west3_valid`` to the link's clock gate          ``u_link3.u_gate_word``         +2.761
reset register to a partition's ``rst_n``         ``u_station1``                  +3.066
survivor pins of ``u_station0`` to the builder    ``u_frame`` arrival clock gate  +5.570
================================================  ==============================  ======

Hold is closest inside the frame builder (+0.086 ns), at the partitions' link pins (+0.187 ns) and at the survivor registers (+0.168 ns).

Other checks
------------

Detailed routing ended with no marker and ``check_antennas`` with no violation. The sign-off command, run on the final DEF with ``--only placement,macros,grid,routing,antenna,slack,clocks,electrical``, passed every one of these checks with setup +2.715 ns and hold +0.080 ns. Placed cells take 218,804 um² (9,205 cells with the diodes), 15.3% of the core outside the partitions, and the cells and partitions 80.5% of the 6.198 mm² core. The project's flat timing of both levels, read from the extracted parasitics of each, gave +2.385 ns setup and +0.206 ns hold at the slow corner and +0.076 ns hold at the fast corner, in each case on a path inside a partition. Its port budget step stopped on two ports that carry no path at the top, the record's valid bit ``surv_data[47]`` in func mode, which the frame builder does not read, and ``rst_n`` in shift mode, which ``test_mode`` holds constant.

Not run on this layout: DRC and LVS of the merged GDS, the power and static IR-drop checks, and the partitions' port budgets against flat timing.
