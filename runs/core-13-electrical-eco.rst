Electrical ECO on the routed partition
======================================

The routed partition met timing at sign-off but failed its electrical
check at the slow corner, with 13 slew misses and 7 load misses. The
worst were the data inputs A_DIN[11] of g_cap[0] and g_cap[1], at 2.954 ns
against 0.595 ns. Hold repair had sized rebuffer1558, which drives the
same data bit into both strips of the channel from about 600 um away, into
a dlygate4sd3_1, so that a delay cell drove 338 fF of wire. The other load
misses were buf_1 and delay cells on nets 400 to 900 um long, read at
275 to 290 fF by the flow's extraction and 307 to 338 fF by sign-off's.

A new stage (``make eco2``, flow/eco_electrical.tcl) works on the hold
ECO's routed database. It takes every net whose load is within 15% of its
driver's Liberty limit, or whose slew at a load is within 20% of that pin's
limit, at the slow corner. That margin covers the difference between the
two extractions. It found 20 nets, which it repairs in this order:

- Each SRAM input on such a net gets a cell of its own, placed at the strip
  just outside the halo. That cell is a delay cell of the driver's size
  where the driver was a delay cell, else a buf_4. A delay cell or smaller
  buffer that drove the net becomes a buf_4, so the hold delay stays and
  no delay cell drives the long wire.
  This covers A_DIN[11], [17] and [27] of the capture strips and
  B_ADDR[0] of g_bank[0].
- A buffer or inverter smaller than size 4 is swapped for size 4 (nine
  nets, including the reset inverters ahead of u_frame_store.dout).
- Any other driver gets a buf_4 beside it (six nets, among them the
  a22oi_1 and xor2_1 drivers in u_tmcc_demod and u_tracking).

The faster drivers took up to 0.13 ns from hold paths that the hold ECO
had padded. Four byte-mask inputs of the frame store (A_BM[14], [17], [18]
and [19]) then fell under the 0.05 ns hold margin. Each of them gets a
dlygate4sd2_1 at the strip. The repaired cells are marked do-not-touch,
because in a first trial the hold ECO that follows sized four of the new
buf_4 back to buf_1. Decap and fill within 15 um of every new or resized
cell make room, the touched nets lose their wires and are routed again,
and the gaps get fill cells. The hold ECO then ran again in shift and in
the layout mode and found no end under its margin.

.. code-block:: text

   eco2: 85 supply shapes clipped to the outline
   eco2: 20 nets within 15% of their load or 20% of their slew limit
   eco2: net1558: 2 sg13g2_dlygate4sd3_1 at the SRAM pins, driver rebuffer1558 now sg13g2_buf_4
   eco2: net9393: rebuffer9393 from sg13g2_buf_1 to sg13g2_buf_4
   eco2: u_frame_store.u_mem/A_BM[14]: sg13g2_dlygate4sd2_1 for hold
   eco2: 20 nets repaired, 882 decap and fill cells removed
   [INFO DRT-0199]   Number of violations = 0.
   wiring faults: 0

The same stage clips the supply to the outline. pdngen's
``-extend_to_boundary`` ran the TopMetal1 VSS straps, and with them the
pin shapes, 0.63 um past the north edge. The 58 strap rectangles and 27
pin rectangles past the outline are now cut at it, and the views' LEF has
no pin shape outside. Six obstruction rectangles in that LEF still reach
0.63 um past the north and south edges. They come from the via stacks on
the Metal1 rails at the die edge, which straddle it because the rows fill
the die. The chip therefore still needs its clamped copy of the LEF for
the obstructions. The straps are clipped in the ECO stage, not in
flow/pdn.tcl, because a change there would redo the whole flow.

The input s_data[9] gets a dlygate4sd2_1 between its antenna diode and
its first load, which adds margin to the hold miss of 0.118 ns that the
chip's timing found there. In the slow view, the hold requirement of
s_data[9] against the falling edge of s_clk fell from 1.213 to 0.886 ns,
which is about that of s_data[8] (0.898 ns).

The views are now written in the layout mode (scan_en free) with the scan
output gates' test input set to 1. That input is otherwise held at 0 by
test_mode, which left scan_out with no arc. Each corner still has a
session of its own, from the constraints without set_driving_cell. Against
the views written in func mode, the only change in their arcs is the
addition of a clk rising_edge arc on scan_out[0] to [3] and clk, s_clk and
ring_clk setup and hold arcs on scan_en.

Sign-off of timing (``--only slack,electrical``, with ``-D layout=`` naming
the ECO's folder) after the ECO, and before and after in figures:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 393 s
   PASS  slack        84 of 84 items passed, 396 s
   figures: period_ns=8.695 setup_slack_ns=0.058574 hold_slack_ns=0.048989
   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_frame_store.u_mem/A_BM[51] 0.3396 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_frame_store.u_mem/A_DOUT[56] 57 fF (at most 64)

================================ ============ ============
Sign-off figure                  Hold ECO     Electrical
                                              ECO
================================ ============ ============
slack items passed               84 of 84     84 of 84
setup slack, worst (ns)          0.061        0.059
hold slack, worst (ns)           0.047        0.049
electrical items passed          17 of 37     37 of 37
slew misses, slow corner         13           0
slew misses, typical and fast    5 and 5      0
load misses, slow corner         7            0
load misses, typical corner      1            0
================================ ============ ============

================================ ============ ============
Flow figure (four modes)         Hold ECO     Electrical
                                              ECO
================================ ============ ============
setup WNS, slow (ns)             0.091        0.088
hold WNS, fast (ns)              0.055        0.052
hold WNS, slow (ns)              0.099        0.096
router violations                0            0
cells (no fill or decap)         51,439       51,457
cell area (um2)                  878,643      878,973
================================ ============ ============

The ECO's database, netlist, DEF, GDS and views replaced the final ones
in build/vimba_core once the whole sign-off of the earlier layout had
finished.

Only slack and electrical were judged on this layout. The whole sign-off
(routing, antenna, grid, DRC, LVS, equivalence and the rest) has not run on
it, and the chip has not been rebuilt on its views, so the s_data[9] hold
miss and the scan_out constraints at the chip level are not yet seen
closed. The ECO ran on the layout of core-12 (side 1,844.64 um), not on
the frozen outline of core-14. The earlier stages were held as they were
(``make -o``), since later changes to an assertion in the RTL and to the
floorplan's growth alter their keys, and the router used 4 threads
(``ROUTE_THREADS=4``, which enters the stage's key).
