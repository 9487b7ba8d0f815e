Engine with scan through placement, first clock tree
====================================================

The engine on its 532.44 x 266.22 um outline was built against the tile's
views after the tile's tree (``views_4_cts`` of the tile's second scan run,
commit 7292260 and 1b86eb4, 8 threads) with the fixes of
runs/engine_trial_1.rst in place.

============================= =====================================
Figure (slow corner)          After placement
============================= =====================================
Cells, cell area              64,047, 9,385 um² (15.2% of the core)
Setup WNS, TNS                -128.4 ps, -624.8 ps, 26 endpoints
Hold WNS, fast (ideal)        -55.6 ps (tile result words)
Scan segments                 8, of 1,786 or 1,787 flops
Global-route overflow         238 (M2 28, M4 96, M6 113, M5 1)
============================= =====================================

The scan false path took the 14,291 ``scan_en`` endpoints out of placement.
The two worst endpoints are scan links to the east ports: ``scan_in[4]`` to
the first flop of segment 4, which lies at the west end of the spine
(-128.4 ps), and tile 4's last chain to ``scan_out[4]`` (-116.7 ps), which
with ideal clocks carries the tile's whole insertion delay. Every functional
path is within 30 ps::

    -128.4      2  scan_in[*] -> u_io.u_reader.u_inlet.capture_data[*]$_DFF_P_/SI
    -116.7      1  u_tile_4/scan_out[*] -> scan_out[*]
     -30.0      1  u_io.u_pixel.active$_SDFFE_PN0P_/QN -> u_io.u_pixel.frame[*]$_SDFFE_PN0P_/D
     -27.0      2  u_io.u_command.u_inlet.u_queue.count[*]$_SDFF_PN0_/QN -> u_io.u_command.state[*]$_DFF_P_/D

Global placement spent 27 routability iterations and ended at a
weighted congestion of 1.32 (1.36 in the trial). A trial global route of
the placed engine (``report_place``, five congestion iterations) left 238
overflows, against 3,036 in the trial and 231,499 with the planned 100 um
spine, so the outline is close to routable before the flow's own global
route and its thirty iterations::

    M4             1897980        560470           29.53%             2 /  0 / 96
    M6             1463544        605850           41.40%             1 /  0 / 113
    Total         10459755       2446431           23.39%             5 /  1 / 238

The clock tree step failed twice:

* The first SRAM hook-up took the nearest leaf of any tree and put the pixel
  buffer's SRAMs on the center store's gated clock. That would have changed
  the function, so the run was stopped; ``flow/slic_engine/post_cts.tcl``
  now follows the tree that each SRAM's own clock net became.

* The second stopped in hold repair::

      final |  1 | 13443 |  0 | +1.1% | -106.581 | -6398.569 | u_reset.port_rst_n$_DFF_P_/SI
      [INFO RSZ-0032] Inserted 13443 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

  Of 4,860 hold endpoints the repair spent 563 rounds on one scan input, the
  reset port register's, without closing it, and ran out of buffers.

Setup repair after the tree also left the run gate of the spine's I/O units
(``u_io.u_run_gate``) 275 to 303 ps short on its enable. The tree builder
balances the spine's registers to the tiles' insertion delay (189 to 395 ps
in the tile's views), so the leaves sit about 400 ps after the root, while a
gate at the top of the tree samples its enable early. That enable is
combinational (``~rst_n | busy | start_valid``, with ``start_valid`` decoded
from the command inlet), so it cannot absorb the difference.

A probe run of the tree step (the same placed database, setup repair only,
6 threads, variant ``ctsprobe``, not kept) gave the cause of both failures.
The tree is far too deep and uneven: registers sit 740 to 1,019 ps after the
clock pin at the slow corner, and the run gate's clock pin 335 ps::

    Clock core_clk
    1018.65 source latency u_reset.tile_rst_n$_DFF_P_/CLK ^
    -334.99 target latency u_io.u_run_gate.u_icg/CLK ^
     691.59 setup skew

With leaves that far apart, 3,944 endpoints missed hold before repair
(worst -209 ps). By kind: SRAM write data and addresses from their write
registers (about 1,400, the fakeram inputs need about 50 ps of hold), tile
outputs into the flush queues, request queues and result registers (about
1,100), and the AXI and command input registers (about 320), whose ports
count from the mean arrival while their registers sit far from it.

Next steps: build the engine's tree from the data flow instead of the stock
builder, as a trunk along the spine with balanced taps to the tiles' clock
pins, the SRAM groups and the spine's gates, so that the spine's registers
sit within a few tens of picoseconds of each other; register the run gate's
enable a cycle early as the tile does
(an RTL change with this report as its reason), order each scan segment from
the east edge so that it starts near its port, and find why the reset port
register's scan input cannot be repaired before the tree is built again. The
engine was not routed in this run.
