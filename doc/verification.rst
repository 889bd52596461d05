.. ==========================================================================
.. verification.rst : Cumnock-QDEC testbench runs
.. ==========================================================================

==============================
Cumnock-QDEC verification
==============================

1 Testbench
===========

The top-level testbench ``qdec_tb`` (tb/qdec_tb.sv) drives ``qdec_top``
at its ports only. It is written from the Cumnock-QDEC
interface and the Cumnock-QDEC specification, not from the RTL. The
syndrome rounds, the injected errors and the expected correction messages
come from the reference model, as the cases in tests/cases, whose formats
the Cumnock-QDEC test cases document gives (section 2).

Each run is selected by ``+test=NAME``, with an optional ``+seed=N`` for the
random traffic, and takes the core clock period from ``+period_ns``. The
fabric clock runs at 2.5 ns and the shift clock at 10 ns, at phases that
are not related to the core clock. A run ends with ``BENCH PASS`` or
``BENCH FAIL``, and a watchdog fails a run in which no beat, message or
step has moved for 12,000 core cycles.

2 Checks
========

Every run checks the following, whatever else it does:

* Every correction message equals the next expected message for its
  patch, bit for bit, and no message is missing or extra. The messages are
  the model's, or the testbench's own for rounds that it forms itself
  (section 3.2).
* A message is four beats of one patch, ``corr_last`` is set on the fourth
  only, and bits 242 to 255 are 0.
* No message for round k leaves before round k + W - 1 of its patch has
  been taken, unless a flush covers it, and every round gives exactly one
  message.
* The design holds a correction beat while ``corr_ready`` is low, and the
  testbench holds its syndrome beat while ``syn_ready`` is low.
