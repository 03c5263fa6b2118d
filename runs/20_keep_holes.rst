CTRL.KEEP_HOLES by metal only, revisions A1 and B1
==================================================

Revisions A1 and B1 add CTRL.KEEP_HOLES (specification, Revisions A1 and B1)
to the routed and signed-off revisions A and B, on their spare cells and in
Metal1 to Metal4 and Via1 to Via3 alone. ``make reva1 revb1`` builds both
from the routed databases, in five steps (``keep_holes_eco`` in the
Makefile): find the existing signals, edit, route, splice, write.

Mapping
-------

The patched RTL (``eco/rtl.patch``) adds four registers and changes the next
state of two. Their fan-in cones start from signals that the routed netlist
already has, and ``flow/muslin_dru/eco_points.py`` finds those nets by
simulating the routed netlist with 4,096 biased random patterns against the
RTL's definitions. It finds each signal on exactly one root net, the same in
revision A and revision B::

   hole_0          _05226_        _15599_/Y (sg13g2_nor4_1), 1 nets in all
   hole_1         ~_05304_        _15661_/Y (sg13g2_nand3_1), 1 nets in all
   hole_2          _05379_        _15720_/Y (sg13g2_nor3_1), 1 nets in all
   hole_3         ~_05464_        _15804_/Y (sg13g2_nand3_1), 1 nets in all
   ctrl_write      _03565_        _14203_/X (sg13g2_and3_2), 1 nets in all
   finish_accept   _01949_        _12810_/Y (sg13g2_nor2b_1), 2 nets in all
   hit_ctrl        _02750_        _13524_/X (sg13g2_and3_2), 1 nets in all
   row_start       _11465_        _21334_/X (sg13g2_and2_1), 2 nets in all

(``~`` marks a net that carries the complement.) The other inputs are
register pins: ``write_data[2]``, ``drain_line``, and the settings clock
gate's enable, taken ahead of its repair buffer, whose net has no Metal5
wire. ``flow/muslin_dru/eco_keep_holes.tcl`` maps the cones onto the spares.

.. table:: Spares taken in revision A1 (revision B1 takes the same cells)

   ============================== ========== ================= ==========================================
   spare                          cell       place (um)        function
   ============================== ========== ================= ==========================================
   spare_axil_regs_00             sdfrbp_1   1128.0, 113.4     ``cfg_keep_holes``, AXI reset
   spare_axil_regs_04             inv_1      1201.0, 113.4     ``cfg_keep_holes`` from Q_N
   spare_axil_regs_12             mux2_1     1216.3, 113.4     load on the CTRL write enable
   spare_axil_regs_06             nand2_1    1203.8, 113.4     not (finish_accept and hit_ctrl)
   spare_axil_regs_08             nor2_1     1207.7, 113.4     that and ``cfg_keep_holes``
   spare_axil_regs_09             nor2_1     1209.6, 113.4     ORed with the old ``s_axil_rdata[2]``
   spare_axil_regs_05             inv_1      1202.4, 113.4     ``s_axil_rdata[2]`` D
   spare_axil_regs_15             buf_8      1229.8, 113.4     drives the bit to the frame register
   spare_stream_in_00             sdfrbp_1   394.1, 446.0      ``frame_keep_holes``
   spare_stream_in_02             inv_1      430.6, 446.0      ``frame_keep_holes`` from Q_N
   spare_stream_in_10             mux2_1     445.9, 446.0      load at a frame's start
   spare_stream_in_01             sdfrbp_1   412.3, 446.0      ``fill_line``, core reset
   spare_stream_in_03             inv_1      432.0, 446.0      ``fill_line`` from Q_N
   spare_stream_in_12             xor2_1     455.5, 446.0      toggle at a row start
   spare_tile_07_00               sdfrbp_1   566.9, 502.7      ``line_keep[0]``
   spare_tile_07_03               nand2_1    588.0, 502.7      not (row start and line 0)
   spare_tile_07_01               inv_1      585.1, 502.7      ``line_keep[0]`` from Q_N
   spare_tile_07_09               mux2_1     600.5, 502.7      load
   spare_tile_07_12               buf_8      613.9, 502.7      drives the note to the line drain
   spare_tile_01_00 .. _12        the same   566.9, 207.9      ``line_keep[1]``, on line 1
   spare_line_drain_10            mux2_1     800.6, 1111.3     ``line_keep[drain_line]``
   spare_line_drain_11            mux2_1     805.4, 1111.3     hole 0 and not keep
   spare_line_drain_06, _02       nor2, inv  792.0, 1111.3     hole 1 (complement) or keep
   spare_line_drain_03, _07       inv, nor2  786.7, 1111.3     hole 2 and not keep
   spare_line_drain_09, _04       o21ai,     798.2, 1111.3     hole 3 (complement) or keep
                                  nand2
   ============================== ========== ================= ==========================================

