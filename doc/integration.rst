Integration notes
=================

Ettringite-HSA is delivered as the hard block ``hsa_top`` (1,687.20 x 3,711.96 um), which contains four placed copies of the hardened partition ``hsa_station`` (1,330.56 x 895.86 um). ``make handoff`` collects the views of both levels into ``build/handoff/hsa_top`` and ``build/handoff/hsa_station``, those of the partition from its layout after the quality-0 ECO of release 1.4 and those of the top from its layout after the station mask ECO, with that partition in all four places: GDS, LEF abstract, Liberty timing views at the slow, typical and fast corners, the final netlist, SPEF at nominal, slow and fast RC, the constraints of each mode (``func``, ``shift`` and ``bist``) written to read alone, the pin order, the port budgets and the final timing reports. The partition's views are needed only to time or verify the block flat. The ports and their cycle-by-cycle behaviour are given in the Ettringite-HSA interface.

The figures below belong to the layouts of release 1.4.2, run station-9-eco of the partition and run top-14-eco of the top. Release 1.3 added the memory self-test as a new base on all layers (runs station-9 and top-12). Release 1.4 makes the quality-0 rule in metal on the routed station-9 (run station-9-eco), whose abstract is equal to station-9's byte for byte. Release 1.4.2 builds the top again as top-14, with the channel straps and the reset repeaters below, and top-14-eco is top-14 with the station mask of release 1.2 made again in metal and the views of station-9-eco. The pins and budgets are those of release 1.3. A figure from another run names it.

Pins and routing
----------------

Every signal pin lies on the west, east, south or north edge. Positions are pin centres in um along the edge from the south-west corner, so they are y on the west and east edges and x on the south and north edges. ``flow/pin_order.tcl`` writes the order of every edge from the final DEF into ``hsa_top.pins.tsv`` and ``hsa_station.pins.tsv``, which are handed over with the pin layer and direction.

Both levels place their pins from a table, ``flow/station_pins.tsv`` with the partition's pins of release 1.1 and ``flow/top_pins.tsv`` with the top's pins of release 1.2, which ``flow/pin_table.tcl`` wrote from those floorplans (``make station-pin-table`` and ``make top-pin-table`` write them back unchanged from the floorplans of release 1.3). Every pin of release 1.2 lies at its position on the same layer in station-9, top-12, top-12-eco and top-14. The self-test's pins were added: ``bist_start`` on the partition's west edge at 684.18 um, ``bist_done`` and ``bist_fail`` on its east edge at 524.58 and 528.78 um, and the top's six on its north edge, which had no pin. The ECO changed no port, pin or pin order, which the frozen check of its sign-off run confirms.

=====  ===========================================================  =====================  ======
Edge   Pins of ``hsa_top``                                          Position (um)          Layer
=====  ===========================================================  =====================  ======
west   ``west3_valid``, ``west3_data`` beside ``u_station3``        142.38 to 864.78       Metal3
west   ``west2_valid``, ``west2_data`` beside ``u_station2``        1,072.68 to 1,799.28   Metal3
west   ``rst_n``, ``clk``                                           1,849.68, 1,864.38     Metal3
west   ``west1_valid``, ``west1_data`` beside ``u_station1``        2,005.08 to 2,731.68   Metal3
west   ``west0_valid``, ``west0_data`` beside ``u_station0``        2,939.58 to 3,655.68   Metal3
east   ``east_frame``, then ``east_data``                           1,557.78 to 2,002.98   Metal3
south  ``scan_in``, with ``scan_en`` and ``test_mode`` among them   20.64 to 111.84        Metal2
south  ``scan_out``                                                 1,448.64 to 1,491.84   Metal2
north  ``bist_start`` above the west strip                          109.44                 Metal2
north  ``bist_done``, ``bist_fail[0]`` to ``bist_fail[3]`` above    1,458.24 to 1,467.84   Metal2
       the east strip
=====  ===========================================================  =====================  ======

The pins of ``hsa_top`` are at least 2.1 um apart on the west and east edges and 2.4 um on the south edge. Signals are routed on Metal1 to Metal5, and on TopMetal1 outside the partitions. The abstract blocks every layer over the whole block outside its pins, so the chip routes nothing across it.

=====  ===========================================================  =====================  ======
Edge   Pins of ``hsa_station``                                      Position (um)          Layer
=====  ===========================================================  =====================  ======
west   ``scan_in``                                                  20.58 to 33.18         Metal3
west   ``cand_data``                                                125.58 to 873.18       Metal3
west   ``cand_valid``, ``cfg_threshold``, ``rst_n``,                646.38 to 679.98       Metal3
       ``test_mode``, ``scan_en``, ``clk``, in this order among
       the ``cand_data`` pins
east   ``surv_data``                                                297.78 to 507.78       Metal3
east   ``surv_valid`` among the ``surv_data`` pins                  394.38                 Metal3
east   ``scan_out``, bit 3 among the ``surv_data`` pins and bits    352.38,                Metal3
       2, 0 and 1 in this order after them                          511.98 to 520.38