* ``syn_ready`` and ``corr_valid`` change only at rising ``core_clk``
  edges outside test mode. After a core reset is asserted they read low
  from the second rising edge on, or from the third when the assertion lies
  within 50 ps of an edge (the testbench's setup and hold window), until 32
  cycles after the release. After power-up they may be unknown until that
  edge.
* ``syn_ready``, ``corr_valid``, ``hreadyout`` and ``hresp`` are never
  unknown after reset.
* ``hreadyout`` is high and ``hresp`` is OKAY in every transfer.
* At the end, after every patch has been flushed and ``FLUSH`` reads 0,
  ``STATUS`` shows an idle, loaded core, and the counters equal the
  testbench's own counts.
* The errors of each patch XOR all its messages leave no stabilizer set in
  either mesh, computed from the geometry of the specification (section
  2.1), and the parity over one logical representative of each type counts
  the logical errors.

3 Runs
======

The runs are listed below. Rounds are sent in the order of the case file,
except where a run paces them. The case ``own`` stands for rounds that the
testbench forms itself (section 3.2).

.. table:: Runs of the testbench

   ==============  ==========  ===============================================================
   Run             Case        Checks
   ==============  ==========  ===============================================================
   ``workload``    workload    Each patch one round every 1,200 cycles, the rounds of all
                               eight patches together, ``corr_ready`` high. No intake stall,
                               and the longest decode phase (``DECODE_MAX``) at most 900
                               cycles. Prints the figures
                               ``decode_cycles``, ``intake_stall_cycles``,
                               ``workload_start_ns`` and ``workload_end_ns`` (the steady
                               window), ``peak_start_ns``, ``peak_end_ns`` and
                               ``peak_busy_cycles`` (the peak window), and
                               ``decode_start_ns`` and ``decode_end_ns`` (tile 0's
                               decode window). With ``+workload_rounds=N`` only the
                               first N rounds of each patch are sent.
   ``traffic``     traffic     Random gaps between and within rounds, random ``corr_ready``,
                               and ``corr_ready`` low for 3,200 cycles. Nothing lost or
                               reordered.
   ``single``      single,     Rounds back to back. Every single data error is corrected with
                   sweep       no logical error. Then, after a core reset, the sweep, whole on
                               patch 0, because the tile's sign-off judges tile 0 alone, and a
                               share on each other patch: as far as the decoding rule allows,
                               each node of both meshes is claimed from every linked node, is
                               the winner of touches with another region and with targets from
                               layers 0 to 3 and the partner of touches between regions, and
                               both tokens cross every link in each direction. Every single
                               data error is sent. No logical error.
   ``corner``      corner      Weight-2 corner, three-root layouts and misreads. Then roots
                               with a target one or two links away, read one to four rounds
                               late, so that a winner resolves through a link into an upper
                               layer, for 221 winner, layer and direction items in the X mesh
                               and 173 in the Z mesh. Patch 0 takes every layout, misread and
                               link scenario, because the tile's sign-off judges tile 0 alone,
                               and the other patches take a share each.
   ``overload``    overload,   Every round back to back, which must stall ``syn_ready`` and
                   traffic     lose nothing. The traffic case then follows, its first W + 2
                               rounds of each patch at the normal rate with no stall, and the
                               rest back to back. Flushed patches whose last raw bits are 0
                               are in their reset state, so no reset is needed between the
                               cases.
   ``malformed``   traffic,    Spare bits set, a lone last beat, a first beat followed by a
                   own         beat of another patch, by a last beat of another patch and by a
                               round of its own patch. Then ``corr_ready`` low until the next
                               round of one patch waits in its slot, and a round for that
                               patch while it is disabled, with the waiting round's X half
                               inverted. ``MALFORMED`` and ``DROPPED`` counts, expected stream
                               unchanged. Then a patch disabled while its round waits at the
                               intake head (section 3.2).
   ``ahb``         short,      ``ID``, reset values, ignored address bits, narrow transfers,
                   traffic     unmapped addresses, read-only registers, back-to-back transfers
                               with reads right after writes, ``IDLE`` and ``BUSY`` transfers,
                               counters and ``CLEAR``. After a core reset, ``corr_ready`` held
                               low on the traffic case: ``TILE_BUSY`` reads 1 for each patch
                               given W + 2 rounds and 0 for each given W - 1, then 1 for all,
                               and 0 for all once the case has drained.
   ``reset_core``  traffic,    Core reset of 4 cycles in mid-traffic: messages before it match
                   short,      the model, AHB transfers continue and ``CTRL`` keeps its value,
                   own         a ``CTRL`` write and a syndrome beat in the first cycle after
                               the release, then the short case exactly. A second core reset
                               with rounds in idle tiles' windows, then the short case again.
                               Then two core resets with both streams moving, 100 ps before
                               an edge and 0.4 periods after one (section 3.2).
   ``reset_ahb``   traffic,    AHB reset of 2 cycles in mid-traffic while the core runs an
                   short       older ``CTRL``: the traffic completes exactly, a write during
                               the reset is ignored, registers read their reset values,
                               ``CONFIG_LOADED`` reads 0 until ``CTRL`` is written, and reads in
                               the first cycle after the release are captured. The same reset
                               with the core in reset, with a write in the first cycle that
                               the core then loads.
   ``reset_both``  short       Both resets at their minimum lengths from the start state, then
                               with their start swept over 36 core cycles after a ``CTRL``
                               write. Each time ``CTRL``, ``FLUSH`` and ``STATUS`` read their
                               reset values and every patch takes a round. Then the short case.
   ``flush``       overload,   ``corr_ready`` held low, so that each patch's last round waits in
                   own         the intake when its flush is written. ``FLUSH`` reads 1 until
                               the stream is released, and every round still gives exactly one
                               message. Then a round that follows its patch's flush into the
                               port, with a second flush of patch 7 and then of the same patch
                               (section 3.2).
   ``shift``       short       ``scan_mode`` and ``scan_en`` high for each of the eight
                               ``scan_session`` values in turn with random inputs:
                               ``hreadyout`` high and every other functional output low. After
                               each session both resets are asserted while ``scan_mode`` is 1,
                               ``scan_mode`` falls 20 ns later, and the core reset is held for
                               4 to 5 more cycles. From the fall of ``scan_mode`` on, every
                               correction beat and every cycle of ``syn_ready`` is judged.
                               ``CTRL``, ``FLUSH``, ``STATUS`` and the counters then read their
                               reset values, with no tile busy and no beat sent. The short case
                               follows the last session. With ``+shift_session=N`` it holds one
                               session for the power runs (Cumnock-QDEC shift sessions,
                               section 2), and the core reset is asserted 16 shift cycles
                               before ``scan_mode`` falls.
   ==============  ==========  ===============================================================

The workload run presents the rounds of all eight patches in the same
cycles of each round period, since the controller measures every patch in
the same QEC cycle, so that every tile decodes at once. The steady window
runs from the last patch's first message to the first flush. The testbench
takes each tile's busy span of a round at the block's ports: it starts at
the round's last beat on the syndrome stream and ends at the first beat of
the message that the round's decode phase commits, which is that of the
round W - 1 earlier (specification, section 3). Of the rounds whose eight
spans all lie in the steady window, the one with the most cycles over the
tiles gives the peak window, from its first round's last beat to its last
message's first beat. Ties go to the shorter window, then to the earlier
round. This is the busiest phase of the workload, whose current the power
grid must carry. A span holds the intake and output latency as well, and
the last messages can wait up to about 60 cycles (33 to 61 for tiles
1, 2 and 4 in the busiest round) in the output's
round-robin, so the window's average power lies a little below that of
the decode phases alone. The run fails when no such round exists, which
was seen on a copy whose search skipped every round.

Tile 0 decodes for only part of the peak window, so the run also gives
tile 0's own busy span in the busiest round, the decode window, over which
the sign-off takes the power of the hardened tile and of the block. It runs from the last beat of patch 0's round in that round to the first
beat of the message that its decode phase commits, that of patch 0's
round W - 1 earlier, rounded out to whole nanoseconds like the peak
window, and a note gives its length in cycles. It holds the intake and
output latency of tile 0 and any wait in the round-robin. The run fails
when tile 0 has no complete decode window: when the round or the message
is missing, when the message lies outside the steady window, or when it
does not follow the round. With ``+workload_rounds=N`` the run sends only
the first N rounds of each patch and flushes them. Their last W - 1
messages are not compared with the model, whose messages commit those
rounds with later rounds, and the residuals are not checked. A stream of
W + 1 rounds holds no busiest round, and ``make check-bench-window``
passes only when such a run fails on the missing decode window and on
nothing else. A stream of W + 2 rounds passes.

3.1 Intake stall counter
------------------------

Since release 1.3, which added ``INTAKE_STALLS`` by ECO, the testbench
keeps its own count of stall cycles at the syndrome port. A cycle counts
when ``syn_valid`` is 1 and ``syn_ready`` is 0 at a ``core_clk`` edge, once
``syn_ready`` has been 1 after the last core reset. The count is never
taken in test mode and is cleared by a core reset and by every effective
write of 1 to ``CLEAR``. The testbench of release 1.2 stays as it was, and
the ECO's copy of it carries these checks.

Every read of the register is compared with a window of the count. Its
low end is the count 50 ns, two bus cycles and the counter's three cycles
earlier, and its high end is the count now. After a ``CLEAR`` the window
widens by the 32 ns in which the clear may land, and for 50 ns after an
AHB reset alone it also admits 0. Once the count has been still for
longer than the window, the read must equal it exactly. These margins add
a quarter to the interface's figures (section 5.3). The runs read the
register as listed below.

.. table:: Reads of INTAKE_STALLS

   ==============  ================================================================
   Run             Reads
   ==============  ================================================================
   every run       Exact, at the end of every case, with the other counters
   ``workload``    At the end, equal to the run's ``intake_stall_cycles`` figure
   ``traffic``     Six reads while ``corr_ready`` is held low for 3,200 cycles
   ``overload``    A read every 250 ns through the back-to-back burst, and 0 after
                   ``CLEAR``
   ``flush``       One read while the correction stream is held
   ``ahb``         Reset value, ignored address bits, an ignored write, 0x02C and
                   0x030 still unmapped. With ``corr_ready`` low, a stall of 1,800
                   cycles, then ``CLEAR`` written during the stall and read ten
                   times over 200 ns
   ``reset_core``  A read before the reset in traffic, and an exact compare after
                   the release with a beat offered from its first cycle
   ``reset_ahb``   Reads in the first transfers after an AHB reset alone: the first
                   reads 0, later ones 0 and then the core's count, exact 100 ns on
   ``reset_both``  In all 36 steps of the sweep, rounds offered from the first
                   cycle after the core release, then an exact compare
   ==============  ================================================================

Each check was seen to fail on a broken copy of the patched RTL. Counting
from the reset instead of the first ``syn_ready`` failed ``reset_core``,
``reset_ahb``, ``reset_both``, ``ahb`` and ``single``. A counter that
``CLEAR`` does not clear failed ``ahb`` and ``overload``, and an AHB copy
that ``hresetn`` does not clear failed ``reset_ahb``. Counting accepted
beats failed ``workload``, counting each stall twice failed the reads
during stalls, and the register also read at 0x02C failed ``ahb``. The
32-bit wrap and reads during a core reset are not exercised.

3.2 Stream rules
----------------

Three runs check rules of the streams with rounds that the testbench forms
itself, so that it predicts their messages without the model. A quiet round
repeats the last raw bits of its patch and holds no event. A misread inverts
the raw bit of X node 0 for one round, and the next round reads it back.
Decoded with empty flush layers above it, the misread pairs with the node's
boundary edge of the lower index (``corr_x[0]``), and so does the round that
reads it back. Decoded with that round above it, the two pair in time and
both messages are 0. The corrections cancel either way, so the residual is
clean. The checks are listed below, with rounds numbered from 0 in each
patch and W = 10.

.. table:: Checks of the stream rules

   ==============  ================================================================
   Run             Check
   ==============  ================================================================
   ``flush``       Patches 4 and 2 send 9 quiet rounds each with ``corr_ready``
                   high, which then stays low until the last step. Round 9 of
                   patch 2 puts its message at the output end, and rounds 9 to 11
                   of patch 4 fill its staging slot, its tile's output register
                   and its intake slot, with the misread in round 11. ``FLUSH``
                   bit 4 is written, 400 ns later the port takes round 12, which
                   reads the misread back, and ``syn_ready`` must then be low.
                   50 ns later ``FLUSH`` bit 7 is written, and ``corr_ready``
                   rises 2,000 cycles later. The messages of rounds 0 to 11 must
                   leave with the flush, round 11's with the boundary edge, and
                   round 12's, with the boundary edge, only after the final
                   flush. The same is then run with ``FLUSH`` bit 4 written the
                   second time, which must give a second flush after round 12.
   ``malformed``   One patch sends 9 quiet rounds with ``corr_ready`` high, then
                   8 more back to back with it low, the misread in round 12. The
                   port must take rounds 9 to 13 and hold round 14 for 6,000
                   cycles, and the patch is then disabled. ``corr_ready`` rises
                   2,000 cycles later. Round 13 reached the intake head before
                   the write and must be decoded: 14 messages of 0, ``ROUNDS_IN``
                   14 and ``DROPPED`` 3 (rounds 14 to 16, of random raw bits).
   ``reset_core``  Patch 0 sends W quiet rounds with ``corr_ready`` low, so that a
                   message waits at the port. In one cycle ``corr_ready`` rises,
                   a first beat of patch 1 is offered and ``core_rst_n`` falls,
                   100 ps before the next edge, and in a second reset 0.4
                   periods after an edge. ``syn_ready`` and ``corr_valid`` must
                   read 1 just after the assertion and after the first edge,
                   while the second beat is offered, and 0 after the second
                   edge.
   ==============  ================================================================

4 Random start state
====================

The ``reset_both`` run is meant to start from a random register state. The
simulator's own option for random initial values is given on its command
line in tools/run_bench.sh, because the testbench cannot set it.

5 Checks beside the testbench
=============================

The checks below run in ``make ci`` beside the sign-off command's own.
Each was seen to fail on a broken input: a cut chain, a register left
unreset, a changed gate, a figure over its limit, a missing report.

.. table:: Own checks

   ==========================  ==========================================================
   Target                      Check
   ==========================  ==========================================================
   ``model``                   Region and token properties of the reference model, and
                               the generated cases against their generator
   ``check-scan-tile``,        A pattern shifted through every chain of the routed
   ``check-scan-eco``          netlists, session by session, with the chains of stopped
                               tiles holding
   ``check-reset-eco``         Four-state simulation of both routed netlists: no control
                               output unknown after both resets
   ``equiv-tile``,             The routed netlist of the tile proved equal to its RTL, and
   ``equiv-eco``               the top's after the ECO to the patched RTL, with the scan
                               inputs held off
   ``check-floorplan``,        Utilization, keep-outs, pin sides, tile orientation, chains
   ``check-floorplan-eco``     and routing layers of the placed layouts, and of the ECO's
                               routed DEF
   ``check-placed``,           Placed and routed slack, router markers and utilization
   ``check-routed``            against signoff/pending
   ``check-clocks-eco``        Flat timing of the block with every tile at SS and FF in
                               ``func`` and each shift session, insertion delay and skew
                               across the block and in each tile, SLVT share, tile
                               utilization
   ``mutant-proof``            Tile mutants 25, 21 and 6 change nothing while
                               ``scan_en`` is low, proved on the tile RTL with the clock
                               gates as enables
   ==========================  ==========================================================

``make mutant-proof`` reads the tile RTL once with Yosys, keeps the clock
gate cell as a box and turns every gated register into a register enabled
by the gate's enable or test enable. With ``scan_en`` held low and every
register starting at zero, yosys-abc pdr then proves for each mutant that
the state in which the mutant would differ is never reached. Each proof is
bounded by ``PROOF_SECONDS`` (600 s by default), an undecided proof fails,
and the target prints one PASS or FAIL line per mutant. ``make
mutant-proof-broken`` asks a false property of each mutant instead and
passes only when every proof ends in a trace. The broken form of tile 25
asks for a shallow trace, because pdr had not found the frame-78 trace of
a launch by node 10, which the earlier broken form needs, after 480 s.

The proofs and their broken forms are listed below, with the pdr time of
one run made while the broken forms ran beside it. The whole ``mutant-proof`` target
took 146 s, of which reading the RTL took about 25 s and building each
model about 20 s.

.. table:: Own mutant proofs

   ======  ===========================================  =====  ===========================================  =====
   Mutant  Property proved                              pdr    Broken form, broken by a trace               Frame
   ======  ===========================================  =====  ===========================================  =====
   25      X node 10 never launches across its -u or    17 s   No target ever sits in layer 1 of X node 10  72
           -v link, nor to a partner above layer 0
   21      Z node 35 never strikes Z node 31 with its   16 s   No target ever sits in layer 2 of Z node 31  55
           record in layer 2
   6       Z node 4 never launches while untouched,     9 s    Layer 2 is never the lowest layer of a       72
           nor with its record in layer 2                      first touch of Z node 4
   ======  ===========================================  =====  ===========================================  =====

``make check-handoff``, outside ``make ci``, times the hand-off set alone
against the sign-off record, compares the block timed with the tile views
against flat timing, and breaks copies that must fail (integration notes,
sections 4 and 6).

6 Surviving mutants
===================

The sign-off command's mutant check leaves up to eight survivors in the
tile and two in the top. Each is listed below with its own proof or the
reason why no input sequence reaches it. The command replaces a mutant
that its own proof shows equivalent within a time limit, and sets aside one that
changes only what scan mode reaches when that proof ends within 15 s of
CPU time, so the tile's list depends on the machine and its load.

* Tile mutant 21 survived in the whole sign-off runs 20 and 26, the
  release run and every clean-clone CI run. The record run at commit
  9d0a48d and the whole run at commit a7f98ce proved it equivalent and
  drew mutant 32 in its place. Both are listed.
* Tile mutant 25 was set aside in runs 20, 25 and 26, at release 1.0 and
  in the record and release runs of release 1.4, where the tile caught 26
  of 30. On the machine of the CI runs in runs/ci_time.rst its proof
  needed 18.6 to 21.2 s and ended in "Property proved" when run without
  the limit, so it survived there and the tile caught 25 of 30, and on the
  machine of release 1.4 it ends near the limit and survived in CI at
  4c169f6. That item of the tile's mutant check is listed in
  signoff/pending as a fault of the command, and ``mutant-proof`` stands
  in for it (section 5).

The top's draw leaves the hardened tile out (``[[mutants.keep]]`` in its
sign-off configuration), since the tile level draws and judges the tile's
logic itself. Before that change the top drew most of its mutants in the
tiles, and its six survivors (tile 5, Z node 55; tile 6, Z node 5; tile
2, Z node 16; tile 3, Z node 20; tile 0, Z node 14; and staging slot 0's
scan clock) were of the kinds that the tile's list argues. Top mutant 15
of the spine-only draw, which forwarded a disabled patch's first beat into
a slot that still held an offer, survived the first run of that draw and
was caught once the ``malformed`` run sent such a round (CI run at commit
4b1ca52: 29 of 30 and 19 of 20). The draw on the patched RTL of release
1.3 (``make function-eco`` at commit baaa0ee) left the same two survivors,
top 11 and 98, and none of its mutants fell in the stall counter's logic,
so that logic rests on the checks of section 3.1 alone. Where the table names ``mutant-proof``,
the proof of section 5 holds. The other reasons are argued from the RTL and
the decoding rule of the specification (section 3), and are not proofs.

