.. ==========================================================================
.. final_signoff.rst : whole sign-off of both levels at the RTL freeze
.. ==========================================================================

=====================================
Whole sign-off at the RTL freeze
=====================================

1 Runs
======

The sign-off command ran whole on the routed tile (run 11 layout, commit
975621e, 24 minutes with 6 jobs) and then on the routed top (run 19
layout, 50 minutes with 8 jobs), each with ``--record``, which wrote
runs/signoff.csv. The top's first whole run failed only in crossings: the
entry for the end of spine chain 33 named one register of the AHB slave,
and the re-laid spine ends the chain on another. The entry now names the
slave's registers (commit 6612772), and the second run passed. The verdict
lines were:

.. code-block:: text

   SIGNOFF PASS qdec_tile: 26 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL qdec_top (not signed off): 28 passed; failed: crossings;
     not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

The main figures of the passing runs are listed below.

.. table:: Sign-off figures

   ==============================  ==============  ==============
   Figure                          Tile            Top
   ==============================  ==============  ==============
   Setup slack, func, SS           +93.5 ps        +38.2 ps
   Hold slack, func, FF            +11.6 ps        +17.0 ps
   Hold slack, shift, FF           \-              +15.5 ps
   Hold slack, shift, SS           +27.8 ps        +51.2 ps
   Static IR drop, func            0.022%          0.909% (bumps)
   Power on the workload           0.417 mW        9.422 mW
   Lines, branches covered         99.2%, 97.4%    99.4%, 98.8%
   Mutants caught, control         86.7%, 85.0%    90.0%, 90.0%
   Synthesized cells               24,935          11,989
   DRC markers beyond stock        0               0
   ==============================  ==============  ==============

Some report lines of the top are quoted below.

.. code-block:: text

   slack   setup/func/SS  0.0382 ns, u_tile6/phase_done to u_staging
   slack   hold/shift/FF  0.015486 ns, scan_in[2] to u_tile0/scan_in[2]
   ir      drop/VDD       0.90929 % (at most 1.8), 6.36 mV at clkbuf_leaf_7__08145_
   levels  qdec_tile      build/signoff/qdec_tile/report.json says PASS
   drc     deck           ran on 126 of the die's 630 windows

2 Not judged here
=================

The top's DRC deck ran on 126 of its 630 windows, as the command draws
them. Flat timing, insertion delay and skew through the tiles are not
judged by the command and were run as ``make check-clocks`` on the same
layouts (all within limits, runs 11 and 19). The tile's surviving mutants
are a token read stuck at 1 in Z node 49, a layer-2 touch of Z node 4, a
target cleared across a link at Z node 31 and an always-open clock gate's
test enable. Reasoning on the specification and a search of about 28,000
patterns in the model found no stream that reaches any of them, which is
not a proof.

3 Rebuild on a new machine
==========================

``make signoff SIGNOFF_ARGS="--record -j 8"`` was run from an empty
build folder on a replaced machine at commit ea7597c (4,504 s), and again
at a7f98ce after the ``corner`` case changed (3,463 s, with the layouts of
the first run). Both gave SIGNOFF PASS on the tile and then the top, and
``check-clocks`` passed. The layouts reproduced runs 11 and 19. The
flow's routed slack (+75.6 and +17.2 ps) and hold at FF (+12.1 and
+14.7 ps) were the same, and the sign-off figures (cell area, wire
length, power, slack) equalled runs/signoff.csv, which both runs left
unchanged.

.. code-block:: text

   SIGNOFF PASS qdec_tile: 26 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

The first run at ea7597c caught 26 of 30 top mutants where the record
has 27. Its ``corner`` case dealt the link scenarios over seven patches,
which moved the one that catches a mutant of the upper-layer select in
tile 1 (Z node 2) onto another tile. Commit a7f98ce gives patches 1 to 7
their former streams, and the top then caught 27 of 30 and 18 of 20
again. The tile caught 26 of 30 and 17 of 20 in both runs. Its command
proved survivor 21 equivalent at a7f98ce and drew mutant 32 in its place
(verification document, section 6).

