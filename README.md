# Admiral-SLIC

Admiral-SLIC is the superpixel clustering engine of a robot and drone vision
SoC. It assigns every pixel of a 1920-wide CIELAB frame to the nearest center
of a 16-pixel grid and moves each center to the mean of its pixels, for up to
15 passes a frame. It is hardened in ASAP7 at 1.125 GHz (889 ps) with
OpenROAD-flow-scripts as eight copies of one tile (`slic_tile`) around a
spine (`slic_engine`) that holds the top logic and 14 SRAMs.

![The engine, routed (runs/engine_route_2.rst, two gate levels)](runs/engine_route_2.png)

The specification is doc/spec.rst, the ports, packets and DRAM formats are in
doc/interface.rst, and the review findings with their tests are in
doc/design_review.rst. The integration notes for the SoC team are in
doc/integration.rst. Run records are in runs/.

## Status

The design is not signed off. The tile is rebuilt on the RTL of one gate
level and signed off again: SIGNOFF PASS (runs/tile_route_3.rst, flow of 8a4803c).
The engine's last routed build (runs/engine_route_3.rst, RTL of ca11ccd,
two gate levels) misses hold, setup on a scan input, slew, clock slew,
port-register skew, IR drop, DRC at the north edge and the equivalence
checks, each a row of signoff/pending. The engine has not been routed with
the changes since.

Since that build the clocks are gated at one level (60cbee2): no clock gate
drives another, the run condition is registered a cycle early with its
reset term taken from the reset port register, and the tile's root
condition is part of every tile gate's enable. The routed tile's insertion
fell from 391 to 437 ps to 281 to 321 ps.

