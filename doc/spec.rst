Admiral-SLIC specification
==========================

Admiral-SLIC is the superpixel clustering engine of the vision SoC. It
assigns every pixel of a CIELAB frame to the nearest of the centers on a
16-pixel grid, then moves each center to the mean of its pixels, and repeats
this for a set number of passes. It is built in ASAP7 at 1.125 GHz as eight
copies of one hardened tile around a spine that holds the top logic and 14
SRAMs. The ports, packets, records and DRAM formats are given in the
Admiral-SLIC interface document.

The method follows the k-means assign-then-update split of *A Library of
Parameterized Hardware Modules for Floating-Point Arithmetic and Their Use*
(section on the K-means clustering application), with an explicit rounding
after every arithmetic step, as that paper's rounding modules do (Table 1).
All arithmetic here is fixed point.

Function
--------

A frame is 1920 pixels wide and ``16 R`` rows high. Pixel ``(x, y)`` lies in
grid cell ``(gx, gy) = (x / 16, y / 16)``. The centers of the pass are one
per grid cell, ``120 R`` in all, numbered by the label ``120 gy + gx``.

Each pass has two steps:

1. Assign. Every pixel is compared with the centers of the 3 x 3 grid cells
   around its own cell that lie inside the frame. It takes the label and the
   distance of the nearest.
2. Update. Every center is replaced by the rounded mean of the L, a, b, x
   and y of the pixels assigned to it. A center with no pixels keeps its old
   value.

Pass 0 starts from the prior centers in DRAM. Pass ``p + 1`` uses only the
centers written by pass ``p``, so passes never mix.

Arithmetic
----------

Distance
~~~~~~~~

For pixel ``(x, y, L, a, b)`` and center ``(cx, cy, cL, ca, cb)``:

================ ===================================== ========== ===========
Term             Definition                            Range      Bits
================ ===================================== ========== ===========
``dL``           ``|L - cL|``                          0..255     8
``da``, ``db``   as ``dL``                             0..255     8
``dx``           ``min(|x - cx|, 255)``                0..255     8
``dy``           ``min(|y - cy|, 255)``                0..255     8
``Slab``         ``dL² + da² + db²``                   0..195075  18
``Sxy``          ``dx² + dy²``                         0..130050  17
``Wxy``          ``floor(w * Sxy / 32)``               0..1036335 20
``D``            ``Slab + Wxy``                        0..1231410 21
``dist``         ``min(D, 1023)``                      0..1023    10
================ ===================================== ========== ===========

``w`` is unsigned with 5 fraction bits, so ``floor(w * Sxy / 32)`` is the
product truncated to an integer. The saturation of ``dx`` and ``dy`` matters
only for prior centers far from their cell.

Winner
~~~~~~

The candidates of a pixel in cell ``(gx, gy)`` are numbered row-major from
the north-west. Candidate ``k`` is the center of cell
``(gx + k mod 3 - 1, gy + k / 3 - 1)``, so 0 is north-west, 4 is the pixel's
own cell and 8 is south-east. The order is the same whichever way the scan
runs. Candidates outside the frame are skipped. The winner is the candidate
with the lowest ``D``, and of two equal candidates the lower ``k`` wins. The
pixel's result is the winner's label and ``dist``.

Update
~~~~~~

For each center, ``n`` is the number of pixels assigned to it in the pass and
``SL``, ``Sa``, ``Sb``, ``Sx``, ``Sy`` the sums of their values. If ``n > 0``
each field becomes ``floor((2 S + n) / (2 n))``, the mean rounded to the
nearest integer with ties up. If ``n = 0`` the center keeps all five fields.
The count field of the written record is ``n``.

=========== ============= =========================================
Sum         Bits          Largest value (2,304 pixels in 3 x 3 cells)
=========== ============= =========================================
``n``       12            2,304
``SL`` ...  20            587,520
``Sx``      23            4,421,376
``Sy``      23            2,762,496
=========== ============= =========================================

Throughput
----------

With nine distance units a tile, the engine takes 8 pixels per cycle at its
peak. You set the number of units with the tile parameter ``DIST_UNITS``
(5 to 9), and below 9 a pixel takes two cycles. The parameter is set to 5,
the value whose synthesized tile comes nearest its planned size with the
flow's settings (see Levels). At 9 the tile synthesizes to 42,539 cells.

