.. ==========================================================================
.. first_signoff.rst : first whole sign-off runs of both levels
.. ==========================================================================

=====================================
First whole sign-off runs
=====================================

1 Runs
======

The sign-off command ran whole on the routed tile (commit b3ea432 layout,
10 minutes) and then on the routed top (commit b3ea432 layout, 32
minutes). Neither is signed off. The verdict lines were:

.. code-block:: text

   SIGNOFF FAIL qdec_tile (not signed off): 25 passed; failed: record;
     open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels,
     goals, faults
   SIGNOFF FAIL qdec_top (not signed off): 24 passed; failed: mutants,
     structure, crossings, slack, levels, record; not applicable: frozen,
     antenna, rebuilt, faults

The main figures of each run are listed below.

.. table:: Sign-off figures

   ==============================  ==============  ==============
   Figure                          Tile            Top
   ==============================  ==============  ==============
   Setup slack, func, SS           +93.5 ps        +17.8 ps
   Hold slack, func, FF            +11.6 ps        +11.6 ps
   Hold slack, shift, SS           +27.8 ps        -200.4 ps
   Clock latency (own registers)   194 ps          397 ps
   Static IR drop                  0.022%          0.669%
   Power on the workload           0.43 mW         9.59 mW
   Lines, branches covered         99.2%, 97.4%    99.4%, 98.8%
   Mutants caught, control         76.7%, 85.0%    86.7%, 90.0%
   DRC markers beyond stock        0               0
   ==============================  ==============  ==============

2 Findings
==========

**Tile.** Every check that judges the design passes: function, gate-level
simulation, equivalence, crossings, timing in both modes at three
corners, routing, LVS, DRC, power and drop. Mutants stood at 23 of 30
(85% needed) before the sweep case; ``record`` fails until a run with
``--record`` writes runs/signoff.csv.

**Top.** Structure failed on the AHB slave's constant OKAY outputs and the
inputs that the interface ignores, and crossings on the register block's
handshake. Both now stand listed with their reasons and pass (commit
87768db). The mutant check caught 26 of 30 and 18 of 20 in control once
the sweep case was in, and so failed only on the pending row that
still listed it.

Hold in the shift mode fails by up to 200 ps on 158 endpoints. In shift
both trees carry ``scan_clk``, and a spine chain steps from a register on
the fabric tree (clock at 163 ps) to a staging slot register on the core
tree behind its slot gate (clock at 435 ps):

.. code-block:: text

   Startpoint: u_reg_cdc.ack_history[3]$_SDFF_PP1_ (scan_clk)
   Endpoint:   u_staging.slot_z[191]$_DFF_P_ (scan_clk)
   0.1634 ^ u_reg_cdc.ack_history[3]$_SDFF_PP1_/CLK
   0.2434 v u_staging.slot_z[191]$_DFF_P_/SI
   0.4352 ^ u_staging.slot_z[191]$_DFF_P_/CLK
   slack -0.200

The flow repairs hold in the functional mode only, where these two trees
are asynchronous, so it never sees such a step. The stitch was meant to
close chain 33 with every fabric-tree register, but it compared the
database's escaped names of bus bits with the timer's plain ones, so most
of them stayed inside the chains. With the names compared unescaped
(commit 2206c2b), all 250 close chain 33, and a run of the slack check
alone on that layout leaves 19 endpoints at -188 ps. These are functional
crossing paths, such as ``status_ack`` to its synchronizer, which are
same-clock paths in shift, and scan_out[33] at -63 ps, whose fabric-tree
register launches before the mean arrival. Both need hold repair under
the shift constraints in the flow.

After the sweep case (commit bd31598) the tile's mutant check caught 25 of
30 (83%) and 17 of 20 in control; the survivors are listed in
signoff/pending.

The whole-block figures of the top count only its own registers: the
clock latency and the 0.23 ns skew it reports mix the fabric and core
trees, and the tiles are timed by their views.

3 Open
======

Shift-mode hold at the top, ``record`` at both levels, and ``levels`` at
the top (which follows the tile's verdict) stand in signoff/pending. The
drop was computed with the supplies on the top's M9 pin shapes, not at
the bump centres, and for the functional workload only; the shift
sessions' drop has not been run.
