.. ==========================================================================
.. shift_hold.rst : hold repair for the shift mode at the top
.. ==========================================================================

=================================
Hold repair for the shift mode
=================================

1 Cause
=======

In the shift mode both clock muxes put ``scan_clk`` on the core and fabric
trees. A functional crossing from a fabric-tree register into a core-tree
register, such as the status acknowledge into its synchronizer, is then a
path inside one clock. The fabric tree reaches its registers about 170 ps
after the pin at SS and the core tree about 390 ps after it, because the
spine registers are delayed to the tiles' latency. The capture edge is
therefore about 220 ps late. The flow timed these paths only as
``hclk`` to ``core_clk`` crossings, which have no hold check, so it never
repaired them. The first whole sign-off of the top showed the result.

.. code-block:: text

   hold/shift/SS         -0.188 ns on 19 endpoints (status_ack to its synchronizer)
   output_hold/shift/SS  -0.063 ns, spine chain 33 to scan_out[33]

2 Fix
=====

The layout flow now reads a second constraint file after the tree
(constraints/qdec_top_flow_shift.sdc). It creates ``scan_clk`` at its
shift period, makes it physically exclusive with ``core_clk`` and
``hclk``, and constrains the scan ports against its mean arrival. The
functional constraints stop the shift clock only outside the flow, so the
clock muxes pass both clocks in the flow. The tree is built as before,
and the repair after the tree, at global route and the later stages then
see the fabric-to-core paths as same-clock paths and repair their hold.
Sign-off reads the committed mode files unchanged.

3 Result
========

Run 16 and 17 of the run table, commit 0d7a544. The tile was rebuilt from
its tree on the same inputs and came out byte for byte the same as run 11.
The sign-off command's timing checks (slack, clocks, electrical, corners,
parasitics) were run on the routed top. The figures before and after are
listed below.

.. table:: Top before and after

   ==================================  ==============  ==============
   Figure                              Run 15          Run 17
   ==================================  ==============  ==============
   Setup slack, func, SS (sign-off)    +17.8 ps        +35.6 ps
   Hold slack, func, FF (sign-off)     +11.6 ps        +15.7 ps
   Hold slack, shift, SS (sign-off)    -188 ps         +47.8 ps
   Hold slack, shift, FF (sign-off)    not read        +14.4 ps
   Output hold, shift, SS (sign-off)   -63 ps          +148.7 ps
   Placed setup slack (ideal clocks)   -10.8 ps        +80.8 ps
   Hold endpoints repaired after tree  615             854
   Hold buffers after the tree         911             1,410
   Top cells, routed                   21,031          23,497
   ==================================  ==============  ==============

The price is about 2,500 cells. The placement also changed, because the
flow no longer holds ``scan_clk`` at 0, and its one setup miss went away.

4 Balanced fabric tree
======================

Run 18 tried to remove the cause instead. After the tree, a chain of
buffers (``BUFx2_ASAP7_75t_R``) at the fabric clock mux's output delayed
the fabric tree until its mean latency at SS matched the core tree's.
Ten buffers closed the gap from 237.8 ps to 9.2 ps, and the fabric tree
then reached its registers at 402 to 404 ps against 374 to 403 ps for the
core tree. The hold repair changed little, as the figures below show.

.. table:: Hold repair with and without the balanced fabric tree

   ======================================  ==========  ==========
   Figure                                  Run 17      Run 18
   ======================================  ==========  ==========
   Hold endpoints after the tree           854         881
   Hold buffers after the tree             1,410       1,306
   Endpoints within margin, global route   495         564
   Hold buffers at global route            4,032       4,010
   Top cells, routed                       23,497      23,386
   ======================================  ==========  ==========

Most buffers therefore do not come from the fabric-to-core paths. At
global route the worst hold slack at FF was only -1.0 ps, and the
repair works to the 15 ps margin (HOLD_SLACK_MARGIN) on about 500
endpoints, many of them tile outputs into the staging slots. It reached
its buffer limit (RSZ-0508) with slack above 0 and the margin not met
everywhere. Run 18 was not kept, since it saved about 100 cells for ten
buffers in the fabric clock path and 230 ps more ``hclk`` latency. The
margin at global route is the next thing to look at, and was not changed,
because the top's sign-off hold at FF is +14 to +16 ps with it.