At five units the engine peaks at 4.5 Gpixel/s. Three streams of
1920 x 1200 at 60 fps with ten passes need 3 x 1920 x 1200 x 60 x 10 =
4.147 Gpixel/s, so the throughput goal is at least 4.15 Gpixel/s, and the
row, band and pass overheads must stay under 7.8% of the scan time. The
testbench measures the sustained rate over whole passes (``FIGURE
throughput_gpix_s``).

Architecture
------------

Levels
~~~~~~

============ =============== ====== ================ =========== ======== =================================
Level        Module          Copies Cells (planned)  Synthesized Limit    Contents
============ =============== ====== ================ =========== ======== =================================
Tile         ``slic_tile``   8      26,000           30,880      52,000   logic only, hardened once
Engine       ``slic_engine`` 1      44,000 of its    43,326      88,000   spine logic, 14 SRAMs, eight
                                    own                                   tiles
============ =============== ====== ================ =========== ======== =================================

The tile's planned size is the first estimate. The engine's is its
synthesized count of its own logic (buffers, ties, SRAMs and tiles aside),
of which 14,291 cells are registers, and no function was cut or added for
it. The engine's cells by RTL module are listed below. You can count them
again with ``scripts/synth_census.py`` on the synthesized netlist, which
gives each logic cell to the first register, SRAM, port or tile that it
feeds.

======================== ======== ========= ======================================
Module                   Cells    Registers Unit
======================== ======== ========= ======================================
slic_core_accum_lane     7,253    858       accumulator banks (four lanes)
slic_io_label            6,939    2,188     result collector and label buffer
slic_core_flush_queue    4,077    3,376     flush arbiter, 4 credits x 8 tiles
slic_io_pixel            3,149    756       pixel row buffer and broadcast
slic_core_center_store   2,846    499       center store
slic_io_queue            2,785    1,561     queues of the command, status, read
                                            and write units
slic_io_sequencer        2,739    773       frame sequencer
slic_io_slice            2,606    784       register slices on the AXI and
                                            status channels
slic_io_command          1,399    1,044     command parser, stream configuration
slic_core_update         1,257    451       center update
slic_core_request_queue  1,245    761       center request queues
slic_io_reader           1,084    119       AXI read feeder
slic_core_accum          801      90        accumulator bank control
slic_core_divider        787      111       five serial dividers
slic_core_writer         677      329       center write drain
slic_core_loader         551      82        center loads to the tiles
slic_clock_gate          522      0         179 clock gates and their enables
SRAM wrappers            943      0         inverters and logic at the SRAM pins
slic_io_inlet            345      330       command and read inlets
slic_io_writer           278      23        AXI write drain
slic_spine_core          259      146       pass bases
slic_io_status           40       8         status
slic_reset               3        2         reset pipeline
engine ports and tiles   741      0         inverters at the ports and tile inputs
**Total**                43,326   14,291
======================== ======== ========= ======================================

Stripes
~~~~~~~

Tile ``t`` owns pixel columns ``240 t`` to ``240 t + 239``, which are grid
columns ``15 t`` to ``15 t + 14``. Its candidates span grid columns
``15 t - 1`` to ``15 t + 15``, so the centers of columns ``15 t - 1`` and
``15 t`` are accumulated by tiles ``t - 1`` and ``t`` both. A local column
``c = gx - 15 t + 1`` (0 to 16) names them inside a tile.

Scan order
~~~~~~~~~~

All tiles scan their stripes together in serpentine order, even rows west to
east and odd rows back. A band is the 16 rows of one grid row. Every band
starts and ends at the west edge of the stripe. While a tile scans band
``g``, its window holds the centers of grid rows ``g - 1`` to ``g + 1`` in
the three grid columns around the pixel's cell. The window changes at these
events:

==================== ==========================================================
Event                Window
==================== ==========================================================
grid column crossed  The column that leaves is flushed (three partial sums),
                     and the prefetched column becomes active.
row turn             Nothing changes in the window. Only the prefetched column
                     is reloaded for the new direction.
band turn            The north row of three is flushed and a new south row of
                     three is loaded. The other six partial sums go on.
pass end             All nine are flushed.
==================== ==========================================================

A tile crosses 14 grid columns in each row, so each row costs 14 x 3 = 42
flushes and 42 center loads a tile, and a band turn 3 more of each.

Tile units
~~~~~~~~~~

============== ========================================================================
Unit           Function
============== ========================================================================
pixel buffer   holds two pixel words, issues one pixel a cycle (one per two cycles
               below 9 distance units) and counts row, column and band
