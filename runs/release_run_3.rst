Third release run: hold chains at the instance origin, then a route cut off by a machine stop
=============================================================================================

``make signoff`` (NUM_CORES=8, the engine at ENGINE_CORES=12, the tile's
sign-off beside it at SIDE_CORES=3) from a clean clone with an empty build
folder and an empty HOME, on 2026-12-25. The machine was stopped during the
engine's detailed routing and its build folder and logs were lost with it;
the figures below are those read from the run's log while it ran. Nothing
of this run is signed off, and no layout picture of it exists.

First start, dbfaf3b (08:46)
----------------------------

The tile and its views were built, and the engine ran through global
routing. After the closure script's hold chains, global-route setup slack
was -976.5 ps (it had been -110.5 ps before them). The run was stopped.

Cause. ``hold_chains`` and ``hold_branches`` in the engine's global-route
closure placed the first cell of each chain at the origin of the endpoint's
instance, its lower left corner, instead of at the endpoint's pin. For a
register that is a few microns; for an SRAM or a tile it is the macro's
corner, up to a hundred microns from the pin. The chains were legalised at
that corner and wired back to the pin, so each added the long wire to the
setup path it shares. With the repair margins passed as zero (before
ff6b289) only already failing endpoints were chained, and few of them were
macro pins, which is why earlier runs showed only a crowd of chain nets and
shorts at the lane-0 accumulator SRAM's corner. With the margins in user
units far more endpoints get chains (3,504 in the second start below),
among them SRAM and tile pins.

Mend (012c8ae). A chain starts at the centre of the endpoint pin's
geometry (``pin_center`` in the closure script).

Second start, 012c8ae (10:43; brought to da70ca7 at 10:55)
----------------------------------------------------------

The clone was pulled to da70ca7 while the tile was being built; that commit
changes only the tile's recorded sign-off figures, which no step reads.

============================ ===============================================================
Step                         Result read from the log
============================ ===============================================================
tile flow, views, sign-off   SIGNOFF PASS slic_tile, 28 passed; setup +9.6 ps, hold +6.4 ps,
                             flop skew 40.2 ps
engine tree step             12 min 32 s; 12 hold buffers, 514 delay buffers
engine global route          25 min 7 s, 0 overflows, 1,577,646 um of wire
after the balance and chains setup -110.9 ps, hold -15.1 ps; chains on 3,504 endpoints,
                             4,952 buffers
after the SLVT swap          setup -41.2 ps, hold -31.0 ps
hold chains, second round    5,426 endpoints, 6,727 buffers in all
hold branches                1,612 endpoints, 2,794 buffers
end of global route          setup -59.7 ps, hold +2.2 ps (OpenROAD's estimates, FLW-0099)
detailed route               iteration 14 with 60 violations at 12:09; then the machine
                             stopped
============================ ===============================================================

What it decided. With the margins in user units and chains at the pin, the
global-route closure ends with hold met on the estimates (+2.2 ps) and
setup within 60 ps, which is the state in which detailed routing is to
start. Whether routing keeps hold above zero, and what the repair in the
detailed route's session does on the engine, was not measured.
