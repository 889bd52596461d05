.. ==========================================================================
.. integration.rst : Cumnock-QDEC hand-off to chip integration
.. ==========================================================================

==============================
Cumnock-QDEC integration notes
==============================

1 Hand-off set
==============

``make handoff`` gathers the views of the routed tile and of the routed
block into build/handoff, with a manifest of their SHA-256 sums that
``sha256sum -c MANIFEST.sha256`` checks in that folder. A stage is redone
only when the content of its inputs changes. The manifest is written only
after the set has passed its own timing check (section 6). The files are
listed below.

.. table:: Hand-off files

   ===========================  ==========================================  ==========================================
   File                         Content                                     Made by
   ===========================  ==========================================  ==========================================
   ``qdec_top.gds``             Block layout, the eight tiles merged in     Layout flow, stream-out of the top
   ``qdec_top.lef``             Block abstract                              flow/scripts/top_lef.tcl
   ``qdec_top.v``               Routed block netlist, tiles as instances    Layout flow, final netlist
   ``qdec_top.spef``            Block parasitics, tiles excluded            Layout flow, extraction
   ``qdec_top_ss.lib``          Block timing view, func, SS                 block_views.tcl, then view_margins.py
   ``qdec_top_tt.lib``          Block timing view, func, TT                 block_views.tcl, then view_margins.py
   ``qdec_top_ff.lib``          Block timing view, func, FF                 block_views.tcl, then view_margins.py
   ``qdec_top_shift_ss.lib``    Block timing view, shift, SS                block_views.tcl, then view_margins.py
   ``qdec_top_shift_tt.lib``    Block timing view, shift, TT                block_views.tcl, then view_margins.py
   ``qdec_top_shift_ff.lib``    Block timing view, shift, FF                block_views.tcl, then view_margins.py
   ``qdec_top_func.sdc``        Block constraints, functional mode          flow/scripts/handoff_sdc.tcl
   ``qdec_top_shift.sdc``       Block constraints, scan shift mode          flow/scripts/handoff_sdc.tcl
   ``qdec_tile.gds``            Tile layout                                 Layout flow, stream-out of the tile
   ``qdec_tile.lef``            Tile abstract, as the block uses it         flow/scripts/tile_lef.tcl
   ``qdec_tile.v``              Routed tile netlist                         Layout flow, final netlist
   ``qdec_tile.spef``           Tile parasitics                             Layout flow, extraction
   ``qdec_tile_ss.lib``         Tile timing view, func, SS                  block_views.tcl, then view_margins.py
   ``qdec_tile_tt.lib``         Tile timing view, func, TT                  block_views.tcl, then view_margins.py
   ``qdec_tile_ff.lib``         Tile timing view, func, FF                  block_views.tcl, then view_margins.py
   ``qdec_tile_shift_ss.lib``   Tile timing view, shift, SS                 block_views.tcl, then view_margins.py
   ``qdec_tile_shift_tt.lib``   Tile timing view, shift, TT                 block_views.tcl, then view_margins.py
   ``qdec_tile_shift_ff.lib``   Tile timing view, shift, FF                 block_views.tcl, then view_margins.py
   ``qdec_tile_func.sdc``       Tile constraints, functional mode           flow/scripts/handoff_sdc.tcl
   ``qdec_tile_shift.sdc``      Tile constraints, scan shift mode           flow/scripts/handoff_sdc.tcl
   ``qdec_clock_arrival.csv``   Reference pins of the port delays, with     flow/scripts/handoff_sdc.tcl
                                their SS clock arrival
   ``MANIFEST.sha256``          SHA-256 sum of every file above             ``make handoff``
   ===========================  ==========================================  ==========================================

The SDC files are generated from the routed layout and the sign-off
constraints in constraints/, as section 4 describes, and read no other
file. Each timing view is written in a session of its own corner and mode,
from the hand-off SDC of that mode without its driving cells, with the
routed database and its SPEF, and the block's views time the tiles by the
tile's view of the same corner and mode. ``qdec_top.gds`` holds the tiles'
layout as well. The tile's own files serve a flat timing or verification
run of the block.

