Tile routed, first sign-off run
===============================

The tile of run 2 in runs/tile_scan_1.rst was taken to GDS (commit 9735db7,
8 threads) and through ``signoff run signoff/slic_tile.toml``.

Global routing ended with no overflow, and detailed routing converged to zero
violations in seven iterations (38 minutes)::

    detailedroute__route__drc_errors__iter:0 12132
    detailedroute__route__drc_errors__iter:3 40
    detailedroute__route__drc_errors__iter:7 0

============================== ==============================
Figure                         Value
============================== ==============================
Cells, utilization (final)     34,958, 64.6%
Setup WNS, slow (sign-off)     +3.6 ps
Hold WNS, fast (sign-off)      -0.3 ps (one scan link)
Wire length                    163,293 um
SLVT share                     9.3% (own script)
Flops behind clock gates       93.7% (4,804 of 5,129, own script)
Clock insertion, slow          392 to 476 ps, 84 ps between flops
============================== ==============================

Sign-off passed lock, design, placement, grid, parasitics, electrical, lvs,
corners, bench, routing, coverage, exceptions, constrained, sdc and drc. It
failed three checks on the design::

    fail hold/func/FF: -0.000341 ns (at least 0), g_unit[4].u_distance.weight[6]$_DFF_P_/QN
        to edge_rows[5]$_DFF_P_/SI; 1 of 10317 endpoints miss
    fail port_skew/func/SS/core_clk: 0.058339 ns (at most 0.04445),
        edge_pix_data[116]$_DFF_P_/CLK at 0.4472, mean 0.3888; 324 of 651 port registers over
    fail port_skew/func/TT/core_clk: 0.048358 ns (at most 0.04445), ...; 87 of 651 over

and ``record`` (no row in runs/signoff.csv yet). The checks gatesim, size,
equiv, rtl, structure, crossings, power and ir did not run to the end: their
Yosys processes were stopped by a command of ours that ended a stray
synthesis run at the same time, so this run gives no verdict on them.

The port skew comes from the tree. The edge registers sit ahead of the root
clock gate, and the tree builder balances them against the gated tree with a
chain of eleven 25 ps delay buffers, which overshoots: the port registers
land up to 58 ps after the mean arrival of all registers at the slow corner.
The tile's post-tree hook (``flow/slic_tile/post_cts.tcl``) now takes buffers
off the end of that chain while that brings the port registers nearer a
point 15 ps ahead of the mean (about 30 ps is added by routing along the pin
edge), and repairs hold to 12 ps instead of 8 to cover the 0.3 ps miss. The
next run takes the tile again from its placed database.
