# Admiral-SLIC

Admiral-SLIC is the superpixel clustering engine of a robot and drone vision
SoC. It assigns every pixel of a 1920-wide CIELAB frame to the nearest center
of a 16-pixel grid and moves each center to the mean of its pixels, for up to
15 passes a frame. It is hardened in ASAP7 at 1.125 GHz (889 ps) with
OpenROAD-flow-scripts as eight copies of one tile (`slic_tile`) around a
spine (`slic_engine`) that holds the top logic and 14 SRAMs.

![The routed engine of the release run, before its ECO (runs/release_1_0.rst)](runs/release_engine_route.png)

The specification is doc/spec.rst, the ports, packets and DRAM formats are in
doc/interface.rst, and the review findings with their tests are in
doc/design_review.rst. The integration notes for the SoC team are in
doc/integration.rst. Run records are in runs/.

## Status

The design is not signed off, and release 1.0 has not been made. The
release run, `make signoff` from a clean clone of 9afb7aa with an empty
build folder (runs/release_1_0.rst), was started at 02:52 on 2026-12-24.
It rebuilt the tile, routed the engine and was still in the
engine's ECO stage when this landed, so its own sign-off, scripts and
views had not run. The figures below marked "release run" come from the
sign-off command and the project's flat-timing, power and block-metrics
scripts, run separately on that run's databases: the tile's routed ECO
database and the engine's routed database ahead of its ECO.

The tile is signed off (SIGNOFF PASS, runs/tile_route_3.rst). The release
run rebuilt it from an empty build folder, and its sign-off gave SIGNOFF
PASS again with the same slack (setup +9.6 ps, hold +6.4 ps).

The engine is routed, with 3 routing violations, and misses setup by
781.9 ps at SS on 465 endpoints. Since 9afb7aa the tile's timing views
carry a 120 ps input slew with a matching `max_transition` on every input,
because the views index their tables by output load only and were blind to
the engine's edge at a tile input (run 9's flat timing found 232 ps of
optimism there). The engine's own timing now sees the long wires into the
tiles: the worst path, pixel data to tile 7, crosses about 500 um of M2
and M3 with 723.5 ps of wire, because its global route detours along tile
6's edge gcells, which the tile's abstract leaves partly free. Before the
limit, the view-based sign-off reported -101.7 ps on run 9 while flat
timing found -334.3 ps on the same paths. A probe that closed the tiles to
global routing kept 34 overflows, so the detours come from the congestion
at the spine's edge, where every tile pin is reached; that congestion is
the next cause to work on (runs/release_1_0.rst, Probes beside the run).

Since the one-level gating (60cbee2) the engine's tree step finishes the
tree itself: wide clock nets get larger drivers or are split, each tile pin
gets a buffer, far sinks are fed through lines of buffers, and every branch
is balanced to one target, the 95th percentile of the register arrivals.
The spine's reset register, which drives the synchronous resets and gate
enables of the whole spine, is clocked about 200 ps ahead of that target
(doc/spec.rst, Clock trees), and every clock net that spans more than
60 um is halved (run 10, runs/engine_grt_9.rst).

RTL freeze is declared (doc/spec.rst, RTL freeze) at 7d58917, with two
changes after it, each with its reason: ca11ccd and 60cbee2. The frozen
outlines are the engine 532.44 x 266.22 um and the tile 128.52 x 62.64 um,
and sign-off holds them as goals.

The tile is built with five distance units, the value whose tile comes
nearest the planned 26,000 cells (30,880 against 42,539 at nine). A pixel
then takes two cycles, so the engine serves three streams of 1920 x 1200 at
60 fps with ten passes (4.15 Gpixel/s), which is its throughput goal.

## Targets and results

