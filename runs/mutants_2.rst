Engine mutants, draw at 7e762ed
===============================

``signoff run signoff/slic_engine.toml --only mutants -j 4`` at 7e762ed (RTL
as at ca11ccd, default seed) passed in 1,131 s. It caught 28 of 30 mutants
over all modules (93.3%) and 18 of 20 in control logic (90%), and set aside
and redrew one control mutant (97, a center store port enable). Four
survived::

    survivor 18 (all): rtl/slic_io_reader.v:270: 'list_count != 5'd0' stuck at 1, in the logic of u_io.u_reader.head_live
    survivor 30 (all): rtl/slic_clock_gate.v:10: u_core.u_accum.g_lane[0].u_lane.g_bank[0].u_bank.clk inverted at pin CLK of u_tile_6.u_root_gate.u_icg
    survivor 98 (control): rtl/slic_core_writer.v:160: 'store_done && store_burst_end' stuck at 1, in the logic of u_core.u_writer.burst_parity
    survivor 108 (control): rtl/slic_io_reader.v:173: u_io.u_reader.serial[2] stuck at 0 in 'serial + 4'd1', in the logic of u_io.u_reader.serial (Yosys's $add, pin A, bit 2 of 4)

The net named in mutant 30 is the engine's clock, so the mutant is tile 6's
root clock gate driven by the inverted clock. None of the four is killed by
a new bench run: three change no port in any cycle, and the fourth changes
only the order of some bursts, which the interface leaves free. The bench is
unchanged, and so is its time (10 runs, 41 s in all in
``signoff run --only bench``).

How they were checked
---------------------

Each mutated line was read first. Two checks followed, neither of which is
part of the bench and neither of which was committed:

* The ten runs were repeated on the run's mutated netlist
  (``mutants/mutated.v``, one mutant switched on by ``+signoff_mutant``)
  with a copy of the testbench that folds every AXI and stream handshake,
  with its cycle, into one signature per run and one per channel. Each
  mutant was compared with the unmutated netlist, in the ten runs and with
  long stalls (``+back_pressure=2``) for seeds 1 to 3 of height5, extremes
  and workload.
* A copy of the RTL held shadows of ``serial`` and ``burst_parity`` beside
  the real registers and watched the reader's burst list. It printed every
  cycle in which a shadow would change a value that is read, and every beat
  held while the list was empty. It ran the ten runs and, with long
  stalls, seeds 1 to 4 of height5, extremes, workload, axi, bandturn and
  config (34 runs, all BENCH PASS). Both shadows were seen to diverge
  from the real registers, so the monitors were live.

=========== =============================================== =================================== =========
Mutant      Port signatures                                 Shadow at a read                    Verdict
=========== =============================================== =================================== =========
18          equal in every cycle of every run               never (no beat held on an empty     argued
                                                            burst list)
30          height5 and extremes reorder bursts and end     not used                            argued
            6 and 5 cycles early, workload differs in
            timing only, seven runs equal
98          equal in every cycle of every run               never (diverged only in the idle    argued
                                                            half's copy)
108         equal in every cycle of every run               never (the stricter case occurred   argued
                                                            in every run, always with the
                                                            centers already loaded)
=========== =============================================== =================================== =========

Why each survivor stays
-----------------------

Mutant 18 routes a held read beat even when the burst list is empty. The
reader's inlet raises ``m_axi_rready`` only while the list holds a burst,
and the list drops a burst only on its RLAST beat, so the inlet holds a beat
with the list empty only if the slave sent more beats than ARLEN asked for,
or data with no read outstanding. An AXI slave may do neither, and the
interface defines no outcome for one that does, so no test can say which
behaviour is right. Fed one such beat (smallest and reset, one beat after
the last beat of a burst with no other read outstanding), the unmutated
netlist hung and the watchdog stopped it, while the mutant finished with
wrong labels. Both go wrong, and only the manner differs.

Mutant 30 clocks tile 6's gated registers on the falling edge. In a
simulation without delays they take there the values that the spine
launched half a cycle before, the same values they would take at the next
rising edge, while the tile's edge registers ahead of the gate stay on the
rising edge. The tile therefore computes exactly what it should, and its
outputs reach the spine one cycle early. At the ports, height5 issues one
pixel burst ahead of a center row read instead of behind it (2,366 reads in
both), a label burst overtakes a center write in height5 and in extremes,
and those runs end 6 and 5 cycles early (104,299 against 104,305 cycles,
and 25,622 against 25,627). With long stalls only height5 differed, in
order but not in length. The interface fixes neither the order of pixel
and center reads nor that of label and center writes, nor any tile latency,
and the memory image and status records are the same. The fault is one of
clock edge: it leaves half a period for the paths between the tile's edge
registers and the rest of the tile. Static timing of a tile built from this
RTL would time them against that half period, and gate-level simulation
with delays could show them failing. The RTL bench cannot.

Mutant 98 lets each half of ``burst_parity`` (half 0 is beats 0 to 15 of a
center row, half 1 beats 16 to 29) follow the parity of the last pair of
centers formed in that half, instead of latching it when the half is
stored. The copy that a burst reads can change only when the update unit
forms a pair of the next row in the same half. It forms that pair only after
it has stored the other half of the current row, which waits until the
writer has finished the burst ahead. At that point the waiting burst becomes
the writer's current burst. Its base (read at row 0) is taken in the next
cycle, and its first beat, whose parity the AXI drain keeps for the whole
burst, is loaded within a few cycles, because stream reads have the first
call on the accumulator banks. The other half holds 56 or 64 centers, at
13 divider cycles each, so the next row's pair arrives hundreds of cycles
too late to matter. The mutant changes no output.

Mutant 108 cuts bit 2 from the increment of ``serial``, the count of pixel
rows issued, so it runs 0, 1, 2, 3, 4, 1, 2, 3, 4 and stays equal to the
true count modulo 4. The read-ahead rule lets row ``y`` be read when at most
one row is ahead of the oldest undrained row, or when the centers that
finish row ``y - 2`` are loaded. The burst list holds 16 bursts, under one
and a half rows, so the true lead is at most 3, and the mutated lead can be
0 or 1 only where the true one is. The mutant thus asks for the center rule
where the lead rule would do, never the reverse. Row ``y - 2`` drains only
after every tile has taken its words, and a tile takes no pixel of band
``g`` before the center store holds row ``g + 1`` entirely, because the
store answers no request for a row that is not yet loaded. That is the
center rule's own condition, so the stricter rule never holds a read back.

Compared with the earlier record
--------------------------------

==================================== ============================ ===========================
Figure                               runs/mutants_1.rst (3f3ae8b) this draw (7e762ed)
==================================== ============================ ===========================
Caught, all modules                  28 of 30                     28 of 30
Caught, control logic                18 of 20                     18 of 20
Survivors, all modules and control   2 and 2                      2 and 2 (18, 30 and 98, 108)
Bench runs                           10                           10 (41 s, unchanged)
==================================== ============================ ===========================

Reader ``head_live``, writer ``burst_parity`` and reader ``serial[2]`` were
survivors of the earlier draw as well. The earlier record put the writer's
survivor down to a write error charged to the wrong frame. That does not
hold for this draw's mutant 98, which is the core writer's register and
changes no output, as above.

What was not run
----------------

The proofs of ``signoff`` showed none of the four to be equivalent, and no
longer proof was tried, so 98 and 108 rest on the argument and the shadow
runs. Static timing and gate-level simulation of a tile with mutant 30
were not run. The tile's own draw (signoff/slic_tile.toml) was not
repeated.
