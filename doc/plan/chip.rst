Chip floorplan
--------------

The chip places the partition ``u_core`` in the middle of a square die,
inside a ring of 65 pads with a corner cell at each corner. The die is
core-limited, so its size follows from the partition's outline and the
fixed bands around it.

Die size
~~~~~~~~

=========================== ======= =============================================
Band, from the die edge     Width   Contents
=========================== ======= =============================================
seal ring and bond pads     140 um  seal ring, 70 um bond pads on the pads' outer
                                    edges
pad row                     180 um  I/O cells, corners and I/O fillers
ring gap                    60 um   core ring, antenna diode rows
=========================== ======= =============================================

The die side is the partition's side plus twice 380 um, rounded up to an
even micron. The partition's origin is then snapped down to the Metal2
pitch (0.48 um) in x and the Metal3 pitch (0.42 um) in y, so that its pins
lie on the top's tracks. The ring gap varies by less than 0.5 um as a
result.

======================================= ============= ============
Partition outline                       Die           Die area
======================================= ============= ============
1,830 um square (first estimate)        2,590 um      6.71 mm2
1,814.4 um square (partition floorplan) 2,576 um      6.64 mm2
======================================= ============= ============

Pad rows
~~~~~~~~

Between the corners each pad row is the die side less twice 320 um long,
1,936 um on the 2,576 um die. The west, south and north sides hold 17 pads
each at a pitch of 113.9 um, and the east side holds 14 at 138.3 um. Pads
are centered in equal slots on a 1 um grid, so at least 33 um of I/O
filler lies between any two pads and 17 um between a pad and a corner. No
supply pad abuts another pad, which the kit's supply pads need to stay
within its rules. The five supply pads of a side take evenly spread slots,
so that each side has both core rails and both I/O rails. The pad order is
given in the integration notes.

Ring gap
~~~~~~~~

================== =========================================================
From the pad edge  Contents
================== =========================================================
0 to 7 um          clearance, crossed by signal wires only
7 to 19 um         VDD ring, 12 um
19 to 24 um        spacing
24 to 36 um        VSS ring, 12 um
38 to 60 um        five or six cell rows for the antenna diodes and pad
                   buffers, cut 3.5 um short of the partition, whose wells
                   need that distance from the rows' wells
================== =========================================================

The ring runs on TopMetal2 along the north and south sides and on
TopMetal1 along the east and west sides. Each side is doubled on the other
top layer wherever the other net leaves 5 um of room, because the north
and south pads reach the straps only along the ring. Signal wires from the
pads to the partition cross the gap on Metal2 to Metal5.

Every input of the partition gets an sg13g2_antennanp diode in the row
next to its pin, because the partition's abstract carries no antenna
figures. The c2p input of each output pad is a gate that the partition
drives across the top's wires, so it gets a diode too, in the outer row in
front of the pad. The placement step fails if a partition diode lands more
than 40 um from its pin, or a pad diode farther than the ring gap. In the
present layout every partition diode lies within 3 um of its pin.

An input pad more than 800 um from its partition pin gets an sg13g2_buf_8
in the outer row in front of it, which drives the wire round the gap. The
pad's p2c output may drive 512 fF at the slow corner, which about 1.1 mm of
that wire reaches: s_data[0] and s_data[2], 1.56 and 1.23 mm from their
pins, drove 526 and 620 fF. The sample bus pads spread along the whole west
side, while the partition's sample pins stand above its west column.
s_data[0] to s_data[4], scan_in[0] and scan_in[2] get a buffer; clock pads
never do. An output pad more than 800 um from the partition's pin gets one
in the row beside that pin, so that the partition's own driver sees a short
wire: flat timing had found alert[4] 0.134 ns late at the slow corner, its
partition driver (an sg13g2_inv_1) taking 1.1 ns into the wire to a pad
819 um away. alert[0] to alert[4], lock[0], ring_out and scan_out[3] get
one. The rest of the rows is closed with plain filler cells.

