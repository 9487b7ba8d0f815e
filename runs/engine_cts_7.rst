Engine run 7: the tree finished by the flow
===========================================

Run 7 builds the engine from synthesis on the RTL of 60cbee2 against the
routed tile's views (``eco/views_6_final``, the tile of runs/tile_route_3.rst),
at 8 threads. Its sign-off constraints make ``scan_out`` setup false in
functional mode (d2ba92f), and its tree step is that of 50829f0.

The cause
---------

A probe read run 6's tree step result (``4_1_cts.odb``) on placement
estimates at the slow corner, with the clock wires estimated on M5 as the
tree step does. The spine's registers were not balanced there either: they
spread from 617.9 to 811.4 ps (5% at 645.3, 95% at 772.5). Grouped by the
clock gate above them, each group sat within about 10 ps, but the groups'
means ran from 620 ps (the label buffer's tile 5 gate) to 811 ps (the
update unit's dividers). The tree builder balances each gate's branch on
its own and not the gates against each other. The same probe found 59
clock nets over 55 ps of slew, among them the eight SRAM clocks behind gate
copies (ICGx1 into a 25 fF pin, 235 ps), the four tile column taps (one
BUFx24 for two tile pins about 200 um apart, 133 ps) and upper nets of the
register tree (up to 170 ps).

The fix
-------

The tree step now finishes the tree on placement estimates before its
repair: each tile pin has a buffer beside it, the gate copies at the SRAMs
are ICGx4, every clock net over 50 ps gets the largest buffer or gate as
driver (16 drivers) and the register nets still over are split (60
buffers). It then balances the tree to the 95th percentile of the register
arrivals (736.9 ps), with delay chains in front of the gates' clock pins
first and below the gates after, and finally in front of the clock pins of
registers that share a leaf net with later ones::

    [INFO FLW-0090] Registers 611.7 to 787.2 ps at the slow corner; target 736.9 ps (95%).
    [INFO FLW-0066] Balance round 1: 91 delay buffers (element 29.6 ps); ...
    [INFO FLW-0066] Balance round 2: 112 delay buffers (element 30.8 ps); ...
    [INFO FLW-0066] Balance round 3: 31 delay buffers (element 34.1 ps); ...
    [INFO FLW-0067] Delayed 56 early registers by 68 stages; registers 691.7 to 786.2 ps (5% at 703.2, 95% at 734.6).

=================================== ================== =====================
Figure (tree step)                  Run 6              Run 7
=================================== ================== =====================
Tree step time                      8 min 56 s         12 min 4 s
Registers, 5% to 95%                645 to 773 ps      703 to 735 ps
Registers, min to max               618 to 811 ps      692 to 786 ps
Endpoints missing hold before       3,013 (8 ps)       1,359 (8 ps)
repair
Hold buffers                        383                87
Worst hold after repair             n/a                -44.6 ps (one
                                                       endpoint,
                                                       ``u_io.u_status.sent_ready``)
Setup after repair                  -134.5 ps          +0.039 ps
=================================== ================== =====================

The registers above the 95th percentile are the update unit's dividers and
tag gates and the accumulator's lane 0 write gate (790 to 810 ps in the
probe); their branches are deeper and no delay can make them earlier.

Global route
------------

The first global-route step routed without overflow in 29 min 53 s (30
extra iterations; M6 38.0%, M4 29.6%) and repaired 773 slew and one
capacitance violation in 18 min 37 s, and then stopped in the flow's own
clock steps: the split of wide clock nets named its new nets from 0 and met
the names of the tree step's own splits (``dbNet_create`` returned NULL).
The rebalance's delay chains had the same fault. Both now number past the
names in the database (rebalance.tcl). The tree step was not run again for
that change, because its chains and splits are the first in the database,
so their names and the tree are the same; its stamp was renewed by hand.
The step now also keeps the database after the design repair
(``5_1_grt_design.odb``), so that its clock and timing steps can be tried
again without routing again.

A probe ran the global-route step's clock and timing steps on the tree
step's database with placement estimates in place of routes: 2 nets split,
76 delay buffers, no hold chains, setup repaired from -20.4 ps to 0.0 ps.
