.. ==========================================================================
.. power_peak.rst : sign-off power at the decode-phase peak
.. ==========================================================================

=======================================
Sign-off power at the decode-phase peak
=======================================

1 Cause
=======

Release 1.0 took the tile's sign-off power of ``u_tile0`` over the dense
workload's busiest round (14,083 to 14,240 ns), in which tile 0 decodes
for only part of the time. The tile read 1.768 mW, and the top counted
each of its eight tiles at that figure (19.223 mW, 0.716%). The
specification (section 8) defines the peak as the decode phases of the
busiest round with every tile decoding at once. The decode-phase figures
of the documents (3.276 mW a tile, 31.363 mW) came from a probe version of
the workload run at commit 132caf8, which the sign-off refuses and which
the repository no longer holds.

2 Fix
=====

The workload run now prints tile 0's decode window in the busiest round
from the block's ports, as ``decode_start_ns`` and ``decode_end_ns``. It
runs from the last beat of patch 0's round to the first beat of the
message that the round's decode phase commits. The tile's sign-off
configuration takes that window, and the top counts every tile at the
power of that run. The top's own window was first kept at the whole
round, and then set to the same decode window (section 5). The run
fails when tile 0 has no complete decode window, and ``make
check-bench-window`` shows it failing on a stream of 11 rounds a patch:

.. code-block:: text

   ERROR at 11547.457 ns: no round with a span in every tile lies within 9220 to 10095 ns
   ERROR at 11547.457 ns: no complete decode-phase window for tile 0: no busiest round was found
   PASS: the shortened workload fails on tile 0's missing decode window

A probe of the tile's ports, run once and not kept, showed the window
(83 cycles) to be 14 cycles longer than tile 0's decode phase (69 cycles):
4 cycles from the last beat to the load and 10 from the commit to the
first beat on the correction stream, with no wait in the round-robin.

3 Results
=========

scripts/shift_power.sh ran at commit 4feebd7 on the layouts of the
clean-checkout sign-off at commit 4b1ca52, which are byte for byte those
of runs 26 and 27. Each run is a sign-off power and drop check
(``--only power,ir``) at SS. The tile's run on the former window
(``tile_round``) gave the recorded figures again.

.. table:: Power and drop at SS, before and after

   =====================================  ===========  =========  ===========
   Run                                    Window (ns)  Power      Worse drop
   =====================================  ===========  =========  ===========
   ``tile_round``, former tile window     14,083-240   1.768 mW   0.119% VSS
   ``tile_func``, tile 0 decode window    14,083-153   3.838 mW   0.265% VSS
   Top, release 1.0 (tiles at 1.768 mW)   14,083-240   19.223 mW  0.716% VSS
   ``top_func``, tiles at 3.838 mW        14,083-240   35.789 mW  0.895% VDD
   Top over tile 0's decode window        14,083-153   35.833 mW  0.905% VDD
   ``tile_shift``, session 0              shift        1.725 mW   0.049% VSS
   ``top_shift0``, session 0              shift        15.196 mW  0.254% VSS
   =====================================  ===========  =========  ===========

Some report lines are quoted below.

.. code-block:: text

   tile_func   drop/VSS  0.2646 % (at most 0.6), 1.67 mV at clkbuf_leaf_17_clk (67.014, 19.44)
   tile_func   note: activity is counted from 14083 to 14153 ns of the run's 25477.5
   top_func    drop/VDD  0.89492 % (at most 1.8), 5.64 mV at clkbuf_leaf_8__08125_ (8.046, 86.13)
   top_func    figures: power_mw=35.789

List scheduling (scripts/shift_sessions.py) against 35.789 mW gives one
session of all eight tiles at 15.196 mW, 42.5% of the peak (42.4% of
35.833 mW, section 5), which is the table of the RTL, so no shift drop had to be taken again. The drop maps
in the power grid plan were drawn from these runs.

4 Not done
==========

The figures come from power and drop runs alone, not from a whole
sign-off, and runs/signoff.csv still holds the power of release 1.0. The
next whole sign-off with ``--record`` renews it. A record run of the power
and drop checks alone (``--only power,ir --record`` at commit b8191d9)
was tried and not kept: the tile's run gave 3.838 mW, but the top's run
counted no tile power (``macro_power_mw`` 0, 5.081 mW in all). The cause
was not traced. scripts/shift_power.sh gives the tiles' power to the top
explicitly, and the whole sign-off counted them at release 1.0. Section 5
compares the top's window with shorter ones.

5 The top's window
==================

Two more power and drop runs of the top (``--only power,ir``) were made
at commit b8191d9 on the same layouts, with every tile at 3.838 mW and
the window given on the command line: tile 0's decode window (14,083 to
14,153 ns) and the rest of the busiest round (14,153 to 14,240 ns).

.. table:: The top's power over parts of the busiest round

   ============================  ===========  =========  =======  ========
   Window                        ns           Power      Spine    VDD drop
                                                         (mW)
   ============================  ===========  =========  =======  ========
   Whole busiest round           14,083-240   35.789 mW  5.081    0.895%
   Tile 0's decode window        14,083-153   35.833 mW  5.126    0.905%
   Rest of the round             14,153-240   35.760 mW  5.053    0.887%
   ============================  ===========  =========  =======  ========

The spine's own cells draw 0.044 mW more over the decode window than
over the whole round. Which of its units make the difference was not
traced. The top's
sign-off configuration now takes the decode window as well (commit
f139fe1), and scripts/shift_power.sh runs the former window as
``top_round``. List scheduling against 35.833 mW gives the same single
session (15.196 mW, 42.4%). The top's drop map in the power grid plan was
drawn again from the decode-window run.
