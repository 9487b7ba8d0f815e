Engine closure at global route, and the swap-only ECO (probe)
===========================================================

A probe of the engine flow of 20bc73c from global route to its ECO, run on
2026-12-24 at 12 threads in a scratch variant of the working tree (not a
clean clone). It started from the second release run's clock tree
(``4_cts.odb`` of 21377c3, runs/release_run_2.rst) and the same routed tile,
and ran the flow's steps by hand with ORFS (``do-5_1_grt`` to ``do-6_1_fill``),
then the ECO stage (flow/slic_engine/eco.tcl), its final report and GDS.
The global-route step first failed 25 minutes in with EST-0104 after the SLVT
swap, and ran again with the parasitics estimated after the swap (the
committed version). The step that splits clock nets at 55 ps was run as
committed then; it is 50 ps from the commit after. The routed tile, its views
and the tree were not rebuilt.

The sign-off figures are the sign-off command's, run with
``-D engine_run=e2eco --only equiv,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8``
on the probe's ECO database. drc, the function checks, gatesim and rtl were
not run on it.

.. image:: engine_route_5.png

The routed engine after the ECO.

Changes under test
------------------

* Global route: the tree builder's 917 dummy loads are taken off and the
  split buffers centred on their sinks again, before the balance; after the
  balance and hold chains, the cells of paths under 5 ps of setup go to SLVT,
  setup is repaired with a 25 ps margin (half of the violating endpoints, 30
  passes each), hold chains are added again at 15 ps, and the design is
  repaired for slew and capacitance.
* ECO: threshold swaps only (SLVT for setup, one threshold up for hold), no
  cell added and nothing routed again; the ECO extracts the routed database
  itself.

Stages
------

================== ========== =====================================================
Stage              Time       Result
================== ========== =====================================================
5_1_grt            32 min     no overflow, 1,601,144 um; see the log excerpt
5_2_route          107 min    25 rounds; 45,493 violations after the first,
                              3 after round 24, 15 at the end
ECO                about 5 min setup -56.8 to -20.6 ps by 237 SLVT swaps; hold
                              -17.6 ps unchanged by 124 swaps up (176 endpoints
                              under 5 ps left)
6_report           8 min      final report and SPEF
================== ========== =====================================================

Global-route step (``5_1_grt.log``)::

    [INFO FLW-0129] Removed 917 dummy loads of the clock tree.
    [INFO FLW-0130] Moved 41 split buffers to the center of their sinks.
    [INFO FLW-0098] Before the rebalance: setup -136.5 ps, hold -123.4 ps.
    [INFO FLW-0092] Hold chains: 835 endpoints, 1926 buffers; 16 endpoints left for lack of setup slack.
    [INFO FLW-0097] Rebalance: 376 delay buffers; after hold chains setup -215.2 ps, hold -69.4 ps.
    [INFO FLW-0070] SLVT round 1: 495 endpoints under 5.0 ps, 961 cells swapped.
    [INFO FLW-0070] SLVT round 2: 258 endpoints under 5.0 ps, 1729 cells swapped.
    [INFO FLW-0128] After the SLVT swap: setup -43.6 ps, hold -67.8 ps.
    [INFO RSZ-0099] Repairing 76 out of 152 (50.00%) violating endpoints...
    Took 58 seconds: repair_timing -setup -setup_margin 25 -repair_tns 50 -max_passes 30 -verbose
    [INFO FLW-0092] Hold chains: 809 endpoints, 2100 buffers; 1 endpoints left for lack of setup slack.
    [INFO FLW-0106] Hold branches: 143 endpoints, 357 buffers; 4 endpoints left.
    Took 131 seconds: repair_design -slew_margin 25 -cap_margin 20 -verbose
    [INFO FLW-0099] After setup repair, hold chains and design repair: setup -43.6 ps, hold -27.8 ps.

The setup repair left the worst path where it was (-43.6 ps): the worst
endpoints were the enables of the writer's and reader's skid gates, driven
from input ports (``m_axi_wready``) through three gates, at gates clocked
about 270 ps ahead of their registers. On the routed database they came to
-6.5 ps.

ECO (``eco.log``)::

    [INFO FLW-0080] Routed: setup -56.8 ps, hold -17.6 ps.
    [INFO FLW-0070] SLVT round 1: 70 endpoints under 5.0 ps, 237 cells swapped.
    [INFO FLW-0083] After the SLVT swap: setup -20.6 ps, hold -17.6 ps.
    [INFO FLW-0126] Hold threshold round 1: 284 endpoints under 5.0 ps, 111 cells swapped up; setup -20.6 ps, hold -17.6 ps.
    [INFO FLW-0126] Hold threshold round 3: 176 endpoints under 5.0 ps, 0 cells swapped up; setup -20.6 ps, hold -17.6 ps.

Sign-off of the ECO database
----------------------------

Against the second release run's routed database ahead of its ECO
(runs/release_run_2.rst):

