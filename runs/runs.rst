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
uncertainty. Hold is at the same corner with 8 ps at placement, on ideal
clocks, and at the fast corner (FF) after the clock tree. Overflow is from
a trial global route at placement and from the flow's global route after
the tree.
The DRC column is the router's count, which exists only after detailed
routing. Records of the runs that decided something are in the files named
in the last column.

.. csv-table:: Layout runs
   :header: "No.", "Commit", "Level", "Stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Cell area (um2)", "Record"

   1, (working), tile, placement, +59.2, 0, +15.9, 0, \-, "3,969 (66.5%)", first_placement.rst
   2, (working), top, placement, +33.6, 0, +34.8, 0, \-, \-, first_placement.rst
   3, eb0886f, tile, placement, +63.0, 0, +15.5, not run, \-, "3,781 (66.2%)", first_placement.rst
   4, eb0886f, top, placement, +49.0, 0, +34.2, not run, \-, \-, first_placement.rst
   5, (working), tile, routed, +63.7, 0, +11.5, 0, 0, "3,951 (69%)", first_route.rst
   6, (working), top, routed, +5.5, 0, +13.7, 0, 0, \-, first_route.rst
   7, (working), top, placement, -68.7, -274.7, +40.5, not run, \-, \-, first_route.rst
   8, (working), tile, routed, +91.3, 0, +11.0, 0, 0, "3,947 (68%)", first_route.rst
   9, (working), top, routed, -4.8, -7.5, +14.4, 0, not read, \-, first_route.rst
   10, (working), top, routed, +7.6, 0, +10.4, 0, 77, \-, first_route.rst
   11, 9efde10, tile, routed, +75.6, 0, +12.1, 0, 0, "3,941 (65%)", first_route.rst
   12, 9efde10, top, routed, +26.3, 0, +12.8, 0, 0, "51,618 (84% with tiles)", first_route.rst
   13, b3ea432, top, routed, +15.0, 0, +11.9, 0, 0, "84% with tiles", first_route.rst
   14, 2206c2b, top, placement, -10.8, -10.8, +36.8, not run, \-, \-, first_signoff.rst
   15, 2206c2b, top, routed, +27.7, 0, +12.0, 0, 0, "84% with tiles", first_signoff.rst
   16, 0d7a544, top, placement, +80.8, 0, +38.4, not run, \-, \-, shift_hold.rst
   17, 0d7a544, top, routed, +18.3, 0, +14.0, 0, 0, "51,882 (84% with tiles)", shift_hold.rst
   18, (working), top, routed, +13.9, 0, +16.6, 0, 0, "51,838 (84% with tiles)", shift_hold.rst
   19, 975621e, top, routed, +17.2, 0, +14.7, 0, 0, "51,835 (84% with tiles)", shift_sessions.rst
   20, dc8cc32, tile, routed, +63.7, 0, +11.5, 0, 0, "3,951 (69.1%)", closure.rst
   21, dc8cc32, top, routed, +33.1, 0, +16.2, 0, 0, "49,035 (84% with tiles)", closure.rst
   22, 79798e2, top, routed, +24.4, 0, +6.5, 0, 0, "48,479 (83% with tiles)", closure.rst
   23, 6a52546, top, routed, +14.5, 0, +5.2, 0, 0, "not read (83% with tiles)", closure.rst
   24, 132caf8, top, routed, +18.6, 0, +6.5, 0, 0, "48,481 (83% with tiles)", closure.rst
   25, 422095d, top, routed, +35.7, 0, +4.9, 0, 0, "48,474 (83% with tiles)", closure.rst
   26, 9d0a48d, tile, routed, +63.7, 0, +11.5, 0, 0, "3,951 (69.1%)", final_signoff.rst
   27, 9d0a48d, top, routed, +35.7, 0, +4.9, 0, 0, "48,474 (83% with tiles)", final_signoff.rst
   28, b3c18cd, tile, routed, +63.7, 0, +11.5, 0, 0, "3,951 (69.1%)", final_signoff.rst
   29, b3c18cd, top, routed, +31.7, 0, +4.9, 0, 0, "48,485 (83% with tiles)", final_signoff.rst
   30, 4ecf5a7, top, routed, +35.7, 0, +4.9, 0, 0, "48,474 (83% with tiles)", final_signoff.rst
   31, (working), top ECO, routed, -13.7, -27.4, -2.4, 0, 0, "48,537 (83% with tiles)", eco_intake_stalls.rst
   32, (working), top ECO, routed, +7.4, 0, +13.5, 0, 0, "not read (83% with tiles)", eco_intake_stalls.rst
   33, (working), top ECO, routed, +5.7, 0, +5.1, 0, 0, "not read (83% with tiles)", eco_intake_stalls.rst
   34, (working), top ECO, routed, +3.6, 0, +5.2, 0, 0, "not read (83% with tiles)", eco_intake_stalls.rst
   35, (working), top ECO, routed, +3.6, 0, +5.2, 0, 0, "not read (83% with tiles)", eco_intake_stalls.rst
   36, baaa0ee, top ECO, routed, +5.5, 0, +5.2, 0, 0, "48,537 (83% with tiles)", eco_intake_stalls.rst
   37, 2eabc66, top ECO, routed, +18.2, 0, +5.2, 0, 0, "48,536 (83% with tiles)", eco_intake_stalls.rst
   38, 40cb1dd, top ECO, routed, +36.1, 0, +5.2, 0, 0, "48,536 (83% with tiles)", eco_intake_stalls.rst
   39, 78a11fa, top, routed, +17.5, 0, +1.4, 4, 0, "48,620 (83% with tiles)", release_1_4.rst

Runs 31 to 37 are the ECO stage of release 1.3 on the run 30 database,
with every start cell in place, so their overflow is that of the
incremental global route of the touched nets. The clean-checkout record
run at 2eabc66 rebuilt the released top byte for byte as run 30 and the
ECO's layout byte for byte as run 37.

Run 39 is the top's own flow on the release 1.4 RTL, with the tile of run
26. Its global route left 4 overflows, which the detailed router cleared
with no violation (runs/release_1_4.rst).
