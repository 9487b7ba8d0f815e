Engine synthesis size
=====================

The engine synthesized to 43,326 counted cells against the size limit of
42,000 (buffers, ties, SRAMs and tiles aside). The census of the netlist
(``scripts/synth_census.py``) put 14,291 cells in registers, 5,372 in
inverters and 23,484 in logic. Every flop of the kit has only QN, so Yosys
maps each register with an inverter behind it and leaves ABC to absorb it.
ABC can do that only where logic follows the flop. Where a flop drives an
SRAM, a tile, a port or another flop directly, the inverter stays:

====================================== ========
Inverter between                       Count
====================================== ========
Flop and logic                         2,073
Flop and flop                          743
Flop and SRAM                          545
Flop and port                          393
Flop and tile                          340
Flop and SRAM and logic                187
Other                                  1,091
====================================== ========

Trial: register polarity
------------------------

In a trial variant (``make synth-engine-polarity``, variant ``polarity``),
the canonicalization hook flattens the design and chooses, bit by bit, which flops store the inverse of their
value (``flow/scripts/register_polarity.py``). A flop that stores the
inverse gives the value itself on QN, and its inverter moves to the D side,
where ABC absorbs it into the logic. A flop that feeds another flop takes
the opposite polarity of its feeder. The choice is a local search on the
flattened netlist; it inverts 1,866 of 14,586 flop bits and leaves an
estimated 416 of the 2,335 inverters at pins and between flops.

====================== ============ ============
Figure                 Before       After
====================== ============ ============
Counted cells          43,326       41,330
Registers              14,291       14,299
Inverters              5,372        3,152
Logic                  23,484       23,699
Setup slack, ideal     232.1 ps     245.1 ps
====================== ============ ============

The counts are those of the size check (``signoff run signoff/slic_engine.toml
--only size``, pointed at the trial's netlist), which passed on it. The setup slack is from OpenSTA on the
synthesized netlist with the functional SDC at the slow corner, with ideal
clocks and no wires, so it only compares the two netlists.

What failed or was not checked
------------------------------

ABC_AREA=1 gave 44,543 cells and was not taken further. Eight more
registers are kept than before, because a duplicate that is inverted can no
longer be merged with its twin. About 480 flops take a different name,
because the early flattening picks other aliases of their output nets, and
inverted flops carry ``$dff.inverted`` in their names. The equivalence,
RTL and gate-level simulation checks were not run on this netlist. The RTL
check compares registers by name and start state, so the inverted flops
must be confirmed there first. The flow does not use the trial yet: the
engine's run 4 (runs/engine_grt_4.rst) had started from the committed
synthesis, and a change of synthesis costs a whole engine run. The size
check's miss stays listed.
