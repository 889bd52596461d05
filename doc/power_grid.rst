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
which is 2.4% at the workload's own power. The levels' drops add, so the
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
   Die                  347.058 x 177.120 um      Four tile pitches, two tiles and spine
   Pitch                50 um                     Requirement
   Bump size            16 um                     Layout setting
   Array                7 columns x 4 rows        (347.058 - 16) / 50 and (177.12 - 16) / 50
   First bump centre    23.529, 13.560 um         Array centred on the die
   Nets                 14 VDD, 14 VSS            VDD where column + row is even
   ===================  ========================  ======================================

At the block's functional power of 9.422 mW (section 7) and the typical
corner's 0.7 V, the block draws 13.5 mA, about 1.0 mA a VDD bump.

3 Block mesh
============

Each bump column has one VDD and one VSS strap under it on M9, and each
bump row a pair on M8, so that a bump lands on a strap of its own net
whichever net it carries. A pair is centred on its bump line, with each
strap 1.8 um from it, so both straps lie under the 16 um bump. The M9
straps run the full height and the M8 straps the full width of the die,
and M8 joins M9 at every crossing. The mesh is listed below.

.. table:: Block mesh

   =====  ===========  ===========  ========  ============  ==============  ===========
   Layer  Direction    Width (um)   Gap (um)  Pitch (um)    Straps per net  Track share
   =====  ===========  ===========  ========  ============  ==============  ===========
   M9     vertical     1.6          2.0       50            7               6.4%
   M8     horizontal   1.6          2.0       50            4               6.4%
   =====  ===========  ===========  ========  ============  ==============  ===========

The M9 straps are the block's supply pins. The vias between M8 and M9 use
a cut pitch of 0.114 um to stay within the cut spacing rule.

4 M7 straps
===========

M7 pairs run the full height of the block, over the tiles, the channels
and the spine. They cross every M8 strap and every M6 strap below them,
with vias at each crossing. The pitch is twice the tile's M6 strap pitch,
so a tile, 77.76 um wide, is crossed by seven or eight M7 pairs, each with
a via array on each of the tile's 15 M6 straps of its net. The vias
between M6 and M7 use a cut pitch of 0.078 um. Pin placement keeps its
slots clear of these straps by the same figures.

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
   M6     horizontal   0.288        0.096     5.4           0.513        15
   M5     vertical     0.12         0.072     5.4           0.300        15
   M2     horizontal   0.018                  row           0            every row
   M1     horizontal   0.018                  row           0            every row
   =====  ===========  ===========  ========  ============  ===========  ==============

A tile's own drop carries only its own current, and a shifting tile
draws 2.125 mW against 0.417 mW in function (section 7), so the tile
straps, and the M7 straps over the tile, are sized for the shift current
of 3.0 mA.

7 Drop
======

The static drop was measured by the sign-off power and drop checks at
the typical corner, on the final netlists with extracted parasitics. The
tile is fed over its M6 supply pins. The top is fed at the 28 bump
centres (section 8), and each tile instance counts with the power of its
own run at the tile level. In the shift runs of the top every tile draws
its shift power, which is more current than any session draws, so those
figures bound every session. The runs are those of scripts/shift_power.sh
(run names are its output folders), and the results are listed below.

.. table:: Static drop

   ======  ==========================  =========  ========  ========  =====  ==============
   Level   Workload                    Power      VDD drop  VSS drop  Share  Run
   ======  ==========================  =========  ========  ========  =====  ==============
   Tile    Dense workload              0.417 mW   0.022%    0.022%    0.6%   ``tile_func``
   Tile    Shift, tile 0 in session 0  2.125 mW   0.033%    0.034%    0.6%   ``tile_shift``
   Top     Dense workload              9.422 mW   0.909%    0.909%    1.8%   ``top_func``
   Top     Shift, every tile shifting  18.854 mW  0.553%    0.689%    1.8%   ``top_shift0``
   ======  ==========================  =========  ========  ========  =====  ==============

The top's functional drop is worst at a clock buffer of the intake at the
spine's west end (2.8, 88.8 um), about 33 um from the nearest VDD bump.
In shift the VSS drop is worst at tile 3, which the check reports at the
tile's centre. The three shift runs of the top (``top_shift0`` to
``top_shift2``) give the same drop to within 0.001%. The functional drops
of the two levels add to 0.93%, and the shift drops to 0.72%, against
2.4%. The figures are from the layouts of run 11 (tile) and run 19 (top).

8 Feed points in sign-off
=========================

The top's sign-off feeds each supply net at the bump centres, given as
``power.sources`` in signoff/qdec_top_bumps.toml. That file is generated
by scripts/bump_sources.py from the bump list that the top grid script
writes with the grid, one line a bump with its net, M9 and the centre of
the bump's own M9 strap. The script fails on a missing list, a line that
is not of that form, or a net without bumps, and the sign-off check fails
on a point that lies on no wire of its net.
