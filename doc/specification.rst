.. ==========================================================================
.. specification.rst : Cumnock-QDEC design specification
.. ==========================================================================

================================
Cumnock-QDEC specification
================================

1 Design
========

Cumnock-QDEC is a real-time decoder for eight logical qubits, each a
distance-11 rotated surface-code patch. It sits between the readout
aggregator and the Pauli-frame unit. Every microsecond each patch delivers
one syndrome round of 120 bits, and the decoder returns one correction
message of 242 bits per round, per patch and in order.

The block is built in ASAP7 at 1.2 GHz as two levels. The hardened tile
``qdec_tile`` decodes one patch and is placed eight times (``u_tile0`` to
``u_tile7``). The top level ``qdec_top`` holds the tiles and the spine
logic: syndrome intake, correction staging and output, the AHB-Lite
registers, the clock-domain crossings, resets and the test controller.
There are no memories.

Each tile holds two independent meshes, one for the 60 X stabilizers and
one for the 60 Z stabilizers, with one node per stabilizer. A node turns
raw syndrome bits into detection events and keeps a sliding window of
``WINDOW_ROUNDS`` (W) rounds of them. Regions grow from the events of the
oldest round in lockstep, and where two regions touch, or a region touches
the patch boundary, a pair of tokens writes the corrections and retires
the defects. The ports and registers are specified in the interface
document (Cumnock-QDEC interface).

2 Code geometry
===============

2.1 Data qubits and stabilizers
-------------------------------

Data qubit (i, j), with 0 <= i, j <= 10, has index q = 11i + j.
Stabilizer (plaquette) (a, b), with 0 <= a, b <= 11, touches the data
qubits (a-1, b-1), (a-1, b), (a, b-1) and (a, b) that exist. A plaquette
with a + b even is an X stabilizer, one with a + b odd a Z stabilizer.
The plaquettes that exist are:

* every plaquette with 1 <= a, b <= 10 (weight 4);
* X plaquettes (a, 0) with a even, 2 <= a <= 10, and (a, 11) with a odd,
  1 <= a <= 9 (weight 2);
* Z plaquettes (0, b) with b odd, 1 <= b <= 9, and (11, b) with b even,
  2 <= b <= 10 (weight 2).

Each type has 60 plaquettes. An X stabilizer detects Z errors, a Z
stabilizer X errors.

2.2 Node order
--------------

The nodes of a mesh are numbered 0 to 59 in increasing order of a, and of
b for equal a. This order numbers the syndrome bits of a round, the touch
tree's inputs, and the winner rule of section 3.5.

2.3 Links and edges
-------------------

Two nodes of one mesh are linked when their plaquettes share a data qubit.
Node (a, b) links to its +u neighbour (a+1, b+1) across data qubit
(a, b), and to its +v neighbour (a+1, b-1) across data qubit (a, b-1),
where those plaquettes exist, and to its -u and -v neighbours the other
way. A data qubit that touches only one plaquette of a type is a boundary
edge of that plaquette's node. Each mesh has 99 links and 22 boundary
edges, on 12 nodes, so each of its 121 data qubits is an edge of the mesh
exactly once. The X mesh's boundary edges are the qubits with i = 0 or
i = 10, the Z mesh's those with j = 0 or j = 10. A node has at most two
boundary edges, and every node lies within 4 links of a node with one.

The correction bit of a link belongs to its -u or -v node, and that of a
boundary edge to its node.

In coordinates u = floor((a + b) / 2) and v = floor((a - b) / 2), a link
changes one coordinate by 1, and the number of links on a shortest path
between two nodes equals the distance ``|du| + |dv|``.

3 Decoding
==========

3.1 Window
----------

A node keeps its previous raw syndrome bit and W layers, numbered 0 (the
oldest) to W - 1. Each position (node, layer) holds an event bit, a
claimed bit and an octant, which is the sign of the position's offset from
the root that claimed it, in u and in v. Each sign is coded as -, 0 or +
in two bits. Each layer also has a bit that says it holds a round. At
reset all bits are 0, including the previous raw bits.

An event in layer 0 is a root. An event in any other layer is a target.

3.2 Load
--------

A tile loads when it is idle, its output register is empty, and a round
or a flush is offered. Every layer moves down by one, the old layer 0
(which holds no event) is dropped, and the new layer W - 1 is filled.
For a round, each node's new event is its raw bit XOR its previous raw
bit, the previous raw bit becomes the raw bit, and the layer holds a
round. For a flush, the new layer has no events and holds no round, the
previous raw bits stay. A flush loads W - 1 such layers in all, each
after the commit of the one before, and the tile takes no other offer
until the last has committed.