Unless stated otherwise, figures in this document were measured on the
layouts of runs 28 and 30 of the run table, byte-identical to runs 20 and
25 (and 26 and 27), and on the hand-off set that ``make check-handoff``
built from them at commit 4ecf5a7 (the release 1.2 set).

2 Outline and pins
==================

The block is 338.418 x 172.8 um. The tiles are 75.6 um square, in two rows
of four at a column pitch of 87.6 um (x = 0, 87.6, 175.2 and 262.8 um),
with 12.0 um channels between the columns. Tiles 0 to 3 are placed at
y = 0 in R0 and tiles 4 to 7 at y = 97.2 um mirrored about the x axis, so
that a spine of 21.6 um runs between them, from y = 75.6 to 97.2 um. The
width is rounded up to a whole number of 0.054 um sites, which leaves
0.018 um east of tiles 3 and 7. The figures of this section and the next
are from the routed layouts of run 20 (tile) and run 24 (block) of the run
table.

The 332 signal pins lie on the die edges as listed below. Spans are
between the centre lines of the outermost pins.

.. table:: Pin edges

   =====  =====  ==========================================================  ====================
   Edge   Layer  Ports                                                       Span (um)
   =====  =====  ==========================================================  ====================
   West   M4     ``syn_*`` (70 pins)                                         y 76.620 to 96.060
   East   M4     ``corr_*`` (70 pins)                                        y 76.620 to 96.060
   North  M7     AHB-Lite, ``core_clk``, ``hclk``, ``scan_clk``,             x 154.576 to 184.400
                 ``core_rst_n`` (119 pins)
   South  M7     ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en``,      x 35.792 to 302.608
                 ``scan_session`` (73 pins)
   =====  =====  ==========================================================  ====================

On the south edge each tile column has its chains in a group of 16 pins
centred below it (tiles p and p + 4 together), and the test controls and
the spine's chains 32 and 33 form a group near the middle. The groups are
listed below from west to east.

.. table:: South edge groups

   ========  =============================================================  ====================
   Group     Ports                                                          Span (um)
   ========  =============================================================  ====================
   Column 0  ``scan_in``, ``scan_out`` [3:0] and [19:16]                    x 35.792 to 39.824
   Column 1  ``scan_in``, ``scan_out`` [7:4] and [23:20]                    x 123.408 to 127.440
   Middle    ``scan_mode``, ``scan_en``, ``scan_session``,                  x 168.080 to 170.320
             ``scan_in``, ``scan_out`` [32] and [33]
   Column 2  ``scan_in``, ``scan_out`` [11:8] and [27:24]                   x 210.960 to 214.992
   Column 3  ``scan_in``, ``scan_out`` [15:12] and [31:28]                  x 298.576 to 302.608
   ========  =============================================================  ====================

The pins are 0.4 um deep, on the block's M4 and M7 tracks (pitches 0.048
and 0.064 um from the platform's track offsets). Placed at an origin on a
0.192 um grid, the block keeps its pins on the chip's tracks. A trial
route of all 332 pins to the edge of a larger die, made on the former
347.058 um outline, ended with no violation at an origin of
(40.32, 40.32) um, and with no access to the 140 M4 pins at (40, 40) um.
Only R0 was tried, and the trial was not repeated on the present outline.

The abstract blocks M1 to M7 over the whole block, with a window 0.1 um
around each pin on its own layer. Wires of other nets that pass through a
window stay blocked. M8 and M9 carry only the supply straps, which are the
supply pins, and the chip may route between them. The abstract has no
antenna figures.

3 Supplies
==========

The block has one supply pair, VDD and VSS, at the kit's nominal 0.63 V
(SS), 0.70 V (TT) and 0.77 V (FF). Bumps of 16 um alternate between VDD
and VSS on a 50 um array of 7 columns and 4 rows, centred on the block.
The first bump is centred at (19.209, 11.4) um and carries VDD, and a bump
carries VDD wherever its column and row add to an even number, 14 bumps
of each net in all.

