.. ==========================================================================
.. runs.rst : table of layout runs
.. ==========================================================================

====================
Cumnock-QDEC runs
====================

1 Runs
======

Each run that reached a layout stage is listed below, newest last. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup
uncertainty, hold at the same corner with 8 ps, on ideal clocks at
placement. Overflow is from a trial global route on the placed database.
The DRC column is the router's count, which exists only after detailed
routing. Records of the runs that decided something are in the files named
in the last column.

.. csv-table:: Layout runs
   :header: "No.", "Commit", "Level", "Stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Cell area (um2)", "Record"

   1, (working), tile, placement, +59.2, 0, +15.9, 0, \-, "3,969 (66.5%)", first_placement.rst
   2, (working), top, placement, +33.6, 0, +34.8, 0, \-, \-, first_placement.rst
   3, eb0886f, tile, placement, +63.0, 0, +15.5, not run, \-, "3,781 (66.2%)", first_placement.rst
   4, eb0886f, top, placement, +49.0, 0, +34.2, not run, \-, \-, first_placement.rst
