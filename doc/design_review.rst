Design review
=============

Each finding below is a case in which the planned design would fail, shown
with a failing case, together with its fix and the test or run that checks
it. If you change a fix, rerun the tests of its finding. Bench runs are named
by their ``+test=`` argument.

The first findings come from an independent review of the plan before design
work, made from the requirements and the plan alone. A second reading of the
plan and the requirements found four more cases (S1 to S4), and the first
placement of the engine showed one floorplan fault (F1), which changed the
outlines.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test
   * - R1
     - A 1920 x 1088 frame (68 grid rows) with ring slots fixed at
       ``(75 p + gy) mod 8``: row 67 of pass ``p`` and row 0 of pass
       ``p + 1`` share a slot, so row 0's first flushes add onto undivided
       sums that the divider then erases. Every height with 4 to 7 grid rows
       past a multiple of 8 fails.
     - serious
     - The ring slot is ``(base + gy) mod 8`` and ``base`` advances by the
       frame's own ``R`` at the end of every pass. The center store is
       indexed the same way, modulo 4.
     - ``height5`` (R = 5 then R = 3, passes back to back), ``smallest``,
       and the accumulator assertion that an entry is zero at its first flush
       in a pass
   * - R2
     - At the turn from band 1 to band 2 the window's row-0 sums (up to 96
       pixels a tile) were not flushed, and row 0 was divided before tile 0's
       late flush had committed.
     - serious
     - The north row is flushed at every band turn. Each tile marks its last
       flush of a row, and a row is complete only when all eight marks are in
       and no flush of the row is outstanding. The same rule holds at the
       pass end.
     - ``bandturn``, ``smallest``, ``seams``, and the assertion that no flush
       reaches a complete row
   * - R3
     - With every reset synchronous, the tile's root gate is closed while
       reset is asserted, so no tile flop sees an edge and flush-valid stays
       unknown.
     - serious
     - Every clock gate's enable includes the local reset, and the reset and
       ``ctl_`` edge registers sit before the tile's root gate.
     - four-state reset simulation (``make reset-check``), and gate-level
       simulation from random and all-ones starts (sign-off)
   * - R4
     - A reset with read beats outstanding and a write burst cut after beat 5:
       stale beats arrive as new data, and a cut command packet's tail is
       parsed as a header.
     - serious
     - ``rst_n`` is ARESETn of the AXI link and both streams, so the peers
       drop their side. The parser rejects an invalid header and discards
       words up to TLAST.
     - ``reset`` (reset alone and in mid-traffic, command in the first cycle
       after reset), ``config`` (malformed packets)
   * - R5
     - ``scan_en`` registered at the engine and the tile arrives two cycles
       late in the tile, which then captures on shift clocks.
     - moderate
     - ``scan_en`` and ``clk`` are never registered at a boundary. A buffer
       tree carries ``scan_en`` to every scan flop and clock gate.
     - scan shift simulation through every chain of the final netlist with
       capture cycles between shifts (``make scan-check``), run on the tile's
       final netlist. The engine's netlist waits for its layout.
   * - R6
     - Below 9 distance units the engine peaks at 4.5 Gpixel/s against the
       goal of 8.29.
     - moderate
     - The goal stays. Only 9 units meet it, so a lower setting is a listed
       miss.
     - ``workload`` throughput figure, and the cell counts at 9 and 5 units
       (run record *Tile cell count at nine and five distance units*)
   * - R7
     - The cell ceilings are twice the estimates, so a tile of 78,000 cells
       would pass the size check.
     - moderate
     - No change to the limits. The outline is derived from the synthesized
       area, so an oversized tile shows as utilization.
     - cell counts at the first synthesis and in every row of the run table
       (``runs/runs.csv``)
   * - N1
     - Wide M7 straps between the reserved tracks break wide-wire spacing.
     - note
     - M7 carries only minimum-width via stacks between M8 and M6, on
       unreserved tracks.
     - the engine's IR run, and the floorplan check that every reserved M7
       track is free
   * - S1
     - A 32-row frame: the feeder fills both buffer halves and issues row 2's
       reads, whose held first beat blocks the center reads that the tiles
       need to free a half. The engine hangs.
     - serious
     - Reads for row ``y`` are issued only when row ``y - 2`` can drain
       without further read data, that is, when the center rows of its band
       are in the center store. Center rows are read only into a free place.
     - ``smallest`` (R = 1, passes back to back), ``axi`` (long R stalls)
   * - S2
     - The arbiter's outstanding count cannot see flushes still inside the
       tiles, so a row can be declared complete while tile 0 still holds a
       flush of it.
     - serious
     - The same last-flush marks as R2. Completion needs the marked flush of
       every tile.
     - ``bandturn``, ``seams``, and the assertion that no flush reaches a
       complete row
   * - S3
     - A CONFIG that changes ``R`` during the last band of pass 4 moves the
       ring base by the new height, so two passes are summed together.
     - serious
     - A frame's configuration is captured at START and kept until its
       completion record. Later packets apply to the next START.
     - ``config`` (CONFIG with a new ``R`` and ``w`` during a frame)
   * - S4
     - The completion record is sent once the last beats leave the engine,
       while the NoC still holds them, so a consumer reads old data.
     - serious
     - FRAME_DONE waits for the write response of every label, distance and
       center burst of the frame and reports any error response.
     - ``axi`` (write responses held off, error responses), every run's
       memory compare after FRAME_DONE
   * - F1
     - The planned 100 um spine after placement: the 11 SRAM columns block
       M1 to M4 over a third of its length, and the buses between the west
       ports, the SRAMs and the tiles left 231,499 global-route overflows on
       M2, M4 and M6.
     - serious
     - The spine is 140.94 um high. The tiles are 128.52 x 62.64 um, wider
       and lower than planned at the same 58% utilization, so the engine
       stays 2:1 at 532.44 x 266.22 um.
     - the run records *Engine placement with a 140 um spine* and *Engine
       trial placement with scan, 532 um outline*, and the engine's global
       route in every full run