M9 and M8 carry a mesh of strap pairs every 12.5 um, a quarter of the bump
pitch, with VSS as the first strap of each pair. A pair is centred on
every bump column (M9) and every bump row (M8). On M9 the VSS strap lies
1.5 um west of a column's centre line and the VDD strap 1.5 um east of
it, and on M8 the VSS strap lies 1.5 um south of a row's centre line and
the VDD strap 1.5 um north of it, so both straps of a pair lie under the
bump. The M9 straps run the full height of the block and the M8 straps
the full width, and M8 joins M9 at every crossing. The mesh is listed
below, with the centre lines of its first pair.

.. table:: Block mesh

   =====  ==========  ==========  ========  ==========  ==========  ==========  =====
   Layer  Direction   Width (um)  Gap (um)  Pitch (um)  VSS (um)    VDD (um)    Pairs
   =====  ==========  ==========  ========  ==========  ==========  ==========  =====
   M9     vertical    2.0         1.0       12.5        x 5.209     x 8.209     27
   M8     horizontal  2.0         1.0       12.5        y 9.9       y 12.9      13
   =====  ==========  ==========  ========  ==========  ==========  ==========  =====

The chip joins the block only through the bumps, each on the strap of its
own net in the M9 pair of its column. The power grid plan gives the joins
from the bumps down to the tile straps.

The drop budget is 1.8% for the block level and 0.6% within a tile
(Cumnock-QDEC specification, section 8). Drop is taken at SS at the
peak of the dense workload, the decode phases of its busiest round with
every tile decoding at once. There the block draws 35.833 mW, each tile
counted at 3.838 mW, and drops 0.905% on VDD, its worse rail. The tile
draws 3.838 mW over its decode window and drops 0.265% on VSS. The block
is fed at three points on each bump's own M9 strap (at the bump centre
and 6 um either side), and the tile over its M6 supply pins. The figures
are static and come from the sign-off power and drop checks alone, in the
run ``tile_func`` of commit 4feebd7 and the run ``top_func`` over tile 0's
decode window of commit b8191d9 that the power grid plan names
(Cumnock-QDEC power grid, section 7).

4 Clocks and modes
==================

The clocks are listed below with the modes that use them.

.. table:: Clocks and modes

   ============  ===========  ========================  =====================================
   Clock         Period (ps)  Mode and SDC              Setting
   ============  ===========  ========================  =====================================
   ``core_clk``  833.333      func, ``*_func.sdc``      ``scan_mode`` = ``scan_en`` = 0
   ``hclk``      2,500        func, ``*_func.sdc``      Asynchronous to ``core_clk``
   ``scan_clk``  10,000       shift, ``*_shift.sdc``    ``scan_mode`` = ``scan_en`` = 1,
                                                        ``scan_session`` static
   ============  ===========  ========================  =====================================

The hand-off SDC files and timing views cover both modes. Session 0
clocks every tile and sessions 1 to 7 clock none (Cumnock-QDEC interface,
section 7). Sign-off times shift in session 0 alone, whereas the
block's hand-off shift files time every session at once. They leave
``scan_session`` free, with the scan ports' budget, so that a session value
that the tester drives is never left out of the chip's timing. They are
generated from ``qdec_top_shift.sdc`` and ``qdec_top_handoff_shift.sdc`` in
constraints/.

Each tile view is written in a session of its own corner and mode, from
the hand-off SDC without driving cells. Its setup and hold checks at the
inputs carry the block's derates of 0.95 and 1.05 (written without them,
the SS view's hold arc at ``round_z[48]`` is 10.1 ps shorter), but the
clock-to-output arcs and the insertion delays do not, so that the chip's
own derates apply to them once. ``make view-tables`` compares the
characterized SS tables with the tile timed alone at three inputs, at 0
and 42 ps of clock and 0 and 51 ps of data transition. The 48 arcs agreed
within 0.73 ps on the release 1.1 set, which is the interpolation between
the tables' points.