3.3 Growth
----------

A decode phase alternates growth and resolution, and ends in a commit
when layer 0 holds no event in either mesh (section 3.7).

Growth starts with every root claimed, with octant (0, 0), and every other
position unclaimed. Each growth step updates every position at once, from
the state before the step. An unclaimed position becomes claimed if one of
its sources is claimed. Its sources, in priority order, are the same node
one layer older, then the -u, +u, -v and +v neighbours in the same layer.
The first claimed source gives the octant: a step from the older layer
keeps the source's octant; a step towards +u (from the -u neighbour)
sets the u sign to +, one towards -u sets it to -, and likewise for v,
keeping the other sign. Targets are claimed like any other position.

3.4 Touch
---------

A claimed position P is touched when any of these hold, judged on the
state at the start of growth (radius 0) and again after every step:

* a neighbouring position N (the same node one layer newer or older, or
  a linked node in the same layer) holds a target;
* a neighbouring position N is claimed and is not in P's region, which
  is the case unless N's octant is P's octant stepped towards N, or P's
  octant is N's octant stepped towards P (a step in time keeps the
  octant);
* P's node has a boundary edge.

Until the first touch of a growth phase every region is exactly the set of
positions within its radius of its root, and regions that come within one
link of each other show a touch on a shortest path between their roots,
where their octants disagree. The model checks both statements on small
meshes (model section).

3.5 Resolution
--------------

At its first touch in a growth phase, a node records the lowest touched
layer and, for that position, the first partner in this order: the newer
layer, the older layer, +u, -u, +v, -v (each when it holds a target or a
claimed position of another region), then the boundary edge of the lower
qubit index. The record is held until the phase restarts.

Each mesh's winner is the lowest-numbered node among those whose first
touch came at the first touching step of that mesh. Growth of the tile
stops at most 4 cycles after a touch is registered. Steps taken in that
time change no winner and no record, so the result depends only on the
first touching step.

3.6 Token run
-------------

Two tokens leave the winner's recorded position P, one hop a cycle.

* The first token walks from P to its root.
* The second token crosses to the partner. For a boundary edge it toggles
  that edge's correction bit and stops. For a target it hops to the
  target, clears its event and stops. For another region it hops to the
  partner position and then walks to that region's root.

A walking token at a position with layer 0 and octant (0, 0) clears the
root's event and stops. Otherwise it takes the first inward link that
exists at its node, in this order: to the older layer if its layer is
above 0; against the u sign if that sign is not 0; against the v sign if
that sign is not 0. Every hop between nodes toggles the correction bit of
the link crossed. A hop in time toggles nothing.

After the token run, all claimed state and every node's record clear in
one cycle, and growth starts again from the remaining roots.

3.7 Commit
----------

When layer 0 holds no event in either mesh, the tile ends its decode
phase. If layer 0 holds a round, the 242 correction bits go to the
output register as that round's message. If it holds none (the first
W - 1 loads after reset, or a flush that has passed the last round), they
are dropped. The correction bits then clear.

The decode phase runs from load to commit and must end within 900 cycles
on the dense workload of the testbench.

3.8 Properties
--------------

The model checks, exhaustively on small meshes, that every token path
stays inside its region and reaches its root, and that no touch between
regions is missed. Every growth phase ends, because a region reaches a
boundary edge within 4 steps in layer 0.

4 Units and pipeline
====================

4.1 Units
---------

The RTL has one module per file. Clock gates, clock muxes and
synchronizers stand behind the wrappers ``qdec_clock_gate``,
``qdec_clock_mux`` and ``qdec_sync``. The units are listed below.

