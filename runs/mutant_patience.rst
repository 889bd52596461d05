.. ==========================================================================
.. mutant_patience.rst : tile mutant 25 under a longer time-out
.. ==========================================================================

=======================================
Tile mutant 25 under a longer time-out
=======================================

1 Question
==========

The tile's mutant check catches 25 of 30 mutants of its main draw, where
26 are needed. Mutant 25 stays a survivor on this machine because the
command sets it aside only when its proof that scan mode alone reaches it
ends within 15 s of CPU time, and that proof needs 18.6 to 21.2 s here
(Landing checks within 30 minutes, section 2). The command's ``patience = N`` key
multiplies every tool's time-out. The top's configuration sets 4, the
tile's had none, and no run had tried it at the tile.

2 Runs
======

The tile's mutant check was run alone twice on the RTL and bench of commit
ce7a820, each with its own output folder, on this machine (15 cores,
47 GB):

.. code-block:: text

   signoff run signoff/qdec_tile.toml --only mutants -j 6 --out build/mutants-alone/qdec_tile
   signoff run signoff/qdec_tile.toml --only mutants -j 6 --out build/mutants-before/qdec_tile

The first ran with ``patience = 3`` added to signoff/qdec_tile.toml, which
gives 45 s against the slowest proof time measured, and the second with
the configuration as committed. In the first run, two short
single-threaded timing sessions (about a minute in all) ran beside the
check. The second run had nothing beside it.

3 Results
=========

Both runs gave the same verdict for every mutant, identical to the
release 1.1 run, and the same survivors (1, 5, 6, 21 and 25 of the main
draw). The command's proof of mutant 25 ran under the same CPU limit of
15 s in both, and stopped at frame 5 of its search before it could end.
The log lines of the run with ``patience = 3`` are:

.. code-block:: text

   prlimit --cpu=15 --core=0 yosys-abc -c 'read_blif spread25.blif; ... pdr'
     5 : 0 11 9 16 290 267                          13   552      4.30 sec
   OPEN  mutants      1 of 2 items passed, 716 s
     all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Every CPU limit of the command's proofs was the same in both runs, as
the table shows. ``patience`` does not lengthen them.

.. table:: The tile's mutant check alone, with and without ``patience``

   ==========================  =============  ===============
   Figure                      patience = 3   As committed
   ==========================  =============  ===============
   Check time (s)              716            688
   Wall time of the run (s)    719            692
   CPU time of the run (s)     2,928          2,803
   Main draw caught            25 of 30       25 of 30
   Proof limits (CPU s)        15 and 20      15 and 20
   Mutant 25                   survivor       survivor
   ==========================  =============  ===============

4 Outcome
=========

``patience`` does not reach the proof that sets mutant 25 aside, so the
``tool:`` row in signoff/pending stays, and its reason now names these
runs. The key was not kept in the tile's configuration, since it changed
no verdict and only lengthens the time-outs of runs that hang. CI time is
therefore unchanged. The 28 s between the two runs is within the spread
of one machine's runs. ``make mutant-proof`` stays the stand-in proof that
mutant 25 changes nothing while ``scan_en`` is low.