A view lumps the part of each boundary net that lies inside the tile at
the pin, and its arcs start from an ideal ramp there. Flat timing sees the
whole net as distributed RC, of which the driver sees only an effective
part. The tile's long input wires (up to 16.2 fF at ``round_z[19]``) and
its clock pin (8.8 fF) therefore make a view read late data at the inputs
and a late clock at every register. The paths with the largest
differences are listed below, from the path reports of
``scripts/compare_flat.py --paths`` (``make boundary-paths``) on the
release 1.1 set at SS.

.. table:: Boundary nets in the view and in flat timing at SS

   ==============================  =====================================  =====================================  ============
   Path                            View                                   Flat                                   Difference
   ==============================  =====================================  =====================================  ============
   Spine to ``round_z[48]`` of     Spine inverter 36.1 ps into 14.7 fF    26.4 ps into 8.5 fF, 6.3 ps of wire,   +16.0 ps
   tile 0, hold                    lumped, 2.5 ps of wire, hold arc       and the arc 10.1 ps longer             hold slack
                                   119.1 ps
   Spine to ``scan_in[1]`` of      Tile clock gate 34.8 ps into 8.3 fF    31.1 ps into 6.9 fF                    +5.5 ps
   tile 5, setup                                                                                                 setup slack
   Tile 0 to ``scan_out[2]``,      Clock gate 40.9 ps, spine buffer       36.7 ps and 57.8 ps at 30.3 ps,        -20.0 ps
   setup                           63.4 ps at 48.2 ps of input            the arc 10.2 ps shorter                setup slack
                                   transition
   ==============================  =====================================  =====================================  ============

The tile's views therefore carry explicit margins for the optimism, which
scripts/view_margins.py adds to the characterized views (kept in
build/tile/views/characterized). They are listed below with the largest
optimism that each covers in the comparison on the release 1.1 set.

.. table:: Boundary margins in the tile views

   ======================  =======================  ==================  ================================
   Arc                     SS and TT                FF                  Largest optimism (SS, FF)
   ======================  =======================  ==================  ================================
   Input hold              +1.5 ps per fF of pin    +0.9 ps per fF      +16.0 ps at 13.3 fF, +9.8 ps at
                           capacitance                                  13.5 fF
   Input setup             +7.0 ps                  +5.0 ps             +5.5 ps, +3.5 ps
   Early clock-to-output   -10.0 ps                 -7.0 ps             +7.9 ps, +5.1 ps
   ======================  =======================  ==================  ================================

The hold margin follows the pin's capacitance, since the late data grow
with the wire inside the tile, and inputs with short wires read 4 to 6 ps
less hold slack by the view already, from the late clock. TT is not
compared and takes the SS figures, because every delay is shorter there.
The setup pessimism on paths out of the tiles is left in the views. It is
largest on the long spine nets to the scan outputs, where the late clock
at the tile pin, the clock-to-output arc and the spine buffer's slower
input transition add 4.2, 10.2 and 5.7 ps at ``scan_out[2]``.

The margins hold for the boundary nets of the routed block that they were
set on. The block's own synthesis and layout therefore time the tiles by
the characterized views, and only sign-off, the hand-off set and the
block's views take the margined ones. A block laid out against the
margined views moved its boundary nets (run 29), and on that layout the
comparison failed at SS, with 44.1 ps of setup pessimism at ``round_x[55]``
of tile 6 and 4.0 ps of hold optimism after a tile output.

``make check-handoff`` repeats the comparison inside the block on the
layouts of the clean-checkout sign-off, at SS and FF in both modes.
scripts/compare_flat.py times the block's routed netlist and SPEF once
with each tile as its view and once flat, with the tile's routed netlist
and SPEF read with ``read_spef -path`` for each of the eight instances and
the halves of each boundary net joined at the tile pin. Both sessions of a
pair read the same hand-off SDC of the block, one corner each. The 200
worst endpoints of the view-based run are compared, together with the 50
worst tile input pins and the 50 worst endpoints reached from a tile
output, for setup and for hold. A tile input pin is matched with the worst
flat path through that pin into the tile. The block's worst slacks are on
spine paths and agree exactly, so the tile endpoints are what tests the
views. The results on the release 1.4 set are listed below. Each
difference is the view-based slack less the flat slack, so that a
positive one is optimistic.

