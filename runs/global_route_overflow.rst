Global routing overflow (station-4, top-5 and top-6)
====================================================

The runs table gave overflow at global routing for station-3 (10 tracks) and top-4 (1 track), and both went on to detailed routing. This record reads both logs again, finds where the overflow sat, and gives the fix. From commit e5ca5ea the flow routes globally in a stage of its own (``flow/groute.tcl``), which stops when the router leaves any gcell edge over its adjusted capacity, so detailed routing now starts only from zero overflow.

Partition
---------

The router's lines for station-3 were these::

  Overflow of the first routes: 49 tracks on 48 gcell edges, 0 edges short of tracks.
  Overflow: 10 tracks on 9 gcell edges, 0 edges short of tracks.
  Running extra iterations to remove congestion.
  Start extra iteration 1/50
  Final congestion report:  Metal2 to Metal5 each 0 / 0 / 0, Total 0
  Tightest area (72.0, 417.6) (100.8, 446.4) um: 89% of what detailed routing can fill

The 10 tracks were left after the router's main rounds, and its first extra round removed them. Global routing of station-3 ended with zero overflow, and no congestion report was written, because none is written without overflow. The runs table had recorded the count before the extra rounds, and is corrected. The tightest area lies on the west pin edge at mid height, where the 145 west pins enter the input stage at a 4 um pitch, and it is at 89% of what detailed routing can fill. Run station-4 (e5ca5ea) is station-3 with the routing split into two stages and the corner parasitics, and gives the same lines. Nothing in the partition was changed.

Top
---

The router's lines for top-4 were these::

  Overflow of the first routes: 1194 tracks on 601 gcell edges, 229 edges short of tracks.
  Overflow: 123 tracks on 110 gcell edges, 0 edges short of tracks.
  ... five extra rounds ...
  1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Metal4  Max H / Max V / Total  0 / 1 / 1
  Tightest area (1497.6, 1785.6) (1526.4, 1814.4) um: 103% of what detailed routing can fill

The congestion report named one vertical edge at (1,454.4, 1,814.4) to (1,461.6, 1,821.6) um, capacity 14 and usage 15, crossed by survivor nets and by nets of the frame builder's alignment delay (``u_frame.delayed``). That is Metal4, in the east strip beside the north-east corner of ``u_station2``, inside the frame builder.

The frame builder fills the east strip (236.16 um wide) from y = 1,100 to 2,400 um at 55 to 60% cell density, centred on the middle channel. Counting the router's guides by gcell showed its core uniformly full on Metal2 to Metal4, with 15 to 20 nets a gcell, and Metal5 half empty. Every tightest area in the trials below lies in that core, between x = 1,497 and 1,613 um and y = 1,656 and 1,944 um, near the east output pins. The demand is the frame builder's own: its rank compare of every record against every other and the select of each beat's records are wide and all-to-all. Top-5 (e5ca5ea, station-4 views) ended at zero, but the tightest area was still over 100%, and the first routes left 352 tracks, so a small change in the partition's views could again leave an edge over.

Trials
------

Each trial changes one setting of top-5 and is judged at global routing. Overflow is in tracks, first after the first routes, then after the main rounds, then at the end. Setup slack is at the slow corner after repair at global routing.

=========================================  =====  ====  ===  =========  ======
Change from top-5                          First  Main  End  Tightest   Setup
=========================================  =====  ====  ===  =========  ======
none (top-5)                               352    68    0    101%       +2.794
placement density 0.60 to 0.50             516    34    0    102%       +2.357
placement density 0.60 to 0.45             619    94    2    106%       stopped
placement density 0.60 to 0.65             453    100   0    104%       +2.688
placement density 0.60 to 0.70             450    107   0    102%       +2.610
west strip 110 to 72 um (east strip 274)   425    129   0    112%       +2.776
east pins 600 um either side of middle     704    52    0    105%       +2.474
Metal4 adjustment 0.15 to 0.10 (top-6)     185    33    0    100%       +2.792
=========================================  =====  ====  ===  =========  ======

