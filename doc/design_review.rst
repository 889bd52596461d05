.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

===========================
Cumnock-QDEC plan review
===========================

1 Findings
==========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. The table below lists each fault
that was shown with a failing case, its severity, the change made, and the
test or run that covers it. Rows R1 to R9 come from the first review, S1
to S5 from a second one, and R10 to R16 from the review of the release 1.3
change, which adds ``INTAKE_STALLS`` by ECO (specification, section 4.4). Test names are bench runs (Cumnock-QDEC
verification, section 2) or model checks (specification, section 9).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - X root at plaquette (8, 0), touch won at (10, 0) with octant (+, +). A hop in u first leaves the mesh, the root never retires and the tile never commits.
     - serious
     - A token takes the first inward link that exists at its node, in the order time, u, v (specification 3.6).
     - Model region check; bench run ``corner``
   * - R2
     - One sign bit per axis cannot code a zero offset. Z error on qubit (5, 5) fires adjacent roots that look like one region and run to opposite boundaries.
     - serious
     - Each octant sign is -, 0 or + in two bits (specification 3.1).
     - Model region check; bench run ``single``
   * - R3
     - A commit merged into a partly sent staging slot loses its first beats while ``corr_ready`` is low.
     - serious
     - A slot takes a commit only when empty. The commit waits in the tile, which holds its next load (specification 4.3).
     - Bench run ``traffic`` (corr_ready low for over 3,000 cycles)
   * - R4
     - Empty layers after reset go out as messages, and the last rounds of a stream never leave.
     - serious
     - A layer carries a "holds a round" bit and a per-patch flush slides in empty layers (specification 3.2, 3.7).
     - Bench runs ``short`` after reset, ``flush``
   * - R5
     - An AHB slave behind a reset synchronizer drops the first transfers after ``hresetn`` rises.
     - serious
     - ``hresetn`` is taken as a synchronous reset with no synchronizer and timed with the AHB budget.
     - Bench run ``reset_ahb``
   * - R6
     - Sessions sized by total power cannot hold a shifting tile's own drop within its 0.6% share.
     - serious
     - Tile straps, and top straps over tiles, are sized from the larger of functional and shift current.
     - Tile drop while shifting (run ``tile_shift``) and top drop in the one session (run ``top_shift0``), Cumnock-QDEC shift sessions, section 4
   * - R7
     - 242-bit slots wired to the east end need more tracks than the spine has, over 3.4 tile pitches in a cycle.
     - serious
     - Slots select their own beat, beats merge on one chain registered once per column.
     - Top placement and global route
   * - R8
     - Eight window rounds do not fit 32,000 cells.
     - minor
     - The window is set from trial synthesis, within 4 to 10.
     - Synthesis counts in the run records
   * - R9
     - An outline sized from synthesized area overshoots 68% once taps, the tree and hold buffers are placed.
     - minor
     - The outline is sized on placed area, 1.05 times synthesized.
     - Floorplan check on the placed tile
   * - S1
     - An idle tile's stopped clock never sees a core reset, and old rounds leave after it, out of step.
     - serious
     - Tile branch gates and node gates are held open while the reset passes (specification 5.3).
     - Bench run ``reset_core`` (idle tile with rounds in its window)
   * - S2
     - A flush written while the last round waits in the intake slot overtakes it, and that round never leaves.
     - serious
     - The flush travels as a marker behind every beat already accepted, and holds later rounds (interface 5.4).
     - Bench run ``flush``
   * - S3
     - Growth during the freeze latency re-pairs the winner's partner (roots A (0, 0), B (1, 0), C (0, 2)).
     - serious
     - Each node records its touched layer and partner at its first touch and holds them until restart (specification 3.5).
     - Model check of the three-root case; bench run ``corner``
   * - S4
     - ``hresetn`` during a configuration transfer lets the core capture a half-cleared word.
     - serious
     - The crossing's word sits in a register that neither reset clears and that changes only while the handshake is idle.
     - Bench run ``reset_both`` (reset swept over the transfer)
   * - S5
     - After a core reset alone, the AHB registers and the core's copy of the configuration disagree.
     - moderate
     - A core reset clears the core copy, which is loaded again from the registers before ``syn_ready`` rises (specification 5.4).
     - Bench run ``reset_core``

   * - R10
     - With a beat offered from the first cycle after a core reset, ``syn_ready`` rises three cycles after the configuration is valid, so a counter gated by the configuration reads 3 and one gated by ``valid_head`` reads 1, and a bench that predicts from the port cannot know which.
     - serious
     - Counting starts after the first cycle since the core reset with ``syn_ready`` high, held by an intake bit that the core reset clears (interface 5.2).
     - Bench runs ``reset_core``, ``reset_ahb`` and ``reset_both``, with rounds offered from the first cycle after the release and an exact compare: pass. A copy that counts from the reset fails all three.
   * - R11
     - About 100 new flops stitched into the nearer spine chain give a 3.9% spread of chain lengths against the floorplan check's 2%.
     - serious
     - The new flops are split between chains 32 and 33, and the floorplan check runs on the ECO's DEF.
     - ``make check-floorplan-eco``: chains of 2,483 and 2,483 flops, pass. ``make check-scan-eco``: 34 chains, 4,966 flops, pass.
   * - R12
     - Stitching by proximity mixes the clock trees (a shift hop of about -200 ps of hold) or puts a flop after a synchronizer's first stage.
     - serious
     - Core flops go into core segments, fabric flops into chain 33's fabric tail, chain 33 still ends on a ``u_ahb_regs`` register, and no hop after a synchronizer's first stage is split.
     - Shift-mode hold at SS and FF in sign-off of ``qdec_top_eco`` and in flat timing (+5.2 ps at FF); its crossings check: pass.
   * - R13
     - An AHB copy in ``qdec_reg_cdc``, which neither reset clears, reads its old value after an AHB reset alone.
     - minor
     - The copy ``status_intake_stalls`` sits in ``qdec_ahb_regs`` and ``hresetn`` clears it.
     - Bench run ``reset_ahb``, reads in the first transfers after an AHB reset alone: pass. A copy that ``hresetn`` does not clear fails it.
   * - R14
     - The stall flag crosses about 165 um of spine in one cycle, against one tile pitch.
     - minor
     - The flag passes the intake's head and mid registers.
     - Setup at SS on the ECO layout (run 38), +45.7 ps at sign-off and +32.9 ps in flat timing with the tiles: pass.
   * - R15
     - The ECO steps had no hold repair, while the flag's input from ``syn_valid`` has no minimum delay and the top's hold slack is +6.0 ps.
     - minor
     - Hold is repaired under both modes, moving only new cells, and again in the shift mode alone with its own SDC.
     - Hold at SS and FF in both modes on the ECO layout (run 38), +5.6 ps at sign-off and +5.2 ps in flat timing at FF: pass. The first layout of the stage missed shift hold at FF by 1.1 ps on that input (run record "Release 1.3: INTAKE_STALLS by ECO", section 3).
   * - R16
     - CI is likely to pass 30 minutes with the released top and the ECO level both checked.
     - minor
     - The released top runs through its flow only, and the function checks run once, on the patched copy.
     - CI on a clean clone (README, section 1.6).

2 Statements found sound
========================

The first review recomputed and found sound the mesh and edge counts (99
links and 22 boundary edges a mesh, 12 boundary nodes, every node within 4
links of one), the 1,936 staging bits, the growth step at about 695 ps of
833 ps at the slow corner with derates, the clock budgets, the freeze
path, the port budgets and the drop split (3 / 1.25 = 2.4 = 1.8 + 0.6).