.. table:: Tile views against flat timing

   =====  ======  ==========  ==========  ==============  ===============  =========  =========  ==============  ===============
   Mode   Corner  Setup view  Setup flat  Setup largest   Setup largest    Hold view  Hold flat  Hold largest    Hold largest
                  (ps)        (ps)        optimism (ps)   pessimism (ps)   (ps)       (ps)       optimism (ps)   pessimism (ps)
   =====  ======  ==========  ==========  ==============  ===============  =========  =========  ==============  ===============
   func   SS      17.6        17.6        0.0             20.0             22.7       22.7       0.0             10.5
   func   FF      204.7       204.7       0.0             10.3             1.4        1.4        0.0             6.7
   shift  SS      517.1       517.1       0.0             20.2             22.7       22.7       0.0             10.5
   shift  FF      680.0       680.0       0.0             10.3             1.4        1.4        0.0             6.7
   =====  ======  ==========  ==========  ==============  ===============  =========  =========  ==============  ===============

At the tile endpoints alone, the view reads at least 1.5 ps less slack than
flat timing. The comparison fails where a view reads more than 2 ps more
slack than flat timing at any compared endpoint, which is about three
times the tables' interpolation, or more than 25 ps less. The pessimism
bound leaves about 5 ps over the scan outputs' 20 ps, so an arc that reads
slow by that much more there fails.

The negative case moves one arc in a copy of a view, twice. The setup arc
of ``scan_in[3]``, the tile input with the least setup slack at SS, gets
40 ps more in the SS functional view, and the comparison must fail at that
pin on pessimism. The hold arc of the tile input with the largest hold
difference at FF is lowered in the FF functional view until that
difference is 2.5 ps, from the figure of the comparison just run, and the
comparison must fail at that pin on optimism. The hold case compares that
pin at every tile. On the release 1.2 set, the setup case failed at
``scan_in[3]`` of every tile by 44.8 to 45.0 ps, and the hold case lowered
``round_x[32]`` by 4.56 ps and failed there at tile 0 by +2.5 ps and at
the other seven tiles by +5.1 to +5.2 ps. Those seven pins, which are not
among the compared endpoints, therefore read 0.5 to 0.6 ps more hold slack
than flat timing by the unbroken view, within the bound. With three
sessions at once, ``make check-handoff`` took 36 minutes.

The block's own views are held to the block's flat timing in the same
way, at every port, at SS and FF in both modes. scripts/compare_block_views.py
times the flat block as the comparison above does, with the hand-off SDC
of the mode, and times each block view as the only cell of a wrapper
whose ports carry the same SDC, with the clocks on the wrapper's clock
ports. Both sessions drive every input with ``BUFx4_ASAP7_75t_R`` and load
the outputs with 5 fF, and the correction outputs with 10 fF. The port
delays count from reference pins inside the block, which a view hides, so
in the wrapper each delay counts from the flat session's arrival at its
reference pin, late for a maximum delay and early for a minimum one, with
no credit for a common clock path. The worst setup and hold slack at each
port are compared.

The comparison fails where a view reads more than 2 ps more slack than
flat timing at a port, or more than 30 ps less, and where a port has a
path in one session only. The optimism bound is that of the tile views,
since both levels are written alike. The pessimism bound is 5 ps wider,
because the scan outputs carry the tile views' clock-to-output pessimism
through a spine buffer and a port net of their own. Ports with no path in
either session are listed with the reason: the clock ports, the ports that
case analysis holds, the inputs that the interface ignores, ``hreadyout``
and ``hresp``, and in the shift mode the functional outputs.

The block views of the release 1.2 set, as characterized, failed at 173
port checks. Each difference below is the view's slack less the flat
slack, so that a positive one is optimistic.

