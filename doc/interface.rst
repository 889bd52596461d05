.. ==========================================================================
.. interface.rst : Cumnock-QDEC ports, streams and registers
.. ==========================================================================

=============================
Cumnock-QDEC interface
=============================

1 Overview
==========

Cumnock-QDEC decodes eight distance-11 rotated surface-code patches. Each
patch sends one syndrome round of 120 bits every 1,200 core cycles on the
syndrome stream, and the block returns one correction message of 242 bits
for every round on the correction stream, per patch and in order. Control
and status are on an AHB-Lite slave clocked by the fabric clock. This
document gives everything that is visible at the ports of ``qdec_top`` and
of the hardened tile ``qdec_tile``. The decoding rule itself is given in
the specification (section 3).

2 Block ports
=============

The ports of ``qdec_top`` are listed below by interface. Budgets count from
the mean clock arrival at the block's registers.

.. table:: Ports of qdec_top

   ======================  =====  =====  ============  ==========================================
   Port                    Dir    Width  Clock         Use
   ======================  =====  =====  ============  ==========================================
   ``core_clk``            in     1                    Core clock, 1.2 GHz
   ``core_rst_n``          in     1      async         Core reset, active low
   ``hclk``                in     1                    Fabric clock, 400 MHz
   ``hresetn``             in     1      ``hclk``      AHB reset, active low, released with hclk
   ``scan_clk``            in     1                    Shift clock, 100 MHz
   ``syn_valid``           in     1      ``core_clk``  Syndrome beat valid
   ``syn_ready``           out    1      ``core_clk``  Syndrome beat accepted
   ``syn_data``            in     64     ``core_clk``  Syndrome beat data
   ``syn_patch``           in     3      ``core_clk``  Patch of the beat
   ``syn_last``            in     1      ``core_clk``  Second beat of a round
   ``corr_valid``          out    1      ``core_clk``  Correction beat valid
   ``corr_ready``          in     1      ``core_clk``  Correction beat accepted
   ``corr_data``           out    64     ``core_clk``  Correction beat data
   ``corr_patch``          out    3      ``core_clk``  Patch of the message
   ``corr_last``           out    1      ``core_clk``  Fourth beat of a message
   ``hsel`` ... ``hresp``  AHB    \-     ``hclk``      AHB-Lite slave, 32-bit (section 5)
   ``scan_mode``           in     1      static        Test mode
   ``scan_en``             in     1      ``scan_clk``  Shift enable
   ``scan_session``        in     3      static        Shift session (section 7)
   ``scan_in``             in     34     ``scan_clk``  Chain inputs
   ``scan_out``            out    34     ``scan_clk``  Chain outputs
   ======================  =====  =====  ============  ==========================================

The AHB-Lite group is ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
``hmastlock``, ``hready``, ``hwdata[31:0]``, ``hrdata[31:0]``,
``hreadyout`` and ``hresp``.

3 Streams
=========

3.1 Handshake
-------------

Both streams use valid and ready. A beat is transferred on a rising edge of
``core_clk`` at which valid and ready are both high. The source holds the
beat and valid until it is transferred. ``syn_ready`` may be high while
``syn_valid`` is low, and may fall at any cycle.

3.2 Syndrome round
------------------

A round is two consecutive beats with the same ``syn_patch``. The first
beat carries the X stabilizers and has ``syn_last`` = 0, the second carries
the Z stabilizers and has ``syn_last`` = 1. Beats of different rounds never
interleave.

.. table:: Syndrome beat

   ===============  ==========================================================
   Bits             Content
   ===============  ==========================================================
   ``[59:0]``       Raw syndrome bit of stabilizer 0 to 59 of the beat's mesh
   ``[63:60]``      Spare, ignored
   ===============  ==========================================================

Stabilizer k of a mesh is node k in the node order of the specification
(section 2.2). The raw bit is the measured stabilizer value, not a
detection event.

A malformed round is handled beat by beat, and each dropped beat adds one to
``MALFORMED``:

* a first beat with ``syn_last`` = 1 is dropped;
* when a first beat is held, a beat with ``syn_last`` = 0 or another patch
  drops the held beat, and is then taken as a new first beat (and dropped
  if its ``syn_last`` is 1).

