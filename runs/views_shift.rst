Shift-mode hand-off SDC in plain OpenSTA
========================================

The views of the tile were written with ``scripts/views.sh tile`` from its
signed-off ECO database at commit ae74695, in a build folder of their own. All
six hand-off SDC checks passed, yet the ``shift`` files left most registers
without a clock. A ``sta`` session with the netlist, the slow libraries, the
slow ``shift`` hand-off SDC and the slow SPEF counted the register clock pins
without a rising clock arrival, and ran ``report_disabled_edges`` and
``check_setup -unconstrained_endpoints``::

    repro: 5129 register clock pins, 4804 without a rising clock arrival
    repro: g_hold.u_gate.u_icg/CLK rise arrival 208.242813, fall arrival 5219.395996
    repro: g_hold.u_gate.u_icg/GCLK rise arrival -INF, fall arrival 5243.792480
    repro: 118 clock gate CLK to GCLK arcs disabled
    Warning: There are 8497 unconstrained endpoints.

The gate ``g_hold.u_gate.u_icg`` shows the cause. Its CLK has the clock, and
its GCLK has the clock's fall only, because OpenSTA disables the only rising
arc of an ASAP7 ``ICGx1`` whose SE is held at 1
(``g_hold.u_gate.u_icg CLK GCLK constant SE=1``). The same holds for all 59
gates. The original constraints were read the same way in the OpenROAD
session of the view script, so both sides of the check lacked the same
registers and agreed. The reference register was also chosen among the 325
ungated registers only (``edge_pix_data[127]``, 251.8 / 290.0 ps at slow),
and no scan port had a timed path. ``check_setup -no_clock`` reported
nothing, since the fall still reaches every clock pin.

A ``-combinational`` generated clock on each GCLK, with the gate's CLK as its
source, clocked every register but lost the tree ahead of the gate. GCLK of
``g_hold`` then arrived at 0 ps instead of 200.9 to 234.6 ps, and hold fell
from 34.3 ps to -186.7 ps on the old slow file. It was not kept.

The fix is in the view script's session that reads the sign-off constraints.
A case value that reaches a clock gate at 1 is moved from the port to the
leaf pins that it holds (the SE pins of the 5,129 scan flops), the gates get
none, and ``set_false_path -to`` on their ENA and SE pins takes away the
checks that the constant took away. The hand-off SDC is written from that
session, so it holds the same commands and names only ports and leaf pins.
The reference register is now chosen among all registers, and it is the one
of the ``func`` mode and of sign-off (``g_unit[3].u_distance.weighted_low[14]``,
252.7 / 298.6 ps at slow). Sign-off timing was not run for this record. Its
timing reports from a run on the same database, started after that database
was written, were read for the last column below. The ``func`` files hold
``scan_en`` at 0, which opens no gate, and came out byte for byte as before.

The check now also counts the registers with a rising clock edge and fails
when the hand-off SDC has fewer than the original session.
``make views-check-bad`` adds a second bad file, the slow ``shift`` SDC with
``scan_en`` held on its port again::

    views: views_check: slic_tile.shift.slow: registers clocked: original 5129 of 5129, hand-off 325 of 5129
    views: views_check: slic_tile.shift.slow: differs: 4804 registers that the original constraints clock have no clock
    views: views_check: slic_tile.shift.slow: FAIL (663 differences)
    views: FAIL (the check found the moved budget and the unclocked registers (bad cases))

The old slow ``shift`` file, read against the new original figures, failed
the same way (325 of 5,129 clocked, 987 differences). The moved ``func``
budget of the first bad case is still found (``ctl_labels`` setup slack
268.580 ps against 248.580 ps). The full run with ``VIEWS_JOBS=3`` and
``VIEWS_THREADS=1`` passed every check, with the largest port slack
difference at 0.001 ps. Before and after are the hand-off files in a plain
``sta`` session, in ``shift`` mode:

=================== ========= ============== ============== ================
Figure              Corner    Before         After          Sign-off reports
=================== ========= ============== ============== ================
Setup WNS (ps)      slow      6,749.801      6,736.918      6,736.9
Setup WNS (ps)      fast      6,858.712      6,851.839      6,851.8
Setup WNS (ps)      typical   6,819.849      6,810.879      6,810.9
Hold WNS (ps)       slow      34.327         24.457         24.5
Hold WNS (ps)       fast      8.980          6.449          6.4
Hold WNS (ps)       typical   18.829         15.735         15.7
Registers clocked   each      325 of 5,129   5,129 of 5,129 all
=================== ========= ============== ============== ================

The worst ``shift`` paths are those of sign-off, from
``u_center_window.g_slot[6].center[7]`` to ``scan_out[0]`` for setup and from
``scan_in[3]`` to ``g_hold.held[71]`` for hold.

Not run or not checked: nothing was run for the engine, whose routed
database does not exist yet, so its ``shift`` figures in the integration
notes still leave out the registers behind the spine's clock gates. With SE
free, a gate's fall arc under ``!ENA*!SE`` is no longer disabled, which moves
falling clock edges and minimum pulse width checks only. Neither is compared
by the check. The hand-off SDC was read in OpenSTA only.