.. table:: Block views of the release 1.2 set against flat timing, no margins

   =====  ======  =========================  ==========================  =========================  ==========================
   Mode   Corner  Setup largest optimism     Setup largest pessimism     Hold largest optimism      Hold largest pessimism
   =====  ======  =========================  ==========================  =========================  ==========================
   func   SS      +384.2 ps, ``core_rst_n``  -24.9 ps, ``scan_out[14]``  +8.1 ps, ``scan_out[10]``  -19.8 ps, ``syn_data[34]``
   func   FF      +223.4 ps, ``core_rst_n``  -14.5 ps, ``scan_out[14]``  +4.0 ps, ``scan_out[2]``   -11.6 ps, ``syn_patch[2]``
   shift  SS      +331.0 ps, ``core_rst_n``  -26.6 ps, ``scan_out[14]``  +8.0 ps, ``scan_out[10]``  -21.0 ps, ``syn_data[34]``
   shift  FF      +187.8 ps, ``core_rst_n``  -14.2 ps, ``scan_out[14]``  +3.2 ps, ``scan_out[2]``   -11.5 ps, ``syn_patch[2]``
   =====  ======  =========================  ==========================  =========================  ==========================

At every input the views read 0.6 to 21.0 ps less hold slack than flat
timing, so they do not overstate the chip's hold margin there. The
optimism has three causes. The ideal ramp at the clock pin makes the
view's clock about 2 ps late, so clocked inputs read up to 2.1 ps more
setup slack (``syn_data[57]``, func, FF). The scan outputs add the spine's
port nets to the tile's lumped outputs, and their early clock-to-output
arcs read up to 8.1 ps more hold slack. Finally, an arc counts from the
clock pin and cannot state a bound that ignores clock latency. The view
writer takes the capture latency off the setup arc of ``core_rst_n``,
which only a ``set_max_delay -ignore_clock_latency`` from the pin bounds,
and in the functional mode ``scan_out[33]``, launched by ``hclk`` and
bounded the same way, reads 223.1 ps (SS) and 129.6 ps (FF) more setup
slack. Both figures depend on the clock tree and on the endpoints of
``core_rst_n``, and on the layout of release 1.4 (run 39) they read
340.4 and 204.9 ps (func), 348.1 and 204.6 ps (shift), and 240.1 and
143.4 ps at SS and FF.

scripts/view_margins.py adds the margins below to the characterized block
views (``--level block``, kept in build/top/views/characterized). TT is
not compared and takes the SS figures.

.. table:: Margins in the block views

   ===============================================  ===========  ===========  ===========================
   Arc                                              SS and TT    FF           Largest optimism (SS, FF)
   ===============================================  ===========  ===========  ===========================
   Input setup                                      +3.0 ps      +3.0 ps      +2.0 ps, +2.1 ps
   Early clock-to-output                            -10.0 ps     -6.0 ps      +8.1 ps, +4.0 ps
   ``core_rst_n`` setup, func                       +342.0 ps    +207.0 ps    +340.4 ps, +204.9 ps
   ``core_rst_n`` setup, shift                      +350.0 ps    +207.0 ps    +348.1 ps, +204.6 ps
   ``scan_out[33]`` late clock-to-output, func      +242.0 ps    +145.0 ps    +240.1 ps, +143.4 ps
   ===============================================  ===========  ===========  ===========================

The first two were set on the release 1.2 set, and the last three on the
layout of run 39, so that each leaves 1.6 to 1.9 ps of pessimism
(runs/release_1_4.rst, section 3). The results on run 39 are listed below.

.. table:: Block views of run 39 against flat timing, margined

   =====  ======  =====  ===============  ===============  ==============================
   Mode   Corner  Check  Largest          Largest          Port of the largest
                         optimism (ps)    pessimism (ps)   pessimism
   =====  ======  =====  ===============  ===============  ==============================
   func   SS      setup  -1.0             -25.0            ``scan_out[14]``
   func   SS      hold   -1.1             -26.2            ``syn_data[31]``
   func   FF      setup  -0.9             -14.7            ``scan_out[14]``
   func   FF      hold   -1.6             -16.6            ``syn_data[31]``
   shift  SS      setup  -1.1             -26.5            ``scan_out[14]``
   shift  SS      hold   -1.2             -27.2            ``syn_data[31]``
   shift  FF      setup  -1.4             -14.3            ``scan_out[14]``
   shift  FF      hold   -1.9             -16.5            ``syn_data[31]``
   =====  ======  =====  ===============  ===============  ==============================

