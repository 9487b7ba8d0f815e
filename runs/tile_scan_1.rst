Tile with scan, placement and clock tree
========================================

The first two tile runs with scan flops (``flow/scripts/scan_swap.tcl`` after
the floorplan, ``flow/scripts/scan_stitch.tcl`` after global placement), on
the new tile outline of 128.52 x 62.64 um, at 8 threads. Both swap 5,129
flops for ``SDFHx1`` and stitch four chains of 1,282 or 1,283 flops; the
floorplan check traces all four (5,129 of 5,129 flops on chains).

Run 1 stitched the flops in four geometric columns, each walked up and back
down in 2.16 um bands. The tree then left 2,605 hold endpoints, and the
repair put in 5,086 hold buffers, 1,968 of them ahead of a scan input::

    [INFO RSZ-0046] Found 2605 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5086 hold buffers.

A column mixes the flops of many clock gates, so most chain links joined two
branches of the tree whose arrivals differ by tens of picoseconds. The
repair after the tree also stopped at -27.5 ps on the root clock gate's test
enable, a path from the ``scan_en`` port that exists only because the flow
frees ``scan_en`` to repair hold on the chains. Global routing then spent its
extra iterations dropping the tree's wide-wire rule one net at a time (30
iterations a net, 626 clock nets). An own global route of the same database
left 188 overflows, so the run was stopped there.

Run 2 orders the flops by the clock net that drives them (the groups by the
x of their centre, each group in the same snake) and cuts that list into
four chains. The flow's SDC adds a setup false path from ``scan_en``, which
changes only in shift mode where sign-off checks its 3 ns budget, and the
tree is built without the wide-wire rule (``-apply_ndr none``).

============================== ================== ==================
Figure (slow corner)           Run 1              Run 2
============================== ================== ==================
Placed cells, utilization      31,366, 58.2%      31,368, 58.2%
Placed setup WNS (ideal clock) -21.7 ps           -64.3 ps
Hold endpoints after the tree  2,605              635
Hold buffers                   5,086 (1,968 SI)   2,528 (30 SI)
Setup WNS after tree repair    -27.5 ps           +0.7 ps
Utilization after the tree     not recorded       62.0%
============================== ================== ==================

Placed WNS is read by the flow with ideal clocks, 5% derates and 27 ps of
uncertainty. In both runs the worst path is the same distance-unit path
(``phase_copy`` to ``u_distance.delta_y``, 30 cells); it moves between -21 and
-64 ps with placement and meets after the tree's repair. The remaining hold
buffers sit ahead of the input edge registers (373 flop inputs and 600 port
buffers): the input budgets count from the mean clock arrival with a
minimum delay of zero, and those registers are clocked later than the mean.
