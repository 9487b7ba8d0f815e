Engine run 8: clock lines for far sinks
=======================================

Run 8 is run 7 (runs/engine_cts_7.rst) with two changes in the flow: the
tree step feeds every clock net whose sinks lie more than 70 um from their
driver through lines of buffers at most 70 um apart (e0c37e4), and the
global-route step rebalances in front of the clock gates before it
rebalances below them (ceda811). Synthesis and placement were kept
from run 7. It was taken through global routing, at 8 threads.

The tree
--------

::

    [INFO FLW-0068] Clock reach: 14 groups fed through 27 buffers at most 70 um apart.
    [INFO FLW-0065] Clock slew: 13 drivers upsized, 47 split buffers for nets over 50 ps.
    [INFO FLW-0090] Registers 611.7 to 852.1 ps at the slow corner; target 744.3 ps (95%).
    [INFO FLW-0067] Delayed 223 early registers by 235 stages; registers 709.4 to 849.9 ps (5% at 712.2, 95% at 743.2).

The lines put some subtrees later than before the balance, and the balance
only adds delay, so the late tail grew (849.9 ps against 786.2 ps in run
7). After the tree the setup repair left -30.6 ps at a sequencer frame
gate's enable, and hold was repaired with 1,436 buffers down to -78.7 ps at
the status port's ``sent_ready`` register, which is clocked about 146 ps
after the port budget's mean at the fast corner.

Global route
------------

Global routing took 24 min 31 s with no overflow (M6 38.0%, M4 29.6%), and
the design repair 16 min 44 s (736 slew violations, 981 buffers). On the
global routes the registers spread from 755.6 to 1,026.2 ps (run 7: 730.7
to 1,079.3 ps).

A probe of the database after the design repair compared each clock net's
delay on placement estimates and on the global routes, as in run 7. The
lines removed the single long wires at the top of the register tree
(net27200: 74 ps slower in run 7, 50 ps now), but the worst net is one
whose 17 sinks all lie within 70 um of its driver, and the tile trunk's
center branch came out slower:

================================== ===== ========= =========
Net                                Sinks Estimate  Routed
================================== ===== ========= =========
clknet_2_1_0_clk_regs              17    101.9 ps  261.4 ps
clk_tiles_0 (tile trunk)           2     45.6 ps   143.3 ps
clknet_2_2_0_clk_regs              12    56.6 ps   127.5 ps
the register tree's leaf nets      10-23 55-68 ps  90-109 ps
================================== ===== ========= =========

So the distance from driver to sink is not the measure: a net's delay on
the routes follows its total wire, which for 17 sinks spread over about
140 um is near 300 um. The leaf nets of the builder's register tree are
about 40 ps slower routed than estimated throughout, which the rebalance
absorbs; the upper nets are not.

Setup
-----

The worst setup paths start at ``u_reset.spine_rst_n``, the spine's reset
register, whose output fans out to the synchronous resets and the gate
enables of the whole spine through about 740 ps of buffers and wire. That
register sits in the late subtree (994.5 ps) and its paths end at gates
clocked at about 551 ps, so they missed by 346 ps before the setup repair::

    Startpoint: u_reset.spine_rst_n$_DFF_P_
    Endpoint: u_io.u_command.g_stream[5].u_gate.u_icg
    ...
                     -346.1   slack (VIOLATED)

After the rebalance (411 delay buffers, target 874.2 ps) and hold chains
(755 endpoints, 2,537 buffers), setup missed by 323.7 ps and hold by
130.9 ps. The setup repair then worked on 1,654 endpoints and reached
-296.6 ps after 2,586 moves in about 30 minutes, held at the reset
register's paths, and was stopped. Its ``-max_iterations 1500`` did not
bound it: the count of moves passed 1,500 without an end, so the flag does
not cap the whole repair in this OpenROAD build, and the cap needs another
form (a pass limit or an end to the step from outside).

Two causes remain for the next run, and neither was changed here: the upper
nets of the register tree need splitting by their total wire, not by
distance, and the reset register's paths need either an early clock for
that register or its fanout split, both of which are changes to be made
with a reason (the second is an RTL change after the freeze).

A probe after the run
---------------------

A probe took run 8's tree step database, split every clock net of four or
more sinks whose outline (driver and sinks) exceeds 120 um into quadrants
behind a BUFx24 each (29 buffers), and routed it globally with the flow's
layer settings. The worst upper net improved (clknet_2_1_0_clk_regs: 261.4
to 125.4 ps routed, 61.1 ps estimated), but the registers still spread
from 734.9 to 1,022.4 ps (5% at 747.3, 95% at 873.4), so that net is not
what sets the late tail; what does has not been traced. This split is not
in the flow.
