.. ==========================================================================
.. shift_sessions.rst : shift power runs and the session table
.. ==========================================================================

==================================
Shift power and the session table
==================================

1 Runs
======

The power and drop checks of the sign-off command ran on the final
netlists with the shift run of the testbench held in one session
(scripts/shift_power.sh). On the run 17 layout, with the table of two
tiles a session, they gave the figures below.

.. code-block:: text

   tile, shift                     2.125 mW  drop  0.034 %  build/shiftpower/tile_shift
   block, dense workload           9.530 mW  drop  0.911 %  build/shiftpower/top_func
   spine shift power               1.887 mW
   session 0: tiles 0, 1           6.162 mW   64.7 % of peak
   list-scheduled: tiles 0, 1, 2   8.283 mW   86.9 % of peak

2 Decision
==========

Under the constant additive model a session holds at most three tiles
below the functional peak, and list scheduling gives sessions of tiles
{0, 1, 2}, {3, 4, 5} and {6, 7}. Three sessions load a pattern in a
quarter less shift time than four, since the spine's 2,433-flop chain
shifts in every session. The test controller's table was changed to
these sessions (commit 975621e), which was the last RTL change before the
freeze, and the top was laid out again (run 19).

3 Result
========

The runs were repeated on the run 19 layout (build/shiftpower19). The
figures before and after are listed below.

.. table:: Sessions before and after

   ==============================  ==============  ==============
   Figure                          Run 17, four    Run 19, three
   ==============================  ==============  ==============
   Functional peak                 9.530 mW        9.422 mW
   Largest session                 6.162 mW        8.248 mW
   Share of the peak               64.7%           87.5%
   Top drop, every tile shifting   0.684%          0.689%
   Top drop, dense workload        0.911%          0.909%
   Top cells, routed               23,497          23,224
   ==============================  ==============  ==============

The scan shift check (34 chains, three sessions), flat timing in each
session and the whole sign-off of the top passed on run 19. The power
figures are window averages at the typical corner, so a single shift
cycle can draw more than the table shows.
