Tile timing ECO
===============

The tile of runs/tile_route_2.rst missed setup by 3.0 ps at one endpoint
(``pixel_valid[8]`` to ``u_flush_queue.g_shadow[0].record[18]``). The ECO
stage (``flow/slic_tile/eco.tcl``, variant ``eco``, ``make route-tile``)
starts from the routed base database, reads its extracted parasitics, and
swaps every logic cell of each setup path with less than 5 ps of slack to its
SLVT twin. The flavours share outline and pins, so no wire moves; ORFS then
writes the final report and the GDS again.

The first version also swapped the launching flop's clock buffers, because
the path that OpenSTA lists continues into the clock network; it was stopped
before its report, and the stage now leaves the path at the launching flop's
clock pin::

    [INFO FLW-0070] Round 1: 1 endpoints under 5.0 ps, 12 cells swapped to SLVT.
    [INFO FLW-0071]   place2956 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
    ...
    worst slack max 7.06

============================== ============== ==============
Figure                         Before (base)  After (ECO)
============================== ============== ==============
Setup WNS, slow, sign-off      -3.0 ps        +7.1 ps
Hold WNS, fast, sign-off       +0.8 ps        +0.8 ps
SLVT cells                     3,136          3,148
Sign-off verdict               FAIL (slack)   PASS
============================== ============== ==============

``signoff run signoff/slic_tile.toml --record`` on the ECO run (commit
239d01b) ended with SIGNOFF PASS: 26 checks pass (among them slack, clocks,
bench, coverage, mutants, gatesim, equiv, rtl, crossings, power, ir, drc and
lvs) and the rest are not applicable (no macros, no antenna rules in the kit,
nothing frozen, no goals, faults or rebuilt views listed). It wrote the
tile's rows of runs/signoff.csv. Power on the workload at TT is 11.44 mW and
the static drop 0.37%. The own block metrics on the same database: SLVT
9.4%, flops behind gates 93.7%, utilization 63.8%, insertion 391 to 437 ps
with 46 ps between flops. The ECO run is the tile that sign-off reads
(signoff/slic_tile.toml) and whose views the engine takes.
