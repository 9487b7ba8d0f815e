Fourth release run: tile signed off, engine routed clean with hold met and setup short by 57.7 ps
================================================================================================

``make signoff`` (NUM_CORES=8, the engine at ENGINE_CORES=12, the tile's
sign-off beside it at SIDE_CORES=3, the engine's sign-off at
SIGNOFF_CORES=11) from a clean clone of da70ca7 with an empty build folder
and an empty HOME, started at 12:42:54 on 2026-12-25 in a checkout under the
project's parent folder, so that the lock check ran. It is one run of one
commit: the clone was not changed while it ran. da70ca7 holds the three
repairs of this round: the port registers reset from the port's reset
register too (ccf2b2b), repair margins passed in picoseconds (ff6b289), and
``scan_en`` timed in the shift mode (c713a8a), with hold chains started at
the endpoint pin (012c8ae).

.. image:: release_run_4.png

The routed engine after its ECO (``eco/6_final.odb``; cells and routing).

Steps
-----

==================== ================= =====================================================
Step                 Time              Result
==================== ================= =====================================================
tile_flow            12:42 to 13:08    tile to GDS with its ECO
tile_views           1 min             the tile's views for the engine
signoff_tile         13:09 to 13:44    SIGNOFF PASS slic_tile: 28 passed; not applicable:
                     (3 threads)       frozen, macros, antenna, rebuilt, levels, faults;
                                       setup +9.6 ps, hold +6.4 ps, 26,470 endpoints
block_metrics_tile   1 min             PASS; SLVT 8.4%, gating 93.7%, insertion 280.7 /
                                       298.1 / 320.9 ps, flop skew 40.2 ps
engine_flow          13:09 to 15:41    synthesis to GDS with the ECO, PASS (stage times below)
signoff_engine       15:41 to 16:30    SIGNOFF FAIL slic_engine (below)
reset_xcheck         1 min             PASS: 813 of 813 registers at their reset values after
                                       the power-on reset and after a one-cycle reset
scan_shift           9 min             PASS: 8 chains, 55,324 flops, 4 loads shifted and
                                       checked
block_metrics_engine 2 min             PASS (see below)
flat_timing          20 min            FAIL (see below)
power_ratios         16:13 to 16:46    FAIL: idle 16.66%, half load 60.82% of full load
views                16:46 to 17:04    PASS: both levels, every hand-off SDC timed as the
                                       original constraints
==================== ================= =====================================================

Engine stages (``python3 scripts/stage_report.py slic_engine``)
---------------------------------------------------------------

====================== ========== ============ ==============
Stage                        Time    Hold bufs     Delay bufs
====================== ========== ============ ==============
1_2_yosys                   0:55            0              0
2_1 to 2_4 floorplan        1:27            0              0
3_3_place_gp                6:13            0              0
3_4_place_resized           1:44            0              0
3_5_place_dp                1:56            0              0
4_1_cts                    12:31           12            514
5_1_grt                    27:53       11,679            438
5_2_route                  85:07          121              0
others                      1:45            0              0
Total                     139:08
====================== ========== ============ ==============

Global route (log ``5_1_grt.log``): 0 overflows, 1,577,646 um. The
closure printed, in order: before the balance setup -89.9 ps, hold
-70.2 ps; after the balance (318 delay buffers in three rounds) and the
first hold chains (3,504 endpoints, 4,952 buffers, 15 left for lack of
setup slack) setup -110.9 ps, hold -15.1 ps; after the SLVT swap -41.2 ps
and -31.0 ps; second hold chains 5,426 endpoints, 6,727 buffers; hold
branches 1,612 endpoints, 2,794 buffers, 100 left; at the end setup
-59.7 ps, hold +2.2 ps (OpenROAD, FLW-0099). These lines equal those of
the third release run's second start, as a run at a pinned thread count
should.

