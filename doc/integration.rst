Admiral-SLIC integration notes
==============================

The engine ``slic_engine`` is one hard macro of 532.44 x 266.22 um. It
contains eight copies of the hardened tile ``slic_tile`` (128.52 x 62.64 um)
in two rows, with the spine between them, and 14 SRAM macros in the spine.
You place it as one block. The tiles are not seen at the SoC level, but
their views are delivered so that you can time the engine flat if you want
to. The ports, packets and DRAM formats are given in the Admiral-SLIC
interface document, and the figures of the last runs in the README (sections
Status and Targets and results).

Ports and budgets
-----------------

Every functional input is registered at the boundary except
``m_axi_arready``, ``m_axi_awready``, ``m_axi_wready`` and ``m_sts_tready``,
which reach the clock-gate enables and next-state logic of the output slices
before a register. Every functional output is a constant or comes straight
from a register. A budget is the input or output delay outside the engine,
the part of the 889 ps period given to the SoC's paths. It is counted from
the mean clock arrival at the engine's port registers, not from the ``clk``
pin. The engine's own paths get the rest, less the 27 ps setup uncertainty.

========================================= ====== ============ ========== ===================================
Ports                                     Edge   Layers       Budget     Peer
========================================= ====== ============ ========== ===================================
``clk``                                   west   M4           (clock)    SoC clock tree, spine center line
``rst_n``                                 west   M6           445 ps     reset synchronizer of the SoC
``m_axi_*``                               west   M4, M6       355 ps     NoC router next to the engine
``s_cmd_*``, ``m_sts_*``                  east   M4, M6       445 ps     scheduler across the die
``scan_en``                               east   M4, M6       3 ns       test controller, shift mode only
``scan_in``, ``scan_out``                 east   M4, M6       445 ps     test controller (3 ns in shift)
========================================= ====== ============ ========== ===================================

In shift mode (10 ns) every port has a budget of 3 ns. ``scan_en`` is held at
0 in functional mode, so it is timed only in shift mode, to the ``SE`` pin of
every scan flop and the test enable of every clock gate. In functional mode
``scan_in`` and ``scan_out`` are timed for hold only. The budgets are timed
with a ``BUFx2_ASAP7_75t_L`` driving every input and a load of 5 fF on every
port.

Pins alternate between M4 and M6 along the spine's height, 2 um inside the
spine's edges. ``clk`` and ``rst_n`` sit on the spine's center line on the
west edge.

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (889 ps) in functional mode and
10 ns in shift mode. The engine's tree is built inside the block from the
``clk`` pin. Its insertion delay, from the pin to the mean of the port
registers, is what your tree must balance against at the flops that talk to
the engine. Give the engine's ``clk`` pin that much less latency than those
flops. The Liberty views carry the insertion in their arcs, so a tool that
times the engine from its views balances to it without further setting.

The table gives, per corner, the reference register that the hand-off
constraints of the fourth release run count the port budgets from (the
register whose clock arrival lies nearest the mean, see Hand-off SDC) and
its clock arrival, early and late, with the derates and the extracted
parasitics. Every port register lies within the sign-off's port-register
skew limit (44.45 ps at SS) of the mean. The engine is not signed off, so
these figures will move.

======== ============================================== =====================
Corner   Reference register                             Arrival, early / late
======== ============================================== =====================
SS       ``u_io.u_reader.u_inlet.u_queue.g_entry[0]``   801.1 / 914.1 ps
         ``.entry[234]``
TT       ``u_core.u_loader.center_read_addr[33]``       625.1 / 711.7 ps
FF       ``u_io.u_reader.u_inlet.capture_data[177]``    524.2 / 595.8 ps
======== ============================================== =====================

Reset
-----

``rst_n`` is synchronous, active low, and is also the ARESETn of the AXI link
and both streams. It is registered at the port, so it must come from a flop
of the SoC's reset synchronizer that is clocked by the same tree. A pulse
must be at least 4 cycles long after power-up. The edge from which every
valid and ready output is 0 is given in the interface document, section
Reset. A pulse of one cycle while the engine is idle resets every register. With
transfers in flight, keep to 4 cycles or more, because the peers that share
``rst_n`` would otherwise see pre-reset valids. ``s_cmd_tready`` rises at
most 300 cycles after ``rst_n`` is sampled high.

Scan
----

The engine has 8 chains, ``scan_in[c]`` to ``scan_out[c]``, with all scan
ports on the east edge. Chain ``c`` runs through the four chains of tile
``c`` in order and then through a segment of the spine flops nearest that
tile.

