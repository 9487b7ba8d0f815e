Engine clock balanced on its global routes (probe)
==================================================

Probe on the globally routed database of the engine's flow (``5_1_grt.odb``
of this run's build from an empty folder, whose flow inputs are those of
8c73000). That build repeats the tree and routes of runs/engine_route_2.rst,
with 4 tile delay stages, 871 hold buffers, 0 overflows and setup repaired to
-94.7 ps. The scripts were ``make clock-report-engine CLOCK_REPORT_STAGE=grt``
(flow/scripts/clock_report.tcl) and ``make probe-engine-rebalance``
(flow/slic_engine/rebalance_probe.tcl with flow/slic_engine/rebalance.tcl),
at 4 threads on global-route parasitics. The probe writes nothing back to the
flow, and the flow does not run it yet.

Where hold is lost
------------------

Clock arrivals at the fast corner, global-route parasitics::

    tile clock pins   columns 0 and 1: 474.1, 485.7 ps; columns 2 and 3: 542.5, 546.5 ps
    registers         474.1 to 914.7 ps, 5% 691.8, median 775.2, 95% 841.4
    earliest leaves   the ungated registers behind the builder's delay chain
                      (clkbuf_leaf_*_clk_regs), 609 to 657 ps
    latest leaves     gated branches of the core writer and update units, 862 to 897 ps
    SRAM clock pins   709.9 to 856.5 ps

4,587 endpoints miss hold (worst -227.8 ps): 4,041 at registers, 417 at
SRAM inputs, 67 clock-gate enables. By unit pair the largest groups are the
accumulator into its own SRAMs and registers (611 endpoints, capture clock
28 to 223 ps after launch), each tile into its result registers in the core
and the label unit (about 200 endpoints a tile, spine capture 300 to 370 ps
after the tile's clock pin, against about 246 ps of tile insertion delay at
the fast corner), and the update unit into the writer (157).

The tree step balanced these branches on placement estimates (runs/
engine_cts_2.rst: ungated registers 0.6 ps after the gated ones). On the
global routes the builder's chain ahead of the ungated registers, which is
mostly cell delay, stays, while the gated branches' wires grow, and the H of
the tiles' trunk reaches the east columns about 65 ps after the west ones.

The rebalance
-------------

From the clock port down, each clock cell gets in front of its input a
chain of BUFx4 delay buffers as long as the smallest lateness of every sink
below it (target minus arrival), less what its parents already got; sinks
aim at the 95th percentile of register arrivals at the slow corner
(1,173.6 ps), tile clock pins one tile insertion delay (326.8 ps) before it,
SRAMs 75 ps before it. Each round routes the new nets incrementally and
measures again. Then, in one pass, each endpoint that misses hold at the
fast corner by more than -10 ps gets a chain of BUFx2 at its pin, as long as
half of its setup slack allows (10 ps a buffer at the fast corner, 18 at
the slow).

==================== ======== ============ =============== ======================= =====================
State                buffers  setup (ps)   hold (ps)       registers at SS (ps)    tile pins at SS (ps)
==================== ======== ============ =============== ======================= =====================
global route (flow)  0        -94.7 (15)   -227.8 (4,583,  906 to 1,245, 5% 1,001, 660 to 741
                                           -334.2 ns)      95% 1,174
round 1              576      -317.9       -340.5 (1,968)  5% 923, 95% 1,124       638 to 777
round 2              +441     -208.2       -172.8 (1,470)  5% 1,100, 95% 1,151     794 to 826
round 3              +241     -182.9       -152.4 (1,747)  5% 1,134, 95% 1,164     812 to 827
round 4              +68      -182.9 (910) -128.8 (1,733,  1,097 to 1,246, 5%      812 to 827
                                           -43.3 ns)       1,137, 95% 1,164
hold chains          +6,641   -182.9 (917) -67.1 (92,      unchanged               unchanged
                                           -1.0 ns)
==================== ======== ============ =============== ======================= =====================

The flow's setup repair at global route (``repair_timing -setup -repair_tns
100``), run on the result in a session of its own (``make
probe-engine-rebalance-setup``; in the session that edits the tree,
repair_timing stopped with EST-0104, inconsistent parasitics state), took
setup to -135.9 ps on 33 endpoints (TNS -0.86 ns), the worst again the run
gate's clock-gate enable, and left hold at -67.2 ps on 95 endpoints
(-1.1 ns). The second pass of hold chains after it stopped on an endpoint
pin that the database did not name as timing did; the script now skips such
a pin and counts it.

Round 1 overshoots: inserting a chain takes a long branch off its parent's
net, and the incremental route re-routes the touched nets, so that other
sinks (the east tile columns) come earlier; the later rounds correct it.

After round 4, 1,732 endpoints still miss hold at the fast corner: 1,024
of them (the seven tile-to-label groups among the twenty largest unit
pairs) are tile outputs into the label unit, where the spine's registers now sit 205 to 238 ps after the
tile's clock pin at the fast corner, against the tile's own 226 to 258 ps.
The spine's tree scales from the slow to the fast corner by about 0.65 and
the tile's by about 0.75, so one offset, balanced at the slow corner,
leaves these hold misses at the fast one; the hold chains take them. 260
more are scan inputs into the reader, timed from the port.

The setup misses that the rebalance makes (917 endpoints, worst -182.9 ps)
are the command inlet into the sequencer (482 endpoints, -106.8 ps), inside
the label unit (154) and the sequencer into the status unit (46): the
flow's setup repair had shaped those paths to the old skew. In the flow the
rebalance and the hold chains would come before its setup repair at global
route.

What it decided: the engine's hold misses come from the tree's balance on
placement estimates, not from the data paths, and a rebalance on the
global routes plus one pass of hold chains takes hold from -334 ns to
-1 ns in about five minutes, and setup repair then brings setup back to
-135.9 ps on 33 endpoints, where the resizer's hold repair at global
route fixed three endpoints a minute (runs/engine_route_1.rst). The flow
does not run it yet, because the routed run was already under way.
Next: run both in the global-route step ahead of setup repair, give the run
gate's clock gate its share of the delay (its enable misses setup once the
registers move later), and judge setup, hold, clock slew and power there
before routing.

The global-route step of the flow now runs the rebalance and the hold chains
ahead of its setup repair (flow/slic_engine/pre_grt.tcl), and the probe's
scripts were taken out; they stand at b68ccd9.
