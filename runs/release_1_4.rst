.. ==========================================================================
.. release_1_4.rst : release 1.4, three spine faults and a new top layout
.. ==========================================================================

=====================================================
Release 1.4: spine faults mended, top laid out anew
=====================================================

1 Faults
========

Three faults of the release 1.3 top were found by testing its ports
against the interface. All three lie in the spine, and the tile does not
change.

.. table:: Faults of release 1.3

   =====================  =================================  =========================================
   Fault                  Cause                              Mend
   =====================  =================================  =========================================
   A flush waiting for    One marker barrier for all         A flush command rides with the newest
   its patch's credit     patches, reloaded by every flush   beat then buffered and becomes pending
   was moved behind a     command, and one pending bit a     when that beat leaves the head. A first
   later round of the     patch, so a flush of another       beat of a patch with a pending flush
   patch, and a second    patch held the marker back, and    does not open ahead of it
   flush of the patch     two flushes of one patch merged    (``qdec_intake``)
   merged with the first  across a round
   A round waiting at     The enable bit was read from the   The bit is a register loaded with the
   the intake head was    configuration in every cycle       beat (``qdec_intake``)
   dropped by a later     that the first beat waited, and
   ``CTRL`` write         used when it left
   ``syn_ready`` and      The port enables were cleared      Each stream end samples ``core_rst_n``
   ``corr_valid`` fell    asynchronously by ``core_rst_n``   in a two-stage synchronizer, which
   between clock edges    and gated both outputs             ``core_rst_n`` clears at once only in
   at a core reset                                           test mode (``qdec_reset_sync``)
   =====================  =================================  =========================================

The testbench's ``flush``, ``malformed`` and ``reset_core`` runs gained a
case for each fault, and every run checks the port timing of a core
reset. All failed on the release 1.3 RTL and pass on the mended RTL
(verification, section 3.2). The ``shift`` run leaves test mode in the
interface's new order after each session and judges every beat again.

The mends were not made as an ECO on the routed top. The flush ordering
removes the barrier counter and changes the head's decision logic, and the
port synchronizers take a new data input and a new clear, all of which an
ECO on the routed database would have to remove and rebuild, where the
release 1.3 stage only added cones. The release 1.3 patches were
therefore folded into rtl/ and tb/, and the top was laid out anew by its
own flow (run 39). The ECO's scripts and patches stay in the
tree for commit c24dd26, where they ran, and are no longer part of the
build or CI.

2 Layout
========