=========== ============================================ ============================
Check       This probe                                   Second release run (base)
=========== ============================================ ============================
slack       setup -20.6 ps at SS on 10 endpoints         setup -68.2 ps on 268
            (``u_io.u_pixel.pix_data[92]`` into tile 3);
            hold -17.6 ps at FF on 175 endpoints         hold -17.2 ps at FF on 461
            (flush queue of tile 3 into
            ``u_core.u_accum.eligible[3]``), -4.9 ps at
            SS and -7.1 ps at TT (tile 7's ``res_data``
            into the label unit)
electrical  slew: 59 pins at SS (worst 394.2 ps),        152 pins at SS (575.5 ps)
            30 at TT, 66 at FF
clocks      port-register skew 97.2 ps at SS at          123.5 ps; clock slew
            ``u_io.u_reader.u_inlet.port_ready``         61.5 ps on 2 pins
            (2 of 732 over); clock slew 149.5 ps at TT
            on 76 pins (worst
            ``u_core.u_accum.g_lane[0].u_lane.write_sums[98]``)
lvs         4 shorts and 17 database wires missing from  1 short
            the GDS (M2); see below
power, ir   pass                                         pass
equiv,      pass                                         pass
structure,
crossings,
placement,
macros,
grid,
corners,
parasitics,
sdc,
constrained,
exceptions
=========== ============================================ ============================

The SLVT share of the probe's final netlist is 7.42% (5,112 of 68,868
cells).

What it decided
---------------

* Closing at global route with margin took setup from -68.2 to -56.8 ps
  after routing and slew from 152 to 59 pins, but the routed database still
  misses by about what the global routes promised: setup is 13 ps worse and
  hold 10 ps better than the estimate, path by path by more. Threshold swaps
  alone mend setup to -20.6 ps and do not mend hold.
* So the routed engine needs cells and wires once more after its route. The
  flow now makes that repair in the detailed route's own session
  (flow/slic_engine/post_drt.tcl), where the router's pin access and routes
  are still in memory, and keeps the first route if the repair fails or
  leaves more violations. It has been run only on the tile (see below), not
  yet on the engine.
* The late port register is not cured by the removal of the dummy loads:
  its clock path loses the zig-zag (the last split buffer moves from x 126
  to x 71 um) but keeps four buffers after the reader's gate, and the
  register is clocked at 880.4 ps at SS against a port mean of 783.2 ps. The
  other registers come out about 95 ps earlier after routing than the
  global-route target (877.7 ps at SS), while this buffer-heavy branch does
  not; the balance on global-route estimates does not carry over to the
  routed clock there.
* Clock slew grew from 2 pins to 76 at TT. The worst net is driven by
  ``clkbuf_4_14__f`` of the accumulator's lane-0 write gate at x 306 um,
  west of the lane's SRAM (x 309.8 to 326.5 um), to ten registers east of it
  at x 329 to 336 um: 29.4 fF and 42.3 ps of wire after routing. The cause of
  the change from the second release run, whose tree it shares, has not been
  traced.
* The router left 15 violations where the second release run left 1; the
  sign-off's LVS finds 4 shorts, three of them on hold chain nets, and 17
  wires of the database missing from the GDS on M2 (not traced). The shorts
  lie at x 304 to 307 um, y 92 to 95 um, in the channel between the lane-0
  accumulator SRAMs, crowded with hold chains.
* The ECO extracted the routed database in its own session and then wrote
  it, and the routing check found 31,871 Min_Area markers on M2 and
  thousands of corner-spacing markers, with the sign-off's note that no wire
  has a patch: extraction drops the router's patch wires from the database
  in memory. The probe's routing and LVS figures beyond the shorts are
  therefore not the routed design's. The ECO and the in-session repair now
  extract in a session of their own (flow/scripts/extract_spef.tcl).

In-session repair, run on the tile
----------------------------------

To see whether OpenROAD routes again in the detailed route's own session,
the tile's detailed route of the second release run was run again from its
``5_1_grt.odb`` in a scratch variant at 5 threads with
``POST_DETAIL_ROUTE_TCL`` set to flow/slic_engine/post_drt.tcl and a hold
margin of 30 ps. The tile meets timing, so the hold chains found nothing;
design repair changed 2 nets, which the second route took up without
DRT-1231::

    [INFO FLW-0131] Routed: setup 9.6 ps, hold 6.5 ps.
    [INFO FLW-0133] 2 nets changed; routing them again.

DRC of the second release run's routed engine
---------------------------------------------

The sign-off's drc had not finished on the second release run's engine when
that run landed. Run again alone on the same database at 3 threads
(``signoff run signoff/slic_engine.toml -D engine_run=base --only drc -j 3``
in the release clone of 3a0bf85), it took 4,951 s::

    FAIL  drc          3 of 4 items passed, 4951 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (286.74, 73.20) in slic_engine, (286.74, 73.18) in slic_engine; stock blocks have none
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 130158 markers lie in 17 rules that stock blocks break too, and are not judged