west   ``bist_start``, after ``clk``                                684.18                 Metal3
east   ``bist_done``, ``bist_fail``, after ``scan_out``             524.58, 528.78         Metal3
=====  ===========================================================  =====================  ======

The partition's pins are at least 4.2 um apart.

Supplies and power grid
-----------------------

Both levels have the supply pins ``VDD`` and ``VSS`` and no other supply. The partition's SRAMs take their ``VDDARRAY`` pins from ``VDD``. The grids are built by ``flow/grid_station.tcl`` and ``flow/grid_top.tcl`` and described in the Ettringite-HSA specification (Routing layers and power grid).

===========  ===================================================  ===================================================
Level        Supply pins                                          Grid layers
===========  ===================================================  ===================================================
hsa_top      horizontal TopMetal2 straps, 6.0 um wide at a        Metal1 rails, TopMetal1 straps 2.2 um wide, at
             pitch of 56 um for each net, from x = 5.28 to        75.6 um for each net in the channels and in
             1,681.92 um                                          ``VDD`` and ``VSS`` pairs in the strips,
                                                                  TopMetal2 straps over all, joined to the
                                                                  partitions' TopMetal1 pins
hsa_station  vertical TopMetal1 straps, 2.2 um wide at a pitch    Metal1 rails tied straight to the TopMetal1
             of 75.6 um for each net, from y = 6.9 to 888.9 um    straps, Metal5 straps 2.0 um wide at 20 um over
                                                                  the SRAMs
===========  ===================================================  ===================================================

The chip grid joins the block's TopMetal2 straps at their east and west ends, which lie 5.28 um inside the die edge.

In each channel the net whose pattern strap does not lie wholly over the channel's rows has a TopMetal2 strap of its own, drawn by ``flow/grid_top.tcl`` across the core's width at least 5.0 um from the pattern's straps (kit rule TM2.bR). In top-14 they lie at y = 907.20 to 913.20, 1,858.56 to 1,864.56 and 2,782.56 to 2,788.56 um, 7.36, 8.00 and 8.00 um from their neighbours. In the tops of releases 1.3 to 1.4.1 (top-12) these straps were the grid generator's, over x = 93.38 to 1,380.78 um, and the one at y = 2,779 to 2,785 um lies 4.44 um from its neighbour (Ettringite-HSA, Status).

Clock, reset and modes
----------------------

``clk`` is the only clock: 8.316 ns (120.24 MHz) in functional mode and in the memory self-test, and 40 ns in scan shift. The constraints count 250 ps of setup and 50 ps of hold uncertainty on it in every mode, with 5% early and late derates on cells and nets.

The timing views give the insertion delay from the ``clk`` pin to the registers as the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of that pin. Below are their values in ns at the lowest input slew of the tables, 0 ns, read from the hand-off views of station-9-eco (``build/hsa_station_eco/views/hsa_station_<corner>.lib``) and top-14-eco (``build/hsa_top_eco/views/hsa_top_<corner>.lib``). Both ECOs left every cell and wire of the clock tree in place, and the partition's figures are within 1 ps of release 1.3's. Top-14's tree was built anew on its placement, and its latest path is 0.12 ns longer at the slow corner than top-12's. The views leave out any driver at the pin, so the delay counts from the pin with the slew that the chip's tree gives it. It grows with that slew, and at the tables' largest slew of 2.5 ns it is 0.48 to 0.50 ns longer at the slow corner. The figures were read from the views of the release run of commit 685e7cb (``runs/release_run.txt``).

===========  =============  =======  =========  =========  =========  =========
Level        Run            Corner   Min, rise  Min, fall  Max, rise  Max, fall
===========  =============  =======  =========  =========  =========  =========
hsa_station  station-9-eco  slow     1.112      1.105      1.331      1.280
hsa_station  station-9-eco  typical  0.708      0.709      0.855      0.826
hsa_station  station-9-eco  fast     0.464      0.465      0.569      0.552
hsa_top      top-14-eco     slow     1.551      1.537      1.951      1.840
hsa_top      top-14-eco     typical  0.994      0.996      1.247      1.204
hsa_top      top-14-eco     fast     0.654      0.651      0.830      0.815
===========  =============  =======  =========  =========  =========  =========

The budgets of the ports count from the registers' mean clock arrival, so the chip's clock tree sees ``hsa_top`` as one sink group with the latency of its view. The partition's figures are needed only where the partition is timed on its own.

``rst_n`` is active low and synchronous to ``clk``. It clears a reset register at the top at once and is released through it on the clock. The register's output, ORed with ``test_mode``, resets every register of both levels asynchronously, and it must be low for at least one clock edge. The cycles around a reset are given in the Ettringite-HSA interface (Reset) and the register in the Ettringite-HSA top-level units (Reset register).