center window  9 active centers and a prefetched column of 3, with a loaded flag per
               slot, and a request to the spine for each empty slot
distance units ``DIST_UNITS`` copies of the distance pipeline
winner select  lowest ``D`` of the valid candidates, ties to the lower index
partial sums   9 register sets (L, a, b, x, y, count), one per active candidate, by
               slot, where a flushed set is cleared in the cycle in which it is
               captured
flush queue    flushes waiting for a spine credit, marked with the last-of-row bit
result gather  eight records packed into one word, in pixel order, in label passes only
tile control   pass parameters, candidate-valid at the frame edges, clock gate enables
============== ========================================================================

Tile pipeline
~~~~~~~~~~~~~

A pixel passes nine register stages. Every stage has a clock gate of its
own, which opens only when a pixel or a pass-end token enters the stage.

====== ================ ==========================================================
Stage  Unit             Work
====== ================ ==========================================================
0      pixel buffer     issue the pixel to the distance units, which read the
                        window's centers
1      distance units   absolute differences, ``dx`` and ``dy`` saturated
2      distance units   squares
3      distance units   ``Slab`` and ``Sxy``
4      distance units   ``w * Sxy`` in two products, one for each half of ``w``
5      distance units   ``D``, or the largest value for a candidate outside the frame
6      winner select    compares within each row of three candidates
7      winner select    lowest of each row, then the three rows compared
8      winner select    the winner, as a one-hot slot
====== ================ ==========================================================

Below nine units a pixel passes stages 0 to 5 twice, each time for part of
its candidates. The distances of the first phase are held until the second
phase's arrive, and the winner stages take the pixel once. The pass-end
flushes travel the same stages as tokens, behind the last pixel.

The partial-sum select and add after stage 8 is a loop of one cycle. The
winner slot is registered ahead of it, and the loop is one adder per field
behind a candidate mux. A slot that is flushed and reused in the same cycle
takes the new pixel into a zero sum. A pixel never waits for a flush.

Engine units
~~~~~~~~~~~~

================== =====================================================================
Unit               Function
================== =====================================================================
AXI read feeder    pixel and center reads on one AR channel, the 256-to-192-bit
                   gearbox (3 beats give 4 pixel words) and the read ordering rule
pixel row buffer   two halves of 192 bits x 256, one row each, where a half fills while
                   the other feeds the tiles
pixel broadcast    one word a cycle to one tile, round robin, by tile credits
center store       two banks of 256 x 64 (by grid-column parity) holding four grid rows,
                   which answer tile requests on two lanes
flush arbiter      takes flushes from the eight tiles and routes each to its bank
accumulator banks  four banks of 256 x 128 holding a ring of eight center rows, with
                   read, add and write back and same-entry forwarding
center update      five serial dividers, which read each entry, write it back as zero
                   and send new centers to the write drain
result collector   result words from the tiles into the label buffer
label buffer       two halves of 192 bits x 256, one row of results each
AXI write drain    label bursts (last pass) and center bursts (every pass)
command and status packet parser, stream configuration, frame queue, status queue
frame sequencer    passes, ring bases, row and band progress, completion
reset and scan     reset pipeline, tile reset, scan chain stitching
================== =====================================================================

Accumulator ring
~~~~~~~~~~~~~~~~

An accumulator entry holds one center's sums (L, a, b 20 bits each, x and y
23 bits each, count 12 bits, 118 of 128 bits). The entry of center
``(gy, gx)`` is in bank ``gx mod 4`` at address ``30 s + gx / 4``, where the
ring slot is ``s = (base + gy) mod 8``. ``base`` starts at 0 after reset and
advances by the frame's ``R`` at the end of every pass's scan, so the last
rows of pass ``p`` are still being divided while pass ``p + 1`` fills other
slots, whatever the frame height. Each flush carries the pass parity, which
selects the base of its pass.

A flush is committed at most 7 cycles after the spine accepts it, when no
other flush waits for the same bank. A later flush of the same entry that
reads the bank before an earlier one has written it takes the earlier sum by
forwarding. Every entry is zero at its first flush in a pass.

A center row is complete when all eight tiles' last-marked flushes of that
row have committed. No flush reaches a row after it is complete. Rows
complete in order, and the center update divides each complete row, reads
every entry and writes it back as zero, so the slot is clear for reuse. A
sweep clears all entries after reset.

