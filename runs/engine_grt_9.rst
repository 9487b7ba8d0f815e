Engine run 9: an early clock for the spine's reset register
===========================================================

Run 9 is the engine of run 8 (runs/engine_grt_8.rst) with three changes in
the flow (281765c): the spine's reset register is clocked about 200 ps
ahead of the balance target, the global-route setup repair is bounded to
the worst 10% of its violating endpoints with 30 passes each, and the
engine runs at 12 threads. The build folder was empty, so the tile was
rebuilt first (same figures as runs/tile_route_3.rst: setup +9.58 ps) and
the engine was built from synthesis on its views.

Step times (s, 12 threads): synthesis 62, floorplan 89, placement 717,
tree 411, global route 2,803 (pin access 176, routing 865 with no
overflow, design repair 693, setup repair 514).

The tree
--------

::

    [INFO FLW-0067] Delayed 223 early registers by 235 stages; registers 709.4 to 849.9 ps (5% at 712.2, 95% at 743.1).
    [INFO FLW-0100] Early clock: u_reset.spine_rst_n$_DFF_P_ on clk_rebalance_62 (driver at 515.3 ps, 9.6 um away).
    [INFO FLW-0102] Early clock: u_reset.spine_rst_n$_DFF_P_ clocked at 519.5 ps, target 744.3 ps.

The tree and its balance repeated run 8. The reset register moved onto a
net 9.6 um away and is clocked 225 ps ahead of the target. After the tree
the setup repair left -23.0 ps at a sequencer frame gate's enable (run 8:
-30.6 ps) and the hold repair 1,431 buffers (run 8: 1,436), so the early
clock cost no hold buffers that show. Hold stayed at -78.7 ps at the status
port's ``sent_ready`` register, as in run 8.

Global route
------------

On the global routes the registers spread from 751.5 to 1,094.3 ps before
the rebalance (run 8: 755.6 to 1,026.2 ps), and the reset register's paths
were no longer the worst. The worst setup path ends at a label buffer
gate's enable (``u_io.u_label.g_tile[4].u_gate``):

======================================== ========= =========
Point                                    Setup     Hold
======================================== ========= =========
before the rebalance                     -335.2 ps -244.5 ps
after the rebalance and hold chains      -294.6 ps -192.0 ps
after the bounded setup repair, chains   -99.7 ps  -168.7 ps
======================================== ========= =========

The setup repair took 514 s for 166 of 1,669 violating endpoints and
ended by itself, so the bound works. The hold chains left 14 endpoints
whose setup slack has no room for a chain.

The late tail
-------------

A probe read the global-routed database after the design repair and
followed the clock path of every register above the 95th percentile (715
registers) up to the clock port. 260 of them hang below one net of the
register tree, ``clknet_2_1_0_clk_regs``, which is also run 8's worst net:

::

    clknet_leaf_15_clk_regs   sinks 10   wire  22.9 ps  cell 102.5 ps  out 1063.0 ps  BUFx24
    clknet_2_1_0_clk_regs     sinks 17   wire 227.7 ps  cell  54.7 ps  out  732.8 ps  BUFx24
    clknet_1_0_0_clk_regs     sinks 2    wire  50.6 ps  cell  29.7 ps  out  627.6 ps  BUFx24

The net drives 17 buffer inputs of 2.3 fF each, all within 70 um of its
driver, so the reach rule does not touch it, but its wire to the last sink
takes 227.7 ps and the slow edge costs the next buffer another 102.5 ps.
At about 20 ohm/um on M4 and M5 a net's wire delay grows with the square
of its span, so the fix is a bound on every clock net's span, not on the
distance to the driver: the tree step now halves every clock net whose
driver and sinks span more than 60 um (half perimeter), each half behind a
buffer at its centre, until every net fits (run 10).

Detailed routing and the first sign-off
---------------------------------------

