Engine run 4: new chain order, slew margin and grid, rebalance at global route
===============================================================================

The engine was built again from synthesis with the flow of 30b58be (8
threads): each chain stitched through its tile first, scan input setup timed
at the functional period, repair with 25% slew and 20% capacitance margin,
M8 pairs every 10 um, and a global-route step that splits wide clock nets,
balances the tree on the global routes and chains hold ahead of setup
repair. The tile was not built again: only the engine's part of the shared
stitching script changed. The run stopped at global route, and it was not
routed. A probe of the same step with the gated branches left alone
(``REBALANCE_GATES=stop``, variant ``gates``) ran on the same tree.

Floorplan, placement and tree
-----------------------------

The grid's V7 arrays all sit inside their M7 straps now (0 of 2,756 short of
the 11 nm enclosure at floorplan, against 46 of 1,431 in the routed database
of runs/engine_route_3.rst, where the top M8 strap met M7 straps cut short
beside the tiles' edge vias). The first placement stopped in the stitching
script: the timing-driven placer had buffered the ``scan_out`` ports, which
30b58be handles. The chains hold 1,786 or 1,787 spine flops each, behind
their tile's four.

The tree step took 1,338 s. Its hold repair at 30 ps of margin found 19,142
endpoints and inserted 21,665 buffers, and stopped at the reset port
register (``u_reset.port_rst_n``, -147.7 ps), whose input path has no setup
room. After the tree, with placement parasitics, the worst setup paths were::

    u_reset.tile_rst_n -> u_io.u_run_gate.u_icg (enable)          -179.2 ps
    u_reset.tile_rst_n -> u_io.u_command.g_stage[1].u_gate.u_icg  -127.1 ps
    scan_in[4] -> u_tile_4/scan_in[0]                              -125.7 ps

The last one is the wire from the east scan ports to a west tile, where the
tile's view asks for 219.1 ps of setup at its first scan input. The scan
ports' setup is false in the functional mode since 42b7455 (every SE is
``scan_en``, which that mode holds at 0), and the shift mode times it.

Global route
------------

Global routing ended with 0 overflows (M6 at 37%), and repair with the new
margins found 736 slew and 2 capacitance violations (962 buffers, 1,037 s).
23 clock nets over 55 ps of slew at the slow corner were split, the worst
at 235.1 ps (tile 6's result registers in the label unit, 13 sinks).

=========================== ================ ================== ====================
State (slow setup, fast     flow of 30b58be  probe, gated       earlier probe
hold, global routes)        (gates through)  branches left      (runs/engine\_
                                             alone              rebalance_probe.rst)
=========================== ================ ================== ====================
before the rebalance        -328.6 / -376.7  -328.6 / -376.7    -94.7 / -227.8
after 4 rounds              -665.7 / -155.8  -416.5 / -235.9    -182.9 / -128.8
delay buffers               1,277            371                1,326
hold chains                 6,141 buffers,   13,713 buffers,    6,641 buffers
                            hold -104.6      80 left out        
after setup repair          -359.1 (312      not reached        -135.9 (33
                            endpoints)       when recorded      endpoints)
=========================== ================ ================== ====================

The earlier probe started from a tree whose setup the flow had already
repaired at global route (-94.7 ps), so its first row is not the same state
as the others. In both runs of this tree the worst setup endpoint was the
enable of the spine I/O run gate, ``u_io.u_run_gate.u_icg/ENA``, at
-331 ps during most of the repair; the repair took 3,041 s and did not move
it. The gate's clock pin is at the top of the tree, about one register
insertion delay ahead of the registers that launch its enable
(``~rst_n | busy``, where ``rst_n`` is a reset register with thousands of
loads), so a later register tree takes the same amount off that path. With
the rebalance through the gates, delay put below a gate makes this worse
(-665.7 ps on a flush queue entry after round 2, from tile outputs into
registers whose gated branch got no delay); left alone, the gated branches
keep their early registers, and hold needs twice the chains.

The step then stopped after its setup repair (``invalid command name
NULL``): the second pass of hold chains reused the names of the first, so
no database was written. 71e38ac numbers the chains past those in the
database.

What it decided
---------------

The rebalance and hold chains at global route do not close this tree: the
clock gates' enables, launched from late registers and captured at gates
clocked at the top of the tree, bind setup in either mode. Before the next
routed run, the run gate's enable needs a path of its own (a register next to
the gate, or the gate moved down the tree with its share of the delay), the
tree step's hold margin needs to leave the shift paths less buffered, and
the global-route step's time (1 h 58 min, 51 min of it in setup repair)
needs to come down. Nothing of this run was routed or signed off.

Clock gate cloning (run 5, tried and taken out)
-----------------------------------------------

A trial of the tree step (5b3b2b1, from synthesis with the flow of that
commit) first cloned every clock gate with more than 32 sinks by location
(384 clones beside the 179 gates, the run gate in 20 parts), so that each
gate would stand near its registers. It did not move the gates' clocks
later: the clones still head branches with gates of their own, and the
enable net now fans out across the spine. The tree step's setup repair
started at -1,283.0 ps on a run gate clone's enable and ended at -201.3 ps
on the run gate's enable (-179.2 ps without clones, run 4), so the change
was reverted and the tree step was stopped before its hold repair ended.

The path that binds, after run 4's tree with placement parasitics::

    u_reset.tile_rst_n/CLK    1109.4 ps  (16 delay buffers, 410 ps, on the ungated branch)
    u_io.u_run_gate.u_icg/ENA 1497.2 ps  arrival
    u_io.u_run_gate.u_icg/CLK  469.5 ps  (+ 889 ps), required 1317.9 ps

The register that launches the enable is clocked about 640 ps after the
gate. What is left to try is a register of its own for each root gate's
enable, clocked from the gate's own tap, which the RTL's reset pipeline
does not have today.

Not checked: the probe's setup repair was still running when this record
was written; the tile was not rebuilt with the shared stitching script's
new content (its part of the script is unchanged).

.. image:: engine_grt_4.png

The placed engine with its tree (4_cts), the tiles in the north and south
rows and the SRAMs in the spine.