The margins of ``core_rst_n`` and ``scan_out[33]`` restate a bound that
ignores clock latency in arcs that count from the clock pin, so they hold
only for the clock tree that they were measured on, and ``make
check-handoff`` flags them if the tree changes. A chip timing run that
needs those two bounds exactly should take them from the hand-off SDC
rather than from the views. The negative case lowers the hold arc of the
block input nearest the optimism bound in a copy of the FF functional
view until that input reads 2.5 ps of optimism, and the comparison must
fail there. With four sessions at once the comparison takes about 11
minutes and its negative case as long again.

Paths through the tiles are kept. The scan ports of the tile chains reach
a tile pin through one buffer, with no spine register, and their arcs come
from the tile's view. The views' insertion delays include the tiles' own,
as the table below shows for the rising edge at 0 ps input transition,
earliest and latest.

.. table:: Insertion delay in the block views

   ============  ============  ============  ============
   Clock         SS (ps)       TT (ps)       FF (ps)
   ============  ============  ============  ============
   ``core_clk``  325.1, 380.6  241.4, 281.3  192.5, 225.9
   ``hclk``      142.6, 158.0  106.9, 118.3  86.3, 96.0
   ============  ============  ============  ============

The latest ``core_clk`` arrival is at a register inside tile 4, the
earliest at a spine register. The views have no arcs on the inputs that
the interface ignores (``haddr[1:0]``, ``haddr[31:12]``, ``hwdata[31:8]``,
``htrans[0]``, ``hburst``, ``hprot``, ``hmastlock``, ``syn_data[63:60]``),
on the scan controls in this mode, or on the constant outputs
``hreadyout`` and ``hresp``. Each view's area is the sum of its cells, each
tile counted at its own view's 3,922 um2, not the outline.

5 Neighbours
============

The clock budgets of the Cumnock-QDEC specification (section 7) allow
650 ps from the block's ``core_clk`` pin to any register, with 120 ps of
skew.
The spine's registers see ``core_clk`` 396.2 ps after its pin on average
at SS, and ``hclk`` 178.1 ps after (``qdec_clock_arrival.csv`` of the
release 1.4 set). Port budgets
count from that mean arrival (Cumnock-QDEC interface, section 2), so the
chip's registers on the far side of a port are expected at the same clock
arrival. Minimum delays at every port are 0, so those registers must not
be clocked earlier than that arrival by more than their own clock-to-output
and wire.

In the hand-off SDC files each port delay names, with ``-reference_pin``,
the register clock pin that the sign-off constraints pick near the mean
arrival at SS. A timing tool then takes the arrival at that pin at every
corner, from the routed netlist and its SPEF. The pins of the release 1.4
set are listed below. ``qdec_clock_arrival.csv`` in each set
gives its own.

.. table:: Reference pins of the port delays at SS

   =====  ==========  ========  ========================================================  ========  =========
   Level  Mode        Clock     Reference pin                                             Pin (ps)  Mean (ps)
   =====  ==========  ========  ========================================================  ========  =========
   Tile   func/shift  ``clk``   ``u_mesh_x.g_node[31].u_node.sign_u_q[0]$_DFFE_PP_/CLK``  182.0     182.0
   Block  func        core_clk  ``u_intake.u_stall_counter.low[3]$_DFF_P_/CLK``           396.2     396.2
   Block  func        hclk      ``u_ahb_regs.status_messages_out[26]$_SDFFE_PP0P_/CLK``   178.1     178.1
   Block  shift       scan_clk  ``u_intake.bus_data[181]$_DFF_P_/CLK``                    397.2     392.4
   =====  ==========  ========  ========================================================  ========  =========