4 Sign-off of the closure layouts
=================================

The outline, repair, grid and session changes of the closure record took
both levels through the flow again. The tile was signed off whole with
``--record`` at commit 1e12b67 (run 20, ``make signoff``), and the top at
commit 422095d (run 25), after a first whole run of the top at 1e12b67
failed one electrical item, a port without a buffer (closure record,
section 3). The tile's layout is the same at both commits. The tile's
own checks ran in ``make signoff`` at 1e12b67. On run 25 at commit
200b595, flat timing and the clock targets passed (setup +33.0 ps, hold
+4.8 ps at FF in func and in the shift session), the scan shift check
passed through all 34 chains, the four-state reset check passed, and the
equivalence checker proved the routed top equal to the RTL.

.. code-block:: text

   SIGNOFF PASS qdec_tile: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

The main figures are listed below.

.. table:: Sign-off figures of the closure layouts

   ===========================  ====================  ====================
   Figure                       Tile (run 20)         Top (run 25)
   ===========================  ====================  ====================
   Setup slack, SS              +81.5 ps              +48.0 ps
   Hold slack, FF               +11.4 ps              +6.0 ps
   Power, busiest round, SS     1.768 mW              19.223 mW
   Drop, worse rail             0.119%                0.716%
   Die area                     5,715.4 um2           58,479 um2
   Synthesized cells            24,935                11,991
   Mutants, all and control     26 of 30, 17 of 20    26 of 30, 18 of 20
   Lines and branches           99.2%, 97.4%          99.4%, 98.8%
   ===========================  ====================  ====================

The release run (``--release``) was not made at these commits. It was made
on the rebuild of section 5.

5 Clean-checkout sign-off
=========================

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran on a fresh clone of
commit 9d0a48d with an empty build folder, in 80 minutes: both layouts
from the RTL, the scan shift, four-state reset and equivalence checks,
the whole sign-off of the tile and then of the top, and flat timing with
the clock targets. Runs 26 (tile) and 27 (top) are that rebuild. Their
DEF files and routed netlists are byte for byte those of runs 20 and 25,
every figure written to runs/signoff.csv is unchanged, and the own checks
gave the figures of section 4.

.. code-block:: text

   SIGNOFF PASS qdec_tile: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   SCAN PASS 4 chains, 9314 shift cycles
   SCAN PASS 34 chains, 67969 shift cycles
   RESET PASS 5 outputs known for 600 core_clk cycles
   CLOCKS PASS

Some report lines of the top are quoted below.

.. code-block:: text

   slack  setup/func/SS  0.047999 ns, corr_ready to u_output.queue_count[2]
   slack  hold/func/SS   0.026035 ns, u_reg_cdc.snapshot_messages_out[30]
                         to u_intake.round_z[122]
   ir     drop/VSS       0.71571 % (at most 1.8), 4.51 mV at clkbuf_leaf_8__08125_
   power  total          19.22 mW on the run test=workload, mode func, corner SS
   goals  die_area_um2   58479 (at most 59700)
   levels qdec_tile      build/signoff/qdec_tile/report.json says PASS

The tile's mutant check proved mutant 21 equivalent in this run and drew
mutant 32 in its place, so its survivors differ from run 20's
(verification document, section 6). ``make check-handoff`` then built the
hand-off set from the same build and passed. Its files equal those of the
set built from runs 20 and 25, except for the date fields of the GDS
headers.

After the release run, scripts/shift_power.sh ran on the same build with
activity from simulation on the final netlists. Shift session 0 draws
15.196 mW (15.205 mW on run 24, before the port buffer of run 25) and
drops 0.254% at the top and 0.049% in the tile. The busiest round gave
the sign-off's 19.223 mW and 0.716% again (shift session document,
sections 1 and 4).

6 Release 1.0
=============

On the same build, ``make signoff SIGNOFF_ARGS="--release -j 6"`` ran the
release bars at both levels, with the own checks again, in 76 minutes.
Nothing was open, and the record check compared every figure with
runs/signoff.csv and passed. The release run's tile mutant check left
mutant 21 as a survivor again.

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   CLOCKS PASS

