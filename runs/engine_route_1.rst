Engine tree with hold margin, and global route without hold repair
==================================================================

Runs at 8 threads on the placement of runs/engine_cts_2.rst (commit 9df0256
for the placement and the RTL of 7d58917). The aim was to repair hold after
the tree with enough margin that global routing, where the flow's hold
repair is too slow at the engine's size, finds little left.

Tree step with 40 ps of hold margin (commit 348d5de)
----------------------------------------------------

``flow/slic_engine/post_cts.tcl`` repaired hold with 40 ps of margin
instead of the flow's 8 and a cap of 30% of the instances as buffers. The
repair found 23,460 endpoints under the margin, inserted 20,004 buffers and
then stopped the step with RSZ-0060 (the cap is an error), with 11.6 ns of
hold TNS (counted against the margin) left. No database was written.

Tree step with 30 ps of margin (commit 7b24590)
-----------------------------------------------

The margin became 30 ps and the cap 40%, and reaching the cap now ends the
repair with a warning (FLW-0063) instead of the step. The step took
1,445 s. Slow corner, placement parasitics, after repair::

    setup   worst -142.4 ps on 9 endpoints (u_io.u_run_gate.u_icg/ENA)
    hold    21,398 endpoints found under the 30 ps margin, 22,099 buffers (+2.0% area)
            worst -95.2 ps left on u_io.u_sequencer.g_frame[3].pixel_base[1]/SI (RSZ-0064)
            TNS counted against the margin -10.66 ns
    tree    tile pins 689.9 ps, registers 1,028.9 ps: 339 ps apart, 9 delay stages

The SRAM clocks still land 11 to 87 ps after their aim.

Global route
------------

The flow's global route reached 0 overflows in about 50 minutes (M6 36.6%,
M4 31.2% used; 1,720,051 um of wire on 83,100 nets). Its repair then took::

    repair_design     534 s
    setup repair      1,608 s: 1,292 endpoints before, 206 after, worst -181.35 ps
                      (the run gate's enable worst)
    hold              4,514 endpoints under the flow's 8 ps margin, worst -348.3 ps on
                      u_core.u_writer.records[133]/SI (a scan hop), TNS -234 ns

Hold repair on global-route parasitics fixed about three endpoints a
minute (190 rounds in about 20 minutes) and was stopped, and the run
ended before the route was run again. No routed database was kept.

What this run decided
---------------------

* Margin after the tree does not carry over: 30 ps on placement parasitics
  still leaves 4,514 endpoints after global routing, because the routed
  clock leaves grow slower than their estimate (runs/engine_cts_2.rst). The
  worst are scan-input hops between registers on different clock branches,
  which the repair does not fix; they matter in shift mode, which runs on
  the same clock.
* Global routing now repairs setup only (``flow/slic_engine/pre_grt.tcl``),
  so that the engine reaches detailed routing and sign-off with its hold
  misses known and listed.
* The run gate's enable missed setup at every step. The RTL change that
  takes ``start_valid`` out of it is made in ca11ccd (specification, RTL
  freeze).