Center store
~~~~~~~~~~~~

The store holds four grid rows. Row ``gy`` of a pass is in place
``(cbase + gy) mod 4``, where ``cbase`` advances by ``R`` at the end of every
pass, like the ring base. A center is in bank ``gx mod 2`` at address
``60 q + gx / 2`` (``q`` the place). A row is loaded from DRAM only into a
free place, and it stays until its update is done, because an empty center
keeps its old value. A tile request for a row that is not yet loaded waits,
and the tile stalls at its next crossing or band start.

Rates at 8 pixels a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ========================== ============ ======
Resource                                Demand per 240-cycle row   Capacity     Load
======================================= ========================== ============ ======
AXI read data, pixels                   180 beats                  240          75%
AXI write data, labels (last pass)      180 beats                  240          75%
AXI centers in and out                  30 beats each a band       3,840        < 1%
pixel buffer half, fill and drain       240 words each             240          100%
center store reads                      336, and 24 on a band turn 480          70%
accumulator read-add-write              336, and 24 on a band turn 480          70%
dividers                                120 centers a band         240 a band   50%
======================================= ========================== ============ ======

Because a buffer half fills as fast as the other drains, the feeder issues a
row's reads while the row before it is still filling, and holds the data with
``m_axi_rready`` until the half is free.

Memories
~~~~~~~~

All 14 SRAMs are in the spine, each behind a wrapper (``slic_sram_256x128``,
``slic_sram_256x64``) around the platform macros ``fakeram_256x128`` and
``fakeram_256x64``. These are single-port, have no write mask and have
typical-corner views only. Timing through them therefore carries the 10%
derate of a typical-only view, and you must treat every figure that rests on
them as an estimate.

=================== ============================= =========
Function            Macros                        Count
=================== ============================= =========
pixel row buffer    2 x (256x128 + 256x64)        4
label buffer        2 x (256x128 + 256x64)        4
accumulators        4 x 256x128                   4
center store        2 x 256x64                    2
=================== ============================= =========

Clocks, modes and reset
-----------------------

======== ============ ====== ========= ===================
Mode     SDC clock    Port   Period    Uncertainty
======== ============ ====== ========= ===================
func     core_clk     clk    889 ps    27 ps setup, 8 ps hold
shift    scan_clk     clk    10 ns     27 ps setup, 8 ps hold
======== ============ ====== ========= ===================

There is one clock domain. ``rst_n`` is synchronous and active low. It is
registered at the port and then registered again for the spine units and for
the tiles, and every tile registers it twice more. No register has an
asynchronous reset, because the kit's scan flops have none. Every clock
gate's enable includes the local reset, and the reset and ``ctl_`` edge
registers of the tile are not gated. The synchronous reset therefore reaches
every flop, also from a pulse of one cycle while every gate is closed.

Scan
----

Full scan is used. ``scan_en`` is held at 0 in ``func`` by case analysis and
left free in ``shift``, where its paths to every ``SE`` pin and clock gate
are timed against a 3 ns budget. Every clock gate's test enable is
``scan_en``.
``scan_en`` and ``clk`` are never registered at a boundary.

Scan is inserted by the flow, not in the RTL. Before placement every flop
(``DFFHQNx1``) is rebuilt as the kit's ``SDFHx1`` with the same clock, data
and output, and with its ``SE`` on ``scan_en``. The kit's scan flop has only
the inverted output ``QN``, so every flop inverts the chain. After global
placement the flops are stitched by location. They are grouped by the clock
gate that drives them, the groups follow each other from west to east, and
each group is walked in a snake of 2.16 um bands. A link between two gate
groups crosses two branches of the clock tree and needs hold buffers. The
grouping keeps those links few, because a chain crosses between branches
only at the ends of a group.

================ ======= ========================================================
Level            Chains  Content
================ ======= ========================================================
``slic_tile``    4       5,129 flops, cut into four equal parts (1,282 or 1,283)
``slic_engine``  8       tile ``c``'s four chains in order, then segment ``c``
                         (the spine flops of the column and half of the spine
                         nearest tile ``c``), ending at ``scan_out[c]``
================ ======= ========================================================

The RTL ties each tile's ``scan_out[k]`` to ``scan_in[k]``, and the engine
connects the tile chains in series. The flow cuts these connections and puts
the flops between them, so the ports are the same in the RTL and the netlist.
Each tile's ``scan_in[0]`` stays on the engine's ``scan_in[c]`` as in the
RTL.

