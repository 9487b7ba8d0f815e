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
