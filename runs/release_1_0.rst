Release run 1.0: make signoff from a clean clone of 9afb7aa
============================================================

The release run builds both levels from a clean clone of 9afb7aa with an
empty build folder and an empty HOME, by ``make signoff NUM_CORES=8`` (the
tile at 8 threads, the engine at 12, the sign-off runs at 8). It was
started at 02:52 and ran beside two engine probes of lower priority
(``nice``) at 4 threads, which slowed its placement, tree and global-route
steps.

The commit differs from run 10's flow in one respect. The tile's timing
views carry a 120 ps input slew: the slow view is written at that edge,
and every input of each view holds it as ``max_transition``, which the
engine's repair and its sign-off must then keep (doc/spec.rst, Tile
timing views). The views index their tables by output load only, and run
9's flat timing had found a 700 ps edge at tile 7's input that the view
timed at least 232 ps better.

Step times
----------

================================ ========== =========
Step                             Threads    Time (s)
================================ ========== =========
tile, synthesis to GDS and ECO   8          1,763
tile views, three corners        8          60
engine synthesis                 12         94
engine floorplan                 12         126
engine placement                 12         704
engine tree                      12         641
engine global route              12         5,051
================================ ========== =========

The tile
--------

The tile came out as in runs/tile_route_3.rst (no setup or hold violation
in its final report). Each of its three views carries ``max_transition``
120 ps on its 341 inputs.

The engine's placement and tree
-------------------------------

With the limit at the tile inputs, the placement's design repair found
715 slew violations and put 1,109 buffers into 710 nets; after it every
data input of every tile was at or under 102 ps on placement estimates.
The tree step balanced the registers to 787.3 to 885.8 ps (95% at
819.7 ps), hung the reset register at 602.7 ps against a target of
820.6 ps, added 132 hold buffers, and left setup at +1.1 ps.

Global route
------------

Global routing finished with no overflow. The design repair on the global
routes took 1,504 s (993 slew violations, 1,583 buffers in 974 nets), and
the step ended far worse than run 10::

    [INFO FLW-0098] Before the rebalance: setup -802.4 ps, hold -104.2 ps.
    [INFO FLW-0097] Rebalance: 431 delay buffers; after hold chains setup -890.2 ps, hold -26.8 ps.
    [INFO FLW-0099] After setup repair and hold chains: setup -719.1 ps, hold -26.2 ps.

(run 10: -282.9 ps before the rebalance, -127.0 ps at the end.) Every one
of the worst endpoints is a tile's pixel or control input. On the worst
path, pixel data to tile 7, one BUFx5 drives a 95.6 fF net to a BUFx12f
152 um east, whose input sees 2,166.6 ps of slew after 723.5 ps of wire::

     2   95.6   44.2   51.4 1280.2 v place27581/Y (BUFx5_ASAP7_75t_L)
               2166.6  723.5 2003.7 v place27579/A (BUFx12f_ASAP7_75t_SL)
     1   21.5  124.3  232.6 2236.3 v place27579/Y (BUFx12f_ASAP7_75t_SL)
                            -719.1   slack (VIOLATED)

The net's global route does not run the 152 um between its pins. It goes
down tile 6's west edge on M3 (x 269.6 um; the tile spans 269.2 to
397.8 um), along the tile's south edge at the die edge on M2 (y 0 to
0.6 um), up its east edge and back west along the spine's edge, about
500 um of the thin layers. The tile's abstract leaves its edge gcells
partly free, and the router took that capacity around the congested spine
edge.
Without the limit, run 9 had the same long wire in front of the tile pin
itself, where the view-based timing did not see its edge; the limit moved
the wire's end onto a buffer in the spine, where the slew counts.

Detailed routing
----------------

Detailed routing took 2,854 s at 12 threads and left 3 M4 spacing
violations, as on runs 2, 3, 9 and 10. Each lies at y 133.0 um, where the
two SRAMs of a pair (label buffer, pixel buffer, center store) meet,
between the upper SRAM's ``read_data[0]`` pin wire and the lower SRAM. The
final report of the routed database::

    [INFO FLW-0080] Routed: setup -781.8 ps, hold -51.9 ps.

The ECO stage then swapped 191 drivers up for slew, put in its hold chains
and detailed placement moved cells on 16,028 nets, which it routes again::

    [INFO FLW-0083] After the SLVT swap: setup -772.6 ps, hold -72.1 ps.
    [INFO FLW-0081] Upsized 191 drivers of nets over their slew limit.
    [INFO FLW-0082] 16028 nets to route again.

