.. ==========================================================================
.. closure.rst : outline, peak power, top repair and grid, runs 20 to 24
.. ==========================================================================

==========================================
Closure at the outline and the peak power
==========================================

1 Tile outline (run 20)
=======================

The tile of run 11 was 77.76 um square at 65.2% utilization, because the
outline script rounded its side up to the next 2.16 um step. The script now
takes the nearest step, which is 75.6 um. The routed tile has no router
marker and sits at 69.1%, the step nearest 68%. The floorplan, routed-stage
and clock-target checks now hold utilization within 67% to 70% and judge
the routed tile. Each failed on copies of the routed DEF with its rows
widened to 65.4% or narrowed to 74.5%.

.. table:: Tile outline

   ===========================  ==================  ==================
   Figure                       Run 11 (77.76 um)   Run 20 (75.6 um)
   ===========================  ==================  ==================
   Utilization                  65.2%               69.1%
   Setup, sign-off, SS          +93.5 ps            +81.5 ps
   Hold, sign-off, FF           +11.6 ps            +11.4 ps
   Router markers               0                   0
   ===========================  ==================  ==================

The block around it is 338.418 x 172.8 um (58,479 um2), with 12 um channels
and a 21.6 um spine, against the outline goal of 59,700 um2.

2 Repair buffers at the top (runs 21 and 22)
============================================

Run 21 is the former top settings on the new tile. Its global route added
3,217 buffers and 402 repeaters to short spine nets into the tiles. The
router's log gives the cause::

   [INFO RSZ-9972] Found 3802 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 3621 buffers in 3567 nets.

These are the router's noise cures, which sharpen edges that no slew limit
asks for. The nets run from a spine register beside a tile to a tile pin
that is registered inside, and carry no slew violation without the
buffers. The cures are now off at the top.

The same route added 1,803 hold buffers after 1,102 at the clock tree,
2,905 in all. Timing the layout with the hold buffers removed showed 521
scan shift paths (a flop's output straight into the next flop's scan
input) and 180 data inputs with less than the 15 ps margin, of which 55
and 146 had negative slack. The repair also padded ends that already met
the margin: at global route it found 15 failing ends and added 1,056
buffers. The margin is now 5 ps, which covers the 3.4 ps that flat timing
lost against the top alone (run 19) and the error of the global-route
estimate, and hold repair mends only the ends that miss it. The remaining
hold buffers serve the syndrome and AHB inputs, whose minimum delay of 0
meets registers clocked up to 50 ps after the mean arrival at FF, and the
crossings between the fabric and core trees in shift.

The top of run 24 has 14,992 cells, 542 of them hold buffers. Its whole
sign-off then failed one electrical item, since placement had taken the
buffer off one input port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: syn_patch[0]

The router now keeps every port's buffer at the top (run 25, 14,983
cells).

A clock tree with 20 ps of skew in place of 50 ps was tried as well. It cost
15 ps of setup and added hold buffers, and was not kept.

.. table:: Top repair, same tile and placement (stage reports and sign-off)

   ===========================  ==================  ==================
   Figure                       Run 21              Run 22
   ===========================  ==================  ==================
   Cells, routed                21,339              14,998
   Hold buffers                 2,905               647
   Slew buffers and repeaters   3,619               0
   Setup, SS                    +33.1 ps            +24.4 ps
   Hold, FF                     +16.2 ps            +6.5 ps
   Hold, FF, flat timing        not run             +6.5 ps
   ===========================  ==================  ==================

3 Peak power and the block mesh (runs 23 and 24)
================================================

The drop figures of run 19 were averages over the whole dense stream at
TT, in which each tile decodes for at most 156 of every 1,200 cycles. The
workload run now presents the rounds of all eight patches together and
prints the window of its busiest round. A first version read each tile's
decode phases from its ``phase_done`` and ``phase_cycles`` ports through a
probe bound into the tile, and chose round 18 (18,087 to 18,222 ns, 793
decoding cycles). The whole sign-off refused it::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/qdec_tb.sv:2236 bind qdec_tile

The run now takes each tile's busy span at the block's ports, from a
round's last beat to the first beat of the message that its decode phase
commits, and chooses round 15 (14,083 to 14,240 ns, 1,049 busy cycles).
Power and drop are taken over that window at SS. Tile 0 decodes for only
part of that window, so its sign-off power (1.768 mW) lies below that of
its own decode phase (3.276 mW, probe window). The grid was judged at
both.

On the stream average at SS, with the tiles at 0.402 mW each, the former
mesh (a pair of 1.6 um M9 and M8 straps on each bump line, 50 um apart)
dropped 2.28% on VSS, against the top's 1.8%::

   fail drop/VSS: 2.2821 % (at most 1.8), 14.4 mV at clkbuf_leaf_38__08247_ (175.176, 89.1)

The current report showed the spine's current running up to 50 um along
one 1.6 um M9 strap to its bump. The mesh now repeats a pair of 2.0 um
straps, the widest these layers allow, every 12.5 um on both layers, so
that a pair lies on every bump line and one M8 pair on the spine's centre
line. Each bump is fed at three points along its own strap under its
16 um pad. Pairs every 25 um gave 0.648% and every 12.5 um 0.553% on the
same layout and power, and the denser mesh was kept for the peak.

.. table:: Drop at SS, top (power,ir runs)

   ================================  ==========  ==================  ==================
   Power                             Block       Former mesh         New mesh (run 24)
   ================================  ==========  ==================  ==================
   Stream average, tiles 0.402 mW    8.04 mW     2.282%              0.553%
   Decode phases, tiles 3.276 mW     31.363 mW   not run             0.932%
   Busiest round, sign-off           19.223 mW   not run             0.716%
   ================================  ==========  ==================  ==================

The tile draws 3.276 mW over its decode phases and drops 0.228%, and
1.768 mW and 0.119% over the sign-off window, against its 0.6%.

4 Shift sessions
================

A shifting tile draws 1.725 mW at SS, and all eight with the spine
15.205 mW, against a functional peak of 19.223 mW over the sign-off window
(31.363 mW at decode-phase current). List scheduling then puts every tile into one session, so the
test controller's table changed from three sessions to one of all eight
tiles (commit 132caf8). The session's power and drop are in the shift
sessions document.

5 Not checked
=============

The drop maps are static, with ideal supplies at the bump points. Glitch
power is not counted. Run 25's layout is the one that the whole sign-off
of commit 422095d judged (final_signoff.rst, section 4). The shift and
decode-phase power runs were made on run 24, whose grid is the same.