Tile 1, 5 and 110 rest on one property of the window registers. Outside reset,
load, token and clear cycles no walker is set and no launch or strike is
driven, because every token reaches its root and clears one cycle before
the token phase ends. Every window register then holds its value whether
it is clocked or not.

.. table:: Surviving mutants

   =====  ======  ===============================================  ===============================================
   Level  Number  Change                                           Why no sequence reaches it
   =====  ======  ===============================================  ===============================================
   Tile   1       Token command of Z node 49 stuck at 1            Window clock runs in every cycle, and the
                                                                   window registers hold outside token cycles.
                                                                   The own proof of this was undecided (below).
   Tile   5       Window gate test enable of Z node 48 stuck at 1  As tile 1
   Tile   6       Layer-2 touch of Z node 4 inverted in the        Proved by ``mutant-proof``: node 4 never
                  upper-layer select                               launches while untouched, nor with its record
                                                                   in layer 2. The inverted touch changes only
                                                                   the record taken at a first touch whose lowest
                                                                   layer is 2, and only a launch reads the record.
   Tile   21      Strike from +v (node 35) no longer clears layer  Proved by ``mutant-proof``: node 35 never
                  2 of Z node 31                                   strikes node 31 with its record in layer 2.
   Tile   25      Strike of X node 10 sent for a partner in the    ``mutant-proof`` proves that node 10 never
                  root layer and withheld for one in an upper      launches across its -u or -v link, nor to a
                  layer                                            partner in an upper layer, while ``scan_en`` is
                                                                   low. A launch across +u or +v to a root-layer
                                                                   partner does happen, and there the extra strike
                                                                   clears no event (strikes clear layers 1 and
                                                                   up) and the edge belongs to node 10, which
                                                                   toggles it from its own launch.
   Tile   32      Source select of X node 42 gives a wrong u sign  The wrong value is the one for no claimed link,
                  when no linked node is claimed                   which only an unclaimed node takes. No logic
                                                                   reads an unclaimed node's octant, and its claim
                                                                   loads the octant of the link that claims it.
                                                                   The own proof of this was undecided (below).
   Tile   96      Bit 3 of the drain count's increment inverted    The count runs 0, 9, 2, 11, 4 and reaches the
                                                                   last drain step after four increments as
                                                                   before. It is read nowhere else and restarts
                                                                   at 0 in every restart.
   Tile   101     Newer flag of Z node 49 recorded after its       Node 49 is a boundary node, so its record is the
                  first touch instead of up to it                  layer-0 choice from its claim on, and the flag
                                                                   comes from its own window, which growth does
                                                                   not change. Growth runs at least one step after
                                                                   the first touch.
   Tile   110     Walker of X node 44 takes its next value in      The next value is 0 in load cycles, as held
                  load cycles
   Top    11      Scan clock stuck at 1 on staging slot 0's clock  Only in test mode, after which both resets are
                                                                   applied (interface section 7), and a slot's
                                                                   data are written before they are read
   Top    98      Core snapshot of ``ROUNDS_IN`` taken in every    Not reached. The testbench compares counters
                  cycle instead of only between requests           once the stream has drained. With traffic
                                                                   running, the ``ROUNDS_IN`` of a read can come
                                                                   from a few core cycles later than the other
                                                                   counters of its snapshot, against the coherent
                                                                   set that the interface gives (section 5), and
                                                                   no count that the testbench can predict tells
                                                                   the two apart. This is a listed weakness.
   =====  ======  ===============================================  ===============================================

