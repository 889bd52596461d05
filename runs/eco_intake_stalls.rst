.. ==========================================================================
.. eco_intake_stalls.rst : release 1.3, INTAKE_STALLS by ECO
.. ==========================================================================

=========================================
Release 1.3: INTAKE_STALLS by ECO
=========================================

1 Change and method
===================

Release 1.3 adds the status register ``INTAKE_STALLS`` (interface, section
5.2; specification, section 4.4) as a functional ECO on the routed top of
release 1.2 (run 30). The tile does not change. The RTL and testbench of
the release stay as they are, and eco/rtl.patch and eco/tb.patch are
applied to a copy in build/eco/src. The patched RTL is synthesized with the
release's settings, 386 cells and 100 registers more than the release's
synthesis, and that netlist is the reference for equivalence.

The stage runs in two sessions of the router on the released database
(``make stage-eco``). The first copies the fan-in cones of the 100 new
registers from the patched synthesis (377 cells, scripts/eco_cones.py
writes them as edits), ORs the new read term into each ``hrdata`` bit
ahead of the port buffer (40 cells), places the new cells at the mean
place of what they connect to, and joins each new register to a leaf net
of its own clock tree, at most six on one leaf. It stitches the 32 fabric
flops into chain 33's fabric tail and the 68 core flops into core segments
of chains 32 and 33, so that both end at 2,483 flops, and splits no hop
after a synchronizer's first stage. It then repairs on placement, routes
the touched nets, extracts and repairs again on the extracted wires, in
one session with the flow's constraints of both modes. Every start cell is
locked and under ``dont_touch`` while repair runs. The second session times
the result in the shift mode alone with that mode's own SDC, repairs hold
on the ECO's nets with a margin of 12 ps, fills, checks antennas and
connects the supplies. The flow's final step then extracts the layout and
writes its GDS (``make final-eco``).

2 Runs
======

The runs below, on the run 30 database, led to the stage as committed.
Slack is from the stage reports (functional mode, extracted), with the
sign-off checks where they were run.

.. table:: ECO runs

   =====  ==========  ========  =========  =====  ====================================================
   Run    Setup SS    Hold FF   Cells      Moved  Outcome
   =====  ==========  ========  =========  =====  ====================================================
   31     -13.7 ps    -2.4 ps   422        0      Repair on placement estimates only. The new
                                                  counter's upper half missed setup after
                                                  extraction, and a start scan hop missed hold
   32     +7.4 ps     +13.5 ps  1,087      0      Repair on extracted wires. Hold repair padded
                                                  every end under its margin: 663 buffers for 6
                                                  ends that missed
   33     +5.7 ps     +5.1 ps   428        1      Hold repair on missed ends only. Setup repair
                                                  moved a start cell (``_18032_``) by one site
   34     +3.6 ps     +5.2 ps   430        0      Start cells locked through repair. Sign-off:
                                                  shift hold at FF -1.1 ps, ``syn_valid`` to
                                                  ``u_intake.stall_event_head``
   35     +3.6 ps     +5.2 ps   437        0      Shift-mode round. Sign-off: slack passes, clock
                                                  slew 65.1 ps at TT on 80 pins (limit 60)
   36     +5.5 ps     +5.2 ps   416        0      At most six new sinks on a leaf net. Sign-off at
                                                  c9a5aaa: the scan enable net of 32 new flops
                                                  slewed 328 ps at SS (limit 320), 42 pins over
   37     +18.2 ps    +5.2 ps   415        0      At most six new loads on a scan enable net, and
                                                  setup repaired to a 10 ps margin on extracted
                                                  wires (commit 2eabc66). The hand-off set timed
                                                  alone read setup 20.2 ps below sign-off
   38     +36.1 ps    +5.2 ps   416        0      Setup repaired on extracted wires to a 45 ps
                                                  margin with the start's nets held (commit
                                                  40cb1dd). The worst path is the released top's
   =====  ==========  ========  =========  =====  ====================================================

3 Decisions
===========

Placement estimates read the new counter's paths about 15 ps better than
extraction (run 31: +19.9 ps repaired, -13.7 ps extracted), so the stage
repairs again on extracted wires. The router's hold repair keeps a margin
at every end unless told otherwise, which added 663 buffers in run 32, so
it mends only the ends that miss (tools/eco_repair.tcl). In run 33 setup
repair pushed a start cell aside to legalize a resized neighbour, although
the start cells were under ``dont_touch``. Locking the start cells through
repair stopped it.

Sign-off's shift mode times the functional inputs against the shift clock
from the register nearest its mean arrival. The stall flag's register is
the only new load of ``syn_valid``, and its hold path read +4.4 ps in the
stage's session but -1.1 ps in sign-off, because the reference register
differs between the two extractions. The second session therefore times
the shift mode with sign-off's own SDC and gives the ECO's nets a 12 ps
margin.

The first placement joined 65 new registers to one core leaf net (106
sinks) and 32 to one fabric leaf (67 sinks), and those leaves' slew rose
to 65.1 ps at TT against the 60 ps limit. With at most six new sinks a
leaf the 100 registers take 19 leaf nets, and the clock check passes with
no tree cell added. The scan enable had the same fault: in the record run
at commit c9a5aaa the 32 new flops of ``u_ahb_regs`` on one scan enable net
gave 328 ps of slew at SS against 320 ps, so the same rule of six now
spreads the new flops over 20 scan enable nets.

Moving those loads cost the counter's upper half setup slack, which the
round on extracted wires mended to +0.9 ps only. Its setup margin of 10
ps, which only the ECO's cells can use, gave +18.2 ps.