Each engine chain crosses from a tile branch to the spine once, from tile
``c``'s last chain into spine segment ``c``. A lockup latch (transparent
while the tile's clock tap is low) is placed at a crossing whose skew at the
fast corner exceeds the link's hold margin, with the 5% derate counted on the
clock paths that the two ends do not share. That margin is the
clock-to-output and wire less the hold time, 8 ps of uncertainty and 8 ps of
margin. A latch gives the link half a period of hold margin and costs no
shift cycle.

Power
-----

Each tile gates its pipeline stages, center registers, partial sums and
result gather. Every one of those enables also requires the tile's root
condition, which holds while the tile is in reset, holds pixels, requests,
flushes or results, or sees a pixel word, a center answer, a credit or a
result request arrive at its edge registers. Pipeline enables are computed a
stage early and registered. The reset term of every enable comes straight
from the reset register of the registers behind the gate, never through
another register. Operands are isolated by holding a stage's input
registers, not by gates inside the distance units. The result gather is
gated off in every pass but the last. The spine gates each unit on its own
activity, and the units of the frame datapath also on the run condition (see
Clock trees).

================================= =========================================
Target                            Limit
================================= =========================================
Idle power (clock on, no frame)   at most 15% of full-load cell power
Half load (tiles busy half time)  at most 60% of full-load cell power
Flops behind clock gates          at least 90%
SLVT cells                        at most 28%
================================= =========================================

Full load is three streams at their full frame rate, which keeps the engine
at 92% of its peak with five distance units. The half-load window is
therefore three streams sent in alternate bursts, so that the tiles are busy
half the time. The idle window has the clock running and the configuration
held, with no frame. The testbench prints each window's pixel rate. In the
workload the full-load window runs at 4.491 Gpixel/s (99.8% of the 4.5
Gpixel/s peak) and the half-load window at 2.250 Gpixel/s (50.0%). The
workload fails when its full-load window runs under 99% of the peak, because
with no back-pressure a tile stalls only for a center row that is not loaded
yet.

SRAM power is taken as 4 mW per 256x128 and 2.5 mW per 256x64 at full rate,
47 mW in all.

Floorplan
---------

Sizes are derived from the first synthesis with the flow's own settings (run
records in runs/).

Tile
~~~~

With five distance units the tile synthesizes to 4,063 um² of cell area and
5,129 flops. The scan swap adds 0.073 um² a flop (``SDFHx1`` for
``DFFHQNx1``), so the tile starts placement with 4,437 um². At 58% starting
utilization the core needs 7,650 um². It is 126.36 x 60.48 um (2,340 sites by
224 rows), about 2:1, so that the engine keeps 2:1 around a taller spine (see
Engine). Four rows of margin on every side give a die of 128.52 x 62.64 um.
If you set nine distance units, the tile needs about 5,900 um² with scan, and
so a die of about 148 x 72 um.

Every pin is on the south edge, which faces the spine. The tile has about 660
signal pins (pixel word 192, result word 192, flush record 102, center lanes
108, and the rest), so the edge carries about six pins a micron, on the
vertical layers M3 and M5. The pins are grouped by interface from west to
east (``ctl_``, ``pix_``, ``ctr_``, ``flush_``, ``res_`` and ``scan_``), with
``clk`` and ``rst_n`` near the middle. The tile routes on M1 to M6.

Engine
~~~~~~

The four tiles of a row and three channels of 6 um set the width, 4 x 128.52
+ 3 x 6 = 532.1 um. Two tile rows and a spine of 140.94 um set the height, so
the engine is 532.44 x 266.22 um (141,746 um², 2.0:1). Tiles 0 to 3 form the
north row in R0 and tiles 4 to 7 the south row in MX, so every pin edge
faces the spine. The spine holds the 14 SRAMs upright in one row (16.72 um
wide, 84 um high for a 256x128, and two 256x64 stacked in one column), 11
columns in all. From west to east it holds the AXI port registers, the pixel
row buffer, the label buffer, the center store, the four accumulator banks
and the command and status logic. Data therefore enters at the west edge,
flows to the tiles and back, and flushes converge on the middle of the
spine.