.. table:: Units

   ====================  ===================  =====================================================
   Unit                  Level                Function
   ====================  ===================  =====================================================
   ``qdec_node``         tile, 120 a tile     Events, window, growth, touch, record, tokens, owned bits
   ``qdec_mesh``         tile, 2 a tile       60 nodes and their links, from the package's table
   ``qdec_touch_tree``   tile, 2 a tile       Registered OR and lowest-index tree over 60 flags
   ``qdec_sequencer``    tile                 Phases, radius, freeze, restart, commit, cycle count
   ``qdec_tile``         tile                 Round input register, output register, status
   ``qdec_intake``       top                  Skid buffer, beat bus, one round slot per patch
   ``qdec_staging``      top                  8 slots of 242 bits, beat chain
   ``qdec_output``       top                  Round-robin, output register, correction stream
   ``qdec_ahb_regs``     top                  AHB-Lite slave and registers on ``hclk``
   ``qdec_reg_cdc``      top                  Handshake crossings between ``hclk`` and ``core_clk``
   ``qdec_test_ctrl``    top                  Tile clock enables, shift sessions, quiet outputs
   ``qdec_reset_sync``   top                  Reset synchronizer, stretch and registered fan-out
   ====================  ===================  =====================================================

4.2 Data paths
--------------

Every tile port is registered inside the tile, and the spine registers
every tile-bound signal beside the tile it feeds, so no top-level path
runs further than one tile pitch (about 99 um) in a cycle.

The syndrome path is port, skid buffer, beat bus (registered once per
tile column), intake slot, tile input register. The beat bus carries 64
data bits, the patch, the last and flush flags and valid, east along the
spine, and each slot assembles its own round. The correction path is tile
output register, staging slot, beat chain, output register, port. Each
staging slot selects its own 64-bit beat, and the beats merge eastwards on
one AND-OR chain registered once per column. About 200 wires cross any
cut of the spine, against about 1,600 if whole slots were wired to the
east end. Each path adds a few cycles against a round of 1,200.

Back-pressure never runs along the spine in one cycle. The intake head
keeps a credit per patch, taken when it sends the last beat of a round or
a flush marker for that patch and returned by a registered pulse from the
slot when the tile takes the offer. A beat for a patch without a credit
waits at the head. A flush command is held behind the newest beat then in
the skid buffer or the head, and becomes pending when that beat leaves the
head. A pending flush is sent as a marker on the beat bus, once the patch
has a credit and no round of the patch is open, ahead of any later first
beat of its patch. The enable bit of a round is taken once, when its first
beat is loaded into the head. The output end keeps enough buffering for every beat
already in the chain when ``corr_ready`` falls.

4.3 Tile handshakes
-------------------

A tile takes a round only when its decoder is idle and its output register
is empty. A commit waits in the output register while the patch's staging
slot still holds a message that is not fully sent. Back-pressure on the
correction stream therefore reaches ``syn_ready`` after the rounds that the
interface gives (section 3.4), and nothing is merged or lost.

4.4 Intake stall counter
------------------------

``INTAKE_STALLS`` (interface, section 5.2) counts in the spine, and the
tile has no part in it. The intake registers a stall flag, ``syn_valid`` high while its own
ready register is low, so the flag's flop is the only new load behind the
``syn_valid`` port buffer and the port's budget stays as it was. The flag
counts only once an intake bit is set, which the core reset clears and
which is set after the first cycle with ``syn_ready`` high. The cycles in
which the port waits for its first configuration are never counted.

The flag then passes the intake's head and mid registers, as the round,
drop and malformed events do, so that no path crosses more than a tile
pitch of spine in a cycle, and feeds a fourth ``qdec_event_counter`` beside
the other counters. The count joins the core snapshot in ``qdec_reg_cdc``,
loaded by the same ``snapshot_load``, and its AHB copy
``status_intake_stalls`` sits in ``qdec_ahb_regs``, where ``hresetn`` clears
it with the other copies. The counter adds 100 flops, all of them scan
flops, and about 330 other cells.

.. table:: Registers of the stall counter

   ====================================  ============  ========================
   Register                              Clock         Cleared by
   ====================================  ============  ========================
   ``u_intake.stall_armed``              ``core_clk``  core reset (head column)
   ``u_intake.stall_event_head``         ``core_clk``  \-
   ``u_intake.stall_event_mid``          ``core_clk``  \-
   ``u_intake.u_stall_counter``          ``core_clk``  core reset, ``CLEAR``
   ``u_reg_cdc.snapshot_intake_stalls``  ``core_clk``  \-
   ``u_ahb_regs.status_intake_stalls``   ``hclk``      ``hresetn``
   ====================================  ============  ========================

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below. The core clock's uncertainty is applied to
the fabric and shift clocks as well, since none is given for them.