The engine's tree step now finishes the tree itself (runs/engine_cts_7.rst).
The tree builder had left each clock gate's branch balanced on its own but
the gates 620 to 811 ps apart. The step gives wide clock nets larger
drivers or splits them, puts a buffer beside each tile pin, and balances
every branch to one target on placement estimates. In run 7 that left
setup met after the tree (+0.039 ps) with 87 hold buffers, and the
registers' 5% to 95% within 703 to 735 ps. On the global routes, though, a
few long upper clock nets came out up to 112 ps slower than estimated and
the registers spread from 731 to 1,079 ps again, so the rebalance, hold
chains and setup repair that follow left setup 171.7 ps short, and the run
was stopped before detailed routing. Run 8 (runs/engine_grt_8.rst) feeds
far clock sinks through lines of buffers at most 70 um apart: the
registers then spread from 756 to 1,026 ps on the global routes, and setup
still missed by 296.6 ps when its repair was stopped. Two causes are left
for the next run. The upper nets of the register tree are slow on the
routes because of their total wire (one net of 17 sinks: 102 ps estimated,
261 ps routed), which the distance rule does not catch. And the spine's
reset register, clocked in that late subtree, reaches the gates' enables
and synchronous resets of the whole spine through about 740 ps of buffers.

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks pass, the rest not applicable); setup +9.6 ps, hold +6.4 ps | runs/tile_route_3.rst |
| Tile insertion, clock pin to registers | at most 260 ps (plan) | 281.2 / 298.3 / 320.6 ps min / mean / max, skew 39.4 ps (miss of the plan's target) | `make block-metrics-tile`, runs/tile_route_3.rst |
| Tile cells | planned 26,000, limit 52,000 | 30,765 synthesized (one gate level) | runs/tile_route_3.rst |
| Engine tree step | hold fixed at the skew | run 7: 87 hold buffers, 12 min 4 s, setup +0.039 ps; registers 5% to 95% within 703 to 735 ps (692 to 786 ps in all) on placement estimates | runs/engine_cts_7.rst, 3fcab85 |
| Engine global route | no overflow, timing nearly met | run 8: 0 overflows in 24 min 31 s; registers 756 to 1,026 ps; setup -296.6 ps after 2,586 setup moves (stopped), hold -130.9 ps after 2,537 hold-chain buffers; not routed. Run 7: 0 overflows in 23 min; registers 731 to 1,079 ps on the global routes; setup -171.7 ps and hold -155.3 ps after the rebalance, 6,557 hold-chain buffers and 1,420 setup moves; stopped, not routed | runs/engine_grt_8.rst, ceda811; runs/engine_cts_7.rst, 3fcab85 |
| Engine detailed routing and GDS | routed | routed to GDS with two gate levels, 3 M4 spacing violations; setup -104.6 ps, hold -223.0 ps | runs/engine_route_3.rst, ca11ccd |
| Engine sign-off | SIGNOFF PASS | not passed: equiv, rtl, electrical, slack, clocks, ir, routing and drc fail on that build | runs/engine_route_3.rst |
| Engine cells of its own | planned 44,000, limit 88,000 | 43,220 synthesized (one gate level); size check passes | 60cbee2 |
| SLVT share | at most 28% of cells | 8.4% tile (one gate level, routed); engine 3.9% (one gate level, after run 8's tree step, not final) | `make block-metrics-tile`, runs/tile_route_3.rst; `scripts/block_metrics.sh engine <4_cts.odb>`, ceda811 |
| Flops behind clock gates | at least 90% | 93.7% tile; engine 94.3% (13,482 of 14,292, one gate level, after run 8's tree step) | as above |
| Idle power | at most 15% of full load | 13.89% estimate on one gate level (engine synthesized, routed tile, no parasitics, TT); 11.19% on the final netlists of two gate levels | `scripts/power_ratios.sh --engine <synthesized engine> --tile <routed tile> --no-spef`, 3fcab85; `make power-check`, ca11ccd |
| Half-load power | at most 60% of full load | 59.26% estimate on one gate level (as above; full load 113.0 mW of standard cells); 57.98% on the final netlists of two gate levels | as above |
| Static IR drop | 0.6% tile, 2.4% engine | 0.397% VDD, 0.365% VSS tile; engine 3.31% VDD, 2.86% VSS on the old grid (miss; not measured on the denser M8) | runs/tile_route_3.rst; runs/engine_route_2.rst |
| Coverage, lines and branches | 90% | tile 100% and 100%, engine 99.9% and 99.5% | `signoff run --only lock,design,bench,coverage,mutants` after d2ba92f |
| Mutants caught | 85% of 30, 70% of 20 | engine 28 of 30 and 18 of 20, tile 29 of 30 and 17 of 20; engine survivors 16 and 20 and tile survivors 21 and 103 are argued in the run record "Engine and tile mutants, draw at d2ba92f" | `signoff run --only lock,design,bench,coverage,mutants` after d2ba92f |

## Open items

- Engine timing. On the global routes a few upper clock nets of the
  register tree are up to 160 ps slower than estimated, and every register
  below them with them (runs/engine_grt_8.rst). The lines of buffers for far
  sinks removed the long single wires but not the nets whose total wire is
  long; those need splitting by total wire. The spine's reset register
  launches paths of about 740 ps to the whole spine and needs an early
  clock or a split fanout. The global-route setup repair's cap of 1,500
  moves did not stop it. The update unit's dividers
  and the accumulator's lane 0 write gate stay above the balance target
  (their branches are deeper), and the status port's ``sent_ready``
  register missed hold by 78.7 ps after run 8's tree, being clocked late
  against the port budget's mean.
- Every engine row of signoff/pending still carries the routed figures of
  runs/engine_route_3.rst; none of the fixes since has been routed.
- The tile's insertion misses the plan's 260 ps by about 39 ps.
- Mutant survivors engine 16 and 20 and tile 21 and 103 change no port
  value in the bench's simulator, and engine 16 would show only in a
  four-state simulation (run record "Engine and tile mutants, draw at
  d2ba92f"). Tile survivors 106 and 109 have not been examined.
- Power ratios have been measured on one gate level only as an estimate
  (the synthesized engine with the routed tile, no parasitics): idle 13.89%
  and half load 59.26%, both close to their limits. The engine's SLVT share
  and gating coverage are measured on one gate level only after the tree
  step (3.9%, 94.3%), not on a routed engine.
- In a plain OpenSTA session the hand-off SDC of the shift mode leaves most
  registers unclocked (the gates' clock arcs are disabled with ``scan_en``
  at 1), while the sign-off's own constrained check finds every register
  clocked in that mode. This difference has not been explained
  (doc/integration.rst, Views).
- Flat timing fails (`make flat-timing`) on the last routed engine.
- The engine's ECO stage (flow/slic_engine/eco.tcl) has only run as far as
  its edits.
- The bench's runs take about 50 s against the 40 s aim.
- The tile's mutant draw mutates only tile 0 of the mutant netlist, so a
  mutant that matters only in other tiles (103) can survive there.
- The workload run now fails when its full-load window falls under 99% of
  the 4.5 Gpixel/s peak. That floor is stricter than the 4.15 Gpixel/s goal
  and tests timing, not function.
- The floorplan check's bad case was written for the pin-edge rule with a
  7:4 outline; the check's aspect rule for the tile (1.8 to 2.2) may now fail
  it on aspect as well. This was read from the code and not run.
- The engine's 6_final files in a build folder from before run 7 are of the
  two-gate-level run 3; `make power-check` and `make block-metrics-engine`
  pick them up by default until the engine is routed again.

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
| `make route-engine` | the engine to GDS, on the routed tile's views |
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
its checks. A clean clone of ef324cb with an empty HOME passed all 13 steps
in 26 min 52 s, at a lowered priority beside two flow runs. The aim of 20
minutes is not met; the engine's mutant check alone took 25 minutes there.
Build outputs go to build/.
