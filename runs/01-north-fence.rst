North band fence
================

The first placements used stand-in units of about the planned sizes (27,604
cells) and fenced the north band for its own units (sample_if, ring_if,
tmcc_decode, status_out, tracking and tmcc_demod) with a region and a group.

Placed timing at the slow corner missed by 1.4 ns, all of it on recovery
paths from the reset synchronizers to the registers of the north units:

.. code-block:: text

   Startpoint: u_rst_clk.sync_n$_DFF_PN0_
   Endpoint: u_ring_if/in_q[91]$_DFF_PN0_ (recovery check against rising-edge clock clk)
       8    0.142    0.896    0.901    2.920 ^ rebuffer6546/X (sg13g2_buf_1)
       8    0.157    0.994    0.961    9.176 ^ rebuffer6611/X (sg13g2_buf_1)
                                      -1.435   slack (VIOLATED)

The buffers that repair adds join no group, so those of the reset trees were
kept out of the band and drove its registers over long wires from its edge,
with slews near 1 ns. Making the region inclusive changed nothing, because
global placement treats every region as a fence for its group.

The fence was taken off (``FP_NORTH_FENCE = 0``). The band's cell budget is
held by the floorplan check instead, which reads the placed cell area inside
the band's three boxes against 70% of their free area.

=========================== ============ ============
Figure                      With fence   Without
=========================== ============ ============
setup WNS, slow (ns)        -1.435       0.452
setup TNS, slow (ns)        -78.33       0.00
hold WNS, fast (ns)         -2.000       -1.950
placed cell area (um2)      711,239      722,801
north band, cell budget     (fenced)     45.5% of 70%
=========================== ============ ============

Hold is before the clock tree and is mostly the port budgets' minimums
(ring_in, ring_frame and scan_in at -2.2 ns), which the flow leaves to hold
repair after the tree. Nothing was routed.
