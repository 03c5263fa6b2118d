Revision B margin on the ready input
====================================

Revision B's first sign-off left +0.084 ns of setup at the slow corner, on
``m_axis_tready`` into the enable of an output-stream clock gate. We read
the path cell by cell in that run's report (whole sign-off of commit
``4a1b504``) to see whether the ECO had left margin on the table within its
rules: no clock-tree cell touched, no flop added, at most 2,000 cells added,
resized or moved.

The path before
---------------

::

   4.1400    6.1133 v input external delay
   0.0115    6.1248 v m_axis_tready (in)
   0.1516    6.2764 v revb_port_9918/X (sg13g2_buf_8)      144 fF
   0.2790    6.5553 v input4950/X (sg13g2_buf_8)            40 fF
   0.1950    6.7504 ^ _12679_/Y (sg13g2_nor2_1)
   0.2714    7.0218 v _12685_/Y (sg13g2_o21ai_1)
   0.2099    7.2318 ^ _12686_/Y (sg13g2_inv_1)
   0.2655    7.4972 v _12687_/Y (sg13g2_nand3_1)
   0.6443    8.1415 ^ _12753_/Y (sg13g2_nor3_1)            33 fF, slew 0.675
   0.0030    8.1446 ^ u_stream_out.g_entry[12].u_gate.u_cell/GATE
  -0.3331    8.2285   library setup time
             0.0839   slack (MET)

Two places cost more than they need to:

- The wire. The new pin buffer sits under the pin on the north edge
  (x = 1,759 um, y = 1,565 um), but revision A's input buffer, which the ECO
  had only made larger in place, stands by the old pin on the east edge
  (2,032 um, 658 um). Its loads are at about 1,700 um, 660 um, so the signal
  ran 1,180 um to the east edge and 330 um back west. The straight line from
  the pin to the loads is about 960 um.
- The enable's last gate. A ``nor3_1`` drives 33 fF over 160 um to the clock
  gate. Its slew of 0.68 ns costs 0.64 ns in the gate and raises the clock
  gate's setup time to 0.33 ns. Four more enables behind the ready input had
  the same weak driver and less than 0.5 ns.

The kit has no larger ``nand3`` or ``o21ai``, and no cell beside the weak
drivers has room to grow without moving a neighbour.

The fix
-------

All of it went into one rerun of ``make revb`` (commit ``c27500e``):

- The revision A input buffer moves to the middle of the straight line from
  the new pin buffer to the centre of its loads, where it repeats the long
  wire. The frozen check lists it under its exceptions.
- Each output-stream clock-gate enable behind the ready input with less than
  0.5 ns at the start, whose driver slews above 0.3 ns, gets a ``buf_4``
  beside its driver. The script finds them from the timing paths of the
  ready input, and found five (``g_entry`` 0, 7, 11, 12 and 13).

Route layer and width were left as the router chose them. With the buffer in
the middle, each half of the wire is about 480 um and its wire delay is
30 to 40 ps at the slow corner, so a wider wire or a higher layer could
gain about 15 ps a half. That did not justify a non-default rule next to the
pin group, where the pins stand four tracks apart.

The path after
--------------

::

   4.1400    6.1133 v input external delay
   0.0115    6.1248 v m_axis_tready (in)
   0.1336    6.2584 v revb_port_9918/X (sg13g2_buf_8)       53 fF
   0.1610    6.4194 v input4950/X (sg13g2_buf_8)            72 fF
   ...       (eleven gates of the output queue's fill counter)
   0.0808    8.4403 v _21268_/Y (sg13g2_inv_1)
  -0.3421    8.7056   library setup time
             0.2651   slack (MET)

The worst path is now the output queue's fill counter (``used[4]``), whose
eleven gates are logic and not wire. The clock-gate enables gained 0.33 to
0.46 ns each.

.. table:: Setup slack at the slow corner from ``m_axis_tready`` (ns)

   =========================================== ========== ==========
   endpoint                                    before     after
   =========================================== ========== ==========
   ``g_entry[12]`` clock-gate enable           +0.084     +0.546
   ``g_entry[0]`` clock-gate enable            +0.162     +0.571
   ``g_entry[11]`` clock-gate enable           +0.238     +0.578
   ``g_entry[7]`` clock-gate enable            +0.270     +0.603
   ``g_entry[13]`` clock-gate enable           +0.292     +0.704
   ``used[4]``, fill counter                   +0.160     +0.265
   worst of the design                         +0.084     +0.265
   =========================================== ========== ==========

.. table:: Cells and nets changed (frozen check)

   ============== ======== ========
   figure         before   after
   ============== ======== ========
   cells added    39       44
   cells resized  1        1
   cells moved    0        1
   nets rerouted  60       73
   ============== ======== ========

The after figures are from a sign-off run of timing and the frozen check on
the rerun layout (``--only frozen,timing``), which first failed on the moved
buffer until the exception was added:

::

   FAIL  frozen       4 of 5 items passed, 44 s
           fail placement: 1 changes: input4950 (was 2032.32 657.72 R180, is 1730.4 1115.1 MY)

The whole sign-off of both revisions then judged the same layout (see the
closure record).