A lower density or a wider strip spreads the frame builder, so its all-to-all wires get longer, and overflow rose. A higher density raised the local demand. A wider east strip moved the tightest area to the partitions' east edge at the middle. Spreading the east pins stretched the output stage and cost 0.32 ns. The narrow strip was kept, since the die is held to its outline goal.

Fix
---

The top's Metal4 adjustment is 0.10 (``flow/top.tcl``). The 0.15 had been copied from the partition, where Metal4 carries the SRAMs' supply pins. At the top, Metal4 has no pin and no grid, only the via stacks between the Metal1 rails and the TopMetal1 straps, which the router counts as obstacles. With the same placement as top-5, the first routes leave 185 tracks, two extra rounds clear them, and the tightest area is at 100%. Detailed routing of top-6 ended with no violation, and its setup and hold are those of top-5 within 0.02 ns (runs table).

=========  ========  =====================  ==========  =============  ===========
Run        Commit    Overflow, first/end    Tightest    Routed, DRC    Setup/hold
=========  ========  =====================  ==========  =============  ===========
station-3  cc807ea   49 / 0                 89%         0              +2.198/+0.071
station-4  e5ca5ea   49 / 0                 89%         0              +2.170/+0.059
top-4      cc807ea   1194 / 1               103%        0              +2.796/+0.078
top-5      e5ca5ea   352 / 0                101%        0              +2.728/+0.061
top-6      99faa1c   185 / 0                100%        0              +2.743/+0.061
=========  ========  =====================  ==========  =============  ===========

Slack after routing is extracted at the corners' RC from station-4 on (capacitance 1.12 times nominal at the slow corner and 0.88 times at the fast one), and at nominal RC before, which accounts for most of the change in hold.

Not done: the congestion map was read from the router's report and guides, and no picture of it was made, because the router draws none and OpenROAD's own global router, run on the same layout for a picture, found no overflow anywhere and so shows nothing of it.

Release 1.2
-----------

With spare cells the top's first placement (top-10) left the frame builder's core at 111%, and the placer's routability aim of 85% of the router's capacity took it to 97% (top-11). The trials and the reason are in ``eco_mask.rst`` (The frame builder's core).

Release 1.3
-----------

The base of release 1.3 (top-12, with the self-test, the top's pins from a table and the strip straps) ends global routing with no overflow, and its tightest area is again in the frame builder's core, at 99% of what detailed routing can fill, at (1,569.6, 1,627.2) um. The partition (station-9) ends at 90%, on its west pin edge. The placer's routability aim was judged again on this base, each trial from the committed flow to global route in a folder of its own (``make top-routability-trials``, ``flow/routability_table.sh``), with station-9's views:

=================================================  ============  ========  ===============
Placement                                          First routes  Tightest  Setup, hold at
                                                                           global route (ns)
=================================================  ============  ========  ===============
no routability aim (``off``)                       265           103%      +2.464, +0.078
the placer's routability mode alone (``mode``)     265           103%      +2.464, +0.078
aim 0.90 from an overflow of 0.4 (``aim90``)       311           103%      +1.256, +0.061
aim 0.85 from an overflow of 0.4 (``aim85``,       1,646         99%       +1.209, +0.079
the flow's setting, top-12)
aim 0.85 from an overflow of 0.2                   346           99%       +1.731, +0.073
(``aim85_from_0.2``)
=================================================  ============  ========  ===============

The aim that release 1.2's record named, 0.85 from an overflow of 0.2, gives the same 99% as the flow's setting, with 0.52 ns more setup at global route and fewer tracks over after the first routes. The flow's setting was kept for release 1.3, whose layouts were already signed off with it, and top-12 routed with no violation. The ``aim85`` trial reproduces top-12's figures exactly. Release 1.2's own trials were made on a scratch copy of the flow and are recorded in ``eco_mask.rst``.
