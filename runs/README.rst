Runs
====

Each row is one layout run of a level, named by the level and a sequence number. Slack is in ns at the slow corner (setup) and the fast corner (hold), with OCV and uncertainty in. After routing it is extracted at nominal RC up to station-3 and top-4, and at each corner's RC from station-4 and top-5. Overflow is the global router's count of tracks over the adjusted capacity. Up to station-3 and top-4 the column gave the count after the router's main rounds, before its extra rounds: station-3 in fact ended at 0 and top-4 at 1 (``global_route_overflow.rst``). From station-4 it is the count at the end of global routing, where the flow stops unless it is 0, with the count after the first routes in brackets. DRC is the router's marker count after detailed routing. Area is the placed cell and macro area over the core.

============= ======== ============== ======== ====== ========= ========== ===== ==================
Run           Commit   Stage reached  WNS      TNS    Hold WNS  Overflow   DRC   Area
============= ======== ============== ======== ====== ========= ========== ===== ==================
station-1     43e270a  placement      +1.586   0      -0.150    not run    --    50.7% of 1.163 mm2
station-1     43e270a  global route   +2.353   0      +0.100    18         --    52%
station-1     43e270a  GDS            +2.420   0      +0.074    18         0     52.5%
station-2     b6a2b43  placement      +1.869   0      -0.156    not run    --    50.6% of 1.163 mm2
station-2     b6a2b43  global route   +2.345   0      +0.100    0          --    --
station-2     b6a2b43  GDS            +2.383   0      +0.076    0          0     52.6%
top-1         cebbcfa  placement      +2.194   0      +0.056    not run    --    --
top-1         cebbcfa  global route   stopped  --     --        814        --    --
top-2         cebbcfa  global route   +2.908   0      +0.083    26         --    --
top-3         b6a2b43  placement      +1.816   0      +0.100    not run    --    80.2% of 6.198 mm2
top-3         b6a2b43  global route   +2.679   0      +0.079    0          --    --
top-3         b6a2b43  GDS            +2.761   0      +0.086    0          0     80.5%
station-3     cc807ea  placement      +2.001   0      -0.155    not run    --    51%
station-3     cc807ea  global route   +2.159   0      +0.100    10         --    --
station-3     cc807ea  GDS            +2.198   0      +0.071    10         0     52%
top-4         cc807ea  GDS            +2.796   0      +0.078    1          0     80.5%
station-4     e5ca5ea  placement      +2.001   0      -0.155    not run    --    51%
station-4     e5ca5ea  global route   +2.159   0      +0.100    0 (49)     --    --
station-4     e5ca5ea  GDS            +2.170   0      +0.059    0 (49)     0     52%
station-4m5   trial    global route   +2.142   0      +0.100    0 (162)    --    --
station-4m5   trial    GDS            +2.162   0      +0.029    0 (162)    0     --
top-5         e5ca5ea  global route   +2.794   0      +0.071    0 (352)    --    --
top-5         e5ca5ea  GDS            +2.728   0      +0.061    0 (352)    0     80.5%
top-5         e5ca5ea  7 trials, GR   record   --     --        0 to 2     --    --
top-6         99faa1c  placement      +2.195   0      +0.089    not run    --    80%
top-6         99faa1c  global route   +2.792   0      +0.071    0 (185)    --    --
top-6         99faa1c  GDS            +2.743   0      +0.061    0 (185)    0     80.5%
station-4t    trial    GDS, sign-off  +2.269   0      +0.056    0          0     --
station-5     cb3f104  placement      +2.230   0      -0.147    not run    --    --
station-5     cb3f104  global route   +1.938   0      +0.100    0          --    --
station-5     cb3f104  GDS            +1.896   0      +0.054    0          0     --
top-7         f1d748d  placement      +1.366   0      +0.094    not run    --    --
top-7         f1d748d  global route   +2.097   0      +0.077    0 (626)    --    --
top-7         f1d748d  GDS            +2.123   0      +0.077    0 (626)    0     --
station-6     4ab6b6a  placement      +2.230   0      -0.147    not run    --    --
station-6     4ab6b6a  global route   +2.082   0      +0.100    0          --    --
station-6     4ab6b6a  GDS            +1.874   0      +0.066    0          0     --
top-8         4ab6b6a  placement      +1.248   0      +0.099    not run    --    --
top-8         4ab6b6a  global route   +2.702   0      +0.071    0          --    --
top-8         4ab6b6a  GDS            +2.787   0      +0.056    0          0     --
station-7     393f497  placement      +2.230   0      -0.147    not run    --    --
station-7     393f497  global route   +2.099   0      +0.100    0 (66)     --    --
station-7     393f497  GDS            +2.125   0      +0.064    0 (66)     0     52.5%
top-9         393f497  placement      +0.751   0      +0.097    not run    --    80.3%
top-9         393f497  global route   +1.944   0      +0.092    0 (371)    --    --
top-9         393f497  GDS            +2.253   0      +0.084    0 (371)    0     80.3%
station-8     c493811  placement      +2.154   0      -0.143    not run    --    51.9% of 1.163 mm2
station-8     c493811  global route   +1.939   0      +0.100    0 (88)     --    --
station-8     c493811  GDS            +1.949   0      +0.055    0 (88)     0     53%
top-10        c493811* placement      -0.937   -0.94  +0.095    not run    --    --
top-10        c493811* global route   +1.687   0      +0.086    0 (1135)   --    --
top-10        c493811* GDS            +1.691   0      +0.084    0 (1135)   0     --
top-11        c493811  placement      +1.323   0      +0.094    not run    --    80%
top-11        c493811  global route   +2.457   0      +0.074    0 (1284)   --    --
top-11        c493811  GDS            +2.640   0      +0.054    0 (1284)   0     81%
top-11-eco    0a04522  ECO, GDS       +2.626   0      +0.054    --         0     81%
top-11r       8ac13b1  GDS            +2.621   0      +0.048    --         --    --
top-11s       8ac13b1  placement      +1.322   0      +0.089    not run    --    80%
top-11s       8ac13b1  global route   +1.880   0      +0.051    0 (215)    --    --
top-11s       8ac13b1  GDS            +2.296   0      +0.043    0 (215)    0     81%
station-9     20e4d42  placement      +0.884   0      -0.189    not run    --    53% of 1.163 mm2
station-9     20e4d42  global route   +1.436   0      +0.100    0 (84)     --    --
station-9     20e4d42  GDS            +1.395   0      +0.033    0 (84)     0     54%
top-12        2476c59  placement      -0.186   -0.19  +0.089    not run    --    80%
top-12        2476c59  global route   +1.209   0      +0.079    0 (1646)   --    --
top-12        2476c59  GDS            +1.695   0      +0.061    0 (1646)   0     81%
top-12-eco    2476c59  ECO, GDS       +1.695   0      +0.061    --         0     81%
station-9-eco 8d39ed1  ECO, GDS       +1.310   0      +0.033    --         0     54%
top-12-eco2   8d39ed1  ECO, GDS       +1.695   0      +0.061    --         0     81%
top-13        6dfc080  placement      -0.191   -0.19  +0.092    not run    --    80%
top-13        6dfc080  global route   +1.308   0      +0.076    0 (1820)   --    --
top-13        6dfc080  GDS            +1.424   0      +0.039    0 (1820)   0     --
top-13-eco    6dfc080  ECO, GDS       +1.424   0      +0.043    --         0     --
top-14        b1a93f1  reset, GDS     +1.955   0      +0.039    0 (1820)   0     81%
top-14-eco    b1a93f1  ECO, GDS       +1.954   0      +0.039    --         0     81%
============= ======== ============== ======== ====== ========= ========== ===== ==================