The full list with every pin's net is written to
``build/muslin_dru_reva1/reports/eco_mapping.txt``. 32 spares of five groups
are taken, 5 of them flops, and 54 nets change: 32 new ones, 9 existing
signal nets that gain or lose a pin, 5 reset and register nets, and the tie
nets of the five groups. No cell is added, removed, moved or resized.

Routing
-------

The first route let the router work on the whole database with the changed
nets' wires removed. Sign-off's frozen check then failed on masks that must
not change::

   FAIL  frozen       6 of 8 items passed
   fail layer/Via4: 9 changes: net2456 (Via4_YX new at 812.635 735), ...
   fail layer/Metal5: 10 changes: net2456 ..., net3373 (wire new at 798.94 728.7), ...

The new nets from the south of the die to the line drain must cross the
39 um gap between the row buffer column and slot 8 and 9 below Metal5, and
the router moved ten neighbours there, Metal5 jogs included, to make way.
Setting the other nets ``dont_touch`` changed nothing. The routes are now
made in a session of their own (``flow/muslin_dru/eco_route.tcl``), read from
the edited DEF, in which every net with a wire on Via4 or above becomes a
special net with its wires as special wires, which the router neither routes
nor moves. Holding every net that way left four spacing violations inside the
dense spare groups after 29 rounds; holding only the nets with frozen wires
(1,673 in revision A1) lets the router move other nets on Metal1 to Metal4,
and it finished with no violation in 5 seconds. ``eco_splice.py`` then puts
the routes of every net that was free to move into the edited DEF.

A first choice of the AXI reset net for the new flop gave that net a ninth
load, over the fanout limit of 8. The script now picks the nearest reset
net of the same domain with room.

.. table:: Masks changed (``scripts/eco_nets.py``, nets whose wires differ)

   =========== =========== ===========
   mask        revision A1 revision B1
   =========== =========== ===========
   Metal1      14          15
   Via1        55          54
   Metal2      61          61
   Via2        59          60
   Metal3      59          60
   Via3        23          22
   Metal4      23          22
   Via4 and up 0           0
   =========== =========== ===========

The longest new nets in revision A1 are the two line notes to the line drain
(846 and 2,751 um, Metal2 to Metal4) and the register bit to the frame
register (1,127 um), each driven by a spare ``buf_8``. Each new net is
named ``eco_`` and the name below. The existing nets that changed are in
``build/muslin_dru_reva1/reports/eco_nets.txt`` with the same columns, and
revision B1's in its own folder. The two tables below give each level's new nets.

.. table:: New nets of revision A1 (um)

   ================== ====== ===================================================
   net                length by layer (um)
   ================== ====== ===================================================
   cfg_keep_holes     29.6   Metal1 0.5; Metal2 0.8; Metal3 28.3
   cfg_keep_holes_d   97.4   Metal2 5.9; Metal3 91.5
   cfg_keep_holes_far 1126.7 Metal2 10.1; Metal3 789.5; Metal4 327.2
   cfg_keep_holes_n   69.5   Metal1 0.5; Metal2 3.4; Metal3 65.7
   fill_line          395.3  Metal2 6.3; Metal3 155.5; Metal4 233.5
   fill_line_d        46.0   Metal2 1.3; Metal3 44.8
   fill_line_n        217.0  Metal2 57.6; Metal3 159.4
   frame_keep_holes   467.9  Metal1 0.5; Metal2 59.7; Metal3 170.9; Metal4 236.9
   frame_keep_holes_d 58.4   Metal2 3.4; Metal3 55.0
   frame_keep_holes_n 22.0   Metal2 0.8; Metal3 21.1
   hole_0_raw         26.8   Metal2 14.5; Metal3 7.7; Metal4 4.6
   hole_1_n           8.9    Metal2 2.2; Metal3 6.7
   hole_1_raw         29.0   Metal2 7.1; Metal3 6.7; Metal4 15.1
   hole_2_n           6.7    Metal1 0.5; Metal3 6.2
   hole_2_raw         23.3   Metal2 21.8; Metal3 1.4
   hole_3_n           11.4   Metal2 1.3; Metal3 10.1
   hole_3_raw         48.2   Metal1 0.5; Metal2 2.1; Metal3 26.3; Metal4 19.3
   keep_holes         15.1   Metal2 2.1; Metal3 13.0
   line_keep_0        29.9   Metal2 1.1; Metal3 28.8
   line_keep_0_d      37.6   Metal2 2.1; Metal3 35.5
   line_keep_0_far    846.2  Metal2 41.5; Metal3 240.2; Metal4 564.5
   line_keep_0_load_n 13.3   Metal2 0.8; Metal3 12.5
   line_keep_0_n      2.8    Metal2 0.4; Metal3 2.4
   line_keep_1        30.5   Metal2 1.7; Metal3 28.8
   line_keep_1_d      37.6   Metal2 2.1; Metal3 35.5
   line_keep_1_far    2750.5 Metal2 206.9; Metal3 1843.5; Metal4 700.1
   line_keep_1_load_n 12.8   Metal2 0.8; Metal3 12.0
   line_keep_1_n      2.8    Metal2 0.4; Metal3 2.4
   read_keep_d        85.1   Metal1 0.5; Metal2 53.4; Metal3 31.2
   read_keep_n        11.9   Metal2 3.8; Metal3 8.2
   read_keep_select_n 3.8    Metal2 0.4; Metal3 3.4
   read_keep_term     3.6    Metal2 1.7; Metal3 1.9
   ================== ====== ===================================================

