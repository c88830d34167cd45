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

=============  ==========  ===========  ==================================================
Mode           ``scan_en``  ``test_mode``  Use
=============  ==========  ===========  ==================================================
``func``       0           0            normal operation
``shift``      1           1            scan shift at 25 MHz, internal reset held inactive
=============  ==========  ===========  ==================================================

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

Power
-----

At the workload's activity (every link at full rate) the block takes 88.1 mW at the typical corner, of which 74.1 mW are the sixteen SRAMs. The static drop was 0.065% in the partition and 0.114% at the top, against 1.5% each, with the block fed from its TopMetal2 pins. The chip's own grid must keep its drop at those pins within the chip's share of the 3% per rail.