=============================== ==================================================
Part of chain ``c``             Flops
=============================== ==================================================
tile ``c``, four chains         5,129 (1,282 or 1,283 a chain)
spine segment ``c``             1,786 or 1,787 (one eighth of the spine's flops,
                                as stitched in runs/engine_grt_4.rst)
whole chain                     6,915 or 6,916
=============================== ==================================================

Every flop is the kit's scan flop with ``SE`` on ``scan_en`` and only the
inverted output, so each flop inverts the chain. Hold ``scan_en`` at 1 and
shift at 10 ns or slower. Hold it at 0 in functional mode, where no path from
``scan_in`` or to ``scan_out`` is timed for setup. ``scan_out`` is valid only
in shift mode, and your logic must not sample it in functional mode. The test
enable of every clock gate is ``scan_en``, which opens all gates while
shifting.

Power
-----

The engine has no power pins below M8. Its supplies are M8 and M9 straps of
1.6 um in pairs, with M9 every 20 um (vertical) and M8 every 10 um
(horizontal). The outermost M8 pairs lie 4 um inside the north and south
edges. Note that the M8 straps are not pins over their length, because the
engine's grid makes pins of its M9 straps only (``-pins M9`` in the engine's
grid script), so your grid connects to the engine on M9. Connect the SoC's
M9 or higher grid to the engine's M9 straps, 27 for each supply, over the
whole outline.

The feed points are the M9 straps. The sign-off's static IR analysis holds
every M9 strap pin of a supply at its ideal voltage, so its figures assume
that your grid feeds every strap. The static IR drop budget is 3% per rail,
shared as 2.4% from the M9 straps to the tile pins and 0.6% inside a tile.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The SoC reserves every third M7 track across the whole outline. The engine
routes no signal on those tracks, and its own M7 via stacks stay on the
other tracks, so you can route over the engine on the reserved M7 tracks
and on M8 and M9 between the straps.

Workload power
~~~~~~~~~~~~~~

``make power-check`` runs the sign-off bench's workload on the gate-level
netlists and reports power at TT with OpenSTA in three windows:

* full load, three streams at their full frame rate
* idle, with the clock running, the configuration held and no frame
* half load, three streams in alternate bursts

