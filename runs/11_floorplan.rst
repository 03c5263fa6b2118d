Floorplan and macro placement
=============================

This record gathers the decisions behind the floorplan, which the earlier
records take as given. The floorplan is written in
``flow/muslin_dru/floorplan.tcl`` and ``flow/muslin_dru/macro_place.tcl`` and
finds every macro by its master and unit.

Cause
-----

Every SRAM of the kit has its signal pins on its bottom edge, and its read
path binds: a read returns its word 5.3 ns after the edge at the slow corner.
The 16 macros fall into four groups that talk to different units: the shift
buffer (four dual-port macros) with the forward shift, the row buffer (ten
256 x 64 macros) with the line drain and the window, and one table macro each
for the disparity unit and the mesh interpolator, both written from the
AXI4-Lite side. The PLL keep-out takes the north-east corner, the depth
stream enters at the west edge and the AXI4-Lite port at the south edge.

Fix
---

- Macros are placed in facing pairs, the lower one mirrored, so that both pin
  edges face a 70 um channel that holds the unit's logic and its wires.
  Pairs stand 15 um apart, regions 40 um apart, and each macro has an 8 um
  halo.
- The shift buffer takes the north-west corner, next to the depth input on
  the west edge. Four row buffer pairs form a column east of it, and the
  fifth pair goes below the shift buffer, since the east region is narrower
  than 800 um. The reciprocal table sits in the south-west corner with its
  pins facing north, and the mesh table just below the keep-out, east of the
  column. The logic then fills the open middle and east of the core.
- The die is a 3:2 rectangle sized for 53% utilization of the core less the
  keep-out (Muslin-DRU specification, section "Area and floorplan"). The
  trial placement on the planned 2,520 um die came to 46.4%, so the die went
  to 2,360 um, and to 2,370 um at the RTL freeze when the routed cell area
  was known.

.. table:: Before and after (slow corner; placement parasitics where the stage is placement)

   ======================================= ========= ======== ============ ========
   run                                     die (um)  WNS (ns) util (ours)  overflow
   ======================================= ========= ======== ============ ========
   trial placement                         2,520     +0.751   46.4%        --
   placement, drain split                  2,360     +0.873   52.9%        --
   whole sign-off at RTL freeze            2,370     +0.767   53.2%        0
   ======================================= ========= ======== ============ ========

Global routing of the frozen design (``make global_route`` of the build
judged in the freeze sign-off) reported gcell edges over the router's
adjusted capacity (1,638 edges by 3,375 tracks) but none over the real
tracks, and detailed routing ended with no violations. The router's line is
in the tools' log excerpts (section Routing).

Sign-off of that layout found the wire spread over Metal2 to Metal5
(371 mm, 686 mm, 339 mm and 408 mm), with little on Metal1 and nothing on
TopMetal1 or TopMetal2.

No other macro arrangement was built, so the record has no figures for an
alternative. The facing follows from the SRAMs' pins, which all lie on one
edge.
