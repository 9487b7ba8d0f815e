Tile power by level and group
=============================

The power check now splits each bench window by level and by OpenSTA's power
groups, and this run gives the tile's split. The engine's routed netlist did
not exist yet because an engine flow was running, so the engine was read from
its synthesized netlist with no parasitics on either level. Every engine
figure below is therefore an estimate from the synthesized netlist without
parasitics, the tile figures are estimates without parasitics, and the SRAM
figures are estimates from the fakeram typical model.

The check was run at commit bff3860 with 3 compile jobs::

    scripts/power_ratios.sh --engine build/flow/results/asap7/slic_engine/base/1_2_yosys.v \
        --tile build/flow/results/asap7/slic_tile/eco/6_final.v --no-spef --jobs 3

It read these netlists (SHA-256 prefixes):

================================= ======================================= ============
Level                             Netlist                                 SHA-256
================================= ======================================= ============
``slic_tile``                     routed ECO build, ``6_final.v``         e19eff73991e
``slic_engine``                   synthesized, ``1_2_yosys.v``            7c9963f534e8
================================= ======================================= ============

The gate-level bench was kept from an earlier build at the same inputs
(Verilator 5.046, 643 s at 3 jobs). The workload simulation took 418 s and
OpenSTA 3.1.0 took 288 s, 707 s in all. A whole run including the build is
under 25 minutes, so no window was shortened. The windows are those of the
sign-off bench:

====== ======================== ======== =================
Window Time (ns)                Cycles   Pixel rate
====== ======================== ======== =================
full   1,143.7 to 36,703.7      40,000   4.491 Gpixel/s
idle   58,331.3 to 61,887.3     4,000    0
half   61,925.5 to 102,898.6    46,089   2.250 Gpixel/s
====== ======================== ======== =================

Every window annotated 100% of the 1,099,106 cell and port pins.

Tile
----

The tile figures are the mean of the eight instances ``u_tile_0`` to
``u_tile_7``, in mW at TT. The tile's own cells are those of its routed
netlist, but this run reads no parasitics and keeps the clocks ideal, so the
figures are estimates. The tile holds no SRAM.

====== ========== ============= ============== ==============
Window Registers  Clock network Combinational  Standard cells
====== ========== ============= ============== ==============
full   4.799      4.965         3.649          13.414
idle   0.481      1.256         0.045          1.782
half   2.719      3.120         2.003          7.842
====== ========== ============= ============== ==============

A tile takes 13.28% of its full-load power when idle and 58.46% at half
load. The eight tiles lie within 13.322 to 13.529 mW at full load and 1.781
to 1.782 mW when idle. In the idle window the clock network takes 70% of the
tile's power, because the tree ahead of the 59 clock gates toggles on every
cycle.

The tile has 5,129 registers, 926 clock-network cells (clock gates and the
tree's buffers and inverters) and 26,742 combinational cells.

Engine
------

These figures are estimates from the synthesized engine netlist without
parasitics. The spine is the engine's own cells outside the tiles, and the
SRAM column is the fakeram typical model's figure (mW at TT).

====== ======== ========== ============= ============== ============ ==============
Window Level    Registers  Clock network Combinational  SRAM macros  Standard cells
====== ======== ========== ============= ============== ============ ==============
full   spine    3.592      0.467         1.676          33.894       5.734
full   engine   41.986     40.189        30.872         33.894       113.047
idle   spine    1.271      0.095         0.083          19.960       1.449
idle   engine   5.122      10.142        0.440          19.960       15.703
half   spine    2.716      0.357         1.187          33.889       4.260
half   engine   24.466     25.320        17.208         33.889       66.994
====== ======== ========== ============= ============== ============ ==============

The synthesized spine has no clock tree, so its clock network is only its
182 clock gates. The SRAMs take 33.9 mW at full load in the fakeram model,
against the 47 mW that the specification (section Power) takes for the 8
256x128 and 6 256x64 macros at full rate. The model also gives them 20.0 mW
in the idle window.

The verdict is unchanged::

    power_ratios: idle/full 13.89% (limit 15%) PASS
    power_ratios: half/full 59.26% (limit 60%) PASS
    ratios: PASS

Before and after
----------------

=============================== =========================== ===========================
Figure                          Before (ae74695)            After (bff3860)
=============================== =========================== ===========================
Idle / full, standard cells     13.89%                      13.89%
Half / full, standard cells     59.26%                      59.26%
Full-load standard cells        113.045 mW                  113.045 mW
Groups by level                 not reported                ``build/power/power_groups.rpt``
=============================== =========================== ===========================

The "before" run is the same command on the same netlists with the script of
ae74695. The full-load figure is that of ``report_power``. The split by level
adds up to it within 0.002 mW (113.047 mW in the engine table).

Tile with its parasitics
------------------------

The script now also takes the tile's SPEF alone (``--tile-spef`` without
``--engine-spef``) and then keeps the clocks ideal. Reading the tile's
``6_final.spef`` (SHA-256 f64376a8528c) onto the eight instances at bff3860
with the same activity (``--reuse``) gave these tile figures. They are still
estimates, because the engine around the tiles is the synthesized netlist
with no wires and no clock tree:

====== ========== ============= ============== ==============
Window Registers  Clock network Combinational  Standard cells
====== ========== ============= ============== ==============
full   5.010      5.468         4.255          14.733
idle   0.481      1.359         0.045          1.885
half   2.835      3.423         2.318          8.576
====== ========== ============= ============== ==============

The tile's wires add 9.8% at full load, and the tile's ratios become 12.79%
idle and 58.21% half load. The engine's ratios became 13.37% and 58.95%.

Failing inputs
--------------

The bad input (``--bad --reuse`` with the same netlists and options, at
bff3860) swaps the full-load and idle activities and failed with exit
status 1::

    power_ratios: idle/full 719.88% (limit 15%) FAIL
    power_ratios: half/full 426.61% (limit 60%) FAIL
    ratios: FAIL
    power_ratios: FAIL

The group split was seen to fail on two altered copies of the OpenSTA script,
run once on the same activity and not committed. One dropped ``u_tile_7``
from the split, and one removed the Clock line from ``report_power``::

    power_ratios: error, the cells split by level give 37.2005 mW of Sequential against 41.9863 mW in report_power
    power_ratios: error, report_power has no Clock line that parses

An engine SPEF without the tile's SPEF is refused (``an engine SPEF needs the
tile SPEF too``).

Not done
--------

``make power-check-bad`` itself was not run, because with this build folder
its default netlists are the synthesized ones of both levels, so it would
rebuild the bench at 4 compile jobs. Its command was run with the netlists
above and 3 jobs instead. No figure here comes from a routed engine or from
propagated clocks. The synthesized engine has no clock tree, so its clock net
reaches the tiles' root buffers and the spine's registers with a slew of
3.72 ns at TT. That costs each tile's root buffer 15.6 uW at full load, about
0.1% of a tile, but it distorts the spine's register and clock figures by an
amount that was not measured.