The spine's height is set by routing, not by cell area. The SRAMs block M1 to
M4, so along the spine the buses between the west ports, the SRAMs and the
tiles (the pixel and result words of eight tiles, 192 bits each, and eight
flush records) run on M2 and M4 above and below the SRAM row and on M6 over
it. With the planned 100 um spine, global routing overflowed on those layers
after placement. At about 140 um it routed with a few hundred overflows
(runs/engine_spine140.rst). The tiles were made wider and lower to keep the
outline at 2:1.

Power grid
----------

Both levels have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch. The
tile's grid ends on M6, and its M6 straps are its power pins.

The engine routes signals on M1 to M7. The SoC reserves every third M7 track
across the whole outline, so the engine blocks those tracks for routing, and
its grid's M7 via stacks stay on the other tracks at minimum width. M8 and M9
carry power only, in 1.6 um straps in pairs, M9 every 20 um and M8 every
10 um, and the M9 straps are the engine's power pins. The M8 pairs are twice
as dense as M9 because the minimum-width M7 between an M8 strap and the
tiles' or the spine's M6 carries most of the static drop. The outermost M8
pairs stay at least 4 um inside the north and south edges, where the tiles'
edge straps cut the M7 via stacks short.

The static IR drop is limited to 3% per rail in all. Because the drops of the
two levels add, the 3% is shared as 0.6% inside a tile and 2.4% from the
bumps to the tile pins. The tile's first routed grid dropped 0.37%.

Clock trees
-----------

Gating
~~~~~~

The design is gated at one level. Every clock gate stands next to the
registers that it clocks and takes the free clock, so no gate drives another
gate, in the tile or in the engine. A condition that would gate a whole unit
from the top of the tree is folded into each of the unit's gate enables
instead. In the tile, the root condition (see Power) is ANDed into every
gate's enable, and registers that would sit behind the root gate alone get it
as a leaf gate of their own.

In the engine, the run condition holds while a frame is queued or in flight,
up to its completion record, which follows the last write response. It is
registered a cycle early in the spine I/O and ANDed into the enables of the
read feeder, pixel buffer, label buffer and write drain, and their plain
registers and SRAM clocks get a leaf gate on it. Its reset term is taken from
the reset port register, a stage ahead of the registers' own reset. A term
registered from the same reset would open the gates a cycle late, and a
one-cycle reset would then miss a register behind a closed gate.