Inside the top the internal reset is a buffer tree to the top's registers, from which each partition's ``rst_n`` pin is taken off: a stage after detailed routing (``flow/reset.tcl``) drives each pin from the tree's root through a chain of its own, ``sg13g2_buf_8`` repeaters at most 300 um apart along the west strip, 6, 3, 1 and 5 of them for ``u_station0`` to ``u_station3``. The partitions are closed with ``rst_n`` arriving 3.0 ns after their registers' mean clock (Timing budgets at the ports), and the chains hold it well inside that in place.

============================  ===============================================================
Cycle                         Block
============================  ===============================================================
t, ``rst_n`` low              every register at its reset value from cycle t on,
                              ``east_frame`` and ``east_data`` 0 by the end of the cycle,
                              every word of cycle t and earlier discarded
r, ``rst_n`` first high       still in reset, a word at the west ports ignored
r+1                           cycle 0 of crossing 0, the first cycle in which a candidate may
                              be accepted
0 to 68                       ``east_frame`` and ``east_data`` 0
69                            first beat of the frame of crossing 0
============================  ===============================================================

After reset every station has threshold 4, is enabled and is not masked. The SRAMs are not cleared, and their contents have no effect.

=============  ===========  =============  ==================================================
Mode           ``scan_en``  ``test_mode``  Use
=============  ===========  =============  ==================================================
``func``       0            0              normal operation
``shift``      1            1              scan shift at 25 MHz, internal reset held inactive;
                                           ``rst_n`` must be high, since it clears the top's
                                           reset register, a flop on one of the top's chains,
                                           directly
``bist``       0            1              memory self-test at 120.24 MHz, internal reset held
                                           inactive
=============  ===========  =============  ==================================================

``scan_en`` and ``test_mode`` are held by case analysis in each mode and carry no port budget, so they must stay constant while the block runs in a mode.

Memory self-test
----------------

A tester runs the self-test as the Ettringite-HSA interface gives it (Memory self-test, Running the test): ``rst_n`` low at power-up, then ``test_mode`` 1, ``scan_en`` 0 and ``bist_start`` 0 for at least one cycle, a rise of ``bist_start``, and ``bist_done`` 11,270 cycles later with ``bist_fail[s]`` telling whether station s failed. ``bist_start`` is registered at the top and needs no synchronizer, but it must be driven synchronously to ``clk``, and the chip must hold it or ``test_mode`` at 0 in functional mode. ``rst_n`` may rise once ``test_mode`` is 1, since in test mode it changes nothing but the top's reset register, and it must be high in every cycle of a scan shift (Clock, reset and modes). After test mode, a reset follows before functional use, and after a scan shift in test mode ``rst_n`` must already be low when ``test_mode`` falls.

For diagnosis, each bank's two fail flags (``g_bank[b].u_bank.u_sram.fail_a`` and ``fail_b`` in each partition) are scan flops, whose places in the chains ``build/hsa_station/scan_chains.tsv`` gives. Each memory's four clock pins are on one leaf of the partition's tree, within 0.3 ps at the slow corner (``runs/mbist.rst``), since the memories' timing views take read data from ``A_CLK`` and ``B_CLK`` while the BIST inputs are checked at ``A_BIST_CLK`` and ``B_BIST_CLK``.

Reading the fail flags
~~~~~~~~~~~~~~~~~~~~~~

A failing read sets the flag of its bank and port, and the flag holds while ``bist_start`` stays 1. After a run that set ``bist_fail[s]``, the failing memories of station s are found as follows:

1. Wait for ``bist_done`` and leave ``bist_start`` and ``test_mode`` at 1.
2. With ``rst_n`` high, set ``scan_en`` to 1 and shift with the clock of the ``shift`` mode (25 MHz or slower). What is shifted in does not matter. The flags lie on the partitions' chains, which a low ``rst_n`` would not disturb, but the top's chains 0 to 2 need it high.
3. Read each flag at its top ``scan_out`` bit after the number of shift clocks that the table gives. Before the first shift clock ``scan_out`` shows the last flop of its chain, so the flop at position p of a chain of L flops is at ``scan_out`` after L - 1 - p shift clocks.
4. A flag that reads 1 names the failing bank and port, and every other flag reads 0.
5. Set ``scan_en`` to 0 and ``rst_n`` low, then ``bist_start`` and ``test_mode`` to 0, and reset the block before functional use.

The table was generated from ``build/hsa_station/scan_chains.tsv`` of the partition's layout station-9 (release 1.3) by ``checks/scan_flags.py build/hsa_station/scan_chains.tsv 4 --table``. The flags are scan-stitched by placement, so a partition that is placed again moves them, and the table must then be generated again from the new order file. The ECO of release 1.4 moved no flop, so station-9-eco keeps these positions, and ``make eco-diagnosis`` read every flag there. In station-9 all eight lie in the partition's chain 3 of 983 flops, at top ``scan_out`` bits 6, 10, 14 and 18 for stations 0 to 3, and every flag has been read after 265 shift clocks.

