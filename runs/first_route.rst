.. ==========================================================================
.. first_route.rst : first routed runs of both levels
.. ==========================================================================

=====================================
First routed runs of both levels
=====================================

1 Runs
======

Runs 5 to 12 took both levels through the clock tree, repair at the slow
and fast corners, global and detailed routing, fill and GDS. Figures come
from the flow's stage reports, one session a corner, with the committed
SDC and the flow's extraction. Run 13 repeats the top after the scan
stitch change of commit b3ea432 (setup +15.0 ps, hold +11.9 ps at FF, no
router marker). The sign-off command has not yet timed
these layouts.

.. table:: Routed results, last run (commit 9efde10)

   ============================  ==============  ==============
   Figure                        Tile, run 11    Top, run 12
   ============================  ==============  ==============
   Outline (um)                  77.76 square    347.1 x 177.1
   Setup WNS at SS (ps)          +75.6           +26.3
   Hold WNS at FF (ps)           +12.1           +12.8
   Global-route overflow         0               0
   Router markers                0               0
   Cells after routing           27,542          20,976 own
   Utilization                   65%             84% with tiles
   Flop clock latency at SS      190 to 201 ps   375 to 387 ps
   Flop skew at SS (ps)          10.4            11.9
   ``core_clk`` to tile ``clk``  \-              199 to 217 ps
   ============================  ==============  ==============

2 Findings
==========

**Message counter.** Once the top was resynthesized against the routed
tile's view (run 7), its placed setup slack fell to -68.7 ps on the 32-bit
``MESSAGES_OUT`` counter: the registered event started a 17-gate
increment chain behind 145 ps of fan-out buffers. All four 32-bit
counters now count in two 16-bit halves. The carry into the upper half
comes from flags registered with the lower half, so no path runs through
32 bits and the count is exact in every cycle. Placed slack at the top
became +66.0 ps.

**Tile utilization.** The first routed tile (run 5) sat at 69%, one point
over its 68% target: taps, the tree and repair grew it by 6.5% over the
synthesized area with scan flops, not the 5% allowed for. The growth
allowance became 7% (run 8, 68%).

**Staging slot take.** With the larger tile the top missed by 4.8 ps (run
9). The path ran from the tile's ``corr_valid`` pin through the slot's
take and a buffer tree to the enables of 242 slot registers, then through
four hold buffers on their data pins. Each staging slot now loads on its
own clock gate, so the take drives one gate (run 10, +7.6 ps).

**Track alignment.** Run 10 left 77 router markers (57 M5 spacing, 20 M5
end-of-line keep-out), all in a row at y = 76.31 um, just above the pin
edge of the bottom-row tiles. The tile side of 76.14 um was on the row
grid but not on the M4 track pitch of 0.048 um, while the 75.6 um tile of
run 5, which routed clean, was on both. The tile side now steps by
2.16 um, the least common multiple of a row pair and the M4 pitch. The
next step above the size asked for is 77.76 um, which leaves the tile at
65% and routes clean (runs 11 and 12). 75.6 um would give 69%.

3 Open
======

Insertion delay and skew above are the flow's figures at SS. The block's
own measurement from the ``core_clk`` pin through each tile's view to its
flops, flat timing across the hierarchy, hold at FF with the sign-off
extraction, and the whole sign-off run at either level have not been run.
Repair at the top adds about 3,900 buffers on nets into and over the tiles
to sharpen edges, so the top's own cells rose from 15,800 synthesized to
about 21,000.
