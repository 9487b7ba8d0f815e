Engine clock tree built from the data flow
==========================================

The engine was placed again against the routed tile's views (tile ECO run,
``eco/views_6_final``), because views after the tile's tree give a top clock
latency about 40 ps over the routed tile's (``signoff help closing``). The
placed figures match runs/engine_cts_1.rst. Runs at 8 threads, commit
e0245d3 for the run that completed.

Why the stock tree failed
-------------------------

A probe of the first tree (database of runs/engine_cts_1.rst, slow corner,
placement parasitics, flow scripts in /tmp not kept) traced the clock paths.
The clock enters at the west edge on the spine's center line. The builder
ran three wire repeaters 230 um east to its root, put the tiles on a macro
tree (pins 474 to 577 ps after the port) and delayed the spine's registers
behind chains of up to 17 delay buffers to meet the tiles' insertion delay,
so the registers sat 900 to 1,200 ps after the port.

What the flow does now
----------------------

``flow/slic_engine/pre_cts.tcl`` takes the 8 tile and 14 SRAM clock pins off
the clock net, so the builder sees only the spine's 14,291 registers and
their clock gates. ``flow/slic_engine/post_cts.tcl`` then

1. builds the tiles' trunk: five BUFx24 stages from the west port to the
   engine's center (x = 266.15 um), one buffer of the tiles' own there, and an
   H of equal branches to the four tile columns, each column tap driving the
   north and the south tile. Every buffer stands in a gap between the spine's
   SRAMs. The eight tile pins arrive within 2.4 ps of each other;
2. moves the register tree's top from the builder's wire repeaters to the
   center, and cuts the builder's chain ahead of the 809 ungated registers
   from 21 to 18 buffers, which brings their mean to the 13,482 gated ones'
   (65.8 ps late before, 11.6 ps early after);
3. adds delay stages on the tiles' side until the spine's registers sit one
   tile insertion delay (326.8 ps at the slow corner, the middle of the
   tile view's shortest and longest clock path) after the tile pins: nine
   stages, 339.0 ps apart;
4. hangs each SRAM on the net of its own clock's tree, within 120 um of its
   clock pin, whose arrival is nearest to 75 ps ahead of the mean clock
   arrival at the registers that write it (the macros want 50 ps of hold);
5. re-reads the constraints and repairs setup, then hold, with up to 30% of
   the instances as hold buffers.

The flow's SDC no longer times scan-input setup at the functional period: a
scan flop passes SI only while scan_en is high, which the functional mode
never has, and the shift mode times SI at its 10 ns period.

Runs of the tree step
---------------------

=========================================== ============================ ===============================
Run                                         Result                       Cause
=========================================== ============================ ===============================
1: trunk, SRAMs 20 ps ahead of their        stopped by hand in hold      hold repair stuck on one scan
writers, scan-input setup timed             repair (7,096 buffers)       input at -101.9 ps
2: scan-input setup freed                   stopped: RSZ-0060 at 13,334  still stuck on that scan input
                                            hold buffers                 (-58.1 ps); SRAM write data
3: SRAMs 75 ps ahead, 30% buffers (e0245d3) completed                    see below
4: each SRAM behind a buffer of its own     completed: hold repaired     trial (variant ``tree2``, same
(trial, 4 threads, then 226105e)            with 6,004 buffers           placement, script in /tmp)
=========================================== ============================ ===============================

After the completed run (slow corner for setup, fast for hold, placement
parasitics, ``4_1_cts.odb``)::

    registers  slow 830.1 to 1,105.7 ps (5% 844.0, mean 926.9, 95% 1,009.6)
               fast 551.5 to 763.8 ps (mean 611.4)
    tile pins  slow 623.4 to 625.8 ps, fast 424.0 to 426.1 ps
    worst slack max -161.5   (u_io.u_run_gate.u_icg/ENA)
    worst slack min -113.8   (u_core.u_center_store.g_bank[1].u_bank.u_macro/we_in)
    setup TNS -8,595.4 ps, 244 endpoints; hold 170 endpoints
    instances 81,258 (taps, end caps and macros included), of them 14,507
    hold buffers and 2,887 clock cells

Before repair, 4,544 endpoints missed hold (grouped by start and end):
SRAM inputs 1,287 (sum -115.0 ns), register D inputs 2,165 (-64.5 ns), tile
outputs to registers 906 (-13.8 ns), scan inputs 182 (-7.1 ns).

What the figures show
---------------------

* The registers' spread comes from the builder's gated branches: over the
  185 clock-gate groups the mean arrival runs from 887 to 1,080 ps at the
  slow corner, while inside a group it varies by a few picoseconds. A probe
  that delayed every early leaf net up to the 90th percentile (4,299 delay
  buffers, not kept) did not lower the register-to-register hold misses
  (2,165 endpoints and -64.5 ns before, 1,972 and -71.9 ns after): most of
  them are direct register transfers whose data path is shorter than the
  scan flop's hold time plus 20 to 40 ps of skew, so they need hold buffers
  with any tree of this depth.
* Several SRAMs hang on a net whose driver lies up to 112 um away; the
  placement estimate then gives their clock pin up to 208 ps of wire delay,
  and they sit up to 200 ps late (accumulator lane 0 bank 0 at 1,065.5 ps
  against an aim near 870). Run 4 puts a buffer of each SRAM's own beside
  its clock pin. On the same placement it repaired hold completely (worst
  +3.2 ps) with 6,004 buffers (+0.7% area) against 14,507 (+1.2%) and a
  -113.8 ps miss in run 3, and left 9 setup endpoints (worst -142.4 ps, the
  run gate) against 244. The SRAM clocks still land 11 to 87 ps after their
  aim, because the wire to the new buffer costs more than the 25 ps allowed
  for it; they sit near their write registers' mean instead of 75 ps ahead.
* The run gate of the spine's I/O (``u_io.u_run_gate``) is clocked at the
  top of the tree, about 500 ps ahead of the registers, and its enable
  (``~rst_n | busy | start_valid``) is combinational from the command inlet at
  the east edge: it misses setup by 161.5 ps after repair. Registering that
  enable a cycle early is an RTL change with this run as its reason.

Global routing of run 3
-----------------------

The flow's global route of run 3 ran 15 of its 30 extra iterations in
50 minutes and was stopped. A probe of the same database with five extra
iterations (``global_route -allow_congestion``, not kept) left 2,020
overflows, M4 882 and M6 965, all between x = 240 and 360 um and
y = 60 and 200 um: over the accumulator and center-store SRAMs, which block
M2 to M4, so that the horizontal buses between the east tiles and the
spine's west units cross on M6 (42% used there, M7 2.7%)::

    Layer  Resource  Demand   Usage   Overflow
    M2     1726899   501626   29.05%   153
    M4     1897980   581173   30.62%   882
    M6     1463544   615650   42.07%   965
    Total 10458950  2587205   24.74%  2020

The lasting fix is in the floorplan: fewer horizontal buses over the SRAM
block, or SRAMs set so that their blockage leaves M4 channels along the
spine.

Tree and global route of the flow (9df0256)
-------------------------------------------

The flow then took run 4's tree (``flow/slic_engine/post_cts.tcl`` with the
SRAM buffers, 8 threads; the same repair figures as the 4-thread trial:
setup -142.4 ps on 9 endpoints and -408.2 ps in all at the end of setup
repair, hold +3.2 ps after 6,004 buffers; 63,546
standard cells without taps and end caps, 10,595.5 um2; registers 879.9 to
1,056.8 ps at the slow corner, mean 964.1, and 567.5 to 680.7 ps at the fast
one) and let
global routing alone use 90% of M4 to M7 (``flow/slic_engine/pre_grt.tcl``;
the placer keeps 85%). A probe with five extra iterations left 164
overflows; the flow's global route reached 0 after 17 extra iterations::

    Layer  Resource  Demand   Usage   Overflow
    M4     1913785   584953   30.57%   0
    M6     1660769   611336   36.81%   0
    M7     1129924    35347    3.13%   0
    Total 10688772  2600605   24.33%   0