Root gates are avoided because the tree builder clocks a gate that drives
other gates at the top of its branch. With a gate at the root of each level
(runs/engine_grt_4.rst), the spine I/O's run gate was clocked about 640 ps
ahead of the reset register that launched its enable, and that path missed
setup by 179 ps after the tree and by 359 ps after global routing. The tile's
two levels gave it 391 to 437 ps of insertion, all of which was added to
every spine register, and the spine registers sat 740 to 1,019 ps after the
clock port.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Every figure below is for the slow corner unless a row says otherwise. The
fast corner runs at about two thirds of the slow delays (0.66 to 0.69 in run
3 of the engine's tree, 551 to 764 ps against 830 to 1,106 ps).

=============================== =============== ==========================================
Item                            Target          Derivation
=============================== =============== ==========================================
Tile insertion, clock pin to    at most 260 ps  three buffer levels to about 60 gates
registers (mean)                (175 ps at FF)  (120 ps), the gate (45 ps) and two levels
                                                to clusters of about 20 flops (80 ps)
Skew inside the tile            at most 50 ps   hold margin of the tile's shortest paths
Tile port registers             within 44.45 ps 5% of the period, the port budgets count
                                of the mean     from the mean register arrival
Engine trunk, clock port to     about 450 ps    five stages to the center and four to each
tile clock pins                                 tile column, about 50 ps a stage
                                                (451.5 ps in run 5 with no delay stages)
Spine registers (mean)          about 710 ps    tile pins plus the tile's insertion, so
                                (480 ps at FF)  that a spine register and a tile register
                                                of one link are clocked together
Spine register spread           within 44.45 ps port registers within 5% of the period of
                                of the mean     the mean, as in the tile
SRAM clock pins                 75 ps ahead of  the macros want 50 ps of hold on every
                                their writers   input (50 ps at FF)
=============================== =============== ==========================================

The routed tile of one gate level (runs/tile_route_3.rst) has 281.9 to
321.5 ps of insertion at the slow corner, 298.7 ps on average, and 39.6 ps of
skew, against 391 to 437 ps with two levels. That misses the 260 ps target by
about 39 ps. The tree builder balances every gated branch against the
deepest one, and the largest gates drive 193 flops each (the pixel buffer's
entries). Splitting those gates is the next change to try, but which branch
sets the depth has not been traced.

Tile tree
~~~~~~~~~

The tile's tree starts at ``clk`` on the spine-facing edge and ends on 5,129
flops. The edge registers that sit on no gate are balanced against the gated
branches by the builder's delay chain. The flow takes buffers off the end of
that chain until the port registers' mean sits about 15 ps ahead of the
overall mean in the placement estimate, because routing along the pin edge
adds about 30 ps there.

Tile timing views
~~~~~~~~~~~~~~~~~

The engine sees a tile through its timing view. The view's arcs run from the
clock pin, so they contain the tile's own tree, and the flow takes the tile
insertion delay as the middle of the shortest and longest clock path in the
view.

The views are written by ``write_timing_model``, which indexes their tables
by output load only. A view therefore times the tile at the input edge of
the session that wrote it, whatever edge the engine brings. The slow view is
written with a 120 ps transition at every data input, and every input of each
view carries a ``max_transition`` of 120 ps, which the engine's repair and
its sign-off hold. The fast view keeps ideal edges, the early case for hold.
Run 9's flat timing had found a 700 ps edge at tile 7's input that the view
timed at least 232 ps better. The
engine's design repair at global route holds that limit with its 25% slew
margin.

Engine tree
~~~~~~~~~~~

The engine's tree is built from the data flow, not by the tree builder
alone (runs/engine_cts_2.rst). The tiles and SRAMs leave the clock net while
the builder makes the tree of the spine's registers and clock gates. The
tiles then get a trunk of their own. It runs through five repeater stages
from the west clock port along the spine's center line to the engine's
center, and then through an H of equal branches to the four tile columns.
Each column tap drives the north and the south tile, so the eight tile pins
arrive together.

Delay stages at the center, on the side that is early, set the spine's
registers one tile insertion delay after the tile pins. The register tree's
top moves from the builder's wire repeaters to the same center. Each SRAM
joins the tree of its own clock, through a clock buffer of its own beside its
clock pin, at the net whose arrival lies nearest to 75 ps ahead of the
registers that write it.

The tree builder balances each gate's own branch but not the gates against
each other. On run 6's tree the gates' register groups had means from 620 to
811 ps on placement estimates, each group within about 10 ps, and the
global-route spread and the hold repair followed from that. The tree step
therefore finishes the tree itself, on placement estimates at the slow
corner, in four steps, after it has taken off the builder's dummy loads
(inverters with no load that even out its nets). The steps below would
count those as sinks: on the second release run one of them stood 90 um
from a port register in the same group, and the group's buffer half-way
between them left the register 123.5 ps late.

1. Far sinks. Every clock net whose sinks lie more than 70 um from the
   driver is fed through lines of buffers at most 70 um apart
   (runs/engine_cts_7.rst). An unbuffered wire's delay grows with the square
   of its length, and the router's detours cost most there. This rule misses
   nets whose sinks lie close but whose total wire is long
   (runs/engine_grt_8.rst).
2. Span. Every clock net whose driver and sinks span more than 60 um (half
   perimeter) is halved, each half behind a buffer at its centre, until every
   net fits. A wire's delay grows with the square of its span, and one net of
   17 sinks within 70 um of its driver took 227.7 ps on the global routes
   (runs/engine_grt_9.rst).
3. Slew. Each clock net whose sinks see more than 50 ps of slew gets the
   largest buffer or gate as driver, and the register nets still over that
   are cut into groups behind buffers of their own. Each tile pin gets a
   buffer beside it.
4. Balance. The whole tree is balanced to one target, the 95th percentile of
   the register arrivals. A delay chain goes in front of each early branch,
   in front of a gate's clock pin first, so that the gate stays as early as
   its registers. The tile pins aim at one tile insertion delay before the
   target and the SRAMs at 75 ps before it. Registers that share a leaf net
   with later ones get a chain in front of their own clock pin.

The global-route step puts each split buffer at the centre of its sinks
again, splits every clock net whose registers see more than 50 ps of slew
into groups of about eight, each behind a buffer of its own, balances the
tree again on the global routes and adds hold chains at the endpoints that
still miss hold. Hold is fixed at its cause, the skew. The same step then
closes timing ahead of detailed routing: the cells of paths under 5 ps of
setup slack go to SLVT, setup is repaired to 25 ps over zero, hold chains are
added again at a margin of 15 ps, and the design is repaired for slew and
capacitance. After detailed routing the ECO stage only swaps threshold
twins, which keep every outline and pin, so nothing is routed again:
OpenROAD's detailed router does not take up the routed engine in a new
session (runs/engine_route_4.rst). The flow reports the hold buffers of every
stage. If a repair has not converged within about half an hour, stop it and
find its cause.

Reset register
~~~~~~~~~~~~~~

The spine's reset register is the one register that is clocked early on
purpose. It drives the synchronous resets and the gate enables of the whole
spine, about 14,000 pins behind some 740 ps of buffers and wire. Clocked with
the others it has no time left for that net, and run 8 missed setup by 346 ps
from it (runs/engine_grt_8.rst). The tree step therefore hangs it on the
register tree's nearest net that arrives about 200 ps ahead of the balance
target, and neither balance moves it. Its only input is the reset port
register, a short path that takes the 200 ps from its setup slack. Its
shortest reset paths lose the same 200 ps of hold slack at the slow corner
(about 130 ps at the fast one), which the hold repair restores. The
global-route step hangs it again about 200 ps ahead of the new target
between its two balances, because the rest of the tree comes out later on
the routes (in run 9 it ended 376 ps ahead at the fast corner).

Clock and budgets
-----------------

======================= ============ ===========================================
Budget                  Value        Derivation
======================= ============ ===========================================
Period                  889 ps       1.125 GHz
Setup uncertainty       27 ps        specification
Tile input and output   400 ps       45% of the period on each side of the
                                     tile's edge registers
Spine wire between      about 400 ps the period less the tile's own budget,
registers                            uncertainty and clock-to-output, enough
                                     for a wire of up to 250 um with repeaters
AXI ports               355 ps       NoC router adjacent
Command and status      445 ps       scheduler across the die
======================= ============ ===========================================

RTL freeze
----------

The RTL is frozen at commit 7d58917, and the outlines are frozen with it.

============ =============================== ============== ======================
Level        Die (width x height)            Area           Core
============ =============================== ============== ======================
Engine       532.44 x 266.22 um              141,746 um²    the whole die
Tile         128.52 x 62.64 um               8,050.5 um²    126.36 x 60.48 um
============ =============================== ============== ======================

The sign-off holds both outlines as goals (die area 141,745 to 141,747 um²
for the engine and 8,050 to 8,051 um² for the tile). The engine reaches a
global route without overflow on this outline (runs/engine_cts_2.rst). After
the freeze you must give every RTL change a reason from a report, a review or
a failing test, and name that reason in its commit.

Changes after the freeze:

* ca11ccd, the spine I/O. The run gate's enable is ``~rst_n | busy``
  without ``start_valid``. The gate sits at the top of the clock tree, and
  ``start_valid`` from the command inlet at the east edge missed setup into
  it by 142.4 ps after the tree and 181.4 ps after global routing
  (runs/engine_cts_2.rst, runs/engine_route_1.rst). The datapath now gets its
  first edge a cycle after a START is taken. The engine's bench (13 of 13)
  and the four-state reset check pass on the change, and the tile's RTL is
  unchanged.
* 60cbee2, the spine I/O and the tile. Clock gating has one level (see
  Clock trees). The run gate was clocked at the top of its branch, about
  640 ps ahead of the register that launches its enable, and the enable
  missed setup by 179.2 ps after the tree (runs/engine_grt_4.rst). The
  sequencer now registers ``run`` a cycle ahead, and ``run`` or the tile's
  root enable is part of the enable of every gate that was below those
  gates, so every register keeps its clock edges. The sign-off bench (13 of
  13 at both levels), coverage, the mutant bars and the four-state reset
  check pass on the change.
* ccf2b2b, the spine I/O. The registers behind every port's valid and
  ready (the command inlet, the status slice, the AR, AW and W slices, the R
  inlet and the B ready) are reset from ``spine_rst_n & early_rst_n``, one
  edge ahead of the rest of the spine. A master on ``rst_n`` may present a
  word from the first edge at which it samples ``rst_n`` high, and after a
  one-cycle reset while idle the command port took that word and the same
  edge's reset dropped it, so a CONFIG was lost (a bench case added with the
  change fails on the old RTL). The engine's bench (15 of 15), coverage, the
  mutant bars and the four-state reset check pass on the change, and the
  tile's RTL is unchanged.
