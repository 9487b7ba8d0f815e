Engine and tile mutants, draw at d2ba92f
========================================

``signoff run signoff/slic_engine.toml --only mutants --out build/mut_engine -j 4``
at d2ba92f (default seed) passed in 1,218 s. It caught 28 of 30 mutants over
all modules and 18 of 20 in control logic, and set aside and redrew one
control mutant (99, a center store port enable). The tile's draw
(``signoff/slic_tile.toml``, ``--out build/mut_tile``) passed in 742 s with
28 of 30 and 16 of 20. The survivors were::

    engine 16 (all): rtl/slic_tile_flush_queue.v:122: bit 7 of '88*slot_index' inverted, in the logic of u_tile_4.u_flush_queue.g_shadow[1].record (Yosys's $mul, pin Y, bit 7 of 8)
    engine 20 (all): rtl/slic_io_reader.v:287: 'list_count != 5'd0' stuck at 1, in the logic of u_io.u_reader.head_live
    engine 100 (control): rtl/slic_core_writer.v:160: 'store_done && store_burst_end' stuck at 1, in the logic of u_core.u_writer.burst_parity
    engine 109 (control): rtl/slic_io_reader.v:186: u_io.u_reader.serial[2] stuck at 0 in 'serial + 4'd1', in the logic of u_io.u_reader.serial
    tile 21 (all): rtl/slic_tile_control.v:95: bit 0 of '{1'b0, a} + {1'b0, b}' stuck at 1 in 'sum >= 3'd3 ? sum[1:0] + 2'd1 : sum[1:0]', in the logic of u_control.end_place
    tile 25 (all): rtl/slic_tile_center_window.v:176: u_center_window.next_loaded[11] stuck at 0
    tile 103 (control): rtl/slic_tile_center_window.v:144: 'reset | load_0[slot]' stuck at 0 in 'reset | load_0[slot] | load_1[slot]', in the logic of u_center_window.g_slot[5].u_gate.enable
    tile 106 (control): rtl/slic_tile_control.v:217: rst_sync stuck at 1 in 'if (reset) begin', in the logic of u_control.pix_credit
    tile 108 (control): rtl/slic_tile_control.v:172: 'crossing | band_pending' stuck at 1, in the logic of u_control.queue_ready
    tile 109 (control): rtl/slic_tile.v:363: 'reset | stage_enable[stage]' stuck at 1, in the logic of g_stage_gate[7].u_gate.enable

Engine 100 and 109 are the writer's ``burst_parity`` and the reader's
``serial[2]`` mutants of the record "Engine mutants, draw at 7e762ed", at
new line numbers, and the argument there still holds. This record answers
engine 16 and 20 and tile 21, 25 and 103. Tile 106 and 109 were not
examined. Tile 108 makes a tile wait for a flush at every pixel while its
flush queue holds a group, and the new check below catches it as well.

One survivor, tile 25, changes the engine's timing and is now caught by a
new check in the bench. The other four change no port value in the
simulation that the sign-off uses.

How they were checked
---------------------

Every mutated line was read first, and then its place in the netlist
(``mutants/mutated.v``, one mutant switched on by ``+signoff_mutant=N``).
Three throwaway checks followed. None of them was committed.

* The twelve bench runs were repeated on the mutated netlists of both
  draws with a copy of the testbench that folds every AXI, command and
  status handshake, with its cycle and data, into one signature a channel,
  and the valid and ready levels into one more. Each survivor was compared
  with the netlist run without a mutant.
* A copy of the RTL held a monitor for each of engine 20 and tiles 21 and
  103. Each monitor counts the cycles in which the mutant would change a
  value that the design goes on to use. It ran the twelve runs
  and, with long stalls (``+back_pressure=2``), seeds 1 and 2 of height5,
  workload and bandturn. The monitor of engine 20 also ran, in an earlier
  build, seeds 1 to 4 of height5, extremes, workload, axi, bandturn,
  config, reset and smallest with long stalls, and smallest, reset and
  extremes with a read latency of one cycle.
* Each monitor was seen to fire. The one of engine 20 fired when a copy of
  the bench returned one read beat with no read outstanding
  (``+stray_burst=4`` in smallest, ``+stray_burst=6`` in reset). Those runs
  hung on the design itself, and the watchdog stopped them. The monitors of
  tiles 21 and 103 fired on cases beside the mutant's own, as the table
  shows.

=========== ========================================== ============================================= ==============
Mutant      What was tried                             Result                                        Verdict
=========== ========================================== ============================================= ==============
engine 16   port signatures, 12 runs; the mutated      signatures equal in every run; Verilator      not observable
            select of the netlist alone, for all 16    reads the same 88 bits for every index,
            values of ``slot_index``, in Verilator     Icarus reads all x
            and Icarus
engine 20   port signatures, 12 runs; head_live        signatures equal; the monitor never fired in  argued
            monitor, 67 runs, two with a stray beat    65 runs (``m_axi_rready`` was high on an
                                                       empty list for 2 to 6 cycles a run); it fired
                                                       in both stray-beat runs
tile 21     port signatures, 12 runs; monitor of the   signatures equal; 16 south tokens at place 2  argued
            sets that the pass-end south token clears, in 18 runs a tile, none of them met a set in
            18 runs                                    use; north and middle tokens met one 60 to 63
                                                       times a tile
tile 25     port signatures, 12 runs                   slower in workload, height5 and bandturn      caught by the
                                                       (below), equal in the other nine              new check
tile 103    port signatures, 12 runs; monitor of slot  signatures equal; tile 0 had no lane-0 load   argued
            5 with the mutant's gate, 18 runs          of slot 5 after reset; tiles 1, 3, 5 and 7
                                                       had 37 each, and 3,846 to 3,854 cycles in
                                                       which the slot was in use with another center
=========== ========================================== ============================================= ==============

Tile 25: a new check in the bench
---------------------------------

The mutant keeps the prefetch slot of row place 2 (slot 11) loaded for one
cycle only. The window then asks for the same center again and again, and
at a crossing the tile waits until an answer has just landed, because the
copy into the active column needs the slot loaded. Only bands in which a
grid row with ``gy mod 3 = 2`` lies inside the frame are slowed, so frames
of one or two rows do not show it. Every answer carries the same center,
so labels, centers and status records stay exact, and only the time
changes. On the tile's mutated netlist:

============ ================== ================== ===================================
Run          Cycles, no mutant  Cycles, mutant 25  Full-load window
============ ================== ================== ===================================
workload     115,875            120,975            4.491 against 4.216 Gpixel/s
                                                   (99.8% and 93.7% of the peak)
height5      104,305            110,117
bandturn     57,947             58,966
============ ================== ================== ===================================

The workload's sustained rate over whole passes dropped from 4.5082 to
4.1747 Gpixel/s, still above the 4.15 Gpixel/s goal, so the goal alone
does not catch it. The bench now fails the workload when its full-load
window runs under 99% of the 4.5 Gpixel/s peak (4.455 Gpixel/s). With no
back-pressure a tile stalls only for a center row that is not loaded yet,
and the window ran at 99.8% before the change. The check is skipped when a
run sets back-pressure. Run by hand on the tile's mutated netlist with the
new bench::

    +test=workload +signoff_mutant=25
    bench: full window: 4.216 Gpixel/s over 40000 cycles, 93.7% of the 4.5 Gpixel/s peak
    ERROR cycle 41286 (36703.699 ns): full-load window at 4.216 Gpixel/s, under the floor of 4.455
    BENCH FAIL: 1 errors (driver 0, dram 0, status 0, checks 1)

    +test=workload (no mutant)
    bench: full window: 4.491 Gpixel/s over 40000 cycles, 99.8% of the 4.5 Gpixel/s peak
    BENCH PASS

Note that this is a check on time, not on function. A design change that
costs the workload more than 0.8% of its full-load rate will fail it too.

The sign-off's tile draw with the new bench caught mutant 25 in the
workload, and tile 108 there as well, whose full-load window ran at
3.356 Gpixel/s (74.6%).

Why the other four stay
-----------------------

Engine 16 sets a bit that is never set in the true select, and in this
simulator the select still reads the right bits. Yosys reads
``88*slot_index`` as ``11*slot_index``, eight bits wide, shifted left by
three. ``slot_index`` of the middle shadow is at most 7, so the product is
at most 77 and its bit 7 is 0. The mutant sets it, which adds 1,024 to the
offset into the 792-bit ``sums`` vector. By the language that select lies
outside the vector and reads x, as Icarus shows. Verilator reads the same
88 bits as the true select, for all 16 values of ``slot_index``, so it
behaves as if the added 1,024 were not there. No bench run in Verilator
can catch this mutant. In a four-state simulation the flush records of
tile 4's middle shadow would be x, so it is not an equivalent mutant, and
a synthesized netlist could flush any value there.

Engine 20 is the survivor 18 of the record at 7e762ed, and the argument
there holds. The mutant differs from the design only in a cycle in which
the reader's inlet holds a beat while its burst list is empty. The list
takes a burst when the request enters the AR slice and drops it on the
beat with RLAST, so every beat that a legal slave returns belongs to a
burst still on the list. ``m_axi_rready`` does stay high for a cycle after
the list empties, because it is registered, and only a slave that returns
data with no read outstanding can use that cycle. The interface defines no
outcome for such a slave, and the design itself hangs on one.

Tile 21 corrupts only the place of the south row's token at the end of a
pass, and only when the last band has ``band_mod = 1`` (R mod 3 = 2). The
token names place 3, which no set has. That row lies outside the frame, so
the token captures no shadow and only clears the targets of its row, and
with place 3 it clears none. Those sets are empty already, because no
pixel is ever added to a candidate outside the frame, and the in-frame row
that held the place before was flushed as the north row at the turn into
the last band. Nothing else reads the token's place.

Tile 103 drops the lane-0 load and the reset term from the clock gate of
active slot 5 (row place 1, column place 2). The tile's draw puts every
mutant in ``u_tile_0``. The spine answers on the lane of the center's
bank, which is ``gx mod 2``. An active slot is loaded from a lane only at
a pass start or at a band turn, when the window is at the west edge and
column place 2 is local column 2, which is ``gx = 15 t + 1``. That is odd
for tile 0, so slot 5 of tile 0 is loaded on lane 1 only. In every other
position it is filled by a copy from the prefetched column. The reset term
only loads the center while in reset, and the slot is never used before it
is loaded. The monitor's only reports in tile 0 came in the first three
cycles of the run from random register contents, before the reset had
reached the tile. In tiles 1, 3, 5 and 7 the same mutant leaves stale
centers in use, so a draw that placed the tile mutants in an odd tile
would catch it.

Scores and bench time
---------------------

The scores after the change come from ``signoff run
signoff/<level>.toml --only lock,design,bench,coverage,mutants -j 4``
(engine 1,228 s and tile 702 s for the mutant check), in which every check
passed. The bench times come from ``--only bench`` at both commits, run one
after the other with nothing else of this work running. In the full runs,
where the bench shared the machine with the coverage build, the runs took
67 s (engine) and 69 s (tile).

============================== ======================= =======================
Figure                         d2ba92f                 with the new check
============================== ======================= =======================
Engine, all modules            28 of 30                28 of 30
Engine, control logic          18 of 20                18 of 20
Tile, all modules              28 of 30                29 of 30
Tile, control logic            16 of 20                17 of 20
Engine bench, 12 runs          54 s                    51 s
Tile bench, 12 runs            51 s                    52 s
Engine lines and branches      not run                 99.88% and 99.51%
Tile lines and branches        not run                 100% and 100%
============================== ======================= =======================

The new check adds no simulation time. The runs stay over the sign-off's
aim of 40 s, as before.

What was not run
----------------

The sign-off's proofs showed none of the five to be equivalent, and no
longer proof was tried. Engine 20 and tiles 21 and 103 rest on the argument and the monitor
runs. The bench was not run in a four-state simulator, so engine 16 was
only shown there on the select alone. The stray-beat runs were made on the
RTL, not on the mutated netlist of engine 20. Tile 106 and 109 were not
examined. Gate-level simulation with the new check was not run.