.. table:: New nets of revision B1 (um)

   ================== ====== ===================================================
   net                length by layer (um)
   ================== ====== ===================================================
   cfg_keep_holes     29.6   Metal1 0.5; Metal2 0.8; Metal3 28.3
   cfg_keep_holes_d   98.2   Metal2 8.0; Metal3 90.2
   cfg_keep_holes_far 1126.7 Metal2 10.1; Metal3 789.1; Metal4 327.6
   cfg_keep_holes_n   69.5   Metal1 0.5; Metal2 3.4; Metal3 65.7
   fill_line          395.3  Metal2 6.3; Metal3 155.5; Metal4 233.5
   fill_line_d        46.0   Metal2 1.3; Metal3 44.8
   fill_line_n        217.0  Metal2 57.6; Metal3 159.4
   frame_keep_holes   467.9  Metal1 0.5; Metal2 59.7; Metal3 170.9; Metal4 236.9
   frame_keep_holes_d 58.4   Metal2 3.4; Metal3 55.0
   frame_keep_holes_n 22.0   Metal2 0.8; Metal3 21.1
   hole_0_raw         26.8   Metal2 14.5; Metal3 7.7; Metal4 4.6
   hole_1_n           8.9    Metal2 2.2; Metal3 6.7
   hole_1_raw         29.0   Metal2 7.1; Metal3 6.7; Metal4 15.1
   hole_2_n           6.7    Metal1 0.5; Metal3 6.2
   hole_2_raw         23.3   Metal2 21.8; Metal3 1.4
   hole_3_n           11.4   Metal2 1.3; Metal3 10.1
   hole_3_raw         48.2   Metal1 0.5; Metal2 2.1; Metal3 26.3; Metal4 19.3
   keep_holes         15.1   Metal2 2.1; Metal3 13.0
   line_keep_0        29.9   Metal2 1.1; Metal3 28.8
   line_keep_0_d      37.6   Metal2 2.1; Metal3 35.5
   line_keep_0_far    840.4  Metal2 121.4; Metal3 231.3; Metal4 487.6
   line_keep_0_load_n 13.3   Metal2 0.8; Metal3 12.5
   line_keep_0_n      2.8    Metal2 0.4; Metal3 2.4
   line_keep_1        30.5   Metal2 1.7; Metal3 28.8
   line_keep_1_d      37.6   Metal2 2.1; Metal3 35.5
   line_keep_1_far    2749.3 Metal2 166.8; Metal3 1843.8; Metal4 738.7
   line_keep_1_load_n 12.8   Metal2 0.8; Metal3 12.0
   line_keep_1_n      2.8    Metal2 0.4; Metal3 2.4
   read_keep_d        85.1   Metal1 0.5; Metal2 53.4; Metal3 31.2
   read_keep_n        11.9   Metal2 3.8; Metal3 8.2
   read_keep_select_n 4.7    Metal1 0.5; Metal2 0.4; Metal3 3.8
   read_keep_term     3.6    Metal2 1.7; Metal3 1.9
   ================== ====== ===================================================

Timing of the new paths
-----------------------

The final session reports the worst setup and hold slack through every spare
taken, on extracted wires with sign-off's corner scale. In revision A1 the
worst setup slack through a new cell is +1.261 ns (hole 3's two gates into
``filled_data``) and the worst hold slack +0.212 ns (the AXI register's
read-back). The block's worst setup slack went from +0.549 ns to +0.299 ns
in the flow's timing, on the path from ``drain_line`` through the
comparison of column 3 to ``filled_data[50]``: ``drain_line`` gained the
select of the line note mux as a load, and its rerouted wire puts 50 fF on
the flop (0.57 ns from clock to output). Its complement net, which would
have spared that path, has Metal5 wire, so it cannot be rerouted.
Sign-off's figures for both levels are in the record of the release 1.2
sign-off: setup +0.579 ns (A1) and +0.285 ns (B1), hold +0.116 ns for both.

Checks
------

Sign-off runs of equivalence (against the resynthesized patched RTL),
frozen, routing, antenna, slack and electrical passed on revision A1, and of
equivalence, frozen, antenna, slack and electrical on revision B1, before the
whole runs. The floorplan check with ``--spares-in-use`` passes and lists the
32 spares in use, and the scan shift and the four-state check on the patched
RTL and netlist pass on revisions A1 and B1. The sign-off command's frozen
check counts 62 rerouted nets on each level: the 54 changed ones and 8
neighbours that the router moved on Metal1 to Metal4.
