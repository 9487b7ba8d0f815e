# Admiral-SLIC

Admiral-SLIC is the superpixel clustering engine of a robot and drone vision
SoC. It assigns every pixel of a 1920-wide CIELAB frame to the nearest center
of a 16-pixel grid and moves each center to the mean of its pixels, for up to
15 passes a frame. It is hardened in ASAP7 at 1.125 GHz (889 ps) with
OpenROAD-flow-scripts as eight copies of one tile (`slic_tile`) around a
spine (`slic_engine`) that holds the top logic and 14 SRAMs.

![The routed engine of the fourth release run after its ECO (runs/release_run_4.rst)](runs/release_run_4.png)

The specification is doc/spec.rst, the ports, packets and DRAM formats are in
doc/interface.rst, and the review findings with their tests are in
doc/design_review.rst. The integration notes for the SoC team are in
doc/integration.rst. Run records are in runs/.

## Status

Every figure below comes from the fourth release run, one `make signoff`
from a clean clone of da70ca7 with an empty build folder and an empty HOME
(runs/release_run_4.rst), unless its row names another run. The commits
after da70ca7 change run records, documents and signoff/pending only.

* The tile is signed off: SIGNOFF PASS, setup +9.6 ps, hold +6.4 ps.
* The engine is not signed off. Its sign-off leaves three checks open:
  setup at SS (-57.7 ps on 7 of 32,835 endpoints), data slew (41 pins over
  at SS) and clock slew (one pin at 65.2 ps at TT). Hold is met in both modes at every corner
  (worst +5.0 ps at FF), and routing, DRC, LVS, equivalence, the port-register
  skew, power, IR drop, gate-level simulation and the function checks pass.
* Release 1.0 has not been made.

The engine's flow closes timing at global route and routes once
(doc/spec.rst, Clock trees). Global route takes off the tree builder's dummy
loads, balances the tree, swaps the cells of failing setup paths to SLVT,
repairs setup with a 25 ps margin, adds hold chains at a 15 ps margin and
repairs slew. In the detailed route's own session, a repair
(flow/slic_engine/post_drt.tcl) extracts the routes, swaps thresholds,
repairs slew and setup, adds hold chains at a 5 ps margin and routes the
nets that it changed again, keeping the first route if that fails or leaves
more violations. The ECO stage after routing only swaps threshold twins.
Every repair margin is passed to OpenSTA in picoseconds, its user unit.

In this run the first route and the repair's route each ended with no
violation; the repair took setup from -94.1 ps to -57.7 ps and hold from
-5.3 ps to +2.1 ps, and the ECO's swaps took hold to +5.0 ps.

The spine's reset register, which drives the synchronous resets and gate
enables of the whole spine, is clocked about 200 ps ahead of the tree's
target (doc/spec.rst, Clock trees). The port registers are reset from the
port's own reset register as well, so that a port never takes a word in the
first cycle after a one-cycle reset and then drops it (doc/interface.rst,
Reset).

RTL freeze is declared (doc/spec.rst, RTL freeze) at 7d58917, with three
changes after it, each with its reason: ca11ccd, 60cbee2 and ccf2b2b. The
frozen outlines are the engine 532.44 x 266.22 um and the tile
128.52 x 62.64 um, and sign-off holds them as goals.

The tile is built with five distance units, the value whose tile comes
nearest the planned 26,000 cells (30,880 against 42,539 at nine). A pixel
then takes two cycles, so the engine serves three streams of 1920 x 1200 at
60 fps with ten passes (4.15 Gpixel/s), which is its throughput goal.

## Targets and results

