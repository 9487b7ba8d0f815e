Engine global-route probes: the tiles closed to global routing
==============================================================

Four probes of the engine's first global route, each from the release
run's tree (``4_cts.odb`` of the release run of 9afb7aa, runs/release_1_0.rst)
with the same global-route command (``-congestion_iterations 30``), and an
ECO probe on the release run's routed database. None of these databases
was signed off; the slack figures are OpenROAD's on global-route estimates
(``estimate_parasitics -global_routing``) at the slow corner, before any
repair.

Why
---

On the release run, the worst setup paths were pixel and control inputs of
the tiles (-781.9 ps at sign-off). The net of pixel data to tile 7 ran about
500 um round tile 6 for 152 um between its pins. The tile's abstract
obstructs M1 to M6 over x 1.08 to 127.44 um and y 0 to 61.583 um of its
128.52 x 62.64 um outline, so a strip of about 1 um along its sides and its
far edge stays free on every layer, and the router used it to get round
the congested spine while it removed overflow.

Global route
------------

Each probe measured every net that drives a tile input (2,607 nets): its
global-route length against its pins' half perimeter.

================================ ========== ======== ========== ========= ==========
Probe                            Extra      Routing  Setup      Nets over  Wire
                                 iterations time     after GR   by >100 um length (um)
================================ ========== ======== ========== ========= ==========
release settings (25% M2-M3,     28         33 min   -871.2 ps  6 (worst  1,663,226
10% M4-M7)                                                      389 um)
critical-net preference 10%      28         29 min   (same      (same     1,663,226
                                                     routes)    routes)
15% M2-M3, 5% M4-M7              26         24 min   -727.3 ps  3         1,641,768
15% / 5%, tile rows closed on    13         9 min    -145.5 ps  0 (worst  1,590,250
M2-M6 but for 5 um at the spine                                 56 um)
edge
================================ ========== ======== ========== ========= ==========

The critical-net probe ran inside the flow's global-route step
(``-critical_nets_percentage 10`` with the placement's timing estimated
before it) and was stopped after its first route, which equalled the
release run's layer by layer: in this OpenROAD the option did not change
the routes. The first probe reproduced the release run exactly, so the
probes compare with it.

All four ended with no overflow. Closing the tile rows (a global-routing
region adjustment of 1.0 on M2 to M6 over each tile from 3 um beyond its
sides to 5 um short of its spine edge, where its M5 pins are reached) took
the detours away and gave the router less to remove: it converged in half
the iterations and in a quarter of the time. The worst setup paths after
that route are no longer tile inputs::

    u_core.u_writer.records[99]$_DFF_P_/D            -145.47 (VIOLATED)
    u_io.u_label.g_tile[7].u_gate.u_icg/ENA          -138.61 (VIOLATED)
    u_io.u_command.g_stream[1].u_gate.u_icg/ENA      -115.99 (VIOLATED)

The flow takes the last setting (flow/slic_engine/pre_grt.tcl); the probe
script itself was a scratch script and is not kept.

ECO stage on the release run's routed database
----------------------------------------------

The ECO stage was run on the release run's routed database by itself, in a
variant of its own, to find why the release run's ECO did not end::

    [INFO FLW-0092] Hold chains: 2176 endpoints, 5911 buffers; 13 endpoints left for lack of setup slack.
    [INFO FLW-0103] Locked 67580 unchanged cells for detailed placement.
    [INFO FLW-0082] 13033 nets to route again.

With unchanged cells locked around detailed placement, 13,033 nets were
routed again, and their incremental global route took minutes (16,028
nets in over two hours on the release run, where detailed placement moved
cells freely). Its detailed route then stopped at an untouched cell::

    [ERROR DRT-1231] Pin u_core.g_tile\[4\].u_flush_queue.g_entry\[0\].entry\[65\]$_DFF_P_/SE does not have access point

The stage now keeps a free site beside each new or resized cell and, on
DRT-1231, routes the named pins' nets again (up to three attempts). A
second probe padded the cells that only changed threshold voltage too,
which moved them and raised the nets to route to 16,910; those cells are
now locked.

The hold chains leave the update unit's divider registers (-32.9 ps at FF)
alone: the long subtract path into the same pins leaves 23 to 36 ps of
setup at SS. ``hold_branches`` (flow/slic_engine/rebalance.tcl) puts the
delay on an input pin further back on the short path whose worst setup
path has room for it; on this database it mended 443 more endpoints with
1,149 buffers and left 45. In that session the worst setup then read
-1701.5 ps, which a fresh session on the saved database did not repeat
(-753.1 ps, the value before the branches): the edited nets' parasitics
in the ECO session are stale, so the stage prints no timing after these
edits as a result.

Design and setup repair in the ECO, before the hold chains, on the same
database::

    [INFO FLW-0083] After the SLVT swap: setup -772.6 ps, hold -72.1 ps.
    [INFO FLW-0111] After design repair: setup -674.9 ps, hold -72.1 ps.
    [INFO FLW-0112] After setup repair: setup -584.8 ps, hold -62.9 ps.

The detoured wires stay: the fix for them is the global route above.
