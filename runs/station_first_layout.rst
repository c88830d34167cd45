Station partition, first layout (station-1)
===========================================

The first full-size ``hsa_station`` was taken from synthesis to GDS on the designed floorplan: core 1,320.0 x 880.74 um, two SRAMs on the north edge in R0 and two on the south edge in MX, all four with their Metal2 pins facing the centre, links on the west edge and survivors on the east edge. RTL of commit 43e270a, flow as committed up to 5d1e57c.

=================  =========  ======  ===============
Stage              Setup WNS  TNS     Hold WNS (fast)
=================  =========  ======  ===============
placement          +1.586     0       -0.150 (ideal clock, repaired after the tree)
clock tree         +2.266     0       +0.100
global route       +2.353     0       +0.100
routed, extracted  +2.420     0       +0.074
routed, shift      +28.944    0       +0.074
=================  =========  ======  ===============

Utilization was 50.7% after placement and 52.5% routed, counting cells and macros over the core, so the outline derived in the specification holds and is kept. Global routing ended with 18 overflowing tracks on 18 gcell edges and no edge short of tracks, detailed routing with no marker, and antenna repair with no violation.

The worst setup paths after placement are recovery checks from ``rst_n`` through its buffer tree to the bank registers (+1.586 ns), then the SRAM read path: ``A_CLK`` to ``A_DOUT`` is 5.34 ns and goes straight into ``stored_owner`` and ``stored_quality`` with +2.389 ns to spare. No path needed pipelining.

Open after this run: the Metal5 straps cross only the SRAMs (horizontal Metal5 over the core's horizontal Metal1 rails blocked the via stacks and stopped the grid generator), so the core is fed from the rails and the TopMetal1 straps. The scan chains are 4% under their limit.