Repair on global-route parasitics then found the tile clock pins and the
spine's registers out of balance: setup into the tiles started at -481.6 ps
(``u_tile_7/pix_data[46]``) and was repaired to -83.6 ps (37 endpoints, the
run gate's enable worst), but 6,753 endpoints missed hold, worst -195.3 ps
from tile 7's result word into ``u_io.u_label.g_tile[7].result``, 323 ns in
all. Hold repair managed 180 rounds in 6 minutes and was stopped, so the
engine was not detailed-routed in this run.

The tree step balanced the tiles against the registers on placement
parasitics with every clock wire estimated on M5. A probe of the tree's
database (``global_route -allow_congestion`` with five extra iterations,
then both estimates, slow corner, not kept) shows that the means stay in
balance::

    placement parasitics       tile pins 689.8 ps, registers 1,029.2 ps, 339.4 apart
    global-route parasitics    tile pins 730.5 ps, registers 1,082.5 ps, 352.0 apart

against the aim of 326.8 ps. So the hold misses after global routing do not
come from the trunk's balance as a whole. A second probe of the same kind
(fast corner for hold, the flow's SDC) counts 166 hold endpoints on placement
parasitics (worst -12.4 ps) and 2,912 on global-route parasitics (worst
-145.6 ps). On the path that the flow's repair met first, tile 7's result
word into ``u_io.u_label.g_tile[7].result[143]``, slack goes from +17.3 to
-25.2 ps: the capture clock's leaf nets grow slower once routed (the run
gate's leaf ``clkbuf_leaf_5_u_io.run_clk`` takes 72.7 ps at the fast corner,
its register leaf 22 ps with a 67 ps slew), while the tiles' trunk, whose
delay stages take 14.2 ps each at the fast corner against 26.5 ps at the
slow one, barely moves. The flow's own repair, which had first repaired
setup and resized and buffered on the way, met -195.3 ps on that endpoint.
Next: balance the spine's branches and the tiles again on global-route
parasitics before hold repair, and give that repair the buffer room it
needs. The setup misses into the tiles are long data
paths: tile 7 takes pixel data from the pixel buffer at the west end of the
spine, about 400 um away.
