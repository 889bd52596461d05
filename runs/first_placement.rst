.. ==========================================================================
.. first_placement.rst : first placement of both levels
.. ==========================================================================

=========================================
First placement of the tile and the top
=========================================

1 Runs
======

The tile and the top were taken from synthesis through placement at full
size with the 833 ps clock, scan flops swapped in after the floorplan,
chains stitched after the first global placement, and the clock gates of
the RTL in place. Timing was read on the placed database at the slow
corner, with ideal clocks, 5% derates and the specification's
uncertainty. Runs 1 and 2 used a window of 8 rounds on a working copy of
the tile RTL, runs 3 and 4 the window of 10 at commit eb0886f. The figures
below come from the flow's placement reports.

.. table:: Placement results

   =====================  ==============  ==============  ==============  ==============
   Figure                 Tile, run 1     Top, run 2      Tile, run 3     Top, run 4
   =====================  ==============  ==============  ==============  ==============
   Synthesized cells      24,140          16,079          24,935          15,817
   Registers              4,245           4,866           4,487           4,866
   Outline (um)           74.0 square     331.9 x 169.6   75.6 square     338.4 x 172.8
   Setup WNS (ps)         +59.2           +33.6           +63.0           +49.0
   Setup TNS (ps)         0               0               0               0
   Hold WNS (ps)          +15.9           +34.8           +15.5           +34.2
   Utilization            66.5%           44.3% rows      66.2%           not read
   Trial route overflow   0               0               not run         not run
   =====================  ==============  ==============  ==============  ==============

2 Findings
==========

Both levels place within the 5% limit with room to spare, so no RTL change
was needed for timing at this stage. Before repair, the synthesis estimate
of the tile put its worst path from a quadrant freeze register to a node's
event register (fan-out about 110), and that of the top on the 32-bit
``ROUNDS_IN`` counter's carry chain. Repair at placement buffered the
freeze fan-out. One intermediate top run missed by 2.9 ps on the 32-bit
``MESSAGES_OUT`` counter, and a later netlist met.

The placer keeps the X mesh and the Z mesh in two halves of the tile
rather than in the checkerboard of the plaquette array. The meshes share
no links, so this costs no wiring, and the correction outputs reach the
pin edge from both halves.

The floorplan check passes on runs 3 and 4: tile utilization 66.15% of
the 68% target, four chains of 1,121 to 1,122 flops, pins on the spine
edge; top tiles in R0 and MX, channels of 12.0 um, a spine of 21.6 um,
two spine chains of 2,430 flops and every tile chain reachable from its
pins. Early sign-off passes at both levels on these DEFs.

3 Open
======

Utilization after the clock tree and hold buffers is expected near 68 to
70%, which the first routed run must confirm. The tile's views for the top
come from the placed tile, without clock insertion.
