Flat timing at the corners' RC (station-4 and top-6)
====================================================

Flat timing links the top's netlist with four copies of the partition's and reads each copy's own parasitics (``read_spef -path``), one corner a session, in both modes. Until top-4 it read the flow's nominal extraction at both corners, while the sign-off command times the slow corner with capacitance 1.12 times nominal and the fast corner with 0.88 times. At nominal RC the hold-side budget of ``surv_data`` in ``u_station1`` had 0.001 ns of margin, so the budgets had to be read again at the corners' RC.

Change
------

From commit e5ca5ea the final stage extracts each level's routed layout once (``flow/extract.tcl``) and writes three files: ``final.spef`` at nominal RC, ``final_slow.spef`` with capacitance 1.12 times nominal and ``final_fast.spef`` with 0.88 times, resistance nominal in all three. The extraction runs in OpenROAD, whose extractor scales capacitance after extraction (``adjust_rc``), and the router reads the files (``tools/README.rst``). The flow's final timing, the timing views of each corner and flat timing all read the file of their corner, so the partition's views that the top is built and signed off with carry the same RC as flat timing. On the partition the slow file holds 120.53 pF over all nets and the nominal one 107.61 pF.

The flow's final slack then agrees with the sign-off command's, which extracts afresh: on station-4 the flow gave +2.170 ns setup and +0.059 ns hold, and the command's slack check +2.173 ns and +0.073 ns.

Budgets in place
----------------

Worst margins over the four copies, in ns, with the port and copy. A late margin is how much later an input may arrive, or how much earlier an output may be required, than the partition alone assumed. An early margin is the same for hold. Before is station-3 in top-4 at nominal RC (``flat_timing_top.txt`` of commit cc807ea), after is station-4 in top-6 at the corners' RC (``flat_timing_top.txt``). The top was placed anew between the two, on the partition's new views, so part of each change comes from the layout.

=====  ======  ======================  ======================  ======================  ======================
Mode   Corner  Input late              Output late             Input early             Output early
=====  ======  ======================  ======================  ======================  ======================
func   slow    0.864 -> 0.804          1.059 -> 0.848          0.108 -> 0.137          0.001 -> 0.008
               ``rst_n``, u_station0   ``scan_out``, 1         ``scan_in``, 3          ``surv_data``, 2
func   fast    2.078 -> 2.129          1.368 -> 1.369          0.047 -> 0.044          0.015 -> 0.030
               ``scan_in``, 0          ``scan_out``, 0         ``scan_in``, 3          ``surv_data``, 2
shift  slow    0.989 -> 0.902          1.359 -> 1.148          0.108 -> 0.137          0.001 -> 0.008
               ``scan_in``, 0          ``scan_out``, 1         ``scan_in``, 3          ``surv_data``, 2
shift  fast    1.578 -> 1.629          1.668 -> 1.669          0.047 -> 0.044          0.015 -> 0.030
               ``scan_in``, 0          ``scan_out``, 0         ``scan_in``, 3          ``surv_data``, 2
=====  ======  ======================  ======================  ======================  ======================

Worst slack of the flat design, in ns:

=====  ======  ================  ==============
Mode   Corner  Setup             Hold
=====  ======  ================  ==============
func   slow    2.354 -> 2.351    0.198 -> 0.158
func   fast    3.715 -> 3.729    0.071 -> 0.059
shift  slow    27.796 -> 27.738  0.198 -> 0.158
shift  fast    28.947 -> 29.033  0.071 -> 0.059
=====  ======  ================  ==============

Every budget holds in all four placed contexts in both modes at both corners, so no budget was changed and the partition's sign-off stands on its own constraints. The thinnest margin is the hold side of ``surv_data[8]`` of ``u_station2`` at the slow corner, 0.008 ns: its hold-side time in place is -0.031 ns from the copy's mean clock arrival, against -0.023 ns in the partition alone. A partition rebuilt with faster survivor outputs, or a top whose tree reaches the frame builder earlier, must be timed flat again before the budget is relied on.

Not done: the flat runs time the typical corner only through the sign-off command's own runs of each level, not flat.

Release 1.1 (station-7 in top-9)
--------------------------------

The clock-tree plan of release 1.1 changed the partition's tree, and the first flat run on it (station-6 in top-8, the project's checks at commit 4ab6b6a) met every budget at the fast corner and missed two hold-side budgets at the slow corner in ``func``, where the run stopped:

.. code-block:: text

   budget u_station1 output early: miss margin -0.017 ns at surv_valid (in place -0.009, own -0.026)
   budget u_station2 output early: miss margin -0.048 ns at surv_data[16] (in place 0.021, own -0.026)

The top captured survivors up to 0.021 ns after the copy's mean clock arrival, where the partition alone held them to -0.026 ns. The flat design itself had +0.132 ns of hold there, so the miss was in the partition's contract and not on silicon. The survivor outputs' minimum output delay became -0.15 ns (``survivor_output_min`` in the partition's constraints, ``output_ns = [-0.15, 3.5]`` for ``surv_*`` in its sign-off configuration), so the partition itself holds them 0.15 ns past its mean clock arrival. Its hold repair put one delay cell on each of the 48 survivor outputs (station-7), and the top was built again on the new views (top-9). Every budget then holds in all four copies in both modes at both corners (``flat_timing_top.txt``). The worst margins, in ns:

=====  ======  ======================  ======================  ============================  ==========================
Mode   Corner  Input late              Output late             Input early                   Output early
=====  ======  ======================  ======================  ============================  ==========================
func   slow    0.310 ``rst_n``, 1      0.463 ``scan_out``, 1   0.160 ``scan_in``, 3          0.107 ``surv_data``, 2
func   fast    1.958 ``rst_n``, 1      1.242 ``scan_out``, 0   0.042 ``cfg_threshold``, 1    0.108 ``scan_out``, 3
shift  slow    0.441 ``scan_in``, 0    0.763 ``scan_out``, 1   0.160 ``scan_in``, 3          0.107 ``surv_data``, 2
shift  fast    1.489 ``scan_in``, 0    1.542 ``scan_out``, 0   0.042 ``cfg_threshold``, 1    0.108 ``scan_out``, 3
=====  ======  ======================  ======================  ============================  ==========================

The thinnest margin is now the hold side of ``cfg_threshold[2]`` of ``u_station1`` at the fast corner, 0.042 ns. The flat design's worst slack is +2.253 ns for setup (func, slow) and +0.064 ns for hold (fast).