Runs station-5 to station-7 and top-7 to top-9 are the power recovery of release 1.1 (``power_recovery.rst``). Station-4t is a trial of the 1.0 RTL with the new clock-tree settings, timed by the sign-off command's slack check alone. Where the first routes' overflow is not given, it was not kept; every run ended global routing at 0, since the flow stops otherwise. Station-5 and top-7 were built with the clock-tree settings of 1.0.

Runs station-8, top-10, top-11 and top-11-eco are release 1.2 (``eco_mask.rst``): the base with spare cells and the partition's pins from a table, then the station mask as an ECO on top-11. Top-10 ran the flow of c493811 without the top's routability setting, which was added after it (marked \*). The ECO's row gives the finish stage's figures of the ECO'd top. Its placement, tree and global route are top-11's.

Runs top-11r and top-11s are trials of top-11's netlist for the top's grid, taken to GDS and through the sign-off command's power and drop checks only: top-11r with the clock root moved over the west strip's one ``VDD`` strap, top-11s with the strip straps that release 1.3 keeps (integration notes, Strip straps). Runs station-9, top-12 and top-12-eco are release 1.3 (``mbist.rst``): the base with the memory self-test, the top's pins from a table and the strip straps, then the station mask made again as an ECO on top-12. The top's placement misses setup by 0.19 ns before the clock tree, and the repair after the tree closes it. Release 1.3's commit 0ce01ec rebuilds these three layouts unchanged, from flows that no later commit touched.

