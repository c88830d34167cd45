Integration notes
=================

Ettringite-HSA is delivered as the hard block ``hsa_top`` (1,687.20 x 3,711.96 um), which contains four placed copies of the hardened partition ``hsa_station``. ``make handoff`` collects the views of both levels into ``build/handoff/hsa_top`` and ``build/handoff/hsa_station``: GDS, LEF abstract, Liberty timing views at the slow, typical and fast corners, the final netlist, SPEF, the constraints of both modes, the pin order, the port budgets and the final timing reports. The partition's views are needed only to time or verify the block flat. The ports and their cycle-by-cycle behaviour are given in the Ettringite-HSA interface.

Pins and routing
----------------

=============  ===============================================================================
Edge           Pins
=============  ===============================================================================
west           ``clk`` at the centre, ``rst_n``, ``west<s>_valid`` and ``west<s>_data`` beside
               partition s (``u_station0`` at the north)
east           ``east_data`` and ``east_frame`` at the centre
south          ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=============  ===============================================================================

The pin order of every edge is in ``hsa_top.pins.tsv``. Signals use Metal1 to Metal5 and TopMetal1. The supply pins ``VDD`` and ``VSS`` are TopMetal2 straps across the whole width of the block, so the chip grid joins them on TopMetal2 at the east and west edges. The abstract blocks every layer over the whole block outside its pins, so the chip routes nothing across it.

Clock, reset and modes
----------------------

``clk`` is the only clock: 8.316 ns (120.24 MHz) in functional mode and 40 ns in scan shift. The insertion delay from the ``clk`` pin to the registers is about 2.2 ns at the slow corner, and the budgets of the ports count from the registers' mean clock arrival, so the chip's clock tree sees the block as one sink group with that latency. ``rst_n`` is active low and synchronous to ``clk``. It is asserted at once inside the block and released on the clock, and it must be low for at least one clock edge.

=============  ===========  =============  ==================================================
Mode           ``scan_en``  ``test_mode``  Use
=============  ===========  =============  ==================================================
``func``       0            0              normal operation
``shift``      1            1              scan shift at 25 MHz, internal reset held inactive
=============  ===========  =============  ==================================================

Scan chains 0 to 2 belong to the top and hold 735 to 737 flops each. Chains 3 to 18 belong to the partitions (chains 3+4s to 6+4s to station s) and hold 957 to 959 flops each. The SRAMs are not on the chains and keep their BIST pins tied off.

Timing budgets at the ports
---------------------------

=====================================  ======  =========  =========
Ports                                  Mode    Input      Output
=====================================  ======  =========  =========
``west*``, ``rst_n``                   both    3.7 ns
``east*``                              both               3.3 ns
``scan_in``                            func    2.5 ns
``scan_in``                            shift   10.0 ns
``scan_out``                           func               3.3 ns
``scan_out``                           shift              10.0 ns
=====================================  ======  =========  =========

The budgets assume a driver of sg13g2_buf_4 on every input and 20 fF on every output. Minimum delays are 0 ns.

Hand-off constraints
--------------------

Each level is handed over with one constraints file a mode, ``constraints/hsa_station_func.sdc`` and ``constraints/hsa_station_shift.sdc`` for the partition and ``constraints/hsa_top_func.sdc`` and ``constraints/hsa_top_shift.sdc`` for the block. Each reads alone, with the level's netlist, the kit's Liberty and the SPEF of the same corner (``_slow.spef`` with the slow Liberty, ``_fast.spef`` with the fast). The top also reads the partition's Liberty view from ``../hsa_station``. The nominal ``.spef`` is handed over as well, for timing at the typical corner.

The project's constraints place the port delays at the registers' mean clock arrival, which a helper of the sign-off tool works out from the layout when they are read. ``make handoff`` therefore opens the final database with those constraints, as the final timing does, and writes them out again (``flow/handoff_sdc.tcl``). Every port delay then names the chosen register's clock pin with ``-reference_pin``, and no file is sourced. Clock, uncertainty, derates, driving cells, loads, port delays and case analysis are all written. The project sets no timing exceptions and no transition or fanout limits, so none are written, and the Liberty limits apply. Two changes in form were checked to time the same. The derates are written once for cell and net delays together, and the library name is taken off the driving cells, because the writer names the slow library, which a session at the fast corner does not read. The reference pins belong to this netlist (``g_bank[2].u_bank.g_claim[0].g_parity[1].held$_DFF_PP0_/CLK`` in the partition and ``u_frame.delayed[0][165]$_DFF_PP0_/CLK`` at the top), so the files are written again with every new layout.

``make handoff-check``, which ``make handoff`` runs, reads each file in a new session of the router from the hand-off folder alone. It fails when the file does not read (a sourced file or a warning included), when a port other than ``clk`` or a port held by case analysis lacks a minimum or maximum delay with a reference pin, when ``check_setup`` finds anything untimed, or when a slack differs from the final reports in the same folder by more than 1 ps, which is the resolution of those reports. It compares the worst slack and the slack of every path in the report: setup at the slow corner, hold at the fast. ``make handoff-check-fails`` plants three faults in a copy of the partition's functional constraints (``tests/cases/broken_handoff_sdc.sh``), and the check refused each of them: a dropped maximum output delay on ``surv_valid``, a ``source`` line, and 50 ps more setup uncertainty (setup WNS 2.120 ns against 2.170 ns).

The check was run on the layouts of the current working tree.

===========  =====  ======  =====  =====  ===============  =================  ================
Level        Mode   Corner  Check  Paths  Report WNS (ns)  Hand-off WNS (ns)  Largest gap (ps)
===========  =====  ======  =====  =====  ===============  =================  ================
hsa_station  func   slow    setup  40     2.170            2.1702             0.5
hsa_station  func   fast    hold   40     0.059            0.0592             0.5
hsa_station  shift  slow    setup  20     26.854           26.8542            0.4
hsa_station  shift  fast    hold   20     0.059            0.0592             0.5
hsa_top      func   slow    setup  40     2.728            2.7277             0.5
hsa_top      func   fast    hold   40     0.061            0.0611             0.5
hsa_top      shift  slow    setup  21     27.817           27.8167            0.5
hsa_top      shift  fast    hold   21     0.061            0.0611             0.5
===========  =====  ======  =====  =====  ===============  =================  ================

Other timers may time a reference pin differently. Read in OpenSTA 3.1.0, the partition's functional constraints at the slow corner gave a setup WNS within 1 ps of the report, but paths to output ports up to 95 ps more slack. That version takes the capture clock of an output delay at the reference pin's late arrival and gives no reconvergence credit, where the router takes the early arrival and credits the common part of the tree. An integrator's timer should be compared on a path to ``scan_out`` or ``surv_data`` before its output slack is relied on.

Power
-----

At the workload's activity (every link at full rate) the block takes 88.1 mW at the typical corner, of which 74.1 mW are the sixteen SRAMs. The static drop was 0.065% in the partition and 0.114% at the top, against 1.5% each, with the block fed from its TopMetal2 pins. The chip's own grid must keep its drop at those pins within the chip's share of the 3% per rail.