The two markers are the router's M4 end-of-line violation against VDD that
the routing check reports at the same place; nothing else in the sampled
windows breaks a judged rule.

ECO again with extraction in its own session
--------------------------------------------

The ECO stage was run again on the same routed database with
flow/scripts/extract_spef.tcl extracting in a session of its own (variant
``e2eco2``; same swaps, same slack). The sign-off's routing check then reports
only what the router left: 15 markers, all within x 304 to 310 um and y 92
to 95 um, at the lower corner of the lane-0 bank-1 accumulator SRAM and in
the channel west of it, among hold chain nets (shorts on M2, M3 and M4, a
V2 cut short, M4 end-of-line and spacing violations against the SRAM). The
Min_Area and corner-spacing markers of the first ECO database are gone. Its
lvs finds every database wire in the GDS (``gds/wires`` passes), and the 4
shorts remain::

    OPEN  lvs          6 of 7 items passed, 493 s
            fail shorts: 4 shorts: hold_chain_528_0_net to u_core.u_accum.g_lane[0].u_lane.flush_sums[19], _05097_ to hold_chain_290_1_net to net36733, hold_chain_167_2_net to hold_chain_784_0_net, _32762_ to u_core.stream_data[116]

Flat timing of that database with the routed tile (``scripts/flat_timing.sh``
with the files named, the script of f63ef96, which reports paths inside the
tiles apart from crossing paths)::

                    setup        setup  setup      hold         hold   hold |         tile setup ps          tile hold ps tile hold |  crossing  crossing
                   WNS ps       TNS ps   ends    WNS ps       THS ps   ends |          flat / alone          flat / alone   diff ps |  setup ps   hold ps
    func slow        -7.7        -22.5      8     -18.0       -589.7    125 |             9.7 / 9.6           30.9 / 24.5      +6.4 |      -7.7     -18.0
    func fast       185.9          0.0      0     -17.6      -1098.8    349 |         376.2 / 340.8             6.5 / 6.4      +0.1 |     281.4     -17.3
    shift slow     6479.2          0.0      0      15.1          0.0      0 |       9131.1 / 6749.8           34.3 / 34.3      +0.0 |    9179.6     114.2
    shift fast     6651.0          0.0      0      -0.4         -0.8      2 |       9488.9 / 6858.7            10.8 / 9.0      +1.8 |    9558.5      31.1
    FAIL (4 failures)

Inside the tiles, flat timing equals the tile alone within 0.1 ps of hold at
the fast corner; the worst paths are crossings. Flat setup (-7.7 ps) is
better than the view-based sign-off (-20.6 ps), whose slow tile view takes a
120 ps edge at every input; flat hold at the slow corner (-18.0 ps) is worse
than the sign-off's (-4.9 ps).

Power ratios of the probe
-------------------------

``scripts/power_ratios.sh`` on the ECO database (``e2eco2``) and the routed
tile with their SPEF, at TT, from the bench's windows (1,349 s; it first
failed to build its gate-level bench because the settings file's title,
a comment starting with "Verilator", was read as a metacomment, fixed in
59db0bc). SRAM figures come from the fakeram typical model and are
estimates::

    window level    registers      clock  combinational       SRAM      cells      total
    full   tile         4.948      5.568          4.263       none     14.779     14.779
    full   spine        4.294     12.138          9.311     44.223     25.744     69.967
    full   engine      43.877     56.684         43.412     44.223    143.973    188.196
    idle   tile         0.472      1.363          0.045       none      1.880      1.880
    idle   spine        1.309      7.350          0.176     19.960      8.835     28.795
    half   spine        3.095     10.315          5.159     35.287     18.570     53.857
    half   engine      25.491     38.117         23.734     35.287     87.341    122.628

    tile   cells, idle 12.72% and half load 58.17% of full load
    spine  cells, idle 34.32% and half load 72.13% of full load
    engine cells, idle 16.59% and half load 60.67% of full load
    power_ratios: idle/full 16.59% (limit 15%) FAIL
    power_ratios: half/full 60.66% (limit 60%) FAIL

Removing the 917 dummy loads did not lower the ratios (first release run
16.48% and 60.64%): the spine's clock network still takes 7.35 mW of its
8.84 mW of cell power while idle (``idle spine`` row: clock 7.350 of
8.835 mW).

The same test was run again with the hook as committed in 59db0bc
(extraction in a session of its own, the second route into a report of its
own, at most 15 rounds, violation counts compared) at 6 threads; it ended
with::

    [INFO FLW-0133] 2 nets changed; routing them again.
    [INFO FLW-0134] The repair's route left 0 violations, the first route 0.

On the tile the hold chains found no endpoint under the 30 ps margin given
for the test although OpenROAD reported 6.5 ps of hold; that has not been
traced, and on the engine's global route the same procedure found 809.