Runs station-9-eco and top-12-eco2 are release 1.4 (``eco_quality.rst``): the quality-0 rule made in metal on station-9 with six of its spare cells, then top-12 with the station mask's ECO made again and the views of station-9-eco in all four places. Their rows give the finish stage's figures. The placement, tree and global route are station-9's and top-12's.

Runs top-13 and top-13-eco rebuild the top with each channel's TopMetal2 strap drawn by the grid script at least 5.0 um from its neighbours (kit rule TM2.bR), which top-12's broke, and the station mask ECO made again on it. The new straps changed the placement, and the global router's tightest area, in the frame builder's core at (1,569.6, 1,627.2) um, rose from 99% to 102% of what detailed routing can fill, which then routed with no violation. They were run in the project's build, not from a clean checkout. Flat timing of top-13 in ``func`` at the slow corner put ``rst_n`` 3.398 ns (``u_station3``) and 3.196 ns (``u_station0``) after the copies' mean clock, where the partition is closed with 3.124 ns: the tree that the repair built to the frame builder's registers carried the partitions' pins at its ends, the branch to ``u_station3`` running east along the channel to x = 1,000 um and back.

Runs top-14 and top-14-eco are release 1.4.2: top-13's routed layout with the reset repeater stage (``flow/reset.tcl``, 15 repeaters on free sites, 20 nets rerouted), then the station mask ECO made again on it. The top row's stage is the finish stage after the reset stage. Their floorplan, placement, tree and global route are top-13's.

Records of the runs that decided something:

* ``eco_quality.rst``: release 1.4, the quality-0 ECO of the partition: how the script finds the cut and the quality bits, the cone check and its bad input, the spares and nets, the first gating that missed setup, the sign-off of the ECO'd partition, timing before and after, and the views written again.

* ``mbist.rst``: release 1.3, the memory self-test in the layout: the controller's place and nets, the memories' clock pins, timing in ``bist``, power and drop in ``bist``, and what failed on the way.
* ``eco_mask.rst``: release 1.2, the base runs station-8 and top-11 with their spare cells, the frame builder's congestion at global route and the placer's routability setting that took it from 111% to 97%, the trial ECO on the base, and the station mask ECO top-11-eco: spares used, nets, layers, the mask path before and after repeaters, and its sign-off.

