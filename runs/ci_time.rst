.. ==========================================================================
.. ci_time.rst : landing checks brought within 30 minutes
.. ==========================================================================

======================================
Landing checks within 30 minutes
======================================

1 Runs before the change
========================

The landing checks (``make ci``) ran on a clean clone of commit 8a7df02
with nothing else on the machine (15 cores, 47 GB). The tile's function
checks failed after 39 minutes, and the top's mutant check was still
running when the run was stopped at 51 minutes. The same commit had passed
in 33 minutes on the machine of its landing.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 776 s      (top)
   PASS  coverage     3 of 3 items passed, 695 s        (top)
   PASS  bench        15 of 15 items passed, 1186 s     (tile)
   PASS  coverage     3 of 3 items passed, 1233 s       (tile)
   FAIL  mutants      1 of 2 items passed, 2100 s       (tile)
            fail all: 83.333 % (at least 85), 25 of 30 caught

2 Causes
========

Three causes were found in the build and run logs.

The bench model was 790 MB of C++ in 720 files, 677 of them for the tile
module. The mesh computed the owner of each correction bit by calling the
geometry functions of the package in the continuous assignment, and the
simulator kept those calls as run-time code in every evaluation (2.4
million references to the plaquette test in the generated code). Each level builds the model
four times (bench, two coverage builds, mutants), and the tile's bench
build alone compiled for 12.7 minutes beside the others.

The top's mutant model holds the whole block, with all eight tiles
flattened below the mutated top, and runs each bench run 5 to 8 times
slower than the RTL (``single`` 112 to 139 s against 15.9 s). Most of the
top's draw fell in the tiles' logic, which the tile level draws and judges
on its own: five of the six survivors of the old top draw were tile
mutants.

The tile's mutant 25 is set aside only when the command's proof that
scan mode alone reaches it ends within 15 s of CPU time. On this machine
that proof takes 18.6 to 21.2 s (the command's proof model, copied from
its working folder during a run and run three times without the limit,
each ending in "Property proved"), so the mutant stays a survivor
whatever the load.

3 Changes
=========

.. table:: Changes

   =======  ========================================================
   Commit   Change
   =======  ========================================================
   96a14b3  The mesh takes each correction bit's owner node and
            direction as local parameters. The synthesized tile netlist
            is byte-identical, so no layout changed.
   06849fb  The ``malformed`` run sends a round for a disabled patch
            while that patch's next round waits in its slot, which
            catches top mutant 15 of the spine-only draw.
   4b1ca52  The top's mutant check keeps the hardened tile out of its
            draw (``[[mutants.keep]]``), so the top's mutants fall in
            the spine and its model keeps the tiles as RTL. CI runs the
            model check beside the tile's layout, starts each level's
            function checks once that level is routed and the checks of
            the routed levels once the block is routed, and gives the
            tile's function checks eight cores. The tile's mutant check
            is listed in signoff/pending with a reason that starts with
            'tool:'.
   =======  ========================================================

4 Results
=========

The figures below come from the clean-clone runs at 8a7df02 (before),
96a14b3 (model) and 4b1ca52 (after), each with nothing else on the
machine. The top's draw at 4b1ca52 lies in the spine, so its counts are
not those of the earlier draw.

.. table:: Landing checks before and after

   ==========================  ==============  ==============  ==============
   Figure                      8a7df02         96a14b3          4b1ca52
   ==========================  ==============  ==============  ==============
   Bench model C++             790 MB          64 MB           64 MB
   Tile routed, views written  4.4 min         5.0 min         2.7 min
   Block routed                6.4 min         7.4 min         6.1 min
   Top bench check             776 s           262 s           440 s
   Top mutant check            over 30 min     over 15 min     688 s
   Top mutants, all            \-              \-              29 of 30
   Top mutants, control        \-              \-              19 of 20
   Tile bench check            1186 s          497 s           267 s
   Tile mutant check           2100 s          1449 s          816 s
   Tile mutants, all           25 of 30        25 of 30        25 of 30
   Tile mutants, control       17 of 20        17 of 20        17 of 20
   Whole run                   over 51 min     over 30 min     1,227 s
   ==========================  ==============  ==============  ==============

At 4b1ca52 the tile's function checks ended 16.3 minutes into the run
with the mutant item open as signoff/pending lists it, the top's ended at
17.6 minutes with every item passed (survivors 11 and 98), and the checks
of the routed levels ended at 20.5 minutes. The bench runs took 46 s in
all on the RTL with nothing else running. Side by side with the other
checks they took 69 s, and the command notes that they are over its
advised 40 s. Their length was left as it is.

5 Stand-in for the open item
=============================

The tile's mutant check stays open on machines where the command's proof
of mutant 25 runs past 15 s of CPU time. ``make mutant-proof``
(scripts/mutant_proof.sh) stands in for it and runs in CI and in ``make
signoff``. It reads the tile RTL with the clock gate cell as a box, turns
every gated register into a register with the gate's enable or test
enable (scripts/mutant_model.py), holds ``scan_en`` low, starts every
register at zero, and proves with ABC's pdr that X node 10 never launches
a token across a link in -u or -v, nor to a partner in an upper layer. The
mutant changes the strike only on a launch across a link, and only those
launches let the changed strike reach an event or an edge. The proof ends
in "Property proved" after 11.6 s of pdr, 67 s in all. Its failing case
(``--broken``) asks only that node 10 never launches across a link at all,
and pdr finds a trace that does in frame 78.

Two earlier forms were dropped. A miter of the original and the mutated
tile, with the clock gates as latches under one formal clock, had not
converged after 30 minutes, nor had the same miter for a second mutant
meant as the failing case. The single-copy property without the
direction and layer terms was broken by that frame-78 trace, which is why
the property names the two cases in which the strike matters.

6 Stamp race in the release 1.3 CI
==================================

CI at a2189bb failed after 1,115 s with these lines:

.. code-block:: text

   mv: cannot stat 'build/eco/stamps/src.sum.new': No such file or directory
   make[2]: *** [Makefile:400: build/eco/stamps/src.sum] Error 1
   make[1]: *** [Makefile:934: ci-layout] Error 2

``make ci`` starts the function checks of the patched top and the layout
checks as two sub-makes once the ECO's layout is routed. Both read the
patched copy, so both tested its stamp, which is rebuilt on every call and
was written to one scratch file, ``src.sum.new``. One sub-make found the
checksum unchanged and removed the scratch file before the other renamed
it. The stamp now writes a scratch file named after its own process and
renames it into place, which is atomic, so the sub-makes can test a stamp
at the same time (db4632d). Eight parallel runs of ``make eco-src`` on a
built copy passed in each of three rounds, where the former stamp failed
20 of 24. CI then passed at db4632d in 1,617 s, beside the ECO stage runs
of run 38, and at c24dd26 in 1,198 s, beside the release 1.3 run.

Two sub-makes that both find a target stale would still both rebuild it.
In CI every target that both read is built by the first make before the
sub-makes start, and a test in which eight makes rebuilt a stale patched
copy at once failed on the doubly applied patch, as expected.