7 Sign-off after the CI changes
===============================

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran on a fresh clone of
commit 4b1ca52 with an empty build folder, in 110 minutes, beside
single-threaded proof runs of ``mutant-proof``. The commit holds the mesh
change of 96a14b3, the extended ``malformed`` run, the top's spine-only
mutant draw and the tile's pending row (runs/ci_time.rst). Both rebuilt
DEF files and routed netlists, and the synthesized tile netlist, equal
those built from commit 8a7df02 and from the CI run at 4b1ca52 on the
same machine, and runs/signoff.csv came out unchanged.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           [open: tool: the command sets mutant 25 aside only when ...]
   SIGNOFF OPEN qdec_tile (not signed off): 26 passed; open: mutants;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      3 of 3 items passed
   OPEN  levels       0 of 1 items passed
           fail qdec_tile: build/signoff/qdec_tile/report.json says OPEN
   SIGNOFF OPEN qdec_top (not signed off): 28 passed; open: levels;
     not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS 4 chains, 9314 shift cycles
   SCAN PASS 34 chains, 67969 shift cycles
   RESET PASS 5 outputs known for 600 core_clk cycles
   CLOCKS PASS

Every other check passed at both levels. The top is open only because its
levels check follows the tile's verdict. The own checks gave the figures
of section 5 again (flat setup +33.0 ps at SS, insertion delay 365.2 to
390.9 ps, skew 25.7 ps at the block and 11.6 ps in a tile). The own proof
that stands in for the tile's open item came in a later commit (5e11a25,
``make mutant-proof``), and it passed when run alone on the same RTL.

8 Release 1.1
=============

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran on a fresh clone of
commit 40a7e0c with an empty build folder, in 107 minutes, with nothing
else of the sign-off's size running. The top's power window changed
while the tile was being judged (commit f139fe1), and that commit was
pulled into the clone before the top's run began, so the tile was judged
at 40a7e0c and the top at f139fe1. No file that the tile's run reads
differs between the two. The rebuilt DEF files, routed netlists and
synthesized netlists equal those of runs 26 and 27 byte for byte. The run
wrote the decode-window power to runs/signoff.csv (commit 237fc7a): the
tile 3.838 mW (1.768 mW before), the top 35.833 mW (19.223 mW before),
and the two decode-window figures of the bench at each level.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           (1 others proved equivalent) [open: tool: the command sets
           mutant 25 aside only when its proof ... ends within 15 s of CPU time ...]
   SIGNOFF OPEN qdec_tile (not signed off): 26 passed; open: mutants;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  levels       0 of 1 items passed
           fail qdec_tile: build/signoff/qdec_tile/report.json says OPEN
   SIGNOFF OPEN qdec_top (not signed off): 28 passed; open: levels;
     not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS 4 chains, 9314 shift cycles
   SCAN PASS 34 chains, 67969 shift cycles
   RESET PASS 5 outputs known for 600 core_clk cycles
   MUTANT PROOF PASS: tile mutant 25: X node 10 never strikes where the
     inverted root-layer test would differ (17 s)
   CLOCKS PASS

The tile's survivors were 1, 5, 6, 21 and 25, with mutant 27 proved
equivalent, as in the sign-off at 4b1ca52. The own proofs of mutants 21
and 6 passed as well. Some report lines are quoted below.

.. code-block:: text

   qdec_tile  power  total     3.838 mW on the run test=workload, mode func, corner SS
   qdec_tile  power  note: activity is counted from 14083 to 14153 ns of the run's 25477.5
   qdec_tile  ir     drop/VSS  0.2646 % (at most 0.6), 1.67 mV at clkbuf_leaf_17_clk (67.014, 19.44)
   qdec_top   power  total     35.83 mW on the run test=workload, mode func, corner SS
   qdec_top   ir     drop/VDD  0.90508 % (at most 1.8), 5.7 mV at clkbuf_leaf_8__08125_ (8.046, 86.13)
   qdec_top   slack  setup/func/SS  0.047999 ns, corr_ready to u_output.queue_count[2]
   qdec_top   slack  hold/func/FF   0.005961 ns, u_intake.round_z[139] to u_intake.round_z[140]/SI