At 07:37, 84 minutes later, the ECO had printed nothing more, and the
release run's sign-off, own scripts and views had not started. A
backtrace of the ECO's process (gdb) showed it in the incremental global
route that follows the edits (``GlobalRouter::endIncremental``, in
FastRoute's maze routing): with 16,028 dirty nets on a design that routes
close to its capacity, the incremental route is close to a whole global
route. Run 9's ECO took 1,943 s in all.

Sign-off of the routed databases
--------------------------------

While the ECO ran, the sign-off command was run on the release run's
databases, each into its own folder: the tile's signed-off ECO database
(``signoff run signoff/slic_tile.toml -j 3``) and the engine's routed
database ahead of its ECO (``signoff run signoff/slic_engine.toml -j 4
-D engine_run=base``). In the clean clone their lock check reads "not
applicable"; in the project's checkout ``signoff lock`` passes.

=============== ============================================================
Check           Engine, routed database before the ECO
=============== ============================================================
slack           setup -781.9 ps at SS (465 endpoints, all tile inputs),
                -552.8 ps at TT, -433.5 ps at FF; hold -32.9 ps at FF
                (1,301 endpoints), -24.1 ps at SS at ``m_axi_bvalid``
electrical      335 pins over the slew limit at SS (worst 2.295 ns at
                ``place27579/A``), 5 over the capacitance limit
clocks          passes (port-register skew and clock slew within limits);
                fails only because signoff/pending still listed it
ir              passes: VDD 1.72%, VSS 1.88% (run 9's ECO: 2.25% and
                2.87%); fails only because signoff/pending still listed it
routing         3 M4 spacing violations (the pending row's)
equiv, rtl,     pass
power, bench,
gatesim, lvs,
crossings
=============== ============================================================

The engine's drc, mutants and record checks had not finished when this
record was written.

Flat timing of the routed engine
--------------------------------

``scripts/flat_timing.sh`` on the release run's routed engine (before its
ECO) and its routed tile, each with its SPEF::

    flat_timing:                 setup        setup  setup      hold         hold   hold
    flat_timing:                WNS ps       TNS ps   ends    WNS ps       THS ps   ends
    flat_timing: func slow      -768.7     -31913.5    451     -23.3      -1612.9    174
    flat_timing: func fast      -445.3      -3023.1     26     -32.9     -14708.3   1563
    flat_timing: shift slow     6440.6          0.0      0      10.4          0.0      0
    flat_timing: shift fast     6644.0          0.0      0      -6.2         -8.3      4
    flat_timing: FAIL (5 failures)

The engine's sign-off through the tile views gave -781.9 ps at SS on the
same database, 13.2 ps worse than flat timing: with the views written at
the 120 ps input edge, view-based and flat timing now agree within the
views' margin. On run 9 the views had been at least 232 ps optimistic.

The tile's sign-off, run on the release run's tile, ended in SIGNOFF PASS
(27 checks pass; setup +9.578 ps, hold +6.449 ps, as in
runs/tile_route_3.rst).

Power of the routed engine
--------------------------

``scripts/power_ratios.sh`` with the release run's routed engine (before
its ECO) and tile, each with its SPEF, at TT (columns in mW; the SRAM
figures rest on the typical-only fakeram model and are estimates)::

    window level    registers      clock  combinational       SRAM      cells      total
    full   spine        4.298     12.097          9.950     44.223     26.345     70.568
    full   engine      43.881     56.642         44.058     44.223    144.581    188.804
    idle   spine        1.308      7.316          0.161     19.960      8.785     28.745
    idle   engine       5.087     18.223          0.518     19.960     23.828     43.788
    half   engine      25.489     38.121         24.065     35.287     87.675    122.962
    engine cells, idle 16.48% and half load 60.64% of full load
    power_ratios: FAIL

Both ratios still miss (run 9's ECO: 16.73% and 60.84%). While idle the
spine's clock network takes 7.316 of its 8.785 mW, as before: the upper
tree above the gates, with the balance's delay chains, runs on every cycle.

Block metrics of the routed engine
----------------------------------

``scripts/block_metrics.sh --spef .../base/6_final.spef engine
.../base/6_final.odb`` on the release run's routed engine before its ECO::

    block_metrics: SLVT share of cells            4.9%                               at most 28%        PASS
    block_metrics: flops behind clock gates       94.3% (13482 of 14292)             at least 90%       PASS
    block_metrics: insertion delay min/mean/max   781.0 / 983.0 / 1058.7 ps          above 0, SPEF      PASS
    block_metrics: skew at the flops (max - min)  277.7 ps                           report

The flops' skew is 277.7 ps against 456.9 ps on run 9's ECO, and the
insertion at the flops averages 983.0 ps (run 9: 858.2 ps).

Probes beside the run
---------------------

Two probes tried changes from the release run's placement, each by the
flow's make targets at 4 threads under ``nice``, and neither reached a
timing figure on the global routes.

* The sequencer's ``run`` register clocked early, as the reset register is,
  because its paths to the clock gates' enables were the worst setup paths
  of runs 9 and 10. Its tree step hung it at 621.1 ps against a target of
  820.6 ps, and its D input kept 213.5 ps of setup slack at the tree on
  placement estimates, so a lead of about 200 ps leaves little there. The
  first global route ended with 14 overflows (M2 4, M4 6, M6 4) and the
  step stopped (GRT-0116); the release run's own first global route had
  none. The engine's global routing is that close to its capacity.
* The tiles closed to global routing on M2 to M6 (all but 1 um of each
  tile's spine side), every wire longer than 100 um split before the first
  global route (3,109 buffers in 3,020 nets), and the early ``run``
  register. The first global route took 2,406 s and kept 34 overflows
  (M4 22, M6 11, M2 1) after 30 extra rounds, and the incremental route
  after the design repair stopped on them. Closing the tiles takes the
  capacity that the spine edge needs, so the detours are a symptom of the
  spine edge's congestion, where every tile pin is reached. The wire-length
  split alone has not been tried.
