Engine trial placement with scan, 532 um outline
================================================

The engine on its new outline (532.44 x 266.22 um, spine 140.94 um) was
placed with the tile's placed views (``make trial-engine``, variant
``trial``, 8 threads), to judge the floorplan before the tile is routed. The
swap rebuilt 14,291 engine flops as scan flops and the stitch made eight
segments of 1,786 or 1,787 flops ahead of the tiles' chains.

============================ ==================
Figure                       Trial 1
============================ ==================
Cells after placement        52,642
Cell area                    9,031 um²
Setup WNS, slow corner       -527.8 ps
Failing endpoints, slow      14,311
Worst functional path        -53.3 ps
Hold WNS, fast (ideal)       -10.5 ps
Overflow M2 / M4 / M6        305 / 1,408 / 1,288
Overflow, total              3,036
============================ ==================

Almost every failing endpoint is a scan flop's ``SE`` pin::

    -527.8    259  scan_en -> u_io.u_reader.u_inlet.capture_data[*]$_DFF_P_/SE
    -495.5   3241  scan_en -> u_core.g_tile[*].u_flush_queue.g_entry[*].entry[*]$_DFF_P_/SE

The flow frees ``scan_en`` after the swap, so that hold repair covers the
chains, and the placer then timed the 14,291-flop buffer tree at the
functional period against a 445 ps port budget. Those paths steer
timing-driven placement and are never functional: ``scan_en`` changes only in
shift mode, where sign-off checks a 3 ns budget. The worst real paths are the
command decoder into its input queue (-53.3 ps) and the center store's pop
count into the tiles' request queues (-36.9 ps).

The overflows lie in the middle of the spine (x 250 to 320 um), where the
eight tiles' flush records and center lanes meet the accumulator banks and
the center store, on the horizontal layers. Over the SRAM row only M6 runs
west to east, because the macros block M1 to M4. M7 carries 1.8% of its
capacity.

Fixes for the next trial: the engine's swap hook adds a setup false path from
``scan_en`` (the tile, whose tree has a third of the flops and whose worst
paths were functional, keeps the shared hook), and the engine's global
routing derates M4 to M7 by 15% instead of the platform's 25%, keeping 25% on
M2 and M3 for pin access.