Run 39 is the top's own flow on the mended RTL, with the tile of run 26.
Synthesis gave 12,459 cells by its own report, 4,987 of them registers
(release 1.3's patched synthesis: 12,385 and 4,972), and 12,451 by
sign-off's count. The figures below compare it with
the release 1.3 layout (run 38).

.. table:: Release 1.3 layout against run 39

   ====================================  ===========  ===========
   Figure                                Run 38       Run 39
   ====================================  ===========  ===========
   Setup at SS, stage report             +36.1 ps     +17.5 ps
   Hold at FF, stage report              +5.2 ps      +1.4 ps
   Global route overflow                 0            4
   Router violations                     0            0
   Placed cells                          15,391       16,113
   Spine chains                          2,483 each   2,491, 2,490
   ====================================  ===========  ===========

The worst setup path of run 39 is the functional timing of
``scan_out[33]``, which the SDC bounds with ``set_max_delay`` from the
``hclk`` launch to 333 ps before the core clock's mean arrival. Chain 33
ends on ``u_ahb_regs.status_dropped[25]``, a register of the fabric tree,
whose latency is about 210 ps below the core tree's. The shift mode's
hold repair at ``scan_out[33]``, where the output delay counts from the
core tree's mean arrival, put 17 buffers (about 420 ps) between that
register and the port, and the functional bound keeps 17.5 ps of it. The
other paths keep the released top's figures: ``corr_ready`` to
``u_output.queue_count[2]`` reads +48.1 ps at sign-off. The 4 overflows
of the global route were cleared by the detailed router, which left no
violation.

3 Hand-off check
================

On the first hand-off set of run 39 the set's own timing check failed on
12 unconstrained endpoints, the D pins of the two new synchronizers'
first stages in each mode and corner. No clock launches ``core_rst_n``,
and OpenSTA's ``check_setup`` lists those pins although the SDC's
``set_max_delay`` from the pin bounds every path to them, as sign-off's
constrained check found. The check now accepts an unconstrained endpoint
only when every startpoint in its fan-in is an input that such a bound
covers, and its negative case still fails on all three planted faults.

The block views' margins of ``core_rst_n`` and ``scan_out[33]`` restate
bounds that ignore clock latency, and they no longer held on the new
layout.

.. table:: Block views against flat timing before the margins were set again (run 39)

   ================  ======  ==================================  ======================
   Port              Mode    View against flat, SS and FF (ps)   Margin, SS and FF (ps)
   ================  ======  ==================================  ======================
   ``core_rst_n``    func    -44.6, -20.1                        385 to 342, 225 to 207
   ``core_rst_n``    shift   +13.1, +14.6                        335 to 350, 190 to 207
   ``scan_out[33]``  func    +15.1, +11.4                        225 to 242, 132 to 145
   ================  ======  ==================================  ======================

With the new margins the comparison passed, with at most 1.9 ps of
optimism and 27.2 ps of pessimism at any port.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran on a fresh clone of
commit 909f1dc with an empty build folder in 54.5 minutes. It rebuilt the
tile and the top (DEF and netlists equal to the working build of run 39)
and gave SIGNOFF PASS on both levels, with every own check passed. The
lines below are from its output.

::

   SIGNOFF PASS qdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      3 of 3 items passed, 1278 s
   PASS  gatesim      24 of 24 items passed, 748 s
   SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CLOCKS PASS
   signoff exit status: tile 0, top 0, clocks 0

The tile's mutant check set mutant 25 aside ("set aside by rule, without
proof, and redrawn: 25 ... or scan mode") and caught 26 of 30 and 17 of
20, and noted that nothing failed under the ``tool:`` row of
signoff/pending, which was then removed (72fa0f5). CI at 4c169f6, with
nothing else running, then failed in the same check with mutant 25 a
survivor (25 of 30), because the command's proof of it ends near its 15 s
limit on this machine, and the row was restored (11d20d4). The top's figures
against release 1.3's record (the top after the ECO) are listed below.

.. table:: Sign-off of the top, release 1.3 against release 1.4

   ====================================  ===========  ===========
   Figure                                Release 1.3  Release 1.4
   ====================================  ===========  ===========
   Setup at SS, sign-off                 +45.7 ps     +14.6 ps
   Hold at FF, sign-off                  +5.6 ps      +4.6 ps
   Flat setup at SS, tiles included      +32.9 ps     +17.5 ps
   Flat hold at FF, both modes           +5.2 ps      +1.4 ps
   Block insertion, min to max (SS)      365.3 to     381.2 to
                                         391.0 ps     402.1 ps
   Block skew (SS)                       25.7 ps      20.9 ps
   Power, decode-phase peak              35.969 mW    36.052 mW
   Static drop, decode-phase peak        0.920%       0.846%
   Shift session 0, power and drop       15.230 mW,   15.259 mW,
                                         0.254%       0.254%
   Wire length                           158,590 um   154,643 um
   Top mutants, all and control          29/30,       29/30,
                                         19/20        19/20
   ====================================  ===========  ===========

The setup slack fell with the ``scan_out[33]`` path of section 2. The
internal worst path, ``corr_ready`` to ``u_output.queue_count[2]``,
reads +48.1 ps. The flat hold slack of +1.4 ps is a scan hop between
staging-slot registers, ``u_staging.slot_x[372]``, at FF, in both modes.

``make signoff SIGNOFF_ARGS="--release -j 6"`` then ran on the same build
at commit 7af118a, which committed the record, in 51 minutes, with ``make
check-handoff`` beside it (39 minutes). No synthesis or layout stage ran
again.

::

   SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCKS PASS
   HANDOFF CHECK PASS
   VIEW AGAINST FLAT PASS
   BLOCK VIEWS AGAINST FLAT PASS

5 Not checked
=============

The bounds that the interface now gives for the register crossings
(sections 5.2 and 5.3) are derived from the handshake's cycles. The
testbench does not check them, and no run looked for the worst case with
``CTRL`` written back to back. The back-pressure depth of five rounds is
held by the ``malformed`` run's new case, which sees 14 rounds taken after
9 with ``corr_ready`` high. The message rate of one every 14 cycles is
stated from a measurement at the ports of release 1.3, whose output end
did not change, and the path cycles of the specification (section 10.4)
from a probe run on this RTL that is not kept. The test-mode exit
order is judged by the ``shift`` run at RTL and on both netlists of the
sign-off's gate-level runs, not on a tester's pattern. The ``malformed``
case of the enable bit waits 6,000 and 2,000 cycles as the failing case
did, although a shorter wait would show the same.
