Tile routed, second sign-off run
================================

The tile of runs/tile_route_1.rst was taken again from its placed database
(commits 7292260 and 1b86eb4, 8 threads) with the delay-chain trim and the
12 ps hold target in its post-tree hook, to GDS, and through
``signoff run signoff/slic_tile.toml --record``.

The hook took two of the eleven delay buffers ahead of the edge registers::

    [INFO FLW-0060] 644 port registers, 18.9 ps after the mean of 5129 flops.
    [INFO FLW-0061] Removed delaybuf_47_core_clk (25.2 ps); port registers now 7.8 ps after the mean.
    [INFO FLW-0061] Removed delaybuf_46_core_clk (25.3 ps); port registers now -3.3 ps after the mean.

=============================== =================== ===================
Figure                          Route 1             Route 2
=============================== =================== ===================
Hold buffers after the tree     2,528               2,159
Cells (routed)                  34,958              34,506
Setup WNS, slow, sign-off       +3.6 ps             -3.0 ps (1 endpoint)
Hold WNS, fast, sign-off        -0.3 ps             +0.8 ps
Port register skew, slow        58.3 ps (324 over)  11.2 ps (none over)
Port register skew, typical     48.4 ps (87 over)   10.7 ps
Skew between flops, slow        84.3 ps             46.1 ps
Clock insertion, slow           392 to 476 ps       391 to 437 ps
Static IR drop, VDD / VSS       not run             0.35% / 0.37%
Power, workload, TT             not run             11.44 mW
SLVT share (own script)         9.3%                9.4%
Flops behind gates (own script) 93.7%               93.7%
Detailed-route violations       0                   0
=============================== =================== ===================

Sign-off passed 25 checks, among them bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, clocks, power, ir, drc and lvs. It failed
one item::

    fail setup/func/SS: -0.003048 ns (at least 0), pixel_valid[8]$_SDFF_PN0_/QN
        to u_flush_queue.g_shadow[0].record[18]$_DFF_P_/D; 1 of 10317 endpoints miss

The path runs from the pixel buffer's valid flag through a buffer of
fanout 76 and one of fanout 15 (128 ps) into the flush queue's shadow
record. The launching flop sits at the end of a delay chain of the
register tree (421 ps) while the capturing one is clocked at 396 ps. The
miss is listed in signoff/pending; the fix planned is an ECO on the routed
database that sizes up the fanout-15 buffer, as a scripted stage. The own
scan shift simulation passes on this netlist (four chains of 1,282 or 1,283
flops, ``make scan-check-tile``). This run wrote the tile's row of
runs/signoff.csv.
