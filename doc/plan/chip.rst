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
38 to 60 um        five or six cell rows for the antenna diodes, cut 1 um
                   short of the partition
================== =========================================================

The ring runs on TopMetal2 along the north and south sides and on
TopMetal1 along the east and west sides. Signal wires from the pads to the
partition cross the gap on Metal2 to Metal5.

Every input of the partition gets an sg13g2_antennanp diode in the row
next to its pin, because the partition's abstract carries no antenna
figures. The placement step fails if a diode lands more than 40 um from
its pin. In the present layout every diode lies within 3 um of it.

Power
~~~~~

Each of the twelve core supply pads joins the ring through a strap of its
own. The pad's vss rail lies on TopMetal1 between the core and its vdd
rail, so a VDD strap runs on TopMetal2 onto the pad's TopMetal2 vdd plate.
A VSS strap runs on TopMetal1 straight onto the vss rail where the ring is
TopMetal2 (north and south), and on TopMetal2 with TopVia2 arrays at both
ends where the ring is TopMetal1 (east and west). A strap narrows where a
top strap of the other net ends in the ring, to keep 5 um of clearance.

Across the partition, TopMetal2 straps 10 um wide run east to west every
150 um for each net, offset by 75 um from one another, and end on the
ring's TopMetal1 sides. They join the partition's TopMetal1 supply pins
with TopVia2 arrays at every crossing. The diode rows have Metal1 rails
tied to the ring.

The partition is hardened on its own. Until its floorplan exists, the
chip is built on an abstract drawn from the planned outline, with each
signal pin opposite its pad and TopMetal1 supply straps over the full
height. Once the partition's floorplan exists, its abstract is written
from that database.