Flat timing and the clock targets gave the figures of section 5 again:
setup +33.0 ps and hold +25.1 ps at SS in func, hold +4.8 ps at FF in
both modes, insertion delay 365.2 to 390.9 ps and skew 25.7 ps at the
block, and 11.6 ps in a tile. The bench runs took 51 s at the tile and
55 s at the top. The tile's bench build of this run, run twice with each
sweep case in turn beside the top's sign-off, took 18.7 and 20.3 s for
the ``single`` run with the former case and 8.4 and 7.5 s with the
present one. Every tile mutant had the same verdict and the same catching
run as in the mutant check of the tile at commit 105dcf2, on the former
case.

On the same build at commit 237fc7a, ``make signoff SIGNOFF_ARGS="--release
-j 6"`` ran the release bars at both levels with the own checks again, in
94 minutes, and ``make check-handoff`` ran beside it (26 minutes). The
release bars fail an open item, so the tile failed on the listed mutant
item alone, with the same survivors, and the top on levels alone. The
record check matched every recorded figure at both levels. check-handoff
passed, with the views against flat timing as in the integration notes
(section 4), and each negative case failed as it must.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent) [open: tool: the command sets mutant 25 aside only ...]
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL qdec_tile (not signed off): 27 passed; failed: mutants;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed
           fail qdec_tile: build/signoff/qdec_tile/report.json says FAIL
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL qdec_top (not signed off): 29 passed; failed: levels;
     not applicable: frozen, antenna, rebuilt, faults
   CLOCKS PASS
   VIEW AGAINST FLAT PASS

Release 1.1 is thus made with the listed item open: the only check that
fails is the tile's mutant check, whose shortfall is mutant 25, which the
command sets aside only where its own proof ends within its CPU limit,
and which ``make mutant-proof`` proves harmless while ``scan_en`` is low.

9 Release 1.2
=============

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran on a fresh clone of
commit b3c18cd with an empty build folder, in 106 minutes. Beside it ran
up to three single-threaded timing sessions of the view comparison and,
in its last 20 minutes, a gate simulation and a mutant check of the
corrected testbench. The
tile's DEF, routed and synthesized netlists equal those of runs 20 and 26
(run 28). The top's synthesis and layout read the tile's views with the
new boundary margins, and the top came out as a new layout (run 29).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN qdec_tile (not signed off): 26 passed; open: mutants
   FAIL  gatesim      23 of 24 items passed, 1388 s
           fail final/test=shift: fails from ones: BENCH FAIL 1 errors, after:
           ERROR at 1389.583 ns: patch 7 beat 0 has corr_last 1
   SIGNOFF FAIL qdec_top (not signed off): 27 passed; failed: gatesim; open: levels
   CLOCKS PASS

The failing run shifts random data through the chains for 16 cycles a
session, lowers ``scan_mode`` and then applies both resets. Run 29's chain
order left the output serializer in a sending state, which sent a beat
with ``corr_last`` set in the core cycles between the fall of
``scan_mode`` and the reset. The interface (section 7) leaves every
register undefined in that window, and the testbench's stream monitor
judged it all the same. The monitor now leaves beats in that window
unjudged (commit 166297f). With that testbench, ``signoff run
signoff/qdec_top.toml --only gatesim`` passed all 24 runs on the run 29
netlists, and the tile's mutant check alone gave every mutant the same
verdict and catching run as before.

``make check-handoff`` on run 29 then failed the comparison with flat
timing at SS in both modes: 44.1 ps of setup pessimism at ``round_x[55]``
of tile 6 and 4.0 ps of hold optimism after a tile output
(runs/handoff_views.rst, section 5). The margins were set on the boundary
nets of the run 27 layout, so the top's synthesis and layout were set back
to the characterized views (commit 4ecf5a7), and runs/signoff.csv took
the top figures of release 1.1 again. On the same build, the top then
rebuilt byte for byte as run 27 (run 30). The shift power runs
(scripts/shift_power.sh) were made once on run 29 (block peak 35.909 mW
and 0.850%, session 0 15.205 mW and 0.254%), and those figures were not
used, since that layout is not released.

