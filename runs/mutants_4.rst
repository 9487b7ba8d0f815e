Engine mutants after the port reset change, draw at dbfaf3b
===========================================================

``signoff run signoff/slic_engine.toml --only lock,design,bench,coverage,mutants
--out /var/cache/fn_engine -j 4`` at dbfaf3b passed: lines 99.9%, branches
99.5%, and 28 of 30 mutants over all modules and 18 of 20 in control logic
caught in 1,008 s. The draw is the one of d2ba92f (run record "Engine and
tile mutants, draw at d2ba92f"), and the same four survive at new line
numbers::

    16 (all): rtl/slic_tile_flush_queue.v:122: bit 7 of '88*slot_index' inverted, in u_tile_4.u_flush_queue.g_shadow[1].record
    20 (all): rtl/slic_io_reader.v:288: 'list_count != 5'd0' stuck at 1, in u_io.u_reader.head_live
    100 (control): rtl/slic_core_writer.v:160: 'store_done && store_burst_end' stuck at 1, in u_core.u_writer.burst_parity
    109 (control): rtl/slic_io_reader.v:187: u_io.u_reader.serial[2] stuck at 0 in 'serial + 4'd1'

Because the port registers now reset one edge ahead of the rest of the spine,
each survivor was tried again for an observable change. A copy of the bench
that hashes every non-scan output in every cycle ran on the mutated netlist
with no mutant and with each of the four, over the 12 runs and three more
with ``+back_pressure=2`` (height5, bandturn, reset). Every trace was equal to
the one without a mutant. As a control, mutant 0 on the extremes run
diverged at cycle 276 and failed. Monitors on the RTL over the 12 runs and 9
stress runs (long stalls, a second seed, read latency 1, read gap 200) gave:

============ ===============================================================
Survivor     Monitor result
============ ===============================================================
100          the mutated ``burst_parity`` differs in 3,036 to 19,741 cycles
             a run, never in a cycle in which the writer reads it
109          the lead rule was never the only permission for a read, and a
             shadow of the mutated count never changed a permission
20           no read beat was ever held while the burst list was empty
============ ===============================================================

Survivor 16 indexes 1,024 bits past the 792-bit sum vector, which Verilator
reads as the true index. A four-state simulator would read x. Survivor 20
needs a slave that returns beats with no read outstanding, which AXI
forbids. These are arguments from simulation, not proofs: the tool's proofs
for the four did not decide. No test was added, and the four stay listed as
survivors.