At 12 threads detailed routing took 2,502 s (run 3 at 8 threads: 6,612
s) and left 3 violations after 25 rounds; the final report 405 s. The
final report gave setup -117.2 ps (slow corner, ``u_io.u_pixel.pix_data[46]``
to tile 3's input) and hold -132.1 ps (fast corner, from the reset
register to ``u_core.u_loader.row[5]``).

The hold miss is the early clock's: the balance leaves the reset register
where the tree step put it, while the rest of the tree moved later on the
global routes, so at the fast corner the register was clocked at 360.8 ps
and the register it resets at 736.7 ps, 376 ps apart where the plan had
about 130. The global-route step now hangs it ahead of the new target
again between its two balances (f06aad3).

A sign-off run on this database (stopped after its timing checks to free
the cores for the ECO) failed ``parasitics`` on 4,894 nets and could not
read the final netlist (``rtl``, ``equiv``, ``ir``, ``structure`` and
``gatesim``)::

    fail SS: 4894 of 69342 loaded nets have no or partial parasitics (unrouted or open?): hold_chain_0_0, ...
    error run: yosys exited with 1: .../final.v:240563: ERROR: Failed to detect width for identifier \hold_chain_686_1!

The hold chains named each net after its buffer, and a Verilog module has
one name space for nets and cells, so the netlist did not read back and
the SPEF writer's names did not match. The chains now name their nets
apart, and the engine's ECO renames every net that shares a cell's name
(the 4,894 nets of this database). Its timing checks, read with those
nets unannotated:

=================== ============================================ =========
Check               Worst                                        Endpoints
=================== ============================================ =========
setup, func, SS     -117.2 ps, pixel data to tile 3's input      193
hold, func, FF      -151.8 ps, reset register to loader row      363
hold, func, TT      -96.4 ps, the same                           84
slew, func, SS      0.6485 ns at two register-tree leaf buffers  50 pins
=================== ============================================ =========

Passed: lock, size, placement, design, grid, bench, coverage, macros,
corners and lvs. Not run: drc, routing, clocks and the checks after them.

The ECO
-------

The engine's ECO stage (flow/slic_engine/eco.tcl) ran on this database
for the first time to the end, in 1,943 s, and its final report in 404 s::

    [INFO FLW-0080] Routed: setup -117.2 ps, hold -151.8 ps.
    [INFO FLW-0070] SLVT round 1: 193 endpoints under 5.0 ps, 645 cells swapped.
    [INFO FLW-0070] SLVT round 2: 36 endpoints under 5.0 ps, 42 cells swapped.
    [INFO FLW-0070] SLVT round 3: 21 endpoints under 5.0 ps, 0 cells swapped.
    [INFO FLW-0083] After the SLVT swap: setup -126.3 ps, hold -151.8 ps.
    [INFO FLW-0081] Upsized 642 drivers of nets over 290.0 ps of slew.
    [INFO FLW-0092] Hold chains: 679 endpoints, 975 buffers; 14 endpoints left for lack of setup slack.
    [INFO FLW-0082] 8910 nets to route again.
    [INFO FLW-0084] Renamed 5052 nets that shared a cell's name.

The ECO read the routed database's own SPEF, whose hold-chain names did not
match (see above), so its timing left those nets unannotated. The SLVT swap
made the worst setup slack 9.1 ps worse, which was not traced. Detailed
routing of the touched nets left 3 violations.

============================= ============== ==============
Final report                  Routed         After the ECO
============================= ============== ==============
setup, worst                  -117.2 ps      -101.7 ps
setup, total                  -3,838 ps      -1,728 ps
hold, worst                   -132.1 ps      -111.1 ps
routing violations            3              3
============================= ============== ==============

After the ECO the worst setup path runs from the sequencer's run register
to a label buffer gate's enable (``u_io.u_label.g_tile[4].u_gate``), and
the worst hold path is still the reset register's (to
``u_core.g_tile[6].u_request_queue.count[2]``, fast corner).