.. table:: Clocks

   ============  ==========  ===========  ===========================================
   Clock         Frequency   Uncertainty  Use
   ============  ==========  ===========  ===========================================
   ``core_clk``  1.2 GHz     25 / 8 ps    Tiles and spine in ``func``
   ``hclk``      400 MHz     25 / 8 ps    AHB slave, asynchronous to ``core_clk``
   ``scan_clk``  100 MHz     25 / 8 ps    Both trees in ``shift``
   ============  ==========  ===========  ===========================================

5.2 Modes
---------

In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``,
``scan_mode`` and ``scan_en`` are 1 and ``qdec_clock_mux`` puts
``scan_clk`` onto the core and fabric trees. Each tile's branch of the
core tree has its own clock gate at the top, enabled in ``func`` while the
tile has work or a reset is passing, and in ``shift`` while the selected
session includes the tile.

5.3 Resets
----------

``core_rst_n`` is synchronized to ``core_clk`` with asynchronous
assertion, held for 32 more cycles after its release, and then fanned out
as a registered synchronous reset, one register per column. Every tile
clock runs while the reset passes, so an idle tile is reset too. After the
stretch the core requests its configuration, and ``syn_ready`` rises once
it has arrived. ``hresetn`` is released in step with ``hclk``, so the AHB
slave takes it as a synchronous reset without a synchronizer.

Each stream end samples ``core_rst_n`` in a two-stage synchronizer of its
own, with no asynchronous assertion, whose output gates ``syn_ready`` or
``corr_valid``. Both outputs therefore fall at a ``core_clk`` edge, two or
three edges after the assertion and before the column reset reaches the
logic behind them (interface, section 4.1). In test mode ``core_rst_n``
clears these synchronizers at once, so both outputs are already low when
``scan_mode`` falls.

The minimum lengths follow from the logic each reset must clear. Because
``core_rst_n`` asserts the synchronizer asynchronously and the stretch
covers the fan-out pipeline (4 stages) and every tile gate's latch, 4
cycles of ``core_clk`` are enough. The AHB side clears in one ``hclk``
edge, and its handshake flops wait for the far side to return to idle,
so 2 cycles of ``hclk`` are enough. Synchronizer flops have no reset,
except the fabric side's acknowledge synchronizer, which ``hresetn`` sets,
and the stream ends' synchronizers, which ``core_rst_n`` clears in test
mode.
After an AHB reset the fabric side therefore reads the acknowledge as high
until its true level has passed both stages, and it starts a transfer only
after the acknowledge has read low for four cycles in a row. This also keeps
every control output known after both resets at their minimum lengths in a
four-state simulation of the netlist, where an unreset synchronizer would
hold an unknown value until the far side leaves reset.

5.4 Crossings
-------------

Configuration and commands cross from ``hclk`` to ``core_clk`` in one
word, and the status snapshot crosses back, each by a four-phase request
and acknowledge handshake through two-stage synchronizers. Each word sits
in a holding register that neither reset clears and that changes only
while request and acknowledge are both low. The core copy of the
configuration is cleared by a core reset and loaded again from the AHB
registers before ``syn_ready`` rises.

6 Floorplan
===========

The block holds two rows of four tiles about a horizontal spine that runs
the full width. Tile p sits in column p mod 4, from west to east, with
tiles 0 to 3 in the bottom row, placed R0 with their pin edge up, and
tiles 4 to 7 in the top row, placed MX with their pin edge down, so every
tile faces the spine. Channels between tile columns are 12 um. The
syndrome pins are on the west edge, the correction pins on the east edge,
AHB-Lite and the clocks at the north centre, and scan on the south edge.

The spine follows the data flow. The intake sits at the west end and the
output at the east end. Each intake slot and staging slot sits beside its
own tile. The AHB slave, the crossings, the clock root and the test
controller sit at the spine centre, reached from the north and south pins
through the channel between columns 1 and 2.

Inside the tile, the nodes follow the plaquette array, with the sequencer
and both touch trees at the centre for the shortest freeze fan-out, and
the input and output registers along the pin edge.

7 Clock tree
============

The core clock's insertion delay is shared between the levels as the
table below shows.

.. table:: Clock budgets

   ================================  ==============  ================
   Segment                           Insertion       Skew
   ================================  ==============  ================
   ``core_clk`` pin to a tile pin    270 ps or less  balanced trunk
   Tile ``clk`` pin to a tile flop   380 ps or less  60 ps or less
   ``core_clk`` pin to any flop      650 ps or less  120 ps or less
   ================================  ==============  ================

