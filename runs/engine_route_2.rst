Engine routed to GDS, and its first whole sign-off run
======================================================

Runs at 8 threads from an empty build folder, commit ca11ccd (RTL with the
run gate change after the freeze; ``flow/slic_engine/pre_grt.tcl`` repairs
only setup at global route). The tile was rebuilt from the same empty folder
first and its ``signoff run`` gave SIGNOFF PASS again with the figures of
runs/tile_eco_1.rst (setup +7.1 ps, hold +0.8 ps, 27 checks pass).

Step times (s): synthesis 161, floorplan 217, placement 1,672, tree 1,459,
global route 3,840, detailed route 7,533, fill 69, final report about 1,000,
GDS 43.

Tree: the trunk needed 4 tile delay stages (tile pins 557.3 ps, registers
889.8 ps, 332.5 ps apart, aim 326.8). Hold repair after the tree (30 ps
margin) found 19,172 endpoints, inserted 871 buffers and stopped stuck
(RSZ-0064) on ``u_reset.port_rst_n`` at -132.2 ps. Setup after the tree
-117.9 ps (189 endpoints). Global route: 0 overflows (M6 36.6%, M4 30.1%),
setup repaired to -94.4 ps (7 endpoints); hold not repaired (4,583
endpoints, -227.8 ps). Detailed route: 25 rounds, 40,156 violations to 3,
1,479,175 um of wire.

Final report (flow, slow corner, extracted)::

    setup  -104.61 ps, TNS -11.2 ns, 375 endpoints
    hold   -222.97 ps, TNS -378 ns, 4,591 endpoints
    slew   429 pins over, capacitance 1 pin over
    cells  87,922 standard cells and 22 macros, 91,739 um2, 64.7% utilization of cells in rows

Sign-off run (``signoff run signoff/slic_engine.toml -j 6``), as far as it
had come when it was stopped. The checks drc, levels, goals, faults, record
and the rest had not finished::

    PASS  lock placement design grid crossings coverage bench parasitics corners
          macros lvs exceptions constrained power sdc gatesim
    FAIL  size        43,326 own cells, at most 42,000
    FAIL  structure   82 constant outputs (m_axi_araddr low bits and others), 8 unread
                      inputs (m_axi_bid, m_axi_rid) not listed as allowed
    FAIL  electrical  slew 429 pins over at SS (worst 0.427 ns, at most 0.32), 1 pin over
                      capacitance (25.8 fF, at most 23.04)
    FAIL  slack       setup SS -253.8 ps (scan_in[4] to a reader SI, 377 endpoints);
                      hold SS -192.1 ps (3,177), TT -194.2 ps (3,756), FF -224.3 ps (4,611,
                      accumulator address into its SRAM); output hold FF -27.0 ps (58 of 401)
    FAIL  equiv       8 tile scan_in[0] inputs differ from the synthesized netlist (scan
                      stitching at the engine)
    FAIL  clocks      port skew SS 82.9 ps (at most 44.45; 210 of 738 port registers);
                      clock slew TT 176 ps (at most 60; 77 pins)
    FAIL  ir          VDD 3.31%, VSS 2.86% (at most 2.2%), at the run clock's tree buffer
                      clkbuf_2_2_0_u_io.run_clk_regs
    FAIL  routing     3 M4 spacing violations at the SRAMs' read_data[0] pins
    N/A   frozen rebuilt antenna

Own scripts on the final netlists (same build):

* ``make scan-check``: PASS, 8 chains, 55,323 flops, 4 loads shifted.
* ``make block-metrics-engine``: PASS; SLVT 3.4%, 94.3% of flops behind
  clock gates, insertion delay 920.5 / 1,088.6 / 1,239.0 ps, skew at the
  flops 318.6 ps, utilization 18.7% of the die.
* ``make power-check``: PASS; idle 11.19% and half load 57.98% of full-load
  standard-cell power (limits 15% and 60%).
* ``make flat-timing``: FAIL, setup and hold in every mode and corner, as
  the block-level slack check.

What it decided: the engine routes on the frozen outline to 3 spacing
violations. The hold misses come from 318.6 ps of skew at the flops on
extracted parasitics (the tree step balances on placement estimates) and
need a tree balanced on routed parasitics or a post-route hold ECO. The
worst setup is now a scan input timed from its port.
