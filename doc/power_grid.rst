.. ==========================================================================
.. power_grid.rst : Cumnock-QDEC grid from bumps to tile straps
.. ==========================================================================

==============================
Cumnock-QDEC power grid
==============================

1 Design
========

The block is fed from an array of VDD and VSS bumps on M9. A mesh on M9
and M8 under the bumps spreads the current over the block, and M7 straps
over the whole block, tiles included, carry it down to the tiles' M6
supply pins and to the spine's own M6 and M5 straps. Inside the tile, M6
and M5 straps and the M1 and M2 rails reach the cells. The grid is drawn
by the layout scripts of each level (top grid and tile grid), from the
sizes in this document, and the sizes are set in the layout settings of
each level.

The drop limit is 3% per rail at 1.25 times the peak workload's power,
which is 2.4% at the workload's own power. The peak is taken at SS
(0.63 V, 100 C) over the decode phases of the dense workload's busiest
round, when every tile decodes at once (Cumnock-QDEC specification,
section 8). The levels' drops add, so the
top is given 1.8% (bumps to the tile pins and spine cells) and the tile
0.6% (tile pins to cells), as the Cumnock-QDEC specification states
(section 8). Both shares hold in ``func`` and in each shift session.

2 Bumps
=======

The bumps alternate between VDD and VSS in a checkerboard on a 50 um
pitch, centred on the block. The array size follows from the die and the
bump size as the number of whole pitches that fit, plus one, along each
side. The figures are listed below.

.. table:: Bump array

   ===================  ========================  ======================================
   Item                 Value                     Origin
   ===================  ========================  ======================================
   Die                  338.418 x 172.800 um      Four tile pitches, two tiles and spine
   Pitch                50 um                     Requirement
   Bump size            16 um                     Layout setting
   Array                7 columns x 4 rows        (338.418 - 16) / 50 and (172.8 - 16) / 50
   First bump centre    19.209, 11.400 um         Array centred on the die
   Nets                 14 VDD, 14 VSS            VDD where column + row is even
   ===================  ========================  ======================================

At the peak of 36.052 mW (section 7) and 0.63 V, the block draws 57.2 mA,
4.1 mA a bump of each net on average.

3 Block mesh
============

M9 and M8 carry the same pattern: a VSS strap and a VDD strap, 2.0 um wide
with a 1.0 um gap, repeated every 12.5 um, a quarter of the bump pitch.
One pair is thus centred on every bump line, with VSS 1.5 um west (M9) or
south (M8) of the line and VDD 1.5 um east or north of it, so both straps
lie under a 16 um bump and the bump lands on its own net's strap. The M8
pair midway between bump rows 1 and 2 lies on the spine's centre line.
The M9 straps run the full height and the M8 straps the full width of the
die, and M8 joins M9 at every crossing. The mesh is listed below.

.. table:: Block mesh

   =====  ===========  ===========  ========  ============  ==============  ===========
   Layer  Direction    Width (um)   Gap (um)  Pitch (um)    Straps per net  Track share
   =====  ===========  ===========  ========  ============  ==============  ===========
   M9     vertical     2.0          1.0       12.5          27              32%
   M8     horizontal   2.0          1.0       12.5          13              32%
   =====  ===========  ===========  ========  ============  ==============  ===========

The widths and the pitch follow from the current that the spine draws and
the length it must travel. Both layers have 0.401 ohm a square in sign-off
and a widest wire of 2.0 um, so a strap has 0.2 ohm a micron. At the peak
the spine draws 8.2 mA a rail over its 338 um length, and a bump lies up
to 25 um from the spine's centre line in y and 25 um from the nearest bump
of the same net in x. With one pair of 1.6 um straps on each bump line,
the spine's current reached its bumps along single M9 straps up to 50 um
long, and the stream-average power alone dropped 2.28% on VSS. With a
pair every 12.5 um, the current enters an M8 pair on the spine's own
centre line and reaches a bump over several parallel M9 straps of at most
25 um, and the same power dropped 0.553%. Pairs every 25 um gave 0.648%,
and the denser mesh was kept to leave room at the peak (Cumnock-QDEC
closure record, section 3). The M9 straps are the block's supply pins. The
vias between M8 and M9 use a cut pitch of 0.114 um to stay within the cut
spacing rule.

The picture below shows the supply straps of M7 to M9 over the die, from
the routed layout of run 24 (VDD and VSS in two colours).

.. image:: images/qdec_top_grid.png
   :width: 600
   :alt: M7, M8 and M9 supply straps of the block over its tiles

4 M7 straps
===========

M7 pairs run the full height of the block, over the tiles, the channels
and the spine. They cross every M8 strap and every M6 strap below them,
with vias at each crossing. The pitch is twice the tile's M6 strap pitch,
so a tile, 75.6 um wide, is crossed by seven M7 pairs, each with a via
array on each of the tile's 14 M6 straps of its net. The vias between M6
and M7 use a cut pitch of 0.078 um. Pin placement keeps its slots clear
of these straps by the same figures.

.. table:: M7 straps

   =====  ===========  ===========  ========  ============  ==============  ===========
   Layer  Direction    Width (um)   Gap (um)  Pitch (um)    Straps per net  Track share
   =====  ===========  ===========  ========  ============  ==============  ===========
   M7     vertical     0.544        0.32      10.8          32              10.1%
   =====  ===========  ===========  ========  ============  ==============  ===========

The first strap's centre line is 2.0 um from the west edge.

5 Spine
=======