On the same build at commit 4ecf5a7, ``make signoff SIGNOFF_ARGS="--release
-j 6"`` rebuilt the top's synthesis and layout, byte for byte those of run
27 (run 30), and ran the release bars at both levels with the own checks,
in 98 minutes. ``make check-handoff`` ran beside it (36 minutes) and
passed, with the views against flat timing as in the integration notes
(section 4) and every negative case failing as it must. The release bars
fail an open item, so the tile failed on the listed mutant item alone,
with survivors 1, 5, 6, 21 and 25, and the top on levels alone. The
record check matched every recorded figure at both levels.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent) [open: tool: the command sets mutant 25 aside only ...]
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL qdec_tile (not signed off): 27 passed; failed: mutants;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 1517 s
   PASS  mutants      3 of 3 items passed, 2142 s
   FAIL  levels       0 of 1 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL qdec_top (not signed off): 29 passed; failed: levels;
     not applicable: frozen, antenna, rebuilt, faults
   VIEW AGAINST FLAT PASS
   NEGATIVE CASE PASS: both moved arcs failed the comparison (16 faults)


10 Release 1.3
==============

Release 1.3 adds ``INTAKE_STALLS`` by ECO (run record "Release 1.3:
INTAKE_STALLS by ECO"). The release is judged at the tile and at the top
after the ECO (``qdec_top_eco``). A first record run at commit c9a5aaa
failed the ECO level's electrical check, since 32 new flops of
``u_ahb_regs`` shared one scan enable net (328 ps of slew at SS against
320 ps), and was stopped once that was seen.

``make signoff SIGNOFF_ARGS="--record -j 6"`` then ran on a fresh clone of
commit 2eabc66 with an empty build folder, in 97 minutes, with a CI run
beside it. The tile's DEF and netlists equal those of run 26, the
released top's DEF and netlists those of run 30, and the ECO's those of
run 37. The GDS files differ from the earlier builds only in their date
records. The tile read SIGNOFF OPEN on the listed mutant item, and
``qdec_top_eco`` SIGNOFF OPEN on levels, which follows the tile.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1901 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN qdec_tile (not signed off): 26 passed; open: mutants
   PASS  frozen       6 of 6 items passed, 91 s
           note: clock_tree: frozen.except allows 100 changes
   PASS  slack        42 of 42 items passed, 296 s
   PASS  mutants      3 of 3 items passed, 1982 s
   PASS  drc          3 of 3 items passed, 2799 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN qdec_top_eco (not signed off): 29 passed; open: levels
   CLOCKS PASS

The ECO level's figures against the released top's are listed below.

.. table:: Released top and the top after the ECO, sign-off figures

   ===============================  ===============  ===============
   Figure                           ``qdec_top``     ``qdec_top_eco``
                                    (release 1.2)    (record 1.3)
   ===============================  ===============  ===============
   Setup slack, SS                  +48.0 ps         +39.1 ps
   Hold slack, FF                   +6.0 ps          +5.6 ps
   Synthesized cells                11,991           12,377
   Cells added by the ECO           \-               416
   Power, decode-phase peak         35.833 mW        35.969 mW
   Static drop, decode-phase peak   0.905%           0.920%
   Wire length                      152,868 um       158,579 um
   Timed endpoints                  21,686           22,086
   ===============================  ===============  ===============

``make check-handoff`` on the same build stopped at the set's own timing
check: the set timed alone reads the top's setup 20.2 ps below the
record, against a bound of 16.7 ps, on the new counter's carry path (run
record "Release 1.3: INTAKE_STALLS by ECO", section 5). That item is open.
The comparisons of the views with flat timing ran on a copy of the set
from the build of run 37 and passed.

