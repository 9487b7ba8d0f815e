Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked from the requirements and the plan alone. A second reading of
the plan and the requirements found four more cases (S1 to S4), and the first
placement of the engine showed one floorplan fault (F1), which changed the
outlines. Each finding below was
shown with a failing case. The table gives the fix and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - ``height5`` (R = 5 then R = 3, passes back to back), ``smallest``;
       the accumulator assertion that an entry is zero at its first flush in
       a pass
   * - R2
     - At the turn from band 1 to band 2 the window's row-0 sums (up to 96
       pixels a tile) were not flushed, and row 0 was divided before tile 0's
       late flush had committed.
     - serious
     - The north row is flushed at every band turn. Each tile marks its last
       flush of a row, and a row is complete only when all eight marks are in
       and no flush of the row is outstanding. The same rule holds at the
       pass end.
     - ``bandturn``, ``smallest``, ``seams``; the assertion that no flush
       reaches a complete row
   * - R3
     - With every reset synchronous, the tile's root gate is closed while
       reset is asserted, so no tile flop sees an edge and flush-valid stays
       unknown.
     - serious
     - Every clock gate's enable includes the local reset, and the reset and
       ``ctl_`` edge registers sit before the tile's root gate.
     - four-state reset simulation (``make reset-check``); gate-level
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
       capture cycles between shifts (``make scan-check``); run on the tile's
       final netlist, the engine's waits for its layout
   * - R6
     - Below 9 distance units the engine peaks at 4.5 Gpixel/s against the
       goal of 8.29.
     - moderate
     - The goal stays. Only 9 units meet it, so a lower setting is a listed
       miss.
     - ``workload`` throughput figure; the cell counts at 9 and 5 units in
       runs/
   * - R7
     - The cell ceilings are twice the estimates, so a tile of 78,000 cells
       would pass the size check.
     - moderate
     - No change to the limits. The outline is derived from the synthesized
       area, so an oversized tile shows as utilization.
     - cell counts at the first synthesis and in every row of runs/runs.csv
   * - N1
     - Wide M7 straps between the reserved tracks break wide-wire spacing.
     - note
     - M7 carries only minimum-width via stacks between M8 and M6, on
       unreserved tracks.
     - the engine's IR run; the floorplan check that every reserved M7 track
       is free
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
     - The same last-flush marks as R2: completion needs the marked flush of
       every tile.
     - ``bandturn``, ``seams``; the assertion that no flush reaches a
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
     - runs/engine_spine140.rst, runs/engine_trial_1.rst; the engine's
       global route in every full run
