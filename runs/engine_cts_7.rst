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

The first attempt at the global-route step routed without overflow in 29 min 53 s (30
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

The second attempt ran the clock and timing steps on the global routes::

    [INFO FLW-0098] Before the rebalance: setup -417.0 ps, hold -273.5 ps.
    [INFO FLW-0090] Registers 730.7 to 1079.3 ps at the slow corner; target 904.5 ps (95%).
    [INFO FLW-0096] Rebalance round 1: 600 delay buffers, element 41.8 ps; setup -346.7 ps, hold -195.5 ps.
    [INFO FLW-0092] Hold chains: 2105 endpoints, 6557 buffers; 30 endpoints left for lack of setup slack.
    [INFO FLW-0097] Rebalance: 617 delay buffers; after hold chains setup -346.9 ps, hold -155.3 ps.

The setup repair worked on 1,429 endpoints and after 1,420 moves (about 25
minutes) still missed by 171.7 ps, at the enables of the sequencer's frame
gates (``clone_1_u_io.u_sequencer.g_frame[*].u_gate.u_icg/ENA``). The run
was stopped there and not routed, because its timing was far from met.

Why the routes spread the registers
-----------------------------------

A probe read the database kept after the design repair
(``5_1_grt_design.odb``) and compared, for each of the 2,462 clock nets,
the delay from the driver's input to its latest sink on placement
estimates and on the global routes (slow corner, clock wires estimated on
M5 as the tree step does). Most nets agree: the mean difference is 2.8 ps
and 2,351 nets differ by less than 10 ps. A few long upper nets do not:

================================== ===== ========= ========= ============
Net                                Sinks Estimate  Routed    Route length
================================== ===== ========= ========= ============
clknet_2_1_0_clk_regs              17    70.4 ps   182.3 ps  295.8 um
clknet_2_2_0_clk_regs              12    71.1 ps   151.0 ps  259.9 um
clknet_1_1_0_u_core.u_writer       13    61.1 ps   140.7 ps  346.0 um
.beat_clk
net27200 (top of the register      1     51.3 ps   125.2 ps  253.1 um
tree)
clk_tiles_0 (tile trunk)           2     45.6 ps   103.0 ps  287.9 um
================================== ===== ========= ========= ============

Each of them drives a whole subtree, so every register below moves with it.
An unbuffered clock wire's delay grows with the square of its length, and
these wires run 250 to 350 um on the global routes, mostly on M4 and M5.
The tree step now feeds every clock net whose sinks lie more than 70 um
from the driver through lines of buffers at most 70 um apart, before it
balances. On run 7's finished tree that took 29 buffers in 15 groups; a
reach of 45 um took 144 buffers and raised every register by about 230 ps,
because it also repeated the trunk. The global-route step's rebalance now
balances in front of the gates first, as the tree step does, since delay
put below a gate leaves it early against the registers that launch its
enable.
