.. ==========================================================================
.. handoff_views.rst : tile views held to flat timing without optimism
.. ==========================================================================

==========================================
Tile views held to flat timing
==========================================

1 Failing case
==============

The comparison of the block timed with the tile views against flat timing
(``make check-handoff``, release 1.1 set) allowed 25 ps either way. At the
tile inputs the views read up to 16.0 ps more hold slack than flat timing
(``round_z[48]`` of tile 0 at SS, ``round_z[33]`` at FF with +9.8 ps), and
up to 5.5 ps more setup slack (``scan_in[1]`` and ``rst_n``). Hold after
the tile outputs read 5.3 to 7.9 ps more slack. An integrator who times
the block with these views sees slack that the layout does not have.

2 Diagnosis
===========

Three questions were settled on the release 1.1 set.

- The check arcs carry the block's derates. The SS view written from the
  same SDC without ``set_timing_derate`` has a hold arc at ``round_z[48]``
  10.1 ps shorter (102.15 against 112.26 ps at zero transitions).
- The characterization is right for an ideal ramp at the pin.
  scripts/view_tables.py times the tile alone at three inputs and four
  pairs of transitions, and the 48 view arcs agree within 0.73 ps.
- The differences come from the boundary nets. ``scripts/compare_flat.py
  --paths`` reports the same endpoints in both sessions. At
  ``round_z[48]`` the spine's inverter takes 36.1 ps into the 14.7 fF that
  the view lumps at the pin, against 26.4 ps into an effective 8.5 fF in
  flat timing, and the hold arc, read at the slower transition that
  follows, is 10.1 ps shorter than flat timing's. At the tile's clock pin
  the clock gate takes 34.8 to 40.9 ps in the view against 31.1 to 36.7
  ps flat, so the view's clock is about 4 ps late at every register.

The integration notes (section 4) give the paths in a table.

3 Fix
=====

The views are written as before into build/tile/views/characterized, and
scripts/view_margins.py then adds explicit margins: 1.5 ps of hold for
each fF of an input pin's capacitance (0.9 at FF), 7 ps of input setup (5
at FF), and 10 ps off each early clock-to-output arc (7 at FF). TT takes
the SS figures. The comparison now fails where a view reads more than
2 ps more slack than flat timing, or more than 25 ps less, at any compared
endpoint. Its negative case lowers the hold arc of the nearest tile input
at FF until it reads 2.5 ps more slack than flat timing.

4 Results
=========

The comparison was run on the release 1.1 set with its tile views
margined by the script (``compare_flat.py`` with ``--jobs 3``, 15 minutes).
Differences are view-based slack less flat slack, over the 300 compared
endpoints of each side.

.. table:: Largest differences before and after the margins

   ===========  ======================  ======================  ======================  ======================
   Pair         Setup before (ps)       Setup after (ps)        Hold before (ps)        Hold after (ps)
   ===========  ======================  ======================  ======================  ======================
   func SS      +5.5, -20.0             0.0, -20.0              +16.0, -6.0             0.0, -10.5
   func FF      +3.5, -10.1             0.0, -10.1              +9.8, -4.1              0.0, -6.8
   shift SS     +5.5, -20.1             0.0, -20.1              +16.0, -6.0             0.0, -10.5
   shift FF     +3.5, -10.1             0.0, -10.1              +9.8, -4.1              0.0, -6.8
   ===========  ======================  ======================  ======================  ======================

The zero is at spine endpoints, where both sessions agree exactly. Every
tile endpoint reads at least 1.5 ps less slack by the view. The block's
worst setup and hold slack are unchanged (45.1 and 4.8 ps), so the top's
sign-off sees no new miss.

5 A top laid out against the margins
====================================

The first record run after the change (commit b3c18cd) laid the top out
with the margined tile views in its synthesis and layout, since both read
the tile's SS view and the flow's later stages its FF view. The top came
out as a new layout (run 29: 15,070 cells against 14,983, setup +31.7 ps
against +35.7 ps at the flow's final report). ``make check-handoff`` on it
failed the comparison at SS in both modes:

.. code-block:: text

   func ss  setup  pessimism -44.1  u_tile6/round_x[55] into (398.4 against 442.5)
   FAIL func ss setup: u_tile6/round_x[55] reads 44.1 ps less slack by the view, more than 25.0 ps
   func ss  hold   optimism   +4.0  u_staging.slot_x[233]$_DFF_P_/D out_of (65.3 against 61.3)
   FAIL func ss hold: u_staging.slot_x[233]$_DFF_P_/D reads +4.0 ps more slack by the view, more than 2.0 ps

The margins are set on the boundary nets of one routed top, and a top laid
out against them places and buffers those nets differently. Raising the
margins would have moved the top again. The top's synthesis and layout
now read the characterized views (commit 4ecf5a7), which rebuilt the
layout of run 27 byte for byte (run 30), and sign-off, the hand-off set
and the block's views keep the margined ones.

6 Not checked
=============

The margins are set from the endpoints that the comparison picks, the 50
worst tile inputs and the 50 worst endpoints after the tile outputs, so a
tile pin outside them is covered only by the margin's form (the hold margin
grows with the pin's wire). The negative case compares one more pin at
every tile, and ``round_x[32]`` of tiles 1 to 7, outside the compared set,
read 0.5 to 0.6 ps more hold slack than flat timing at FF with the
margins, within the 2 ps bound. TT views are not compared. Hold at the scan
outputs, whose spine nets are the longest, is not among the compared
endpoints, and its slack is several hundred ps.