The share of each period that the SDC gives the neighbour, as external
delay before an input or after an output, is listed below.

.. table:: Neighbour's share of each port

   ======================================  ==========  =========  ==========
   Ports                                   Clock       Max (ps)   Min (ps)
   ======================================  ==========  =========  ==========
   Syndrome stream, ``syn_*``              core_clk    375        0
   Correction stream, ``corr_*``           core_clk    415        0
   AHB-Lite, ``hresetn``                   hclk        1,000      0
   ``scan_in``, ``scan_out`` in func       core_clk    333        0
   ``scan_in``, ``scan_out`` in shift      scan_clk    4,000      0
   ``scan_session`` in the hand-off shift  scan_clk    4,000      0
   ======================================  ==========  =========  ==========

Inputs are assumed driven by ``BUFx4_ASAP7_75t_R``. Outputs drive 5 fF,
and the correction outputs 10 fF, since that stream crosses the die.
``core_rst_n`` is asynchronous. Its paths are bounded to 833.333 ps from
the pin with no hold check, and it must stay low for at least 4
``core_clk`` cycles. ``hresetn`` must stay low for at least 2 ``hclk``
cycles and be released with ``hclk`` (Cumnock-QDEC specification,
section 5.3). ``scan_mode`` and ``scan_session`` are static. To leave test
mode, both resets are asserted while ``scan_mode`` is 1, and ``core_rst_n``
is held low for at least 4 ``core_clk`` cycles after ``scan_mode`` falls
(Cumnock-QDEC interface, section 7).

6 Hand-off check
================

``make handoff`` times the copied set before it writes the manifest, and
``make check-handoff`` checks the manifest, times the set again and then
runs a negative case. scripts/check_handoff.py starts a fresh OpenSTA
session for each level, mode and corner, which reads only the set's
netlist, SPEF and SDC and the kit's Liberty, and at the block also the
tile's view of the same mode and corner. It fails on any of the faults
below.

- A line of an SDC file that is not a plain SDC command on named objects
  (a ``source``, a variable, an environment or file reference)
- A constraint warning while the SDC is read, such as a name that matches
  nothing
- An unconstrained endpoint, or an input without delay that no
  ``set_max_delay`` bounds (``check_setup``). The first stages of the
  stream ends' reset synchronizers sample ``core_rst_n``, which no clock
  launches, so ``check_setup`` lists their D pins, and an endpoint whose
  every startpoint is such a bounded input is accepted
- A loaded driver without parasitics, or a session that ends early
- Worst setup or hold slack of a level, over its modes and corners, more
  than 2% of the period from runs/signoff.csv

OpenSTA passes no clock edge through a clock gate whose enable is held at 1
by case analysis, although sign-off and the router time the registers
behind it. The session therefore sets such enables to unknown and leaves
them out of the endpoint count. The negative case breaks a copy of the
tile's functional SDC in three ways (``round_valid`` renamed, the input
delay of ``corr_ready`` removed, 60 ps more setup uncertainty), and each
fault must be reported.

``make check-handoff`` then compares the tile views with flat timing and
runs that comparison's negative cases (section 4).

The release 1.4 set passed, with the slacks below against the sign-off
record (2% of 833.333 ps is 16.7 ps), and the negative case reported all
three faults.

.. table:: Hand-off check against the sign-off record

   =========  =====  =============  ===========  ===========
   Level      Check  Set (ps)       Record (ps)  Difference
   =========  =====  =============  ===========  ===========
   Tile       Setup  71.7 (SS)      81.5         -9.8
   Tile       Hold   11.5 (FF)      11.4         +0.1
   Block      Setup  17.6 (SS)      14.6         +2.9
   Block      Hold   1.4 (FF)       4.6          -3.2
   =========  =====  =============  ===========  ===========

The set's SPEF is the layout flow's extraction, whereas sign-off extracts
its own parasitics, and the two differ by a few picoseconds. The
block's worst setup path is the functional bound of ``scan_out[33]`` in
both, and its worst hold path a scan hop of the staging slots.