Every node gates its window with ``qdec_clock_gate``, whose test enable
is ``scan_en``. The freeze reaches these gates from the sequencer through
one registered fan-out stage per tile quadrant, so growth stops at most 4
cycles after a touch flag is registered.

8 Power grid and shift sessions
===============================

VDD and VSS bumps alternate on a 50 um pitch over the whole block, on M9.
M9 and M8 carry a mesh of strap pairs every 12.5 um, a quarter of the bump
pitch, and M7 straps run over the whole block and join each tile's M6
straps, which are the tile's supply pins.
Inside the tile, M5 and M6 straps and the M1 and M2 rails leave as much of
M2 to M6 to the mesh wiring as the drop allows.

The drop limit is 3% per rail at 1.25 times the peak workload's power,
which is 2.4% at the workload's own power. The peak workload's power is
taken at SS over the decode phases of the dense workload's busiest round,
when every tile decodes at once. The workload run prints that round's
window as ``peak_start_ns`` and ``peak_end_ns``, and tile 0's own decode
window in it as ``decode_start_ns`` and ``decode_end_ns``. The tile is
judged over its decode window, and the top over the round with every tile
counted at its decode-window power. A decode phase lasts up to 130 ns,
far longer than the grid's time constant, so its current is the grid's
static load. The levels' drops add, so the
top is given 1.8% (bumps to the tile pins and spine cells) and the tile
0.6% (tile pins to cells). A tile's own drop carries only its own
current, so its straps, and the top straps over it, are sized from the
larger of its functional and shift current. The session table limits only
the block's total current.

Each tile has 4 scan chains and the spine 2. The test controller decodes
``scan_session`` into a set of tiles whose clocks run in ``shift``, and
the other tiles' clocks stop. Sessions are sized with the constant
additive power model of the thesis on power-constrained block-test
scheduling (chapter 4, list scheduling): each session's shift power is
the sum of its tiles' and the spine's, and must stay under the functional
peak. Measured at SS by simulation on the final netlists, a shifting tile
draws 1.725 mW and session 0 draws 15.196 mW, against a functional peak of
35.833 mW with every tile decoding at 3.838 mW, so all eight tiles and
the spine shift in one session. The table (interface section 7) is the one that list scheduling
gives. The measurement is given in the Cumnock-QDEC shift sessions
document.

9 Reference model
=================

The reference model (model/qdec_model.py) applies sections 2 and 3 bit for
bit. It takes each patch's rounds and flushes in order and returns that
patch's correction messages, and it counts the growth steps, token hops and
resolutions of every decode phase. It evaluates touches on the roots before
the first growth step as well as after each step, so two adjacent roots, or
a root whose node has a boundary edge, touch at step 0.

The property check (model/check_regions.py) runs the model on both meshes of
the rotated codes of distance 3, 5 and 7, with windows of 1, 2 and 3 rounds,
over every pattern of one root, of two roots, and of one root and one
target. On the distance-11 meshes, with the window of the package, it runs
every pattern of one and of two roots, and 4,000 random patterns each of one
root and one target, of three roots, and of two to four roots with one to
three targets. It also runs every copy of roots A, B and C at (u, v) offsets
(0, 0), (1, 0) and (0, 2), in all eight orientations, that fits a mesh (284
copies a mesh). At every step up to the first touch it checks that each
region is the set of positions within its radius of its root, with the
octant of that offset, that every touch is raised and none is raised between
positions of one region, and that two regions first show their touch on a
shortest path between their roots. It checks that both tokens stay in their
regions and reach their roots, that the corrections join the retired events,
and that every growth phase ends within the largest distance from a node to
a node with a boundary edge. It also checks the counts and the distance rule
of section 2.3. All of these hold, and in every copy of the A, B, C layout A
is paired with B.

Since release 1.3 the model also holds the stall count of ``INTAKE_STALLS``
as the syndrome port shows it, one call a core cycle. The property check
runs it over three port traces, among them a beat held from the first
cycle after a core reset, which is counted only once ``syn_ready`` has been
high, and over a clear and the wrap at 2^32.

The test cases of the testbench (model/gen_cases.py) are formed from data
errors and measurement errors drawn with fixed seeds, or placed by hand,
from which the raw syndromes are computed. Every patch's list ends with one
flush, and the last round of each patch has no measurement error, so the
model asserts that the injected errors and the messages of each patch leave
a residual with no syndrome in either mesh. The dense workload shows
detection events at 14.9% of stabilizers a round, and with a window of 8
rounds its decode phases take on average 2.6 growth steps, 7.5 token hops
and 6.6 resolutions, and at most 8 steps, 15 hops and 13 resolutions.

