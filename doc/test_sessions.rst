.. ==========================================================================
.. test_sessions.rst : Cumnock-QDEC shift sessions, power and drop
.. ==========================================================================

==============================
Cumnock-QDEC shift sessions
==============================

1 Sessions
==========

In ``shift`` the test controller decodes ``scan_session`` into the set of
tiles whose clocks run, and the other tiles' clocks stop. The spine's two
chains shift in every session. A session's shift power must stay under
the block's functional peak, the power of the dense workload. Sessions
are sized with the constant additive power model of the thesis on
power-constrained block-test scheduling (chapter 3, section 3.3) and its
list scheduling (chapter 4, section 4.2), from the shift power of one tile
and of the spine, measured by simulation on the final netlists.

The RTL implements the table of the Cumnock-QDEC interface (section 7),
which is the one that list scheduling gives (section 3). Its figures are
listed below. The runs are those of scripts/shift_power.sh on the layouts
of run 11 (tile) and run 19 (top), commit 975621e, named by their output
folders (section 2).

.. table:: Sessions

   =======  ========  ===========  ==========  =======  =========  ==========  ===============================
   Session  Tiles     Shift power  Functional  Share    Tile drop  Top drop    Runs
                                   peak
   =======  ========  ===========  ==========  =======  =========  ==========  ===============================
   0        0, 1, 2   8.248 mW     9.422 mW    87.5%    0.034%     0.689%      ``tile_shift``, ``top_shift0``
   1        3, 4, 5   8.248 mW     9.422 mW    87.5%    0.034%     0.690%      ``tile_shift``, ``top_shift1``
   2        6, 7      6.127 mW     9.422 mW    65.0%    0.034%     0.689%      ``tile_shift``, ``top_shift2``
   =======  ========  ===========  ==========  =======  =========  ==========  ===============================

The functional peak comes from the run ``top_func`` and the session power
from the model of section 3. The drops are the worse rail's, as shares of
the 0.7 V supply, against 0.6% for the tile and 1.8% for the top. The top
drop is measured with every tile at its shift power, so it bounds the
session's own drop (section 4).

2 Measurement
=============

The shift run of the testbench (``+test=shift``) steps through all eight
sessions for 16 shift cycles each. With ``+shift_session=N`` it instead
holds session N, first for a fill of random shift data and then for a
window, and prints the window's start and end as the figures
``shift_start_ns`` and ``shift_end_ns``. The fill is longer than the
longest chain (2,433 flops in the spine, 1,122 in a tile), so every flop
toggles in the window as during a pattern load. After the window the core
reset is asserted while ``scan_mode`` is still high, which clears the
random state on the shift clock, and the run ends as the plain shift run
does. The options are listed below.

.. table:: Options of the held shift run

   ====================  =======  ============================================
   Option                Default  Meaning
   ====================  =======  ============================================
   ``+shift_session=N``  none     Session held; without it, all eight in turn
   ``+shift_fill=N``     2,500    Shift cycles before the window
   ``+shift_window=N``   500      Shift cycles in the window (5 us)
   ====================  =======  ============================================

The power runs pass ``+period_ns=10`` as well, so that the core clock
runs at the shift period, as on a tester. A stopped tile's clock pin then
shows no faster period than the shift mode signs off. Each sign-off
configuration selects the mode, the workload and the window through its
``[vars]`` entries, which default to the dense workload in ``func`` and
its window ``workload_start_ns`` to ``workload_end_ns``. A shift run of
the tile is, for example:

.. code-block:: sh

   signoff run signoff/qdec_tile.toml --only power,ir --out build/shiftpower/tile_shift \
       -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns \
       -D "power_workload=test=shift +shift_session=0 +period_ns=10"

scripts/shift_power.sh makes every run of this document and of the
Cumnock-QDEC power grid (section 7) into build/shiftpower, one folder a
run, and prints the tables of section 3 with scripts/shift_sessions.py.
The tile's power is that of ``u_tile0``, which shifts in session 0. The
top's runs give every tile the power of its own tile run. The measured
figures are listed below.

.. table:: Measured power

   ====================================  =========  ================================
   Item                                  Power      Run
   ====================================  =========  ================================
   Tile, dense workload                  0.417 mW   ``tile_func``
   Tile, shifting                        2.125 mW   ``tile_shift``
   Tile, stopped (leakage)               0.004 mW   ``tile_shift``
   Block, dense workload (peak)          9.422 mW   ``top_func``
   Spine, shifting (own cells)           1.852 mW   ``top_shift0`` to ``top_shift2``
   ====================================  =========  ================================

A shifting tile draws 5.1 times its functional power. Of its 2.125 mW,
1.018 mW is in its flops, 0.427 mW in its clock tree and 0.680 mW in the
logic that the shifted data toggles. The spine's figure is the top's power
less its eight tiles, the largest of the three sessions (1.851 to
1.852 mW).

3 Power model and scheduling
============================

In the constant additive model each block test draws a fixed power while
it runs, and a session draws the sum of its tests. Here a session draws
the spine's shift power, the shift power of each of its tiles, and the
leakage of each stopped tile, which is 1.885 mW with no tile shifting and
2.121 mW more for each tile. Under the functional peak of 9.422 mW a
session can therefore hold at most three tiles.

List scheduling takes the tests longest first, then highest power first.
Each goes into the open session with the lowest power that still has room
for it, or opens a new session when none has. All tile tests are of equal
length and power, so the tiles are taken in order. The table that this
gives is listed below.

.. table:: Sessions by list scheduling

   =======  ========  ===========  ==========  =======
   Session  Tiles     Shift power  Functional  Share
                                   peak
   =======  ========  ===========  ==========  =======
   0        0, 1, 2   8.248 mW     9.422 mW    87.5%
   1        3, 4, 5   8.248 mW     9.422 mW    87.5%
   2        6, 7      6.127 mW     9.422 mW    65.0%
   =======  ========  ===========  ==========  =======

The RTL implements this table. An earlier table of two tiles a session
needed four sessions at 6.1 mW each. The spine shifts in every session
and its chains are the longest, so a session's load takes 2,433 shift
cycles whichever tiles it holds, and three sessions take a quarter less
shift time than four. The table keeps a margin of 12.5% under the
functional peak.

4 Drop per session
==================

A tile's own drop carries only its own current, so it is the same in
every session that shifts the tile: 0.034% (run ``tile_shift``), against
its 0.6% share. The top's drop was measured for each session, with the
top's own activity of that session and every tile at its shift power
(runs ``top_shift0`` to ``top_shift2``). Each gives 0.689% to 0.690% on
VSS and 0.553% on VDD, against the 1.8% share. Every tile at shift power
is more current than any session draws, so this bounds the drop of every
session. With the tile's share added, a shifting tile sees at most 0.72%
against the 2.4% limit. The functional workload gives 0.909% at the top
and 0.022% in the tile (runs ``top_func`` and ``tile_func``).

5 Limits of the figures
=======================

The figures rest on these conditions:

* The activity comes from a simulation without cell delays, so glitch
  power is not counted.
* The shift data are random, one chance in two that a flop toggles each
  cycle. Test patterns with a structured fill draw less. Capture cycles
  are not simulated.
* The model uses the window's average power. A single shift cycle can
  draw more, which the thesis notes makes the average an optimistic
  measure (chapter 3, section 3.3.1).
* The drop check takes one power figure for every copy of the tile, so
  the top's per-session drop is a bound, not the drop of the session's
  own current pattern.
* The figures are at the typical corner, where the sign-off power check
  runs.
* The functional inputs toggle at random during the window, which a
  tester would hold.
