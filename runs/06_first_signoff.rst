First whole sign-off
====================

The first whole sign-off run on the routed layout passed lock, size,
placement, antenna, grid, macros, routing, crossings, equiv, rtl, slack,
clocks, constrained, exceptions, sdc, lvs and drc. Setup slack was
+0.535 ns and hold slack +0.104 ns. The failures fell into four groups.

The testbench does not build, so bench, coverage, mutants, gatesim, power,
ir and goals could not run. The bench uses the class ``dru_frame_record``
from ``tb/dru_tb_pkg.sv``, which the design description's bench file list
does not name:

::

   error run: the bench does not build: %Error: tb/muslin_dru_tb.sv:128:3:
   Reference to 'dru_frame_record' before declaration (IEEE 1800-2023 6.18)

The design check looked for the flow's settings under the name that the
design description gives, and there was no such file:

::

   fail files: 1 named files do not exist: flow/muslin_dru/settings.tcl

The layout's own Tcl settings (macro advance, hold and limit margins, layer
adjustments) now live in that file, and every stage reads it.

The structure check found the scan lockup latch and the byte offset bits of
the AXI4-Lite addresses, which the register file never reads. Both are by
design and are now listed under ``[[allow]]`` with their reasons.

::

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
        s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]

One flop output was over its capacitance limit at the slow corner. Sign-off
extracts the slow corner with 12% more capacitance than the kit's rules,
while the flow repaired against the rules' nominal values.

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst u_forward_shift.write_lane$_DFF_P_/Q 304.1 fF (at most 300)

Every limit repair now keeps a capacitance margin of 15% and a slew margin of
10%. On the rebuilt layout the worst capacitance is 0.05 pF against 0.06 pF,
on an SRAM output, and setup at the slow corner dropped from +0.948 to
+0.801 ns in the flow's own timing.

The record check wants the figures of a run made with ``--record``; the next
whole run makes it.