Power
~~~~~

Each of the twelve core supply pads joins the ring through a strap of its
own. The pad's vss rail lies on TopMetal1 between the core and its vdd
rail, so a VDD strap runs on TopMetal2 onto the pad's TopMetal2 vdd plate.
A VSS strap runs on TopMetal1 straight onto the vss rail where the ring is
TopMetal2 (north and south), and on TopMetal2 with TopVia2 arrays at both
ends where the ring is TopMetal1 (east and west). A strap keeps 5 um from
the other net's top straps, and it is split into pieces of at most 30 um
with 5 um slots, so that no plate needs metal slits. Each piece is a
supply source for the drop analysis, where it meets the pad.

Across the partition, TopMetal2 straps 30 um wide run east to west every
90 um for each net, offset by 45 um from one another, and end on the
ring's TopMetal1 sides. They join the partition's TopMetal1 supply pins
with TopVia2 arrays at every crossing. The diode rows have Metal1 rails
tied to the ring.

The top's share of the drop limit is 0.4% (4.8 mV). With the partition
drawing 150 mW from the placed database's estimate plus margin, the
analysis gives the following drops at the partition.

=================================================== =========== ===========
Grid                                                VDD (mV)    VSS (mV)
=================================================== =========== ===========
straps 10 um every 150 um, single ring              9.8         7.4
straps 30 um every 100 um, single ring              5.9         4.0
straps 30 um every 100 um, doubled ring             4.8         3.9
straps 30 um every 90 um, doubled ring, pieces      3.5         3.8
=================================================== =========== ===========

The drop scales with the partition's power, so the sign-off figure at the
workload's power replaces these estimates.

The partition is hardened on its own, and the chip is laid out on a copy
of its signed abstract, or of one written from its latest database before
the views exist. Every rectangle of the copy is clamped to the outline,
because the partition's TopMetal1 straps end up to 0.63 um beyond it and
the bloated obstructions that follow them would shut in its north and
south pins. Before the partition's floorplan existed, an abstract drawn
from the planned outline served, with each signal pin opposite its pad and
TopMetal1 supply straps over the full height.

Ports and routing
~~~~~~~~~~~~~~~~~

Each port of the chip is one pin on the Metal5 shape of its bond pad,
because signals, ports included, stay on Metal5 and below. The wires from
the pads to the partition are routed on Metal2 to Metal5.

Seal ring and fill
~~~~~~~~~~~~~~~~~~

The GDS is the routed DEF over the layouts of the kit's cells, pads and
bond pad and the partition's own GDS. The kit's seal ring follows the die
edge, 25 to 36 um inside it. The kit's filler adds Metal1 to TopMetal2
fill. Its pattern lies on one grid over the whole die, so little of it fits
between the partition's wires, and 800 um windows over the spine and the
north band stayed below the 25% minimum on Metal2 and Metal5. Smaller fill
(1 to 2 um shapes, 0.42 um from drawn metal and 0.6 um apart) is therefore
added in every window of a layer below 30%, aligned to each gap, and never
over an SRAM, a pad or the seal ring. Every window then holds at least
29% on each metal. Activ and GatPoly fill is added outside every cell, 45 um
inside the die edge, by the project's own script, since the kit's filler is
too slow for those two layers on a die of this size. It places 3.4 um Activ
squares at a 5 um pitch, and across each square a 4.1 x 3.0 um GatPoly bar
that ends 0.35 um past both sides of the square and lies 0.2 um inside its
top and bottom edges. No Activ edge then ends inside a bar short of the
0.18 um end cap, and the bars of a row stay 0.9 um apart.

The density rules hold for the whole die, so they depend on the
partition. The top alone holds 20.2% Activ of the die. With the
partition's GDS, decap and fill included, the die holds 39.3% Activ and
16.9% GatPoly against minimums of 35% and 15% (the kit's density deck in
the sign-off DRC of chip-11), and its worst 800 um window 36.5% Activ.