That left the new counter's carry path as the block's worst path, and the
hand-off set, timed alone with the layout flow's SPEF, read it 20.2 ps
below sign-off (section 5). The 16 nets of that path run 5 to 18 um with
21 to 55 vias each, up to M6 and M7, because the legalizer sets the new
cells into free sites among the start's cells in no useful order, and the
start's routing already fills M2 and M3 there. The same path in the
released counters runs 1 to 3 um with 8 to 24 vias on M2 to M4, and has
70 to 93 ps of slack. The flow's extraction reads each of the new nets
about 1 ps slower than sign-off's. Moving the new cells with
``improve_placement`` shortened the new nets by 0.6% only and was not
kept. Run 38 raises the setup margin of the round on extracted wires to
45 ps, a little under the released top's worst sign-off slack (48.0 ps),
and holds the start's nets as well as its cells while setup is repaired,
so that only the new paths can change. Repair resized 14 new cells (5 to
a larger size, 9 to a faster threshold voltage) and added none, and the
counter's upper half went from +18.2 to +47.0 ps by the flow's
extraction. The worst path of the block is again the released top's
``corr_ready`` to ``u_output.queue_count[2]``.

4 Result
========

The committed stage gives the run 38 layout, which the record run at
commit 78f0a71 rebuilt byte for byte from a clean checkout (DEF and
netlist). The figures below compare it with the released top (run 30) and
with run 37, the layout of the first record run at commit 2eabc66.

.. table:: Released top against the ECO's layouts

   ====================================  ===========  ===========  ===========
   Figure                                Run 30       Run 37       Run 38
   ====================================  ===========  ===========  ===========
   Setup at SS, stage report             +35.7 ps     +18.2 ps     +36.1 ps
   Hold at FF, stage report              +4.9 ps      +5.2 ps      +5.2 ps
   Setup at SS, sign-off                 +48.0 ps     +39.1 ps     +45.7 ps
   Hold at FF, sign-off                  +6.0 ps      +5.6 ps      +5.6 ps
   Flat setup at SS, tiles included      +33.0 ps     +19.0 ps     +32.9 ps
   Flat hold at FF, both modes           +4.8 ps      +5.2 ps      +5.2 ps
   Block insertion, min to max (SS)      365.2 to     365.3 to     365.3 to
                                         390.9 ps     391.0 ps     391.0 ps
   Block skew (SS)                       25.7 ps      25.7 ps      25.7 ps
   Power, decode-phase peak              35.833 mW    35.969 mW    35.969 mW
   Static drop, decode-phase peak        0.905%       0.920%       0.920%
   Shift session 0, power and drop       15.196 mW,   15.230 mW,   15.230 mW,
                                         0.254%       0.254%       0.254%
   Spine chains                          2,433 each   2,483 each   2,483 each
   Router violations                     0            0            0
   ====================================  ===========  ===========  ===========

The worst setup path of run 38 is the released top's ``corr_ready`` to
``u_output.queue_count[2]``, with the same data path as in run 37 (+47.5
ps there). Sign-off counts that input's delay from the register nearest
the mean clock arrival, which moved from ``u_intake.round_z[159]`` (403.3
ps) to ``u_staging.slot_x[721]`` (405.1 ps) as the new sinks changed the
mean, and the 1.8 ps between the two is the whole difference. The stage
added 416 cells and removed, moved and resized no start cell. The nets
that the stage changed or created, 535 of them, had no wires before its
detailed routing, and every other net kept its wires. The added cells of
run 36, which differ from run 38's only in the repair rounds, are listed
below.

.. table:: Cells added by the ECO (run 36)

   ===================================  =====  =========================================
   Cells                                Count  Role
   ===================================  =====  =========================================
   SDFHx1, SDFHx2, SDFHx4               100    New registers, all on the scan chains
   INVx1 to INVx3                       121    Cones, mostly the registers' true outputs
   AO32x1, AO332x1, AO33x2              85     Loads of the counter, snapshot and copy
   AO21x1                               39     Counter logic and the 32 read terms
   AND2 to AND5, OR2, OR3, NOR2, NAND2  53     Cones and the read select
   OA211x2, OA21x2, AOI211x1            15     Cones
   BUFx2, BUFx4                         3      Read select fan-out and repair
   ===================================  =====  =========================================

5 Hand-off set
==============

The hand-off set of release 1.3 takes the ECO's layout. On run 37 its own
timing check, which times the set alone in OpenSTA with the layout flow's
SPEF, read the top's setup slack as 19.0 ps against the sign-off record's
39.1 ps, 20.2 ps apart where the check allows 2% of the period (16.7 ps),
and stopped the set there. Both sessions took the same worst path, from
``u_intake.u_stall_counter.high[4]`` to ``high[14]`` through 16 cells of
the copied carry logic, with the same clock paths and 45.7 ps of clock
reconvergence credit against 45.9. The data arrived 17.3 ps later with
the flow's extraction (1,166.6 against 1,149.3 ps), about 1 ps in each
cell, so the difference was the two extractions over a long chain of
small cells on many-via wires. In release 1.2 the worst path was a short
one, and the two read 2.9 ps apart.

On run 38, whose new paths were repaired to a 45 ps margin (section 3),
the set read the top's setup as 45.3 ps against the record's 45.7 ps and
its hold as 5.2 ps against 5.6 ps, and passed. The comparisons of the tile
views and of the block views with flat timing passed on the same set,
with no optimism beyond the 2 ps bound at any compared endpoint or port,
and their negative cases failed as they must (integration notes, section
4).

6 Not checked here
==================

The figures of the whole sign-off are in the sign-off record (sections
10 and 11). TT views are not compared with flat timing, and the block views are
not compared with a chip-level flat timing.