Review of the revised plan
--------------------------

After the first full pass the plan was revised (five distance units, the
corrected sizes, the IR share and one level of engine gating), and the
revision was reviewed against the requirements. Its cases are V1 to V6. The
last column also gives the result of the test on the design as it stands,
with the run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Test and status
   * - V1
     - With five units, three streams at their full frame rate keep the
       engine at 92% of its peak. A half-load window of three streams is
       then a full load, and its power ratio would come out near 100%.
     - serious
     - The half-load window is defined by its load: three streams in
       alternate bursts, with the tiles busy half the time. The units stay
       at five.
     - ``make power-check`` and the workload's window rates, with full load
       at 4.491 Gpixel/s (99.8% of peak) and half load at 2.250 Gpixel/s
       (50.0%) in the sign-off bench run of 838727c
   * - V2
     - The engine's routed drop of 3.31% and the tile's 0.37% add to 3.68%,
       over the 3% of the requirements under any split.
     - serious
     - A real miss. The engine's share is 2.4%, so its drop must fall by
       about a third. The M8 straps pair every 10 um over the whole die.
     - ``signoff run --only ir`` at both levels on the routed grid
   * - V3
     - The spine's port registers were clocked about 740 ps after the clock
       pin, which looks incompatible with 355 ps port budgets.
     - not a fault
     - The budgets count from the mean register arrival, so they hold at
       any insertion. A long insertion still costs the SoC on-chip
       variation on an unshared clock path, so the rebuilt tree cuts it and
       the integration notes give it per corner.
     - ``signoff run --only clocks,slack`` on the routed engine
   * - V4
     - The SLVT, idle, half-load and gating targets have no limit in the
       sign-off's limit files.
     - moderate
     - No limit can be given there, because the sign-off command reports no
       figure for them. The project's own scripts measure them, and a miss
       is a pending row.
     - ``make block-metrics-tile``, ``make block-metrics-engine``,
       ``make power-check``
   * - V5
     - The engine's size ceiling of 88,000 is more than six times the first
       estimate of 14,000 cells.
     - moderate
     - The estimate is corrected to the synthesized count (about 44,000,
       with nothing cut or added) and the ceiling is twice that. The
       specification gives the cells by module.
     - ``signoff run --only size``, which passes with 46,534 synthesized
       cells counted (RTL of ca11ccd)
   * - V6
     - A folded enable whose reset term is registered from the registers'
       own reset opens a cycle late, so a one-cycle reset while idle misses
       the registers behind a closed gate.
     - moderate
     - The run condition's reset term is taken from the reset port
       register, a stage ahead.
     - the ``reset`` bench run with a one-cycle reset while idle, and the
       four-state reset check

