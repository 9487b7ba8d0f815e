# Admiral-SLIC

Admiral-SLIC is the superpixel clustering engine of a robot and drone vision
SoC. It assigns every pixel of a 1920-wide CIELAB frame to the nearest center
of a 16-pixel grid and moves each center to the mean of its pixels, for up to
15 passes a frame. It is hardened in ASAP7 at 1.125 GHz (889 ps) with
OpenROAD-flow-scripts as eight copies of one tile (`slic_tile`) around a
spine (`slic_engine`) that holds the top logic and 14 SRAMs.

![The routed engine of the probe of 20bc73c, after its ECO (runs/engine_route_5.rst)](runs/engine_route_5.png)

The specification is doc/spec.rst, the ports, packets and DRAM formats are in
doc/interface.rst, and the review findings with their tests are in
doc/design_review.rst. The integration notes for the SoC team are in
doc/integration.rst. Run records are in runs/.

## Status

The design is not signed off, and release 1.0 has not been made. No release
run was started in the session of 2026-12-24 evening: the flow as it stood
could not take the engine from synthesis through sign-off inside a session
(about 7 hours, most of it in two detailed routes), so the session changed
the engine's closure and tried it on the second release run's tree instead.

The engine now closes timing at global route and makes no second detailed
route (20bc73c and after, doc/spec.rst, Clock trees):

* global route takes off the tree builder's 917 dummy loads, balances the
  tree, swaps the cells of failing setup paths to SLVT, repairs setup with a
  25 ps margin, adds hold chains at 15 ps and repairs slew;
* a repair in the detailed route's own session (flow/slic_engine/post_drt.tcl)
  extracts the routes, mends what they moved with cells, and routes again,
  keeping the first route if that fails or leaves more violations. OpenROAD's
  detailed router stops with DRT-1231 when it takes up the routed engine in a
  new session (runs/engine_route_4.rst), which is why the repair runs there;
* the ECO stage after routing only swaps threshold twins, so nothing is
  routed again; it and the repair extract in a session of their own, because
  extraction drops the router's patch wires from the database in memory.

A probe of the first and third parts (without the in-session repair), from
the second release run's tree at 12 threads, took 32 minutes of global route
and 107 of detailed route (runs/engine_route_5.rst). After its ECO the
engine's sign-off gives setup -20.6 ps at SS on 10 endpoints (was -68.2 ps
on 268 on the second release run's routed database), hold -17.6 ps at FF on
175 endpoints (was -17.2 on 461), 59 slew pins at SS (was 152), one port
register 97.2 ps from the port mean (was 123.5) and clock slew over the limit
on 76 pins at TT (was 2); power, IR drop, equivalence, structure, crossings,
grid, placement, macros and the constraint checks pass. The in-session repair
has been run only on the tile, where it routed its two changed nets again
without DRT-1231. The engine's DRC on the second release run's routed
database fails only on the router's one M4 end-of-line violation.

Since the one-level gating (60cbee2) the engine's tree step finishes the
tree itself: wide clock nets get larger drivers or are split, each tile pin
gets a buffer, far sinks are fed through lines of buffers, and every branch
is balanced to one target, the 95th percentile of the register arrivals.
The spine's reset register, which drives the synchronous resets and gate
enables of the whole spine, is clocked about 200 ps ahead of that target
(doc/spec.rst, Clock trees), and every clock net that spans more than
60 um is halved (run 10, runs/engine_grt_9.rst).