Figures name the run that made them. "Open" means not measured yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, three streams | at least 4.15 Gpixel/s | 4.508 | sign-off bench `workload`, 838727c |
| Half-load window rate | tiles busy half the time | 2.250 Gpixel/s, 50.0% of peak (full-load window 99.8%) | sign-off bench `workload`, 838727c |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass, the rest not applicable); setup +9.6 ps, hold +6.4 ps; repeated from an empty build folder with the same figures, and rebuilt by the release run, whose sign-off gave SIGNOFF PASS again (27 checks; the lock check is not applicable in the clean clone) | runs/tile_route_3.rst; `signoff run signoff/slic_tile.toml` at 281765c (tile flow of 8a4803c) |
| Tile insertion, clock pin to registers | at most 260 ps (plan) | 281.2 / 298.3 / 320.6 ps min / mean / max, skew 39.4 ps (miss of the plan's target) | `make block-metrics-tile`, runs/tile_route_3.rst |
| Tile cells | planned 26,000, limit 52,000 | 30,765 synthesized (one gate level) | runs/tile_route_3.rst |
| Engine tree step | hold fixed at the skew | run 9: 1,431 hold buffers, 411 s, setup -23.0 ps, registers 709 to 850 ps (5% to 95% within 712 to 743 ps) on placement estimates. Run 10 (span rule): 172 hold buffers, setup -28.7 ps, registers 783 to 876 ps | runs/engine_grt_9.rst, 281765c and f06aad3 |
| Engine global route | no overflow, timing nearly met | release run: 0 overflows, 5,051 s (design repair 1,504 s); setup -719.1 ps, hold -26.2 ps after the balance, chains and the bounded setup repair, all worst paths into tile inputs. Run 10 (before the tile views' slew limit): setup -127.0 ps, hold -59.0 ps | runs/release_1_0.rst, 9afb7aa; runs/engine_grt_9.rst |
| Engine detailed routing and GDS | routed | release run: routed to GDS in 2,854 s at 12 threads, 3 violations; setup -781.8 ps, hold -51.9 ps before the ECO; its ECO had not finished at landing. Run 9 after its ECO: setup -101.7 ps, hold -111.1 ps | runs/release_1_0.rst, 9afb7aa; runs/engine_grt_9.rst |
| Engine sign-off | SIGNOFF PASS | not passed on the release run's routed database before its ECO: slack (setup -781.9 ps at SS, hold -32.9 ps at FF) and electrical (335 slew pins) fail; clocks and ir now pass (VDD 1.72%, VSS 1.88%); equiv, power, bench, lvs and crossings pass; drc, routing, mutants and record had not finished | runs/release_1_0.rst, 9afb7aa |
| Engine cells of its own | planned 44,000, limit 88,000 | 43,220 synthesized (one gate level); size check passes | 60cbee2 |
| SLVT share | at most 28% of cells | 8.4% tile; engine 4.9% (release run, routed, before its ECO; run 9 after its ECO 5.4%) | `make block-metrics-tile`, runs/tile_route_3.rst; `scripts/block_metrics.sh engine` on the release run's routed database, runs/release_1_0.rst |
| Flops behind clock gates | at least 90% | 93.7% tile; engine 94.3% (13,482 of 14,292, release run before its ECO, as on run 9 after its ECO) | as above |
| Idle power | at most 15% of full load | 16.48% on the release run's routed engine (before its ECO) and tile with their SPEF, TT (miss: the spine's ungated upper clock tree takes 7.32 of its 8.79 mW while idle); 12.72% within a tile; run 9's ECO 16.73% | `scripts/power_ratios.sh` on the release run's databases, runs/release_1_0.rst |
| Half-load power | at most 60% of full load | 60.64% (miss; full load 144.6 mW of standard cells, SRAMs 44.2 mW by the fakeram model, an estimate); run 9's ECO 60.84% | as above |
| Static IR drop | 0.6% tile, 2.4% engine | tile passes (release run; 0.397% VDD, 0.365% VSS in runs/tile_route_3.rst); engine 1.72% VDD, 1.88% VSS on the release run's routed database before its ECO | runs/release_1_0.rst; runs/tile_route_3.rst |
| Coverage, lines and branches | 90% | tile 100% and 100%, engine 99.9% and 99.5% | `signoff run --only lock,design,bench,coverage,mutants` after d2ba92f |
| Mutants caught | 85% of 30, 70% of 20 | engine 28 of 30 and 18 of 20, tile 29 of 30 and 17 of 20; engine survivors 16 and 20 and tile survivors 21 and 103 are argued in the run record "Engine and tile mutants, draw at d2ba92f" | `signoff run --only lock,design,bench,coverage,mutants` after d2ba92f |

## Open items

Flow changes after the release run, not yet measured end to end (the figures in this README
still come from the release run of 9afb7aa; runs/engine_grt_probes.rst):

- The engine's global route closes the tile rows on M2 to M6 but for 5 um at their spine edge and
  derates M2 and M3 by 15% and M4 to M7 by 5%. From the release run's tree this took the first
  global route from -871.2 ps to -145.5 ps of setup before repair, with no net into a tile more
  than 56 um over its half perimeter (6 nets up to 389 um before), in 9 minutes instead of 33.
  An engine run from that global route had not finished detailed routing when this was written.
- The engine ECO locks unchanged cells around detailed placement, pads new cells, routes again
  after DRT-1231, repairs slew and setup before its hold chains, and delays short hold branches
  (hold_branches); on the release run's routed database it reached -584.8 ps of setup before its
  hold edits. It has not yet finished on a routed database.
- The two SRAMs of each stack stand 0.54 um apart (floorplan only checked to macro placement), for
  the 3 M4 spacing violations at their rd_out[0] pins.
- make signoff runs the tile's sign-off beside the engine's flow; not yet run.

- The release run of 9afb7aa had not finished when this landed: its engine
  ECO, both levels' sign-off within `make signoff`, the own scripts and the
  views had not run (runs/release_1_0.rst). Release 1.0 is not made.
- Engine timing. The engine's routed database of the release run misses
  setup by 781.9 ps at SS (465 endpoints), all on spine-to-tile inputs,
  and hold by 32.9 ps at FF (1,301 endpoints); 335 pins exceed the slew
  limit at SS (worst 2.295 ns at a buffer in front of tile 7). The cause
  is the global routes of the long nets into the tiles, which detour
  through the tiles' edge gcells on M2 and M3; see Status.
- Flat timing fails on the release run's routed engine (before its ECO)
  and tile: func setup -768.7 ps at SS, hold -32.9 ps at FF, shift hold
  -6.2 ps at FF. The engine's view-based sign-off now agrees with it within
  13.2 ps (run 9: at least 232 ps apart), so the tile views' input slew
  limit did what it was for (runs/release_1_0.rst).
- Idle (16.48%) and half-load (60.64%) power miss their limits on the
  release run's routed netlists, because the spine's ungated upper clock tree, with the
  balance's delay chains and large drivers, runs on every cycle.
- The ECO's SLVT swap made run 9's worst setup slack 9.1 ps worse; the
  cause has not been traced.
- The committed flow no longer builds run 9 or run 10: since 9afb7aa the
  tile views carry the input slew limit, and the engine built on them is
  the release run's.
- signoff/pending lists each engine check that the engine's sign-off did
  not pass, with its figure and cause, from the release run's routed
  database where that run measured it.
- The tile's insertion misses the plan's 260 ps by about 39 ps.
- Mutant survivors engine 16 and 20 and tile 21 and 103 change no port
  value in the bench's simulator, and engine 16 would show only in a
  four-state simulation (run record "Engine and tile mutants, draw at
  d2ba92f"). Tile survivors 106 and 109 have not been examined.
- The bench's runs take about 50 s against the 40 s aim.
- The tile's mutant draw mutates only tile 0 of the mutant netlist, so a
  mutant that matters only in other tiles (103) can survive there.
- The workload run fails when its full-load window falls under 99% of the
  4.5 Gpixel/s peak. That floor is stricter than the 4.15 Gpixel/s goal and
  tests timing, not function.
- Scan data into the tiles in functional mode is listed as a static
  crossing with its reason, which the sign-off prints as not verified.
- The hand-off SDC of the shift mode moves the ``scan_en`` case value onto
  the scan flops' SE pins and sets no paths to the clock gates' enables, so
  that OpenSTA clocks the registers behind the open gates
  (runs/views_shift.rst). It has been checked in OpenSTA on the tile only.
- The flow's run keys name the variant's own output paths, so a variant of
  a run (such as run 10) is built again from synthesis.

## Tools

The project uses the machine's tools where they lie: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with slang, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest. The sign-off command `signoff`
is the project's sign-off, and only `SIGNOFF PASS` from it is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it) |
| `make signoff` | every level to GDS, `signoff run` at each level, then the own scripts; takes hours |
| `make route-tile`, `make tile-views` | the tile to GDS with its timing ECO, and its views for the engine |
| `make route-engine` | the engine to GDS and through its ECO stage, on the routed tile's views, at 12 threads (`ENGINE_CORES`; the tile runs at 8, `NUM_CORES`) |
| `make trial-engine` | the engine through placement on the tile's placed views |
| `make block-metrics-tile`, `make block-metrics-engine` | SLVT share, clock-gating coverage, utilization, skew and insertion delay |
| `make flat-timing` | both levels' final netlists timed flat in every mode and corner |
| `make scan-check`, `make scan-check-tile` | scan shift simulation through every chain of the final netlists, or of the tile alone |
| `make power-check` | idle and half-load power against full load, from the bench's windows |
| `make reset-check` | the four-state reset simulation: the power-on reset, then a one-cycle reset after a frame once the engine is idle |
| `make clock-report-engine`, `make clock-report-tile` | clock arrivals by leaf driver, clock wire by layer and hold misses by unit pair of a routed level (`CLOCK_REPORT_STAGE=grt`: the engine after global routing) |
| `make image-tile IMAGE_STAGE=6_final` | the layout picture |
| `python3 scripts/stage_report.py slic_engine` | each flow stage's time and the hold and delay buffers that it put in |
| `make views`, `make views-tile`, `make views-engine` | the hand-off views of both levels from their routed databases, with the hand-off SDC timed against the original constraints (Admiral-SLIC integration, section Views) |
| `python3 tests/gen_cases.py` | regenerates the test cases from the model |

Each own check has a bad input that it fails on: `make check-floorplan-bad`,
`make block-metrics-bad`, `make power-check-bad`, `make scan-check-bad`,
`make views-check-bad` and `scripts/reset_xcheck.sh 1`. The reset check's one-cycle reset has no bad
input of its own, so it was run once on a copy of the RTL without the reset
term in the tiles' root gate enable, where 137 of the 813 registers with a
reset missed their reset values. The flat-timing check's bad input
(`make flat-timing-bad`) has so far only been run where the check fails
anyway, because the engine has no clock tree yet, and the flat-timing check
itself has not passed on any input.

`make ci` runs the model's self-check, the four-state reset check (and its
failing bad input), `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile flow through global placement with scan insertion
and its checks, the floorplan check (and its failing bad input), the block
metrics' failing bad input, the tile's placed views, engine synthesis, and
`signoff run --early` at both levels. It prints `N passed, N failed` last.
The steps run in three lanes side by side at 4 threads each (`CI_THREADS`):
the tile's function checks, the engine's function checks, and the flow with
its checks. A clean clone of 3557b5d with an empty HOME passed all 13 steps
in 15 min 27 s, at a lowered priority beside an engine ECO, a sign-off run
and a power simulation, which meets the aim of 20 minutes there (later
commits change documents, run records and signoff/pending only). Build outputs go to build/.
