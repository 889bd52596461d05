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

The price is about 2,500 cells, most of them hold buffers on the crossing
paths, which toggle only when a configuration word or a status snapshot
crosses. Balancing the fabric tree to the core tree's latency would need
far fewer cells, and was not tried. The placement also changed, because
the flow no longer holds ``scan_clk`` at 0, and its one setup miss went
away.