On the same build at commit da8f90b, which holds the record of the ECO
level, ``make signoff SIGNOFF_ARGS="--release -j 6"`` ran the release bars
at both levels with the own checks, in 84 minutes, and rebuilt nothing.
The tile failed on the listed mutant item alone, with survivors 1, 5, 6,
21 and 25, and ``qdec_top_eco`` on levels alone. The record check matched
every recorded figure at both levels. The hand-off check stayed open,
so the release was made again from run 38 (section 11).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1669 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL qdec_tile (not signed off): 27 passed; failed: mutants
   PASS  frozen       6 of 6 items passed, 120 s
   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  mutants      3 of 3 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 3084 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL qdec_top_eco (not signed off): 30 passed; failed: levels
   CLOCKS PASS


11 Release 1.3 from run 38
==========================

Run 38 repairs the ECO's new paths on extracted wires to a 45 ps setup
margin (run record "Release 1.3: INTAKE_STALLS by ECO", section 3), so
that the new counter's carry path no longer sets the block's worst slack.
``make signoff SIGNOFF_ARGS="--record -j 6"`` ran on a fresh clone of
commit 78f0a71 with an empty build folder, in 121 minutes, with the ECO's
shift power runs beside it. The tile's DEF and netlists equal those of
run 26, the released top's those of run 30, and the ECO's those of run 38.
The tile read SIGNOFF OPEN on the listed mutant item (25 of 30, signoff
1.6d), and ``qdec_top_eco`` SIGNOFF OPEN on levels, which follows the
tile.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2496 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN qdec_tile (not signed off): 26 passed; open: mutants
   PASS  frozen       6 of 6 items passed, 125 s
   PASS  slack        42 of 42 items passed, 162 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  mutants      3 of 3 items passed, 2390 s
   PASS  drc          3 of 3 items passed, 3180 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN qdec_top_eco (not signed off): 29 passed; open: levels
   CLOCKS PASS

The record changed only at the ECO level, as listed below.

.. table:: Record of ``qdec_top_eco``, runs 37 and 38

   ===============================  ==================  ==================
   Figure                           Run 37              Run 38
                                    (record 2eabc66)    (record 78f0a71)
   ===============================  ==================  ==================
   Setup slack, SS                  +39.1 ps            +45.7 ps
   Hold slack, FF                   +5.6 ps             +5.6 ps
   Cell area                        2,793.85 um2        2,793.89 um2
   Power, decode-phase peak         35.969 mW           35.969 mW
   Wire length                      158,579 um          158,590 um
   ===============================  ==================  ==================

On the same build at commit c24dd26, which holds the record of run 38,
``make signoff SIGNOFF_ARGS="--release -j 6"`` ran the release bars at
both levels with the own checks, in 75 minutes, and rebuilt nothing. The
tile failed on the listed mutant item alone, with survivors 1, 5, 6, 21
and 25, and ``qdec_top_eco`` on levels alone, with top survivors 11 and
98 as before. The record check matched every recorded figure at both
levels. Release 1.3 is commit c24dd26.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1698 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL qdec_tile (not signed off): 27 passed; failed: mutants
   PASS  frozen       6 of 6 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 1164 s
   PASS  mutants      3 of 3 items passed, 1787 s
   PASS  drc          3 of 3 items passed, 2536 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL qdec_top_eco (not signed off): 30 passed; failed: levels
   CLOCKS PASS

``make check-handoff`` ran beside it on the same build, in 54 minutes, and
passed. The set timed alone read the block's setup as 45.3 ps and hold as
5.2 ps, 0.4 ps below the record in both, and its manifest was written.

.. code-block:: text

     qdec_top setup                    45.3      45.7     -0.4    16.7  ok
     qdec_top hold                      5.2       5.6     -0.4    16.7  ok
   HANDOFF CHECK PASS
   VIEW AGAINST FLAT PASS
   BLOCK VIEWS AGAINST FLAT PASS
   NEGATIVE CASE PASS: the lowered hold arc failed the comparison (1 fault there, 0 elsewhere)

