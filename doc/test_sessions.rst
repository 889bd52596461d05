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
the block's functional peak, the power of the dense workload's busiest
round at SS with every tile at the power of its own decode phase. Sessions are sized with the constant additive power model of
the thesis on power-constrained block-test scheduling (chapter 3, section
3.3) and its list scheduling (chapter 4, section 4.2), from the shift
power of one tile and of the spine, measured by simulation on the final
netlists.

The RTL implements the table of the Cumnock-QDEC interface (section 7),
which is the one that list scheduling gives (section 3): one session of
all eight tiles. Its figures are listed below. They come from the runs of
scripts/shift_power.sh at commit 909f1dc, named by their output folders
(section 2), on the layouts of release 1.4: the tile of run 26 and the
top of run 39, which the record run at that commit rebuilt byte for byte.
The functional peak is that of the run ``top_func`` over tile 0's decode
window. The spine shifts at 1.460 mW and the session at 15.259 mW, 42.3%
of the peak of 36.052 mW.

.. table:: Sessions

   =======  ========  ===========  ==========  =======  =========  ==========  ===============================
   Session  Tiles     Shift power  Functional  Share    Tile drop  Top drop    Runs
                                   peak
   =======  ========  ===========  ==========  =======  =========  ==========  ===============================
   0        0 to 7    15.259 mW    36.052 mW   42.3%    0.049%     0.254%      ``tile_shift``, ``top_shift0``
   1 to 7   none      \-           \-          \-       \-         \-          not run
   =======  ========  ===========  ==========  =======  =========  ==========  ===============================

The drops are the worse rail's, as shares of the 0.63 V supply at SS,
against 0.6% for the tile and 1.8% for the top. Sessions 1 to 7 shift the
spine's chains alone, which session 0 bounds.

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
configuration selects the mode, the workload, the window and the corner
through its ``[vars]`` entries, which default to the dense workload in
``func``, tile 0's decode window ``decode_start_ns`` to ``decode_end_ns``
of its busiest round, and SS.
A shift run of the tile is, for example:

.. code-block:: sh

   signoff run signoff/qdec_tile.toml --only power,ir --out build/shiftpower/tile_shift \
       -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns \
       -D "power_workload=test=shift +shift_session=0 +period_ns=10"

scripts/shift_power.sh makes every run of this document and of the
Cumnock-QDEC power grid (section 7) into build/shiftpower, one folder a
run, and prints the tables of section 3 with scripts/shift_sessions.py.
The tile's power is that of ``u_tile0``. The top's runs give every tile
the power of its own tile run. The measured figures are listed below.

.. table:: Measured power at SS

   ====================================  =========  ================================
   Item                                  Power      Run
   ====================================  =========  ================================
   Tile, dense workload, decode window   3.838 mW   ``tile_func``
   Tile, shifting                        1.725 mW   ``tile_shift``
   Tile, stopped (leakage)               0.051 mW   ``tile_shift``
   Block, dense workload, peak           36.052 mW  ``top_func``
   Spine, shifting (own cells)           1.460 mW   ``top_shift0``
   ====================================  =========  ================================

A decoding tile draws more than a shifting one, because every node of the
tile switches on the same edge in a decode phase. Of the shifting tile's
1.725 mW, 0.816 mW is in its flops, 0.348 mW in its clock tree and
0.560 mW in the logic that the shifted data toggles. The spine's figure is
the top's power in session 0 less its eight tiles.

3 Power model and scheduling
============================

In the constant additive model each block test draws a fixed power while
it runs, and a session draws the sum of its tests. Here a session draws
the spine's shift power, the shift power of each of its tiles, and the
leakage of each stopped tile, which is 1.870 mW with no tile shifting and
1.674 mW more for each tile. Under the functional peak of 36.052 mW a
session can hold all eight tiles (15.259 mW).

List scheduling takes the tests longest first, then highest power first.
Each goes into the open session with the lowest power that still has room
for it, or opens a new session when none has. All tile tests are of equal
length and power, so the tiles are taken in order, and all eight fit in
the first session.

The three sessions of the earlier table (three, three and two tiles) were
sized against the stream average of the workload at TT, 9.422 mW, which
took a decoding tile at 0.417 mW. The table of one session was first
derived against the whole busiest round at SS with every tile at 1.768 mW
(19.223 mW, commit 132caf8), and list scheduling against the decode-phase
peak gives the same table, so the RTL and the shift drops are unchanged:
against 35.789 mW over the whole round (scripts/shift_sessions.py on the
runs of commit 4feebd7), and against 35.833 mW over tile 0's decode window
(the top's ``top_func`` at commit b8191d9, runs/power_peak.rst,
section 5). On the layouts of release 1.4 it gives the same table against
36.052 mW. The spine shifts in every session and its chains are the
longest (2,491 flops), so one session takes a third of the shift time of
three.

4 Drop per session
==================

A tile's own drop carries only its own current, so it is the same in
every session that shifts the tile: 0.049% (run ``tile_shift``), against
its 0.6% share. The top's drop in session 0 is 0.254% on VSS and 0.244%
on VDD (run ``top_shift0``), against the 1.8% share, so a shifting tile
sees at most 0.30% against the 2.4% limit. The functional peak gives
0.846% at the top and 0.265% in the tile (runs ``top_func`` and
``tile_func``).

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
* Tile 0's decode window, seen at the block's ports, holds 14 cycles of
  intake and output latency beside its 69-cycle decode phase, so the
  tile's figure lies below the power of the decode phase alone by at most
  a sixth. The spine's window is the same. Over the whole round, which
  holds up to about 60 cycles of output queueing of the other patches,
  the block drew less (36.010 mW).
* The functional inputs toggle at random during the shift window, which a
  tester would hold.