====  ====  ==========  =====  ====================  ========  ============
Bank  Port  Flag        Chain  Top ``scan_out`` bit  Position  Shift clocks
====  ====  ==========  =====  ====================  ========  ============
0     A     ``fail_a``  3      6+4s                  719       263
0     B     ``fail_b``  3      6+4s                  717       265
1     A     ``fail_a``  3      6+4s                  718       264
1     B     ``fail_b``  3      6+4s                  720       262
2     A     ``fail_a``  3      6+4s                  722       260
2     B     ``fail_b``  3      6+4s                  725       257
3     A     ``fail_a``  3      6+4s                  723       259
3     B     ``fail_b``  3      6+4s                  724       258
====  ====  ==========  =====  ====================  ========  ============

``make diagnosis`` checks this reading on the routed partition (Ettringite-HSA verification, Diagnosis by scan unload).

Station mask
------------

Release 1.2 adds a mask bit to the configuration packet. A packet on link s with bit 17 set masks station s. The station's candidates are still accepted and still compete for hits, but its survivors are left out of the frames. A packet with bit 17 clear unmasks the station. The mask acts at the frame builder, so a mask packet also applies to survivors of candidates that arrived up to 54 cycles before it. The cycle rule is given in the Ettringite-HSA interface (Station mask).

The change is not compatible with a sender that sets unused packet bits, for example one that fills them with ones. Such a sender worked with release 1.1, which ignores bit 17, and with release 1.2 it masks its station, whose survivors are then lost without an error. A sender must keep bit 17 clear unless it means to mask the station.

Scan chains
-----------

The block has 19 chains, each from bit c of ``scan_in`` to bit c of ``scan_out``. The partitions' chains are brought to the top ports unchanged, as in the Ettringite-HSA specification (Scan and clock gating). The order of every chain, counted from its ``scan_in`` pin, is written by the flow into ``build/hsa_top/scan_chains.tsv`` (top-14, whose chains the ECO kept) and ``build/hsa_station/scan_chains.tsv``.

=================  ================  ===================  ==================
Bits of the ports  Level             Chains in the level  Flops a chain
=================  ================  ===================  ==================
0 to 2             ``hsa_top``       0 to 2               750, 750, 748
3+4s to 6+4s       ``u_station<s>``  0 to 3               986, 986, 986, 983
=================  ================  ===================  ==================

The chains hold 2,248 flops at the top and 3,941 in each partition, spare flops included, 30 at the top and 24 in each partition, and the self-test's 7 at the top and 77 in each partition. The four spare flops that the ECO took as mask registers stay on their chains. The longest chain takes 986 shift cycles. The SRAMs are not on the chains. The self-test tests them (Memory self-test).

Timing budgets at the ports
---------------------------

The budgets are the delays outside the block, counted from the registers' mean clock arrival. They are set in ``constraints/hsa_top_ports.sdc`` and the mode files, and ``signoff/hsa_top.toml`` gives the sign-off command the same figures for the shift mode and the scan ports. ``make handoff`` writes them to ``hsa_top.budgets.txt``.

=====================================  ======  =========  =========
Ports of ``hsa_top``                   Mode    Input      Output
=====================================  ======  =========  =========
``west*``, ``rst_n``                   func,   3.7 ns
                                       shift
``east*``                              func,              3.3 ns
                                       shift
``scan_in``                            func    2.5 ns
``scan_in``                            shift   10.0 ns
``scan_out``                           func               3.3 ns
``scan_out``                           shift              10.0 ns
``west*``, ``rst_n``, ``east*``,       bist    as func    as func
``scan_in``, ``scan_out``
``bist_start``                         all     3.7 ns
``bist_done``, ``bist_fail``           all                3.3 ns
=====================================  ======  =========  =========

The budgets assume a driver of sg13g2_buf_4 on every input and 20 fF on every port. Minimum delays are 0 ns.

The partition is timed alone against its own budgets (``constraints/hsa_station_*.sdc``, ``signoff/hsa_station.toml``), which only a flat timing of the block needs.

=====================================================  =========  ===========  ============  ===========
Ports of ``hsa_station``                               Direction  func, ns     shift, ns     bist, ns
=====================================================  =========  ===========  ============  ===========
``cand_valid``, ``cand_data``, ``cfg_threshold``       input      3.0          3.0           3.0
``rst_n``                                              input      3.0          3.0           3.0
``surv_valid``, ``surv_data``                          output     3.5          3.5           3.5
``scan_in``                                            input      5.0          12.0          5.0
``scan_out``                                           output     5.0          12.0          5.0
``bist_start``                                         input      3.0          3.0           3.0
``bist_done``, ``bist_fail``                           output     5.0          5.0           5.0
=====================================================  =========  ===========  ============  ===========

Minimum delays are 0 ns, except on ``surv_valid`` and ``surv_data``, whose minimum output delay is -0.15 ns in both modes, so the partition holds its survivors 0.15 ns past its mean clock arrival. This budget was added because flat timing with the smaller clock tree of release 1.1 found the top capturing survivors up to 0.02 ns after a copy's mean clock arrival, where the partition assumed -0.03 ns.