Sign-off of the ECO
-------------------

``signoff run signoff/slic_engine.toml -j 12`` on the ECO's database
(the configuration of c29d770; the crossing entry below was added
afterwards):

============ ====== ==========================================================
Check        Result Figure
============ ====== ==========================================================
equiv, rtl   pass   every compared output equal (scan_en = 0), and the
                    reader's ``may_read`` decided; their pending rows are
                    removed, since each chain now enters its tile first
slack        open   setup -101.7 ps at SS (113 endpoints), hold -127.8 ps at
                    FF (167 endpoints), from the reset register
electrical   open   slew: 50 pins over at SS, worst 0.6546 ns at the leaf
                    buffer ``clkbuf_leaf_52_clk_regs``
clocks       open   port-register skew 177.2 ps at SS (6 of 732 over, the
                    reset port register at 982 ps against a mean of 805 ps),
                    clock slew 68.8 ps at TT (2 pins)
ir           open   VDD 2.25% (pass), VSS 2.87% at ``clkbuf_2_0_0_clk_regs``
routing      open   3 M4 spacing violations at SRAM ``read_data[0]`` pins
drc          pass   no marker, the north edge's V7 enclosure included; its
                    pending row is removed
record       fail   the figures differ from those recorded after run 3, and
                    the bench's were never recorded (no run with --record)
crossings    fail   8 scan ports into tile scan inputs unlisted in functional
                    mode; now a static crossing with its reason, which passes
                    (``--only crossings``)
============ ====== ==========================================================

Passed as well: lock, size, placement, structure, bench, grid, design,
coverage, macros, parasitics, corners, power, gatesim, lvs, exceptions,
constrained, sdc, mutants and goals. The run took 32 minutes at 12 jobs
beside a detailed routing run, and ended ``SIGNOFF FAIL slic_engine (not
signed off): 20 passed``. The remaining checks are given in signoff/pending.

Run 10 at global route
----------------------

Run 10 is run 9 with the clock span rule (every clock net halved until
driver and sinks span at most 60 um, 108 nets cut with 202 buffers), the
rebalance guarded against a subtree with no balanced sink, and the reset
register hung again ahead of the new target between the global-route
balances. Its first try without the guard grew to 47 GB in the
global-route balance and was stopped: the subtree that held only the reset
register kept the 1e9 sentinel of its need, and the balance began to put
that many delay buffers in front of it.

================================= ================= =================
Point                             Run 9             Run 10
================================= ================= =================
registers after the tree          709.4 to 849.9 ps 783.3 to 876.4 ps
hold buffers after the tree       1,431             172
registers on the global routes    751.5 to 1,094 ps 820.9 to 1,049 ps
before the rebalance (setup/hold) -335.2 / -244.5   -282.9 / -137.7
after repair and chains           -99.7 / -168.7    -127.0 / -59.0
================================= ================= =================

Run 10 was then routed and given its final report, by the flow's own make
targets on its global-route database (the run's stamps predate the last
edit of the clock procedures, which moved two procedures without changing
what they do), at 12 threads beside the sign-off and CI runs. Detailed
routing left 3 violations after 25 rounds. Its ECO was not run.

============================= ============== ==============
Final report, before any ECO  Run 9          Run 10
============================= ============== ==============
setup, worst                  -117.2 ps      -114.5 ps
setup, total                  -3,838 ps      -3,403 ps
hold, worst                   -132.1 ps      -64.8 ps
routing violations            3              3
============================= ============== ==============

Run 10's worst setup path runs, as in run 9's ECO, from the sequencer's
run register to a label buffer gate's enable (tile 7's), and its worst
hold path is still the reset register's, at the fast corner.

The sign-off's timing checks alone (``--only slack,clocks,electrical``) on
run 10's routed database, before any ECO:

=================== ============================================ =========
Check               Worst                                        Endpoints
=================== ============================================ =========
setup, func, SS     -114.5 ps, sequencer run register to tile    166
                    7's label gate enable