RTL freeze is declared (doc/spec.rst, RTL freeze) at 7d58917, with three
changes after it, each with its reason: ca11ccd, 60cbee2 and ccf2b2b. The frozen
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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass with the lock check, the rest not applicable); setup +9.6 ps, hold +6.4 ps, on the second release run, as on the first release run and on runs/tile_route_3.rst | second release run, runs/release_run_2.rst (21377c3) |
| Tile insertion, clock pin to registers | at most 260 ps (plan) | 281.2 / 298.3 / 320.6 ps min / mean / max, skew 39.4 ps (miss of the plan's target) | `make block-metrics-tile`, runs/tile_route_3.rst |
| Tile cells | planned 26,000, limit 52,000 | 30,765 synthesized (one gate level) | runs/tile_route_3.rst |
| Engine tree step | hold fixed at the skew | second release run: 311 hold buffers and 448 delay buffers, 10 min 3 s (runs/release_run_2.rst). run 9: 1,431 hold buffers, 411 s, setup -23.0 ps, registers 709 to 850 ps (5% to 95% within 712 to 743 ps) on placement estimates. Run 10 (span rule): 172 hold buffers, setup -28.7 ps, registers 783 to 876 ps | runs/engine_grt_9.rst, 281765c and f06aad3 |
| Engine global route | no overflow, timing nearly met | probe of 20bc73c on the second release run's tree: 0 overflows, 32 min, 1,601,144 um; setup -43.6 ps, hold -27.8 ps after the balance, SLVT swap, setup repair with margin, hold chains and design repair (second release run: 37 min 54 s, setup -47.1 ps, hold -28.5 ps) | runs/engine_route_5.rst; runs/release_run_2.rst |
| Engine detailed routing and GDS | routed | probe of 20bc73c: 107 min at 12 threads, 15 violations by the router; setup -56.8 ps, hold -17.6 ps by OpenROAD before its ECO. Second release run: 114 min, 1 violation by the router, 2 by the sign-off | runs/engine_route_5.rst; runs/release_run_2.rst |
| Engine sign-off | SIGNOFF PASS | not signed off. Probe of 20bc73c after its swap-only ECO, 18 checks: slack (setup -20.6 ps at SS on 10 endpoints, hold -17.6 ps at FF on 175), electrical (59 slew pins at SS), clocks (port-register skew 97.2 ps, clock slew 149.5 ps at TT on 76 pins), routing and lvs (shorts in the channel of the lane-0 SRAM pair; its database had lost the router's patch wires) fail; equiv, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained and exceptions pass. drc on the second release run's routed database: only the router's M4 end-of-line violation. gatesim, rtl and the function checks were not run on either | runs/engine_route_5.rst |
| Engine cells of its own | planned 44,000, limit 88,000 | 43,220 synthesized (one gate level); size check passes | 60cbee2 |
| SLVT share | at most 28% of cells | 8.4% tile; engine 7.42% (5,112 of 68,868 cells, probe of 20bc73c after its ECO; release run before its ECO 4.9%) | `make block-metrics-tile`, runs/tile_route_3.rst; runs/engine_route_5.rst (count of the final netlist) |
| Flops behind clock gates | at least 90% | 93.7% tile; engine 94.3% (13,482 of 14,292, release run before its ECO, as on run 9 after its ECO) | as above |
| Idle power | at most 15% of full load | 16.59% on the probe of 20bc73c after its ECO with the routed tile, SPEF, TT (miss: the spine's clock network takes 7.35 of its 8.84 mW of cell power while idle); 12.72% within a tile; first release run 16.48% | `scripts/power_ratios.sh`, runs/engine_route_5.rst; runs/release_1_0.rst |
| Half-load power | at most 60% of full load | 60.66% on the same probe (miss; full load 144.0 mW of standard cells, SRAMs 44.2 mW by the fakeram model, an estimate); first release run 60.64% | as above |
| Static IR drop | 0.6% tile, 2.4% engine | tile passes (0.397% VDD, 0.365% VSS in runs/tile_route_3.rst; the second release run's tile sign-off passes it again); engine 1.886% VDD, 1.714% VSS on the second release run's routed database before its ECO (sign-off `--only power,ir`) | runs/release_run_2.rst; runs/tile_route_3.rst |
| Coverage, lines and branches | 90% | tile 100% and 100%, engine 99.9% and 99.5% | `signoff run --only lock,design,bench,coverage,mutants` after d2ba92f |
| Mutants caught | 85% of 30, 70% of 20 | engine 28 of 30 and 18 of 20, tile 29 of 30 and 17 of 20; engine survivors 16 and 20 and tile survivors 21 and 103 are argued in the run record "Engine and tile mutants, draw at d2ba92f" | `signoff run --only lock,design,bench,coverage,mutants` after d2ba92f |

## Open items

- Release 1.0 is not made, and no release run has passed. The next release
  run must start at the beginning of a session from one commit. By the
  stage times measured so far (tile 36 minutes, engine synthesis to GDS about
  3 h 40 min with one detailed route, engine sign-off now at 14 threads) it
  should end in about 5 1/2 hours, plus whatever the in-session repair after
  routing takes on the engine, which has not been measured.
- The in-session repair after routing (flow/slic_engine/post_drt.tcl) has
  not run on the engine. On the tile its second route took up the two nets
  that design repair had changed, without DRT-1231; whether it converges on
  the engine's hold chains in the crowded spine is open, and if it fails or
  leaves more violations than the first route, the first route is kept.
- Setup on the engine's routed database misses where the global-route
  estimate promised slack: -20.6 ps at SS after threshold swaps on the probe
  of 20bc73c (tile 3's and tile 7's pixel data inputs, the AXI writer's skid
  gate enables). The skid gates are clocked about 270 ps ahead of their
  registers, and their enables come from input ports through three gates.
- Hold after routing: -17.6 ps at FF on 175 endpoints on the same probe,
  in a flow whose repair margins were passed as zero (only endpoints that
  already failed on the global routes were chained); threshold swaps moved
  none of them.
- The port register u_io.u_reader.u_inlet.port_ready is clocked 97.2 ps from
  the port registers' mean after routing (the probe) and 123.5 ps on the
  second release run: its branch of four buffers after the reader's run gate
  keeps its global-route delay after routing, while the rest of the tree
  comes out about 95 ps earlier. The dummy-load removal took the zig-zag out
  of its path but did not cure it.
- Clock slew: 76 pins over 60 ps at TT on the probe (2 on the second release
  run), worst 149.5 ps on a net whose BUFx24 stands west of an accumulator
  SRAM and drives ten registers east of it; the change has not been traced.
- Routing: the probe's route left 15 violations, with shorts on hold chain
  nets in the channel between the lane-0 accumulator SRAMs (x 304 to 307 um);
  the second release run left an M2 short above the lane-0 bank-1 SRAM at
  x 313 um (where the run of 1420bc5 left 8) and an M4 end-of-line violation
  against VDD, which is also the engine's one DRC failure. Not traced.
- Flat timing fails on the probe's ECO database with the routed tile:
  func setup -7.7 ps at SS, hold -18.0 ps at SS and -17.6 ps at FF, shift
  hold -0.4 ps at FF. Every worst path crosses a tile's edge; inside the
  tiles flat timing equals the tile alone (runs/engine_route_5.rst).
- Idle (16.59%) and half-load (60.66%) power miss their limits on the
  probe's routed netlists (16.48% and 60.64% on the first release run's),
  because the spine's ungated upper clock tree, with the balance's delay
  chains and large drivers, runs on every cycle.
- The ECO's SLVT swap made run 9's worst setup slack 9.1 ps worse; the
  cause has not been traced.
- The committed flow no longer builds run 9 or run 10: since 9afb7aa the
  tile views carry the input slew limit, and the engine built on them is
  the release run's.
- signoff/pending lists each engine check that the engine's sign-off did
  not pass, with its figure and cause, from the probe of 20bc73c where that
  was measured (runs/engine_route_5.rst), and from the release runs
  otherwise.
- The tile's insertion misses the plan's 260 ps by about 39 ps.
- Mutant survivors engine 16, 20, 100 and 109 and tile 21 and 103 change no
  port value in the bench's simulator, and engine 16 would show only in a
  four-state simulation (run records "Engine and tile mutants, draw at
  d2ba92f" and "Engine mutants after the port reset change, draw at
  dbfaf3b"). These are arguments, not proofs. Tile survivors 106 and 109
  have not been examined.
- The bench's runs take about 50 s against the 40 s aim.
- The tile's mutant draw mutates only tile 0 of the mutant netlist, so a
  mutant that matters only in other tiles (103) can survive there.
- The workload run fails when its full-load window falls under 99% of the
  4.5 Gpixel/s peak. That floor is stricter than the 4.15 Gpixel/s goal and
  tests timing, not function.
- Scan data into the tiles in functional mode is listed as a static
  crossing with its reason, which the sign-off prints as not verified.
- The shift mode leaves ``scan_en`` free. Its hand-off SDC has not yet been
  written and checked from a routed database with these constraints.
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
its checks. A clean clone of dcb40b3 with an empty HOME passed all 13 steps
in 18 min 52 s beside the engine's detailed routing at 12 threads, within
the aim of 20 minutes (later commits change the engine's ECO script,
documents, run records and signoff/pending only). Build outputs go to build/.