* ``first_synthesis.rst``: cell counts of both levels against the estimates, and the choice of ``SLOTS``.
* ``station_first_layout.rst``: the first full-size partition, placed to GDS on the designed floorplan.
* ``top_first_layout.rst``: the top with four placed partitions, from the channel congestion of the first global route to GDS.
* ``station_signoff_1.rst``: the first whole sign-off of the partition, the reset failure of gate-level simulation and its fix.
* ``rtl_freeze.rst``: the RTL freeze, its commit, the cell counts of both levels and the partition's placed utilization.
* ``signoff_station.txt``: the report lines of the partition's latest whole sign-off run, on station-9, the base of releases 1.3 to 1.4.2, in the release run of commit 685e7cb (release 1.4.2). Its first whole run, on station-3, failed only the mutants bar (25 of 30 caught against 26); a rules-run stream in which a displaced owner must keep its record of the bank's other layer raised it to 26 of 30, and the next whole run passed.
* ``release_run.txt``: the release runs, newest first, each with ``make signoff`` as one job from a clean checkout of its commit, ``make handoff`` and the bad inputs on the same build: release 1.4.2 (commit 685e7cb, the top rebuilt as top-14 and top-14-eco), release 1.4.1 (commit 851b7f2) and release 1.4 (commit 92e962a), each with both bases, both ECOs, all four self-test configurations and the project's checks on the bases and the shipped layouts. Below them, release 1.3, ``make signoff`` as one job from a clean checkout of commit 0ce01ec and then ``make handoff``: the base of both levels with the memory self-test rebuilt to GDS with the timing of station-9 and top-12, the ECO applied with the figures of top-12-eco, ``SIGNOFF PASS`` for the partition, the top's base and the ECO'd top, the self-test configurations' bench, gate-level simulation, power and drop passed, the project's checks in all three modes, the lockstep comparison, the self-test testbench on the routed netlists and the hand-off check passed; after it, the project's checks on bad inputs on the same build, one of which needed its case corrected. Below it, release 1.2, ``make signoff`` as one job from a clean checkout of commit caaebe4 and then ``make handoff``: the base of both levels rebuilt to GDS with the timing of station-8 and top-11, the ECO applied with the figures of top-11-eco, ``SIGNOFF PASS`` for the partition, the top's base and the ECO'd top, the project's checks, the lockstep comparison and the hand-off check passed. Below it, release 1.1, ``make signoff`` as one job from a clean checkout of commit e8862a5 and then ``make handoff``: both levels rebuilt to GDS with the timing of station-7 and top-9, ``SIGNOFF PASS`` at both levels with the power goals, the project's checks and the hand-off check passed. Below it, release 1.0, ``make signoff`` as one job from a clean checkout of commit 2ee517a and then ``make handoff``: both levels rebuilt to GDS with the timing of station-4 and top-6, ``SIGNOFF PASS`` at both levels, the project's checks and the hand-off check passed.
* ``signoff_top.txt``: the report lines of the top's latest whole sign-off run, on top-14, the base of release 1.4.2, in the release run of commit 685e7cb (release 1.4.2). Releases 1.3 to 1.4.1 ran it on top-12. The first whole runs, on top-4, passed every check but ``levels``, which waited on the partition's mutants, and the second passed whole.
* ``signoff_top_eco.txt``: the report lines of the latest whole sign-off run of the ECO'd top, top-14-eco, with its frozen check against top-14, in the release run of commit 685e7cb (release 1.4.2). At releases 1.4 and 1.4.1 it ran on top-12-eco2, at release 1.3 it ran on top-12-eco, and at release 1.2 on top-11-eco. Its first run failed only the design check, because the patched bench had twenty runs where the command allows twelve; the bench was then arranged to run its scenarios in twelve runs.
* ``global_route_overflow.rst``: where the overflow of station-3 and top-4 sat, the trials at global route and the top's Metal4 fix (top-6).
* Run station-4m5, a trial of station-4 with Metal5 straps in the core grid, is described with its figures in the Ettringite-HSA specification (Routing layers and power grid). The grid was kept.
* ``power_recovery.rst``: the power of release 1.0 by class, unit and register group, the levers with their estimates, the RTL and clock-tree changes of release 1.1 with what each saved, the survivor budget that flat timing then called for, and the release runs station-7 and top-9.
* ``flat_timing_corners.rst``: flat timing with each level extracted at the corner's RC, before and after, on station-4 and top-6. Every budget holds in all four copies.
* ``signoff_station_eco.txt``: the report lines of the whole sign-off run of the ECO'd partition, station-9-eco, with its frozen check against station-9, in the release run of commit 685e7cb (release 1.4.2).
* ``diagnosis.txt``: the lines of ``make diagnosis`` on station-9 and station-9-eco in the release run of commit 685e7cb.
* ``signoff_bist.txt``: the report lines of the four self-test configurations (bench, gate-level simulation, power and drop in ``bist``) on station-9, top-14, station-9-eco and top-14-eco, in the release run of commit 685e7cb.
* ``wide_space.txt``: the lines of ``make wide-space`` and ``make eco-wide-space`` (TopMetal2 space beside wide lines, kit rule TM2.bR) on top-14 and top-14-eco in the release run of commit 685e7cb.
* ``flat_timing_top.txt``, ``flat_timing_station.txt``, ``scan_sim_station.txt``, ``scan_sim_top.txt``, ``xcheck.txt`` and ``latency.txt``: the lines of the project's checks on the bases and the shipped layouts in the release run of commit 685e7cb, with the bad inputs run after it on the same build. Flat timing of the top first decided the scan ports' budgets, after they were rebudgeted (station-3 and top-4). The partition's scan input and output budgets were 2.5 and 3.5 ns in ``func`` and 10 ns in ``shift``. In place, the scan pins of ``u_station0`` were reached 1.0 ns later and required 0.7 ns earlier than that, because the top's scan pins are on its south edge. The budgets became 5.0 ns in ``func`` and 12.0 ns in ``shift``, and every copy then meets them in both modes at both corners.