In ``shift`` and ``bist`` the partition's ``rst_n`` has no effect, because ``test_mode`` holds its internal reset inactive. The results ``bist_done`` and ``bist_fail`` have 5.0 ns, because those of ``u_station3`` travel 3.7 mm to the top's result registers beside the north edge, and flat timing found them 0.31 ns late in place with the 3.5 ns of the survivors. Flat timing of the block (``make eco-checks``, top-14-eco with four copies of station-9-eco, each level extracted at the corner's RC) holds every copy in place to these budgets in all three modes at both corners. The worst margins over the four copies are below in ns, with the port and the copy. A late margin is how much later an input may arrive, or how much earlier an output may be required, than the partition alone assumed. An early margin is the same for hold.

=====  ======  ============================  ============================  ============================  ============================
Mode   Corner  Input late                    Output late                   Input early                   Output early
=====  ======  ============================  ============================  ============================  ============================
func   slow    0.940 ``scan_in[2]``          0.506 ``scan_out[3]``         0.112 ``scan_in[1]``          0.030 ``surv_data[26]``
               u_station0                    u_station1                    u_station3                    u_station1
func   fast    1.964 ``scan_in[3]``          1.292 ``scan_out[1]``         0.020 ``scan_in[1]``          0.113 ``surv_data[26]``
               u_station0                    u_station0                    u_station3                    u_station1
shift  slow    0.440 ``scan_in[2]``          0.642 ``surv_valid``          0.112 ``scan_in[1]``          0.030 ``surv_data[26]``
               u_station0                    u_station3                    u_station3                    u_station1
shift  fast    1.464 ``scan_in[3]``          1.592 ``scan_out[1]``         0.020 ``scan_in[1]``          0.113 ``surv_data[26]``
               u_station0                    u_station0                    u_station3                    u_station1
bist   slow    0.940 ``scan_in[2]``          0.506 ``scan_out[3]``         0.112 ``scan_in[1]``          0.030 ``surv_data[26]``
               u_station0                    u_station1                    u_station3                    u_station1
bist   fast    1.964 ``scan_in[3]``          1.292 ``scan_out[1]``         0.020 ``scan_in[1]``          0.113 ``surv_data[26]``
               u_station0                    u_station0                    u_station3                    u_station1
=====  ======  ============================  ============================  ============================  ============================

The thinnest margin is the hold side of ``scan_in[1]`` of ``u_station3`` at the fast corner, 0.020 ns in every mode, and the next the hold side of ``surv_data[26]`` of ``u_station1`` at the slow corner, 0.030 ns, so a rebuilt partition or top must be timed flat again before the budgets are relied on. ``rst_n`` reaches the four copies 1.767, 1.339, 0.956 and 1.514 ns after their mean clock in ``func`` at the slow corner (``u_station0`` to ``u_station3``, top-14 with station-9), through the reset repeaters, against the partition's 3.124 ns. The flat design's worst slack is 1.312 ns for setup (``func`` and ``bist``, slow), on the quality gating inside the partition, and 0.033 ns for hold (fast), inside the partition. The typical corner was not timed flat. The base top-14 with four copies of station-9 is timed flat the same way by ``make checks``. Its worst setup slack is 1.395 ns and its worst hold slack 0.033 ns, and its margins are within 0.002 ns of the table's, at times at another port, but one: output late in ``shift`` at the slow corner, 0.807 ns (``scan_out[3]``, ``u_station1``). These figures come from the release run of commit 685e7cb (``runs/flat_timing_top.txt``).

Hand-off constraints
--------------------

Each level is handed over with one constraints file a mode, ``constraints/hsa_station_func.sdc``, ``constraints/hsa_station_shift.sdc`` and ``constraints/hsa_station_bist.sdc`` for the partition and ``constraints/hsa_top_func.sdc``, ``constraints/hsa_top_shift.sdc`` and ``constraints/hsa_top_bist.sdc`` for the block. Each reads alone, with the level's netlist, the kit's Liberty and the SPEF of the same corner (``_slow.spef`` with the slow Liberty, ``_fast.spef`` with the fast). The top also reads the partition's Liberty view from ``../hsa_station``. The nominal ``.spef`` is handed over as well, for timing at the typical corner.

The project's constraints place the port delays at the registers' mean clock arrival, which a procedure of the sign-off tool works out from the layout when they are read. ``make handoff`` therefore opens the final database with those constraints, as the final timing does, and writes them out again (``flow/handoff_sdc.tcl``). Every port delay then names the chosen register's clock pin with ``-reference_pin``, and no file is sourced. Clock, uncertainty, derates, driving cells, loads, port delays and case analysis are all written. The project sets no timing exceptions and no transition or fanout limits, so none are written, and the Liberty limits apply. Two changes in form were checked to time the same. The derates are written once for cell and net delays together, and the library name is taken off the driving cells, because the writer names the slow library, which a session at the fast corner does not read. The reference pins belong to the netlist (``u_slots.g_carry[3].g_data.data[0]$_DFF_PP0_/CLK`` in the partition and ``u_frame.g_station[2].first_data[10]$_DFF_PP0_/CLK`` at the top, in every mode), so the files are written again with every new layout.

``make handoff-check``, which ``make handoff`` runs, reads each file in a new session of the router from the hand-off folder alone. It fails when the file does not read (a sourced file or a warning included), when a port other than ``clk`` or a port held by case analysis lacks a minimum or maximum delay with a reference pin, when ``check_setup`` finds anything untimed, or when a slack differs from the final reports in the same folder by more than 1 ps, which is the resolution of those reports. It compares the worst slack and the slack of every path in the report: setup at the slow corner, hold at the fast. ``make handoff-check-fails`` plants three faults in a copy of the partition's functional constraints (``tests/cases/broken_handoff_sdc.sh``), and the check refused each of them: a dropped maximum output delay on ``surv_valid``, a ``source`` line, and 50 ps more setup uncertainty (setup WNS 1.260 ns against 1.310 ns on station-9-eco in the release run of release 1.4).

The check was run by ``make handoff`` on station-9-eco and top-14-eco in the release run of commit 685e7cb, from a clean checkout (``runs/release_run.txt``), and the hand-off READMEs name that commit. The reference pins above belong to those netlists. The partition's is the same as in release 1.3, and the top's changed with top-14's placement.

===========  =====  ======  =====  =====  ===============  =================
Level        Mode   Corner  Check  Paths  Report WNS (ns)  Hand-off WNS (ns)
===========  =====  ======  =====  =====  ===============  =================
hsa_station  func   slow    setup  40     1.310            1.3105
hsa_station  func   fast    hold   40     0.033            0.0328
hsa_station  shift  slow    setup  20     26.905           26.9054
hsa_station  shift  fast    hold   20     0.033            0.0328
hsa_station  bist   slow    setup  20     1.310            1.3105
hsa_station  bist   fast    hold   20     0.033            0.0328
hsa_top      func   slow    setup  40     1.954            1.9541
hsa_top      func   fast    hold   40     0.039            0.0389
hsa_top      shift  slow    setup  21     27.162           27.1616
hsa_top      shift  fast    hold   21     0.039            0.0389
hsa_top      bist   slow    setup  21     1.968            1.9685
hsa_top      bist   fast    hold   21     0.039            0.0389
===========  =====  ======  =====  =====  ===============  =================

Every path of every report agreed within 0.5 ps.

Other timers may time a reference pin differently. Read in OpenSTA 3.1.0 with the slow Liberty and SPEF, the partition's functional constraints gave a setup WNS of 2.123 ns on station-7, 2.4 ps under the report's 2.125 ns. On station-4 the same reading agreed with the report within 1 ps, and paths to output ports had up to 95 ps more slack. The output paths were not compared on station-7. That version takes the capture clock of an output delay at the reference pin's late arrival and gives no reconvergence credit, where the router takes the early arrival and credits the common part of the tree. An integrator's timer should be compared on a path to ``scan_out`` or ``surv_data`` before its output slack is relied on.

Power and IR drop
-----------------

Power and static drop in ``func`` are those of the whole sign-off runs of station-9-eco (``build/signoff/hsa_station_eco/report.json``) and top-14-eco (``build/signoff/hsa_top_eco/report.json``), at the typical corner and at the activity of the workload run, in which every link runs at full rate. Those in ``bist`` come from the self-test configurations of the same layouts (``build/signoff/hsa_station_eco_bist``, ``build/signoff/hsa_top_eco_bist``), over one whole self-test run. The bases' own self-test configurations give the same figures within 0.01 mW, since the quality ECO's six gates are idle in the self-test and the mask's gates nearly so. The figures come from the release run of commit 685e7cb. The static IR-drop limit is 3% per rail. The drops of the two levels add, so the limit is shared as 1.5% in the partition and 1.5% at the top (Ettringite-HSA specification, Routing layers and power grid). Each level is analysed with ideal supplies at its own pins, the partition at its TopMetal1 straps and the top at its TopMetal2 straps, and the top takes the partitions as blocks.

==================================  ==================  ==================  ==================  ==================
Figure                              ``hsa_station``     ``hsa_station``     ``hsa_top``         ``hsa_top``
                                    ``func``            ``bist``            ``func``            ``bist``
==================================  ==================  ==================  ==================  ==================
Run                                 station-9-eco       station-9-eco       top-14-eco          top-14-eco
Power (mW)                          13.65               8.78                67.95               42.03
Goal (mW)                           14.8                --                  70.0                --
Of which blocks inside (mW)         1.36, four SRAMs    4.42, four SRAMs    54.59, four         35.14, four
                                                                            partitions          partitions
Worst static drop                   0.044%, 0.522 mV    0.040%, 0.474 mV    0.056%, 0.666 mV    0.049%, 0.593 mV
Limit on each rail                  1.5%                1.5%                1.5%                1.5%
==================================  ==================  ==================  ==================  ==================

The top counts each partition with the power of the partition's own run of the same mode. In ``bist`` the memories draw three times their functional power, since each is accessed in every cycle, while the lookup logic is idle, so both levels draw less than on the functional workload. The self-test added 0.13 mW to the partition's functional power at release 1.3 (13.48 mW at release 1.2), its controller and compare registers only leaking behind their clock gate, and the quality ECO 0.04 mW (13.61 mW on station-9), 0.17 mW at the top (67.78 mW on top-14). Added, the worst drops of the two levels come to 1.19 mV (0.10%) in ``func``. These figures hold the supply ideal at the top's pins, so the drop in the chip's own grid up to the TopMetal2 straps is not in them. The activity comes from a simulation without cell delays, so glitch power is left out.

Strip straps
~~~~~~~~~~~~

From release 1.3 the strips have TopMetal1 straps of their own (``flow/grid_top.tcl``). ``VDD`` and ``VSS`` straps stand in pairs 4.6 um apart, one pair 1 um inside each end of every strip rail and the others evenly between at most 75.6 um apart, so the west strip holds three pairs and the east strip four. The channels keep one strap of each net every 75.6 um. A rail's drop follows the current in its busiest via stack, which is 18 ohm from Metal1 to TopMetal1, and release 1.2 left each ``VDD`` rail of the west strip with a single stack, at x = 56.68 um, with the clock root 52.5 um past it.

The strap plan was chosen over moving the clock root under the one strap. A trial on top-11's own placement with only the root moved over the strap (top-11r) lowered the worst ``VDD`` drop from 1.61 to 1.39 mV, because the rail's stack still carried 71.7 uA. The same netlist laid out again with the strip straps (top-11s) gave 0.908 mV on ``VDD`` and 0.829 mV on ``VSS`` (1.18 mV before), and the busiest west-strip stack fell from 70.0 to 32.4 uA. The straps took 2.3% of the global router's Metal2 and Metal4 resources, 0.3% of Metal3 and Metal5 and none of TopMetal1.

In top-14-eco the worst ``VDD`` point (0.666 mV) is on a west-strip rail at (98.4, 2,392.7) um, 6.3 um from its via stack, which carries 34.2 uA, with ``u_link1.word[63]`` the largest load on that stub. The worst ``VSS`` point (0.656 mV) is at (97.0, 2,396.5) um on the rail of the clock root ``clkbuf_0_clk``, which stands at x = 105.36 um beside a strap pair, 12.4 um from its stack (33.8 uA). ``flow/ir_rails.py`` lists the worst rails of a sign-off run with their via stacks and currents, and gives the figures above.

Drop of release 1.1
~~~~~~~~~~~~~~~~~~~

In top-9 the worst ``VDD`` point is on Metal1 at (109.2, 2,286.9) um, the east end of the west-strip rail beside ``u_station1``, 52.5 um from the rail's via stack at x = 56.68 um. The nearest ``VDD`` source, the TopMetal2 strap at y = 2,292.56 to 2,298.56 um, passes 5.7 um to the north, but the rail reaches it only through that stack and 8.7 um of TopMetal1. The clock root ``clkbuf_0_clk`` (``sg13g2_buf_16``, 67.7 uW) is placed at the end of this rail (x = 99.36 to 111.36 um), and the stack carries 67.0 uA, 56.4 uA of it the root's. Of the 1.77 mV, 1.21 mV falls in the stack, 0.48 mV along the rail from the stack to the root, and 0.09 mV in the straps and vias above the stack. The next five ``VDD`` rails, at 0.97 to 1.08 mV, also lie in the west strip, and on each of them the largest cell past the via stack is a clock buffer. The worst ``VSS`` point (1.26 mV) is at (1,680.9, 1,784.4) um, the east end of an east-strip rail beside ``u_station2``, 73 um past its last via stack, where three ``east_data`` flops, a clock leaf buffer and three output buffers draw 37.0 uA among them.

The figure of release 1.0 (0.129%) was its ``VSS`` drop, and that of release 1.1 (0.147%) is its ``VDD`` drop, so the two figures come from different rails. Release 1.0 is compared here through the sign-off run of a clean checkout of its commit 2ee517a, whose power and drop figures are those of top-6. Both runs analysed the same grid, with the same sources, layer resistances and via stacks, because the grid and floorplan scripts did not change between the releases.

======================================  ===============================  ===============================
Figure                                  Release 1.0                      Release 1.1, top-9
======================================  ===============================  ===============================
Power of the top's own cells            13.73 mW                         12.05 mW
Power of each partition                 18.53 mW                         13.26 mW
Current down the Metal1 via stacks      11.46 mA                         10.05 mA
Drop at a partition's ``VDD`` pin       0.29 to 0.31 mV                  0.21 to 0.22 mV
Worst ``VDD`` drop                      1.12 mV (0.093%)                 1.77 mV (0.147%)
Worst ``VDD`` point                     (110.6, 2,105.5) um,             (109.2, 2,286.9) um,
                                        west strip                       west strip
Clock root on that rail                 x = 54.24 to 66.24 um, over      x = 99.36 to 111.36 um, at
                                        the via stack, 56.1 uW           the rail's end, 67.7 uW
Current in that rail's via stack        55.5 uA                          67.0 uA
Drop in the stack and straps above      1.07 mV                          1.29 mV
Drop along the rail beyond the stack    0.05 mV                          0.48 mV
Worst ``VSS`` drop                      1.55 mV (0.129%)                 1.26 mV (0.105%)
Worst ``VSS`` point                     (1,674.2, 1,731.0) um,           (1,680.9, 1,784.4) um,
                                        east strip                       east strip
Current on that rail past its stack     46.7 uA                          37.0 uA
======================================  ===============================  ===============================

``VDD`` rose by 0.65 mV because of where the clock root was placed. The clock tree of release 1.1, which sizes roots by their load, again made the root a ``sg13g2_buf_16``, and placement put it at the dead end of a west-strip rail, where release 1.0 had it over the rail's via stack. The 45 um of Metal1 between the two places add 0.43 mV. The root also draws more (67.7 against 56.1 uW, from the switching power of a larger load), and the stack's current rose from 55.5 to 67.0 uA, which adds 0.21 mV. Every other ``VDD`` rail of release 1.1 stays at or under 1.08 mV, below release 1.0's 1.12 mV. ``VSS`` fell by 0.29 mV. Both worst ``VSS`` stretches hold three ``east_data`` flops of about 29 uW together, but the clock leaf buffer on release 1.0's drew 24.5 uW and the one on release 1.1's draws 6.4 uW. The partitions' 21 mW of savings and the lower total reach neither worst point.

The analysis reports voltages only at the pins of cells and partitions. The split between the via stack and the straps above it is therefore worked out from the kit's resistances and the layout's via arrays, not read, and it agrees with the neighbouring rails of the same strap, which give 18.0 ohm. Each partition's voltage is reported at one pin, so its drop over the rest of its pins could not be compared. Why the clock tree put its root on that rail was not analysed.

Left to chip integration
------------------------

The following are left to the chip's own flow.

* Metal fill and density. The block has filler cells in its rows but no metal fill, and the DRC of every whole sign-off run left the density rules out ("density was not checked" in each report). Fill inside the outline and the density check over it must be done on the merged GDS, since the abstract blocks every layer.
* The SRAM's layout. DRC and LVS of the partition take ``RM_IHPSG13_2P_256x16_c2_bm_bist`` as the kit's black box, and those of the top take ``hsa_station`` as a black box signed off at its own level. The chip's checks of the merged GDS are the first to run over the SRAM together with the wiring above it.
* The chip's share of the drop. The drop of the chip's grid up to the block's TopMetal2 pins comes on top of the block's figures and must be held within the chip's own budget. Dynamic drop was not analysed at either level, and neither was the drop inside the SRAMs, whose current is taken from their Liberty power.
* Clock tree balancing. The port budgets count from the registers' mean clock arrival, so the chip's other sinks of ``clk`` must be balanced to the insertion delay of the block's view (Clock, reset and modes). The jitter of the clock at the pin must fit within the 250 ps of setup and 50 ps of hold uncertainty that the block was signed off with.
* Antenna diodes at the pins. No input of ``hsa_top`` has a diode at its pin. Its abstract gives each of the 555 inputs a gate area and partial metal areas and no diffusion area, and each of the 148 outputs a diffusion area. Where the chip's wire to an input would break the kit's antenna rule with that gate area, the chip must place a diode beside the pin. The block's own nets pass the antenna check at both levels.
* ``scan_en`` and ``test_mode`` held at 0 by the chip in normal operation, ``bist_start`` driven synchronously to ``clk`` or tied low, and a reset after test mode before functional use.
* Later changes in metal. Both levels carry groups of spare cells for them (Ettringite-HSA specification, Spare cells): 24 groups in each partition on a 6 by 4 grid between the memory rows, and 26 at the top, beside each link's input register, beside each partition's survivor pins, along the channels and on a grid over both strips outside the frame builder's core. The station mask used 24 spare cells of the top, in each station's link group a flop, a mux and a ``buf_8``, a ``buf_8`` in a channel group, and in the pin group an AND gate and a diode. The quality-0 rule of release 1.4 used six cells of the partition's group ``g51`` (a NAND, an AND, an inverter, a NOR, a mux and a ``buf_8``), the same in all four copies. Every other spare cell is free. A change inside the partition needs a new sign-off of the partition, its views written again and a new sign-off of the top with them, as release 1.4 did (``runs/eco_quality.rst``).