hold, func, FF      -64.4 ps, reset register to a flush queue    276
hold, func, TT      -37.7 ps, the same                           26
slew, func, SS      0.4756 ns at a hold chain's input; no clock  30 pins
                    pin among the worst (run 9: 0.6546 ns at a
                    register-tree leaf buffer)
port skew, SS       135.8 ps, the reset port register at 996.7   6 of 732
                    ps against a mean of 860.9 ps (run 9's ECO:
                    177.2 ps)
clock slew, TT      67.0 ps at a label buffer register           9 pins
=================== ============================================ =========

A probe of run 10's tree routed
globally with the clock held to M5 to M7 (the layers were honoured: the
upper nets' guides lie on M5 and M6 with M1 to M4 only at the pins) spread
the registers from 718.8 to 1,035.6 ps (95% at 978.2 ps), no better than
the stock M4 to M7, so the clock's layers are not the cause. The guides of
the tile trunk's centre net (``clk_tiles_0``, 67 um from the driver to
each branch) wander 60 um north through the congested spine centre and
back, which gives it 81 ps of wire delay on the global routes; where the
router detours clock nets through congestion is the next thing to trace.

Power and block metrics of the ECO
----------------------------------

``make power-check`` on the final netlists of this ECO and of the tile,
each with its SPEF, at TT (the SRAM figures rest on the typical-only
fakeram model and are estimates)::

    full   spine        4.295     11.651          8.134     44.223     24.080     68.304
    idle   spine        1.312      7.302          0.158     19.960      8.772     28.732
    half   spine        3.092     10.013          4.713     35.287     17.817     53.104
    engine cells, idle 16.73% and half load 60.84% of full load
    power_ratios: idle/full 16.73% (limit 15%) FAIL
    power_ratios: half/full 60.84% (limit 60%) FAIL

(columns: registers, clock network, combinational, SRAMs, standard cells,
all in mW). Both ratios miss. While idle the spine's clock network takes
7.30 mW of its 8.77 mW of standard-cell power, because the upper tree
above the gates runs on every cycle and now carries the balance's delay
chains and the BUFx24 drivers of the slew repair. A tile idles at 12.72%.

``make block-metrics-engine``: SLVT 5.4% of cells, 94.3% of the flops
(13,482 of 14,292) behind clock gates, insertion 599.6 / 858.2 / 1,056.5
ps min / mean / max at the flops (456.9 ps of skew).

Flat timing of the ECO
----------------------

``make flat-timing`` on both levels' final netlists with their SPEF fails
in both modes:

============ ============== ======== ============== ========
Mode, corner Setup WNS      Ends     Hold WNS       Ends
============ ============== ======== ============== ========
func, slow   -334.3 ps      181      -9.7 ps        34
func, fast   -59.5 ps       3        -127.8 ps      569
shift, slow  +6,507.1 ps    0        -4.7 ps        1
shift, fast  +6,651.2 ps    0        -127.7 ps      88
============ ============== ======== ============== ========

The worst setup path is new: pixel data from the spine's pixel buffer to
tile 7's edge registers, at the far east end::

     43.0 1018.2 v place21418/Y (BUFx12f_ASAP7_75t_SL)
    782.9 1801.2 v u_tile_7/hold5216/Y (BUFx2_ASAP7_75t_R)
         -334.3   slack (VIOLATED)

One BUFx12f drives the wire across the spine to the tile's input, and the
slow edge at the tile's first buffer costs most of the 782.9 ps. The
engine's sign-off on the same database, which times the tile through its
view, found no setup path worse than -101.7 ps, so it times these paths at
least 232 ps better: the views are optimistic for a slow edge at a tile
input. Flat timing is the one that sees it; the long spine-to-tile wires
need repeaters before the engine's view-based slack can be trusted there.
The hold misses are the reset register's.