A round for a patch whose enable bit (``CTRL.PATCH_ENABLE``) is 0 is taken
from the stream and dropped, and adds one to ``DROPPED``. It changes no
other round, not even one that waits in the patch's slot. The bit is read
once, when the round's first beat is loaded into the head of the intake,
behind the port's skid buffer. A first beat is loaded at the edge at which
the port accepts it, or, when the head still holds the beat before it, at
most 8 ``core_clk`` cycles later, one for each flush that the head sends
first. Only behind a malformed first beat can it wait longer, for as long
as that beat waits for its patch's slot. A change of ``CTRL`` can therefore
drop a round whose beats the port has already accepted, but never one whose
first beat has reached the head.

3.3 Correction message
----------------------

A message is four consecutive beats with the same ``corr_patch``, the last
with ``corr_last`` = 1. Beat k carries bits ``64k+63`` to ``64k`` of the
256-bit word ``{14'b0, corr_z[120:0], corr_x[120:0]}``, so spare bits 242
to 255 are always 0. ``corr_x[q]`` is the correction found by the X mesh
for data qubit q (a Z flip in the Pauli frame), and ``corr_z[q]`` the one
found by the Z mesh (an X flip). Data qubit (i, j) has index q = 11i + j.

Messages of one patch leave in the order of their rounds. When messages of
several patches are ready, they leave in round-robin order of patch,
starting after the patch that was sent last. A message is never
interleaved with another.

3.4 Latency and throughput
--------------------------

The message for round k of a patch leaves after round k + W - 1 of that
patch has been taken, where W is ``WINDOW_ROUNDS``. Each patch takes a round
every 1,200 cycles with no stall, while the correction stream is not held
back. While ``corr_ready`` is high, messages leave at one every 14 cycles.

With ``corr_ready`` low and a patch's window full, the block takes five more
rounds of that patch before ``syn_ready`` stays low. One message each waits
at the output end, in the patch's staging slot and in the tile's output
register, one round waits in the intake slot, and the fifth waits at the
intake head. When another patch's message holds the output end, it takes
four. No round or message is lost.

A round that arrives for a patch whose intake slot is full waits at the
head of the stream, which holds ``syn_ready`` low for every patch until the
slot frees.

4 Resets
========

4.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and must stay low for at least
4 ``core_clk`` cycles. The block holds its core logic in reset for 32 more
``core_clk`` cycles after the release, with every tile clock running, and
then loads the configuration from the AHB registers (section 5.3).

``syn_ready`` and ``corr_valid`` change only at rising edges of
``core_clk``. Both fall at the second edge after the assertion, or at the
third when the assertion falls within the setup and hold window of the
first, and stay low until the configuration has been loaded. The logic
behind the ports is held in reset from the fifth edge after the assertion.
After power-up both outputs are unknown until the second edge with
``core_rst_n`` low.

A core reset alone clears the intake, the tiles, the staging slots, the
output stream, the counters and the core copy of the configuration. Rounds
and messages in flight are lost. The AHB registers keep their values, and
AHB transfers continue with zero wait states. Counter reads during a core
reset return the last snapshot taken before it.

4.2 AHB reset
-------------

``hresetn`` is asserted asynchronously and released in step with ``hclk``,
as AMBA defines, and must stay low for at least 2 ``hclk`` cycles. The AHB
slave takes it as a synchronous reset. A transfer in the first ``hclk``
cycle after the release is captured.

An AHB reset alone clears the AHB slave, the registers and the pending
commands. The decoder keeps running on the configuration it last loaded,
so ``CTRL`` can read its reset value while the decoder runs on an older
one, until the next write to ``CTRL``. No AHB transfer is accepted while
``hresetn`` is low (``hreadyout`` is high and a transfer presented then is
ignored, as AHB-Lite allows during reset).

4.3 Both resets
---------------

With both resets asserted together, from any state, the block comes out of
reset as at power-up once both are released, and a transfer in flight
between the clocks is dropped. With one reset alone, a transfer that
crosses between the clocks while that side is in reset is either completed
after the reset with the data it started with, or dropped whole. The core
never captures a configuration word that is partly old and partly new.

5 Registers
===========

5.1 Access
----------

The slave has zero wait states and always answers OKAY. Only word
transfers (``hsize`` = 2) have an effect. A narrower write is ignored, and
a narrower read returns the whole word. ``haddr[1:0]`` and
``haddr[31:12]`` are ignored. Unmapped addresses and reserved bits read
as 0, and writes to them are ignored. ``hburst``, ``hprot`` and ``hmastlock`` are ignored.

5.2 Register map
----------------

The registers are listed below. Counters are 32 bits, wrap at their
maximum, and are cleared by a core reset or by ``CLEAR``. ``CLEAR`` and a
core reset also clear ``DECODE_MAX``.

.. table:: Register map

   ======  ==================  ======  ===========  ===============================================
   Offset  Name                Access  Reset        Content
   ======  ==================  ======  ===========  ===============================================
   0x000   ``ID``              RO      0x5144_4543  Block identifier ("QDEC")
   0x004   ``CTRL``            RW      0x0000_00FF  [7:0] PATCH_ENABLE, one bit a patch
   0x008   ``FLUSH``           W1S     0x0000_0000  [7:0] write 1 to flush a patch; reads pending bits
   0x00C   ``CLEAR``           WO      \-           [0] write 1 to clear the counters; reads 0
   0x010   ``STATUS``          RO      \-           [7:0] FLUSH_BUSY, [8] CONFIG_LOADED, [9] CORE_READY, [23:16] TILE_BUSY
   0x014   ``DECODE_MAX``      RO      0            [11:0] longest decode phase in core cycles, saturating
   0x018   ``ROUNDS_IN``       RO      0            Rounds taken for enabled patches
   0x01C   ``MESSAGES_OUT``    RO      0            Messages sent
   0x020   ``MALFORMED``       RO      0            Beats dropped as malformed
   0x024   ``DROPPED``         RO      0            Rounds dropped for a disabled patch
   0x028   ``INTAKE_STALLS``   RO      0            ``core_clk`` cycles with ``syn_valid`` high and ``syn_ready`` low
   ======  ==================  ======  ===========  ===============================================

``FLUSH`` bit p reads 1 from the write until patch p has committed every
round it took before the flush. ``STATUS.FLUSH_BUSY`` is the same bit as
seen by the core. ``STATUS.CONFIG_LOADED`` is 1 when the core copy of
``CTRL``, as last reported by the core, equals the register.
``STATUS.CORE_READY`` is 1 when the core is out of reset and has loaded
its configuration, and falls at most 4 ``hclk`` cycles after ``core_rst_n``
is asserted (5 when a synchronizer stage resolves late).
``STATUS.TILE_BUSY`` bit p is 1 while tile p decodes or flushes, or
while its commit waits in the tile or in its staging slot.

``INTAKE_STALLS`` counts the ``core_clk`` cycles in which ``syn_valid`` is
high and ``syn_ready`` is low. After a core reset it counts from the first
cycle in which ``syn_ready`` was high, so the wait for the first
configuration is never counted. A stall cycle at the port reaches the
counter three cycles later, and the counter joins the same snapshot as the
other counters. In release 1.2 the offset is unmapped and reads 0.

5.3 Transfers between the clocks
--------------------------------

Configuration and commands cross from ``hclk`` to ``core_clk`` in one word
(``PATCH_ENABLE``, flush bits, clear bit) by a request and acknowledge
handshake through two-stage synchronizers. The word sits in a register of
its own, which neither reset clears and which changes only while request
and acknowledge are both low. A transfer starts after every write to
``CTRL``, ``FLUSH`` or ``CLEAR``, and whenever the core reports that it has
no configuration (after a core reset). Writes that come while a transfer is
in flight are merged into the next one. The word carries a flag that says
whether ``CTRL`` was written since the last transfer, and the core takes
``PATCH_ENABLE`` only when the flag is set or it has no configuration, so a
flush written after an AHB reset alone does not change the decoder's
configuration.

A write that comes while a transfer is in flight waits for it. The core
therefore takes a flush or clear at most 32.5 ns after its write (10
``hclk`` and 9 ``core_clk`` cycles, with each synchronizer taking two edges
of its clock), or 40 ns when every synchronizer stage resolves late. The
command reaches the head of the intake two ``core_clk`` cycles later.

Status crosses back the same way as a snapshot, which the core takes in one
cycle. A read returns a coherent set of counters as they stood at most 27.5
ns before the end of its data phase (9 ``hclk`` and 6 ``core_clk`` cycles).
The fabric side takes a snapshot only while no configuration transfer is
draining, which can hold each capture back by 7 ``hclk`` cycles, so while
``CTRL`` is written back to back the bound is 62.5 ns. The AHB copy of the
snapshot is cleared by ``hresetn``, so counter reads return 0 for up to
about 40 ns after an AHB reset alone. A read of a counter while it changes
returns either the old or the new snapshot, never a mix.

5.4 Flush
---------

A flush of patch p is ordered after every beat of patch p that the syndrome
port accepted before the flush reached the core, and before every later
one. Each flush keeps its own place: two flushes of p with a round of p
between them are two flushes, one on each side of that round, and a flush
of another patch never moves it. A flush works whether or not the patch is
enabled. The tile then slides in
W - 1 layers that hold no round and no events, and each slide commits as a
normal round does, so the last W - 1 rounds of the patch leave. Rounds of
patch p that arrive during the flush wait, and are decoded after it. The
previous raw syndrome is kept, so their detection events continue from
the last round before the flush. A flush of a patch with nothing
pending completes without a message.

6 Tile ports
============

Every tile port is registered inside the tile, and every tile-bound signal
is registered in the spine beside the tile. The table below lists the ports
of ``qdec_tile``.

.. table:: Ports of qdec_tile

   ====================  =====  =====  ============================================
   Port                  Dir    Width  Use
   ====================  =====  =====  ============================================
   ``clk``               in     1      Tile clock, gated at the top
   ``rst_n``             in     1      Synchronous reset, active low
   ``round_valid``       in     1      A round or a flush is offered
   ``round_flush``       in     1      The offer is a flush, not a round
   ``round_x``           in     60     Raw X syndrome
   ``round_z``           in     60     Raw Z syndrome
   ``round_ready``       out    1      The tile takes the offer at this edge
   ``corr_valid``        out    1      A message is held in the output register
   ``corr_ready``        in     1      The staging slot takes it at this edge
   ``corr_x``            out    121    X mesh corrections
   ``corr_z``            out    121    Z mesh corrections
   ``busy``              out    1      Decoding, flushing, or holding a message
   ``flushing``          out    1      A flush is in progress
   ``phase_done``        out    1      One-cycle pulse at the end of a decode phase
   ``phase_cycles``      out    12     Length of that phase, saturating
   ``scan_en``           in     1      Shift enable
   ``scan_in``           in     4      Chain inputs
   ``scan_out``          out    4      Chain outputs
   ====================  =====  =====  ============================================

``round_ready`` and ``corr_valid`` come straight from registers. A transfer
on either interface happens at an edge where valid and ready are both high,
and both sides see it at the same edge. The tile raises ``round_ready``
only when its previous commit has left its output register and its decoder
is idle.

7 Test mode
===========

With ``scan_mode`` = 1, every functional output is held low except
``hreadyout``, which is held high, and ``qdec_clock_mux`` puts
``scan_clk`` onto the core and fabric trees. ``scan_session`` selects
the tiles whose clocks run in shift. The spine chains (32 and 33) shift
in every session. Tile p's chain c is ``scan_in[4p+c]`` to
``scan_out[4p+c]``. Test mode leaves every register undefined. To leave it,
assert both resets while ``scan_mode`` is 1, and hold ``core_rst_n`` low for
at least 4 ``core_clk`` cycles after ``scan_mode`` falls. ``syn_ready`` and
``corr_valid`` then stay low from the fall of ``scan_mode`` until the
configuration has been loaded.

.. table:: Shift sessions

   =======  ==========
   Session  Tiles
   =======  ==========
   0        0 to 7
   1 to 7   none
   =======  ==========

The table is sized from measured shift power in the specification
(section 8). The measured power and drop of each session are given in
the Cumnock-QDEC shift sessions document (section 1).