Figures name the run that made them; "release run 4" is
runs/release_run_4.rst (da70ca7).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, three streams | at least 4.15 Gpixel/s | 4.508 | sign-off bench `workload`, release run 4 |
| Half-load window rate | tiles busy half the time | 2.250 Gpixel/s, 50.0% of peak (full-load window 99.8%) | sign-off bench `workload`, release run 4 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass with the lock check, the rest not applicable); setup +9.6 ps, hold +6.4 ps; 26,470 endpoints timed | release run 4 |
| Tile insertion, clock pin to registers | at most 260 ps (plan) | 280.7 / 298.1 / 320.9 ps min / mean / max, skew 40.2 ps (miss of the plan's target) | `make block-metrics-tile`, release run 4 |
| Tile cells | planned 26,000, limit 52,000 | 30,765 synthesized (one gate level) | release run 4 |
| Engine tree step | hold fixed at the skew | 12 min 31 s, 12 hold buffers, 514 delay buffers | release run 4 |
| Engine global route | no overflow, timing nearly met | 27 min 53 s, 0 overflows, 1,577,646 um; setup -59.7 ps, hold +2.2 ps (OpenROAD's estimates) with 11,679 hold buffers | release run 4 |
| Engine detailed routing and GDS | routed | 85 min at 12 threads with the repair after routing; 0 violations in both routes | release run 4 |
| Engine sign-off | SIGNOFF PASS | not signed off. In the run: SIGNOFF FAIL, 23 passed; open: slack, clocks, electrical, record; routing, drc and lvs failed only because their pending rows held no failure. A second sign-off of the same databases with those rows removed and `--record`: SIGNOFF FAIL, 26 passed; open: slack, clocks, electrical; record failed only on its own pending row, removed after it wrote this build's figures to runs/signoff.csv | release run 4 |
| Engine setup and hold | no negative slack | setup -57.7 ps at SS on 7 endpoints (TNS -167.9 ps), met at TT and FF; hold met everywhere, worst +5.0 ps at FF | release run 4 |
| scan_en in shift mode | 3 ns budget, met | engine setup +2,122.3 ps at SS, hold +86.2 ps at SS and +30.4 ps at FF; tile +6,384.0 ps, +51.4 ps and +18.1 ps | release run 4 (OpenSTA on the sign-off's parasitics, runs/release_run_4.rst) |
| Engine cells of its own | planned 44,000, limit 88,000 | 46,466 synthesized (the sign-off's count); size check passes | release run 4 |
| Engine standard cells after routing | report | 79,449 (utilization 19.2%) | `make block-metrics-engine`, release run 4 |
| SLVT share | at most 28% of cells | tile 8.4%; engine 7.1% (5,617 of 79,449) | `make block-metrics-engine`, release run 4 |
| Flops behind clock gates | at least 90% | tile 93.7%; engine 94.3% (13,482 of 14,292) | as above |
| Engine insertion and skew | report | 706.9 / 913.6 / 959.7 ps min / mean / max, 252.8 ps between flops | `make block-metrics-engine`, release run 4 |
| Idle power | at most 15% of full load | 16.66% of standard-cell power (miss: the spine idles at 35.24% of its full load, 7.33 of its 8.84 mW in its clock network; a tile idles at 12.72%) | `scripts/power_ratios.sh`, release run 4 |
| Half-load power | at most 60% of full load | 60.82% (miss; full load 143.3 mW of standard cells, SRAMs 44.2 mW by the fakeram model, an estimate) | as above |
| Static IR drop | 0.6% tile, 2.4% engine | tile 0.40% VDD, 0.37% VSS; engine 1.89% VDD, 1.71% VSS (the SRAMs drawn at 4 and 2.5 mW each) | sign-off, release run 4 |
| Flat timing across the hierarchy | no negative slack | func setup -46.9 ps at SS on 6 endpoints, hold -0.5 ps at SS on 1; shift hold -0.5 ps at SS on 1; every failing path crosses a tile's edge | `scripts/flat_timing.sh`, release run 4 |
| Scan shift, every chain | all chains shift | engine 8 chains, 55,324 flops, 4 loads shifted and checked | `scripts/scan_shift.sh`, release run 4 |
| Four-state reset | every register reset, no unknown control output | 813 of 813 registers after the power-on and the one-cycle reset | `scripts/reset_xcheck.sh`, release run 4 |
| Coverage, lines and branches | 90% | tile 100% and 100%, engine 99.9% and 99.5% | sign-off, release run 4 |
| Mutants caught | 85% of 30, 70% of 20 | engine 28 of 30 and 18 of 20, tile 29 of 30 and 17 of 20 | sign-off, release run 4 (draw as in the run records "Engine and tile mutants, draw at d2ba92f" and "Engine mutants after the port reset change, draw at dbfaf3b") |

## Open items

- The engine misses setup at SS by up to 57.7 ps on 7 endpoints: pixel
  data from the pixel unit into tiles 7 and 3 (the scan flop's weak output,
  then a run of seven buffers across the spine to tile 7), the AXI
  writer's output and skid gate enables from `m_axi_wready` (-46.4 and
  -32.1 ps), and three paths within 10 ps. The repair after routing had
  them at -36.5 ps before its hold chains and second route; what the route
  added has not been traced.
- Data slew: 41 pins over 320 ps at SS (23 at TT, 20 at FF), worst
  598.8 ps at `u_io.u_label.g_tile[3].result[92]`. The worst three are fed
  by BUFx2 wire buffers that the design repair put in, each left driving
  about 100 um to its register.
- Clock slew: one pin, `u_io.u_command.g_stream[0].label_base[26]`, at
  65.2 ps at TT against 60 ps.
- Flat timing fails only on paths across a tile's edge (above).
- Idle (16.66%) and half-load (60.82%) power miss their limits, because
  the spine's ungated upper clock tree, with the balance's delay chains and
  large drivers, runs on every cycle.
- The scan_en tree of the engine is a chain of buffers about 4.8 ns long
  from the port to its last SE pin at SS. It meets the 10 ns shift period
  with 2.1 ns to spare, but it would not meet a faster shift clock.
- The tile's insertion misses the plan's 260 ps by about 38 ps.
- Mutant survivors engine 16, 20, 100 and 109 and tile 21 and 103 change no
  port value in the bench's simulator, and engine 16 would show only in a
  four-state simulation (run records "Engine and tile mutants, draw at
  d2ba92f" and "Engine mutants after the port reset change, draw at
  dbfaf3b"). These are arguments, not proofs. Tile survivors 106 and 109
  have not been examined.
- The tile's mutant draw mutates only tile 0 of the mutant netlist, so a
  mutant that matters only in other tiles (103) can survive there.
- The bench's runs took 44 s at the engine's sign-off of release run 4, against
  the 40 s aim.
- The workload run fails when its full-load window falls under 99% of the
  4.5 Gpixel/s peak. That floor is stricter than the 4.15 Gpixel/s goal and
  tests timing, not function.
- Scan data into the tiles in functional mode is listed as a static
  crossing with its reason, which the sign-off prints as not verified.
- The views' bad-input check (`make views-check-bad`) counts any failure of
  the check as the expected one, so a missing file would pass it too.
- The flow's run keys name the variant's own output paths, so a variant of
  a run is built again from synthesis.
- signoff/pending lists each engine check that the sign-off did not pass,
  with its figure and cause from release run 4.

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
its checks. A clean clone of b37cbd1 with an empty HOME and the system's
Python 3.13 first on PATH passed all 13 steps in 17 min 11 s at 4 threads a
lane, within the aim of 20 minutes. `.ci/run` installs pytest with pip, or
from Debian's python3-pytest where pip may not install into the system's
Python. Build outputs go to build/.