Detailed route (log ``5_2_route.log``): the first route went from 39,930
violations to 0 in 17 rounds. The repair in the route's session then
printed: routed setup -94.1 ps, hold -5.3 ps; after the SLVT swap, design
and setup repair setup -36.5 ps, hold -7.3 ps; hold chains on 118
endpoints (121 buffers) and branches on 5 at a 5 ps margin; 402 nets routed
again, from 9,327 violations to 0 in 7 rounds, so the repaired route was
kept. The ECO stage's swaps (8 cells to SLVT, 10 cells up for hold) left
setup -57.7 ps and hold +5.0 ps.

Engine sign-off
---------------

``signoff run signoff/slic_engine.toml -j 11`` in the run:
SIGNOFF FAIL slic_engine, 23 passed; failed: routing, drc, lvs; open:
slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
faults (2,965 s, the deck on 292 of the die's 1,458 windows).

* routing, drc and lvs failed only on their pending rows: each check's
  items passed, and the sign-off asks for rows that hold no failure to be
  removed. The rows are removed from signoff/pending after this run.
* slack: setup -57.7 ps at SS on 7 endpoints (below); hold met, worst
  +5.0 ps at FF.
* electrical: data slew, 41 pins over 320 ps at SS, 23 at TT, 20 at FF.
* clocks: clock slew 65.2 ps at TT on one pin,
  ``u_io.u_command.g_stream[0].label_base[26]/CLK`` (at most 60 ps); the
  port-register skew passes.
* record: the recorded figures in runs/signoff.csv were those of an older
  engine build (cell area 11,559 um2, 66,462 timed endpoints, 2 exceptions,
  11 bench figures missing) against 11,900 um2, 80,959 endpoints and 3
  exceptions on 16 endpoints here.
* Figures: synthesized cells 46,466, cell area 11,900 um2, wire
  1,456,900 um, power 200.81 mW, throughput 4.508 Gpixel/s.

A second sign-off of the same databases, from the same clone with
signoff/pending as committed after this run (the routing, drc and lvs rows
removed), ``signoff run signoff/slic_engine.toml -j 7 --record --out
build/signoff_record/slic_engine``, 16:33 to 17:55: SIGNOFF FAIL
slic_engine, 26 passed; failed: record; open: slack, clocks, electrical.
routing, drc and lvs passed. record failed only on its pending row, with
nothing under it, after writing the build's 23 figures to runs/signoff.csv;
the row is removed. The figures of the open checks equal the first run's.

Setup at SS, the 7 failing endpoints (``timing/func/SS/sta.tsv``):

========= ==================================================== ==========================================
Slack ps  Endpoint                                             Startpoint
========= ==================================================== ==========================================
-57.7     ``u_tile_7/pix_data[100]``                           ``u_io.u_pixel.pix_data[100]`` (QN)
-46.4     ``u_io.u_writer.u_w.u_out_gate.u_icg/ENA``           ``m_axi_wready``
-32.1     ``u_io.u_writer.u_w.u_skid_gate.u_icg/ENA``          ``m_axi_wready``
-19.7     ``u_tile_3/pix_data[138]``                           ``u_io.u_pixel.pix_data[138]`` (QN)
-9.3      ``u_io.u_writer.u_w.out_data[249]/D``                ``u_io.u_label.u_words.read_index[1]``
-2.2      ``u_io.u_command.u_inlet.capture_data[12]/D``        ``s_cmd_tdata[12]``
-0.5      ``u_core.u_writer.records[165]/D``                   ``u_core.u_accum.g_lane[1].u_lane.forward``
========= ==================================================== ==========================================

The worst path (the flow's final report, ``6_finish.rpt``): the pixel
register is clocked at 913.0 ps and tile 7's clock pin at 558.5 ps. Its
SDFHx1 output takes 134.5 ps into 14 fF at a 181 ps slew, and seven
buffers carry the bit across the spine to tile 7; the last BUFx3 drives
36.8 fF and its wire adds 109.9 ps at a 331 ps slew. Data path 642.2 ps.

Worst timing by mode and corner (``timing/MODE/CORNER/sta.tsv``):

====== ====== ================================= =========================
Mode   Corner Setup                             Hold
====== ====== ================================= =========================
func   SS     -57.7 ps, 7 of 33,228 endpoints   +12.5 ps
func   TT     +95.6 ps                          +10.4 ps
func   FF     +171.6 ps                         +5.0 ps
shift  SS     +2,122.3 ps                       +12.5 ps
shift  TT     +3,393.8 ps                       +10.4 ps
shift  FF     +4,004.5 ps                       +5.0 ps
====== ====== ================================= =========================

Data slew: 41 pins over 320 ps at SS, 23 at TT, 20 at FF. The worst,
``u_io.u_label.g_tile[3].result[92]/D`` at 598.8 ps, and
``u_core.g_tile[0].u_flush_queue.g_entry[*].entry[77]/D`` at 570.2 ps, are
each driven by a BUFx2 wire buffer (``wire40461``, ``wire40457``) about
100 um from its registers (traced in the ECO database with OpenROAD; the
other pins were not traced).

``scan_en`` in shift mode
-------------------------

Timed with OpenSTA on the sign-off's own layout and parasitics and the
shift constraints, reporting paths from the ``scan_en`` port (a query
outside the repository; the sign-off's shift slacks above include these
paths):

=============== ====== ================== ============ ==============================
Level           Corner Setup (3 ns budget) Hold         Paths (min and max)
=============== ====== ================== ============ ==============================
``slic_tile``   SS     +6,384.0 ps        +51.4 ps     10,376
``slic_tile``   FF     +6,566.6 ps        +18.1 ps     10,376
``slic_engine`` SS     +2,122.3 ps        +86.2 ps     28,982
``slic_engine`` FF     +4,004.5 ps        +30.4 ps     28,982
=============== ====== ================== ============ ==============================

The engine's worst setup path ends at
``u_io.u_reader.u_inlet.capture_data[35]/SE``: the port's buffer tree is a
chain of BUFx5 and BUFx3 buffers, each driving 20 to 60 SE pins and the
next buffer, and the last SE pin is reached about 4.8 ns after the port at
SS. It is the worst shift path of the engine.

Script checks
-------------

``make block-metrics-engine``: 79,449 standard cells (LVT 42,123, RVT
31,709, SLVT 5,617: 7.1%), utilization 19.2%, 94.3% of 14,292 flops behind
clock gates, insertion 706.9 / 913.6 / 959.7 ps, 252.8 ps between the
earliest and latest flop.

``make flat-timing`` (both netlists with their SPEF):

========= ============================== ================================ =========================
Mode      Setup                          Hold                             Tile alone against flat
========= ============================== ================================ =========================
func SS   -46.9 ps on 6 (TNS -99.5 ps)   -0.5 ps on 1                     hold 24.5 / 30.9 ps
func FF   +169.9 ps                      +5.0 ps                          hold 6.4 / 6.5 ps
shift SS  +2,145.2 ps                    -0.5 ps on 1                     as func
shift FF  +4,002.8 ps                    +5.0 ps                          as func
========= ============================== ================================ =========================

Every failing path crosses a tile's edge.

``make power-check`` (the bench's windows on the routed netlists, SPEF, TT;
``build/power/power_groups.rpt``):

======== =================== ============ =============
Window   Standard cells mW   Clock mW     SRAMs mW
======== =================== ============ =============
full     143.3               55.9         44.2
idle     23.9 (16.66%)       18.2         20.0
half     87.2 (60.82%)       37.7         35.3
======== =================== ============ =============

A tile idles at 12.72% of its full load and the spine's cells at 35.24%
(8.84 of 25.09 mW, 7.33 mW of it in the clock network).

``make views``: both levels PASS. The hand-off constraints time the routed
databases as the original constraints do in all six files of each level
(largest port-slack difference 0.001 ps; 5,129 and 14,314 registers
clocked), the abstracts read back with their outlines, pins and M7
corridors as planned (2,773 strips on the engine, no shape in a corridor),
and the engine's views include its GDS.

Result of ``make signoff``: 9 passed, 3 failed (signoff_engine,
flat_timing, power_ratios), at 17:04:59.