10 Sizes and budgets
====================

10.1 Window and cell counts
---------------------------

Growth, touch and token logic is needed only in layers 0 to 4, because
every node lies within 4 links of a boundary edge, so every region touches
by step 4 and a position above layer 4 is never claimed before the first
touch. Layers 5 and up hold events only. A layer above 4 therefore costs
about two registers a node, and the window was set to 10 rounds, the size
nearest the planned 32,000 cells of those tried. The synthesized counts
are listed below (trial synthesis of the tile at the slow corner).

.. table:: Tile cells by window

   ======  ======  =========
   Window  Cells   Registers
   ======  ======  =========
   4       20,871  3,697
   5       23,537  4,058
   8       24,419  4,416
   10      25,095  4,663
   ======  ======  =========

10.2 Outlines
-------------

The tile is square, sized so that the placed tile, with its taps, clock
tree and repair buffers, sits at 68% utilization: the side is the square
root of the synthesized area with scan flops, times 1.07, over 0.68,
rounded to the nearest 2.16 um, the least common multiple of a pair of
rows (0.54 um) and the M4 track pitch (0.048 um). The routed tile sits at
69.1%, the nearest step to 68% (77.76 um would give 65.2%). The block is
four tile pitches of tile and channel wide and two tiles and the spine
tall, 58,479 um2 against the outline goal of 59,700 um2.

.. table:: Outlines

   ===================  ====================  ========================================
   Item                 Size                  Origin
   ===================  ====================  ========================================
   Tile                 75.6 x 75.6 um        3,322 um2 synthesized, window 10
   Channel              12.0 um               Plan limit 12 um
   Spine                21.6 um               Beat bus, chain and slots, 40 rows
   Block                338.418 x 172.8 um    4 x 75.6 + 3 x 12.0, 2 x 75.6 + 21.6
   ===================  ====================  ========================================

10.3 Tile port budgets
----------------------

The tile's port budgets count from the mean clock arrival at the tile's
registers, as the block's do. A path across the tile edge is a spine
register, a short wire and the tile pin, then an input buffer and one
register, or a little handshake logic, inside the tile. The spine's share
of such a path is about 160 ps at the slow corner with derates: 60 ps of
clock-to-output, 40 ps for a buffer and up to 30 um of wire, and up to
60 ps of skew between the spine register and the tile's mean arrival.
Every budget below leaves the spine about twice that share.

.. table:: Tile port budgets

   =============================================  =====  ===========  ===========  ===========
   Ports                                          Mode   Input (ps)   Output (ps)  Inside (ps)
   =============================================  =====  ===========  ===========  ===========
   ``rst_n``, ``round_flush``, ``round_x/z``      both   0 to 350                  458
   ``round_valid``, ``corr_ready``                both   0 to 300                  508
   All outputs but ``scan_out``                   both                0 to 500     308
   ``scan_in``, ``scan_out``                      func   0 to 350     0 to 500
   ``scan_in``, ``scan_out``                      shift  0 to 5,000   0 to 5,000
   =============================================  =====  ===========  ===========  ===========

``round_valid`` and ``corr_ready`` feed the tile's handshake logic
directly, so they get 50 ps less than the registered inputs. Every output
comes from a register, and the tile keeps 308 ps for clock-to-output and
the route to its pin edge. The spine then has 500 ps for its wire, the
handshake logic on ``round_ready`` and ``corr_valid``, and setup. Minimum
delays are 0, so hold at the pins is closed inside the tile. In ``shift``
the tile's scan ports get half the shift period each way, and the block's
own 40% leaves 1,000 ps for the route from the south edge to a tile. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF, as at the
block's ports.

10.4 Throughput and latency
---------------------------

A patch takes a round every 1,200 cycles, and its decode phase must end
within 900 cycles on the dense workload. For tile p in column c = p mod 4,
the syndrome path takes 4 + c cycles, from the edge at which the port takes
the last beat of a round to the edge at which the tile takes the round
(skid buffer, beat bus, slot). The correction path takes 9 + c cycles, from
the edge at which a commit enters the tile's output register to the edge at
which the port sends the first beat of its message, with ``corr_ready``
high and no other message waiting (staging, beat chain, output queue and
register). A message for round k leaves after round k + 9 of its patch has
been taken.