The argument held before for tile 6 was wrong. Layer 2 can be the lowest
layer of a first touch of node 4: pdr finds a trace of 72 cycles in which
node 4 first touches in layer 2 alone, and traces of 70 and 71 cycles in
which that touch has an edge partner in -u, +u or +v, or a newer target.
The mutant still changes nothing, because node 4 never launches with such
a record. For tile 21, a proof not kept in the target (72 s of pdr) showed
that node 35 never launches towards node 31 at all.

Tile 1 and 5 were tried as a local miter on one copy of the tile. The
token input of a node drives only the enable of its window gate, so both
mutants leave one window gate open in every cycle. The property asked
that, whenever the gate of Z node 49 (48 for tile 5) is closed, every
window register of the node has a next value equal to its present one.
Neither proof was decided after 1,200 s of pdr, which had reached frame 20
for tile 1 and frame 15 for tile 5. The property needs the token phase to
be long enough for every token to reach its root, which is a bound over
the whole mesh and the sequencer's count.

Tile 32 was tried as a property over the X mesh: no node holds a walking
token while its layer 0 is unclaimed. Outside its own token logic, an
unclaimed node's octant is read only by the source select of a linked node
that is unclaimed itself, and a node's octant is loaded from the link that
claims it, so the property covers every read of the wrong sign. The proof
was undecided after 1,200 s of pdr, in frame 13.

These attempts are kept in the script and run when named
(``scripts/mutant_proof.sh OUT_DIR 1 5 32`` with ``PROOF_SECONDS=1200``),
but not in ``make mutant-proof``.

Patch 0 of the ``corner`` case takes every layout, misread and link
scenario, because the tile's check judges tile 0 alone. While the
scenarios were dealt out to the patches, the one that makes Z node 26
strike a target in node 31 sat on patch 5. No survivor above was caught
once patch 0 took them all.

Before the top's draw left out the tiles, two probes were run against its
mutant 0 (Z node 55 of tile 5, argued as for tile 21 from its boundary
neighbour, node 50) with the mutated bench of the CI run at commit
1cab723, neither of which is kept. In the first, Z node 55
of every patch was misread for two and then for four rounds. In the
second, every patch of the ``corner`` case took every link scenario, which
lengthened that run from 10 to 28 us. Both passed with the mutant on. In
the first, the reference model shows node 50 winning at the first step
through its boundary edge, as the argument above expects.