It reads the routed netlists with their extracted parasitics once both
levels are routed, and the synthesized netlists without parasitics until
then. The check fails when idle or half-load standard-cell power, taken
against full load, exceeds its limit in the Admiral-SLIC specification
(section Power). It also writes each window's power by level and group into
``build/power/power_groups.rpt``. The groups are those of OpenSTA's
``report_power``, which are registers, clock network (clock gates and the
tree's buffers and inverters), combinational logic and SRAM macros. The
split must add up to the groups of ``report_power``, or the check fails.

The table gives the figures of the run record "Tile power by level and
group", in mW. Every figure in it is an estimate. No routed engine existed
for that run, so the engine was read from its synthesized netlist, which has
no clock tree. No parasitics were read, and the SRAM figures come from the
fakeram typical model (see Estimates). A tile is the mean of the eight
instances, and the spine is the engine's own cells outside the tiles.

====== ====== ========= ============= ============= =========== ==============
Window Level  Registers Clock network Combinational SRAM macros Standard cells
====== ====== ========= ============= ============= =========== ==============
full   tile   4.80      4.97          3.65          none        13.41
full   spine  3.59      0.47          1.68          33.89       5.73
full   engine 41.99     40.19         30.87         33.89       113.05
idle   tile   0.48      1.26          0.05          none        1.78
idle   spine  1.27      0.10          0.08          19.96       1.45
idle   engine 5.12      10.14         0.44          19.96       15.70
half   tile   2.72      3.12          2.00          none        7.84
half   spine  2.72      0.36          1.19          33.89       4.26
half   engine 24.47     25.32         17.21         33.89       66.99
====== ====== ========= ============= ============= =========== ==============

The engine takes 13.89% of its full-load standard-cell power when idle and
59.26% at half load. A tile alone takes 13.28% and 58.46%. When idle, most
of a tile's power is in its clock network, because the tree ahead of the
clock gates toggles on every cycle. With the tile's extracted parasitics read
onto the eight instances (``--tile-spef``), a tile takes 14.73 mW at full
load, 1.89 mW idle and 8.58 mW at half load, which are estimates too. The
fakeram model gives the SRAMs 33.9 mW at full load, below the 47 mW taken for
them in Estimates.

Views
-----

``make views`` writes the views of both levels into ``build/views/slic_tile/``
and ``build/views/slic_engine/``, and ``make views-tile`` and
``make views-engine`` write one level. It reads the routed databases that
sign-off reads and does not run the flow. For the tile that is
``build/flow/results/asap7/slic_tile/eco/6_final.odb`` and for the engine
``build/flow/results/asap7/slic_engine/eco/6_final.odb``, each with its
``6_final.spef`` and ``6_final.v``. When one of these files is missing, the
target stops with its name.

=================== ==================== ====================================
View                Corners              File in ``build/views/LEVEL/``
=================== ==================== ====================================
Layout              none                 ``LEVEL.gds``, the flow's
                                         ``6_final.gds``
Abstract            none                 ``LEVEL.lef``
Netlist             none                 ``LEVEL.v``, the flow's
                                         ``6_final.v``
Parasitics          slow, fast, typical  ``LEVEL.CORNER.spef``
Timing model        slow, fast, typical  ``LEVEL_CORNER.lib``
Constraints         slow, fast, typical  ``LEVEL.MODE.CORNER.sdc`` for
                    in each mode         ``func`` and ``shift``
Timing reports      slow, fast, typical  ``reports/LEVEL.MODE.CORNER.paths.rpt``
                    in each mode         and ``.ports.rpt``
Power report        typical              ``reports/LEVEL.power.typical.rpt``
=================== ==================== ====================================

ASAP7 ships one extraction rule set, so the three SPEF files hold the same
extraction under the three corner names.

Each timing model is written in an OpenROAD session with that corner's
libraries alone, because with several corners loaded the fast model takes the
slow delays and hides hold misses at the top. The models are written like the
tile views that the engine is built with. They come from the flow
constraints, which leave ``scan_en`` free so that one model holds the paths
of both modes, and they leave out the port driving cell, which
``write_timing_model`` would otherwise count into every arc. The tile's three
models are written as its views in ``eco/views_6_final/`` are: the slow model
at a 120 ps input transition and every input with a ``max_transition`` of
120 ps (see below). The engine's models are written at ideal input edges,
since the port driving cell is left out.

Note that ``write_timing_model`` indexes the tables of the tile's views by
output load only, so a view times the tile at the input edge of the session
that wrote it. The slow view is written with a 120 ps transition at every
data input, and every input of each view carries a ``max_transition`` of
120 ps, which the engine's repair and its sign-off hold. The fast view keeps
ideal edges, the early case for hold. Run 9's flat timing had found a 700 ps
edge at tile 7's input that the view timed at least 232 ps better. The
engine's design repair at global route holds that limit with its 25% slew
margin.

The power report is ``report_power`` at typical with the ``func`` constraints
and OpenSTA's default activities. It is not the power of a workload, which
you get from ``make power-check``.

Abstracts
~~~~~~~~~

Every layer that a level uses is blocked over its whole outline, as in the
tile view that the engine is built with, except M7 on the engine. The SoC
routes on every third M7 track over the engine, so the engine's M7
obstruction is cut into strips that leave each reserved track free with the
layer's spacing on both sides (a corridor of 0.096 um). ``make views`` reads
each abstract back and fails when a tile signal pin lies off the south edge,
when a supply has no pin on the tile's M6 or on the engine's M8 and M9, or
when an M7 shape of the abstract or of the engine's layout lies in a
corridor.

The table gives what the abstracts showed when read back, from the routed
databases of the fourth release run (the tile's signed-off ECO database and
the engine's ECO database).

====================== ========================================= ================================================
Item                   ``slic_tile``                             ``slic_engine``
====================== ========================================= ================================================
Outline                128.52 x 62.64 um                         532.44 x 266.22 um
Signal pins            654, all on M5 at the south edge          835 on M4 and M6, 684 at the west edge and 151
                                                                 at the east edge
Supply pins            VDD and VSS, 12 M6 straps each            VDD and VSS, 27 M9 straps each. M8 only as
                                                                 stubs of 0.04 x 1.6 um where the straps meet the
                                                                 east and west edges (52 VDD, 52 VSS), and stubs
                                                                 on M1, M2 and M6 likewise
Obstructions           M1 to M6 and the threshold layers over    M1 to M6, M8 and M9 over the outline, and M7
                       the outline                               in 2,773 strips covering 266.26 of 532.44 um
Reserved M7 tracks     none                                      2,773, with no shape in their corridors
====================== ========================================= ================================================

Hand-off SDC
~~~~~~~~~~~~

The sign-off constraints count every port budget from the mean clock
arrival at the registers, through ``at_mean_arrival`` from the sign-off
tool's SDC procedures, which your flow does not have. That procedure picks
the register whose clock arrival lies nearest the mean and times each port
against its clock pin (``-reference_pin``). The hand-off SDC holds the same
constraints with that arrival resolved to a number:

* An input delay is the budget plus the reference register's clock arrival,
  and an output delay is the budget less that arrival.
* A ``-max`` delay takes the late arrival and a ``-min`` delay the early one,
  both with the derates and the extracted parasitics.
* The header names the reference register and its two arrivals.

For example, the tile's ``func`` budget of 400 ps at the slow corner, with a
reference arrival of 252.7495 ps early and 298.5608 ps late, becomes
``set_input_delay 698.5608 ... -max`` and ``set_input_delay 252.7495 ... -min``
on the inputs, and ``set_output_delay 101.4392 ... -max`` and
``set_output_delay -252.7495 ... -min`` on the outputs.

Because the arrival moves with the corner, you must read the file of the
corner that you time. The reference arrivals were these:

=============== ======== =================== =================== ===================
Level           Mode     slow, early / late  fast, early / late  typical, early /
                         (ps)                (ps)                late (ps)
=============== ======== =================== =================== ===================
``slic_tile``   func     252.7 / 298.6       152.1 / 178.6       188.3 / 221.4
``slic_tile``   shift    252.7 / 298.6       152.1 / 178.6       188.3 / 221.4
``slic_engine`` func     950.9 / 1,092.2     676.6 / 769.2       774.2 / 884.6
``slic_engine`` shift    868.8 / 986.3       594.6 / 676.3       693.4 / 788.0
=============== ======== =================== =================== ===================

The tile's two modes share their reference register, because every register
is clocked in both. The slow file read at the fast corner would therefore
shift the tile's port paths by 101 to 120 ps. The rest of each file is the
constraints as OpenSTA's ``write_sdc`` writes them, with ports or pins of
equal settings in one command. These are the clock, its uncertainty,
propagated clocks, the functional mode's case value on ``scan_en``, port loads and driving
cells, the derates (10% on the SRAMs) and the false paths.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` constraints leave ``scan_en`` free, so that its paths to every
``SE`` pin and every clock gate's test enable are timed against its 3 ns
budget. The functional paths are then timed at the 10 ns shift period as
well. The ``func`` constraints hold ``scan_en`` at 0 on the port, which opens
no gate.

Keep ``scan_en`` free if you write your own ``shift`` constraints. A case
value of 1 on the port, or on the ``SE`` and test-enable pins, removes the
checks on ``scan_en``. OpenSTA also disables the clock arc (CLK to GCLK) of an
ASAP7 ``ICGx1`` whose ENA or SE is held at 1, so no rising edge passes the
gate and the registers behind it have no clock. With ``scan_en`` held at 1 on
its port, 4,804 of the tile's 5,129 registers are unclocked in a plain
OpenSTA session. The view script guards against such a value: where a case
value holds a clock gate open, it moves the value to the leaf pins that it
holds, removes the checks on the gate's enable pins, and states this in the
file's header.

Checking the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, ``make views`` times the routed database with the
original constraints in OpenROAD and then reads the hand-off SDC into a
fresh ``sta`` session with the netlist, the libraries of the cells, the SRAMs
and the tile, and the SPEF. The check fails when one of these holds:

* The worst setup or hold slack, or a port's own setup or hold slack,
  differs by more than 1 ps.
* Fewer registers have a rising clock edge at their clock pin than in the
  original session. Every register of both levels is rising-edge.

The port slacks are compared because a budget off the worst path leaves the
worst slacks unchanged. The registers are counted because a register without
a clock has no path that a slack could show. ``make views-check-bad`` runs
the check on two bad files and must fail on both:

* The setup budget of one tile input (``ctl_labels``) is moved by 20 ps in
  the slow ``func`` file. The worst slacks stay at 9.578 ps and 24.457 ps,
  and the check fails on that port's slack, 268.580 ps against 248.580 ps.
* ``scan_en`` is held at 1 on its port again in the slow ``shift`` file. The
  check counts 325 of 5,129 registers clocked against 5,129 and fails, along
  with the worst slacks and 660 port slacks.

The check printed these worst slacks (ps), original against hand-off, on the
routed databases of the fourth release run. The largest difference of any
port slack was 0.001 ps, and every register of both levels was clocked in
every file (5,129 in the tile, 14,314 in the engine). The figures equal
those of the sign-off timing reports on the same databases to their 0.1 ps.

=============== ======== ========= ===================== =====================
Level           Mode     Corner    Setup                 Hold
=============== ======== ========= ===================== =====================
``slic_tile``   func     slow      9.578 / 9.578         24.457 / 24.457
``slic_tile``   func     fast      340.838 / 340.838     6.449 / 6.449
``slic_tile``   func     typical   243.540 / 243.540     15.735 / 15.735
``slic_tile``   shift    slow      6,384.006 / 6,384.006 24.457 / 24.457
``slic_tile``   shift    fast      6,566.639 / 6,566.639 6.449 / 6.449
``slic_tile``   shift    typical   6,503.852 / 6,503.852 15.735 / 15.735
``slic_engine`` func     slow      -57.714 / -57.714     12.465 / 12.465
``slic_engine`` func     fast      171.587 / 171.587     5.033 / 5.033
``slic_engine`` func     typical   95.561 / 95.561       10.449 / 10.449
``slic_engine`` shift    slow      2,122.326 / 2,122.326 12.465 / 12.465
``slic_engine`` shift    fast      4,004.509 / 4,004.509 5.033 / 5.033
``slic_engine`` shift    typical   3,393.806 / 3,393.806 10.449 / 10.449
=============== ======== ========= ===================== =====================

In ``shift`` mode the worst setup path of each level starts at ``scan_en``:
the tile's ends at a clock gate's test enable, the engine's at the ``SE``
pin of ``u_io.u_reader.u_inlet.capture_data[35]``, as in sign-off. The check shows
that the hand-off SDC times the routed netlist as the original constraints
do. It was run in OpenSTA only, so it does not show that your flow reads
every command the same way.

Estimates
---------

The SRAMs are the platform's fakeram macros, which have a typical timing and
power view only. Their timing at SS and FF is the typical view with a
derate of 10% instead of the 5% used for cells, and their power is taken as
4 mW per 256x128 and 2.5 mW per 256x64 at full rate (47 mW in all). Every
figure that includes an SRAM is therefore an estimate. In these notes and in
the engine's sign-off these are:

* the setup and hold slack of every path that starts or ends at an SRAM pin,
  at SS and FF
* the SRAM clock pins' place in the tree, 75 ps ahead of their writers for
  the 50 ps of hold that the macros ask for
* the SRAM column of the workload power table (33.89 mW at full load and
  19.96 mW idle) and the SRAM power of ``make power-check`` on the fourth release run
  (44.2 mW at full load)
* the engine's static IR drop (1.89% on VDD and 1.71% on VSS on the fourth release
  run),
  because the sign-off draws 4 mW and 2.5 mW from each macro
* the engine's typical power report in the views

Open misses
-----------

The engine is not signed off. The rows below come from the fourth release
run, one ``make signoff`` of da70ca7 (run record "Fourth release run"), and
match the sign-off's pending list (``signoff/pending``). On that run hold is
met in both modes at every corner, and routing, LVS, DRC, equivalence,
structure, crossings, the grid, placement, the macros, power, IR drop,
gate-level simulation, the constraint checks and the port-register skew
pass.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Check
     - Limit
     - Figure
     - Cause
   * - Setup slack
     - no negative slack
     - -57.7 ps at SS on 7 of 32,835 endpoints (-167.9 ps in all); met at
       TT and FF
     - pixel data from the pixel unit into tiles 7 and 3 (a scan flop's weak
       output, then seven buffers across the spine), and the AXI writer's
       output and skid gate enables from ``m_axi_wready`` (-46.4 and
       -32.1 ps), which reach the gates through logic before any register
   * - Slew
     - 320 ps
     - 41 pins over at SS, worst 598.8 ps; 23 at TT, 20 at FF
     - the worst are fed by BUFx2 wire buffers left driving about 100 um to
       their registers
   * - Clock slew
     - 60 ps
     - 65.2 ps at TT on one pin
     - not traced
   * - Flat timing
     - no negative slack
     - ``func`` setup -46.9 ps at SS on 6 endpoints, hold -0.5 ps at SS on
       1; ``shift`` hold -0.5 ps at SS on 1
     - every failing path crosses a tile's edge
   * - Idle power
     - 15% of full load
     - 16.66% of standard-cell power
     - the spine's clock network takes 7.33 mW of its 8.84 mW of
       standard-cell power while idle (the ungated upper tree with its delay
       chains and large drivers), against 1.36 mW a tile
   * - Half-load power
     - 60% of full load
     - 60.82%
     - as for idle power

The power ratios were taken on the routed netlists of both levels with their
SPEF at TT (``make power-check``). The tile misses one target of the plan,
which is not a sign-off limit. Its insertion delay is 298.1 ps on average
against at most 260 ps (Admiral-SLIC specification, section Clock trees).