The spine is the only part of the top with cell rows. It carries M1 and
M2 rails along every row and the tile's own M5 and M6 straps (section 6),
which stop at the tiles, since the tile abstract covers M1 to M6. A row of
halo above and below the spine keeps its rails off the tiles' edge rails.
The spine's M6 straps join the M7 straps above, and the M5 straps join
the rails through stacked vias.

6 Tile grid
===========

The tile's grid runs from its M6 straps, which are its supply pins, down
to the M1 and M2 rails of every row. The straps are listed below. M5 pairs
every 5.4 um leave 2.7 um of rail on either side of a via stack, and pin
placement keeps clear of them by the same figures. The M5 and M6 straps
take 4.4% and 10.7% of their layers, which leaves the rest of M2 to M6 to
the mesh wiring.

.. table:: Tile straps and rails

   =====  ===========  ===========  ========  ============  ===========  ==============
   Layer  Direction    Width (um)   Gap (um)  Pitch (um)    First (um)   Straps per net
   =====  ===========  ===========  ========  ============  ===========  ==============
   M6     horizontal   0.288        0.096     5.4           0.513        14
   M5     vertical     0.12         0.072     5.4           0.300        14
   M2     horizontal   0.018                  row           0            every row
   M1     horizontal   0.018                  row           0            every row
   =====  ===========  ===========  ========  ============  ===========  ==============

A tile's own drop carries only its own current. At the peak a decoding
tile draws 3.838 mW (6.1 mA), more than a shifting one (1.725 mW), so the
tile straps, and the M7 straps over the tile, carry the decoding current.

7 Drop
======

The static drop was measured by the sign-off power and drop checks at SS,
on the final netlists with extracted parasitics. The tile is fed over its
M6 supply pins and judged over tile 0's decode window of the dense
workload's busiest round (14,083 to 14,153 ns, 83 cycles). The top is fed
at three points on each bump's own M9 strap under its pad (section 8),
judged over the same window, and each tile instance counts with the
power of its decode-window run. Over the whole round (14,083 to
14,240 ns) the top drew 36.010 mW, so the decode window is the top's
window too. This is the
peak of the specification (section 8), with every tile decoding at once.
The shift session clocks all eight tiles, so the top's shift run is that
session. The results are listed below.

.. table:: Static drop at SS

   ======  ================================  =========  ========  ========  =====  ======================
   Level   Workload                          Power      VDD drop  VSS drop  Share  Run
   ======  ================================  =========  ========  ========  =====  ======================
   Tile    Decode window of tile 0           3.838 mW   0.246%    0.265%    0.6%   ``tile_func``
   Top     Decode window, tiles at 3.838 mW  36.052 mW  0.846%    0.790%    1.8%   ``top_func``
   Tile    Shift, session 0                  1.725 mW   0.046%    0.049%    0.6%   ``tile_shift``
   Top     Shift, session 0                  15.259 mW  0.244%    0.254%    1.8%   ``top_shift0``
   Tile    Whole busiest round (former)      1.768 mW   0.110%    0.119%    0.6%   ``tile_round``
   Top     Whole busiest round (former)      36.010 mW  0.837%    0.779%    1.8%   ``top_round``
   ======  ================================  =========  ========  ========  =====  ======================

The runs were made by scripts/shift_power.sh at commit 909f1dc, on the
layouts of release 1.4, the tile of run 26 and the top of run 39, which
the record run at that commit rebuilt byte for byte. The last two rows are
the former sign-off windows. Over them, release 1.0
counted every tile at 1.768 mW and the block at 19.223 mW (0.716%). Tile 0's decode window is 14 cycles
longer than its decode phase, which was measured once with a probe that
is not kept: 4 cycles of intake latency ahead of the load and 10 of
output latency after the commit, with no wait in the round-robin. The
tile idles in those cycles, so the window's average power lies below
that of the decode phase alone, by at most a sixth (14 of 83 cycles). The two
levels add to 1.11% at the peak, against 2.4%. The top's drop is worst
at a clock leaf buffer at the spine's west end (15.1, 85.6 um), and the
tile's at a clock leaf buffer.

Earlier figures are kept for history. A probe version of the workload run
at commit 132caf8 read the tiles' phase ports inside the tile, which the
sign-off does not allow, and gave 3.276 mW a tile and 31.363 mW for the
block (0.932%) over the decode phases of another round. The stream
average at SS (8.04 mW for the block with the tiles at 0.402 mW) dropped
0.553%, and at TT the former layout of run 19 read 0.909% at 9.422 mW.
The drop maps of the peak and shift runs are shown below.

.. image:: images/drop_top_func.png
   :width: 500
   :alt: Drop map of the top at the decode-phase peak of the dense workload

.. image:: images/drop_top_shift0.png
   :width: 500
   :alt: Drop map of the top, shift session 0

.. image:: images/drop_tile_func.png
   :width: 300
   :alt: Drop map of the tile over tile 0's decode window

.. image:: images/drop_tile_shift.png
   :width: 300
   :alt: Drop map of the tile, shift

8 Feed points in sign-off
=========================

The top's sign-off feeds each supply net at three points on every bump's
own M9 strap, at the bump's centre line and 6 um either side of it, given
as ``power.sources`` in signoff/qdec_top_bumps.toml. That file is
generated by scripts/bump_sources.py from the bump list that the top grid
script writes with the grid, one line a point with its net, M9 and its
position. The script fails on a missing list, a line that is not of that
form, or a net without bumps, and the sign-off check fails on a point that
lies on no wire of its net.
