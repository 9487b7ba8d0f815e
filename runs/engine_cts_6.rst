Engine run 6: one gate level
============================

Run 6 builds the engine on the RTL of 60cbee2, where no clock gate drives
another, with the engine's flow inputs of 123b4c1 and the tile's views after
its tree (``TILE_VIEW_DIR=base/views_4_cts``, the tile of 60cbee2), at 8
threads. It was taken through global routing to judge
the tree. It was not routed.

The tree
--------

Without the run gate at the root, the spine's registers come out where the
plan puts them, and the tile trunk needs no delay stages::

    [INFO FLW-0061] Delay chain of 8 buffers (26.4 ps each) ahead of 810 ungated registers, 43.1 ps after 13482 gated ones: cutting 2.
    [INFO FLW-0060] Tile pins at 462.6 ps, registers at 697.6 ps: 234.9 ps apart (aim 240.0), 0 tile and 0 register delay stages.

The first attempt repaired hold after the tree at 30 ps of margin, as the
flow did before. It found 18,945 endpoints, and a probe on the tree's
database (fast corner, placement parasitics) sorted them:

======================== ======== ======== ==========
Endpoint pin             < 0 ps   0-8 ps   8-30 ps
======================== ======== ======== ==========
flop D                   3,025    758      2,467
flop SI (scan links)     329      434      12,474
flop SE                  114      9        102
SRAM inputs              1,183    36       155
======================== ======== ======== ==========

So two thirds of that repair would have gone to scan links with positive
slack. The step was stopped, and the tree step now repairs at the flow's
8 ps. The same probe showed the label buffer's four SRAMs 270 to 330 ps after
their aim: they hang on their unit's leaf gate, whose own small tree stands
among the label registers. Each SRAM behind a gate now gets a copy of the
gate beside its clock pin, hung on the free clock's tree. The label SRAMs
then sat 130 to 145 ps after their aim, because no free-clock net within
120 um of them arrives early enough; the writers of those SRAMs are clocked
about 45 ps before the mean.

The first tree also missed setup by 704 ps from the last flop of spine
segment 4 (west) to ``scan_out[4]`` on the east edge. The flow's constraints
now make ``scan_out`` setup false at the functional period, as they already
did for ``scan_in`` and ``scan_en``. The sign-off constraints do not have it
yet (a change there rebuilds the engine from synthesis), so the sign-off will
show that miss until the next full build.

=================================== ================== =====================
Figure                              Run 4 (two levels) Run 6 (one level)
=================================== ================== =====================
Tree step time                      30 min 21 s        8 min 56 s
Hold buffers in the tree step       21,665 (30 ps)     383 (8 ps)
Endpoints missing hold, tree step   19,142 at 30 ps    3,013 at 8 ps
Spine registers, placement estimate 740 to 1,019 ps    697.6 ps mean
Tile pins                           610.7 ps (6        462.6 ps (no delay
                                    delay stages)      stages)
Worst functional setup after tree   -179.2 ps (run     -134.5 ps (command
                                    gate enable)       inlet to sequencer)
=================================== ================== =====================

Global route
------------

Global routing finished with no overflow (M6 at 37.9%, M4 at 29.8%) in
21 min 17 s, and ``repair_design`` took 19 min 20 s (986 slew and 3
capacitance violations, 1,084 buffers). On the global routes the registers
spread far more than on the placement estimate::

    [INFO FLW-0098] Before the rebalance: setup -254.6 ps, hold -101.7 ps.
    [INFO FLW-0090] Registers 738.0 to 973.1 ps at the slow corner; target 890.1 ps (95%).
    [INFO FLW-0096] Rebalance round 1: 642 delay buffers, element 30.8 ps; setup -218.2 ps, hold -142.5 ps.
    [INFO FLW-0092] Hold chains: 1866 endpoints, 7668 buffers; 12 endpoints left for lack of setup slack.

The rebalance delays every register toward the 95th percentile, so it puts
the insertion back up by about 190 ps and makes hold worse, not better.
The spread of 235 ps on the global routes against the estimate's balance is
the cause to trace next: the clock wires' layers and detours on the global
routes, and the split of clock nets over 55 ps of slew that runs just before
the rebalance, were not examined.

What was not done
-----------------

The setup repair of the global-route step had printed nothing for 40
minutes when this record was written; its end is not recorded here. The
engine was not routed, so no sign-off figure of this run exists. The run is
built on the tile's views after its tree, not on the routed tile's.