Review of the clock plan
------------------------

The plan's clocking section (one gate level, the tile's insertion, the
spine's balance to the tile pins and the scan lockup latches) was reviewed
from the requirements and the changed plan alone. Its cases are C1 to C9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Test
   * - C1
     - If the tile's root condition covered only pixels, requests, flushes
       and results held, a flush credit returning after the flush queue
       empties at a pass end would meet a closed gate and be lost, and the
       next pass would start short of credits.
     - serious
     - Not a fault of the design. The root condition also holds every
       arrival at the tile's edge registers (pixel words, center answers,
       credits, result requests) and the reset. The plan's wording named
       only the held items and is corrected.
     - every bench run with more than one pass (``workload``,
       ``smallest``, ``height5``), which return credits after the queues
       empty
   * - C2
     - If the tile's folded enables had no reset term, or one registered
       from the tile's own reset, an idle tile would keep its state (for
       example a toggled pass parity) through a reset.
     - serious
     - Not a fault of the design. The root condition contains the tile's
       reset, and every tile gate's enable takes its reset term straight
       from the register that resets the registers behind it. The plan now
       says so.
     - the ``reset`` bench run with a one-cycle reset while idle, and the
       four-state reset check
   * - C3
     - A one-cycle reset while transfers are held off by the peers lets the
       AXI and status peers, which share ``rst_n``, sample pre-reset valids
       on the first two edges, so an AW can be accepted and then forgotten.
     - serious
     - Valid for a pulse shorter than the interface's 4 cycles with
       traffic in flight, which the interface does not allow. The one-cycle
       property is stated only for an idle engine.
     - the ``reset`` bench run (4 cycles in mid-traffic, one cycle while
       idle)
   * - C4
     - The tiles leave reset two cycles after the spine, so after a short
       pulse in mid-traffic the spine samples stale tile outputs such as a
       pixel credit. The plan also counted one tile reset stage where the
       RTL has two.
     - serious
     - The same restriction as C3: while idle the tiles send no credit or
       flush. The stage count in the plan is corrected to two tile stages
       (four cycles to the tile's logic, as the interface says).
     - the ``reset`` bench run
   * - C5
     - The 400 ps spine-to-tile budget uses the whole period and leaves no
       room for the port registers' spread or for the derate on the clock
       paths that the two levels do not share, so each level can pass alone
       while the flat design fails.
     - moderate
     - Valid as a risk. The flat timing of both levels' final netlists is
       the check, and it fails today.
     - ``make flat-timing`` at both corners (fails, a pending row)
   * - C6
     - The engine's insertion delay at ``clk`` is not in the interface, so
       the SoC could apply the 355 ps AXI budget at the clock pin and miss
       by about 270 ps.
     - moderate
     - Valid. The integration notes give the insertion per corner and how
       the SoC balances to it.
     - the integration notes, from the routed engine's views
   * - C7
     - The SRAM clock tap, chosen as the tree net nearest 75 ps ahead of the
       writers, could be a gate output, putting the SRAM behind its
       writers' enable or behind two gates.
     - moderate
     - Not a fault of the flow. The search follows buffers only and does
       not cross a gate. The SRAMs of the run-gated units sit behind their
       unit's own leaf gate, one gate from the clock port.
     - the gate-level simulation of the sign-off on the routed netlist
   * - C8
     - Several numbers were loose. The fast-to-slow ratio is 0.66 to 0.69,
       not 0.65, the spread target said 45 ps for 44.45 ps, and the run
       condition's end was not defined.
     - minor
     - Corrected in the plan. The run condition lasts until the completion
       record, which follows the last write response.
     - the tree's report at both corners
   * - C9
     - The lockup latch rule left out the derate on the unshared clock
       paths, so a crossing judged safe could still miss shift hold at the
       fast corner.
     - minor
     - Valid. The rule now counts the 5% derate.
     - shift-mode hold at the fast corner in the sign-off
