Top power grid and routing
==========================

The chip was taken from placement to a routed, filled GDS on the abstract
of the partition's placed database (1,844.64 um square, die 2,606 um). The
partition's views and GDS did not exist yet, so the GDS holds an empty
partition cell with its outline, and every figure below rests on that
abstract.

Routing
-------

The first detailed route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_core/lock[1] (vimba_core). 18 pins have none
   (vimba_core/clk N: 1, vimba_core/lock[1] N: 1, ... vimba_core/scan_out[3] N: 1).

The partition's TopMetal1 VSS straps end 0.63 um beyond its outline, and
the abstract's bloated obstructions on Metal1 to Metal5 follow them, so
every pin on the north and south edges lay inside an obstruction. The
chip's copy of the abstract now has every rectangle clamped to the outline.
The partition's own views must not overshoot either.

Two supply shapes then broke spacing. A VSS pad strap stopped 0.08 um short
of the ring on the same layer, and a pad strap's TopVia2 array overlapped
the via array of a grid strap that happened to end at the same place. Pad
straps now stretch onto a wire of their own net nearby, and their via
arrays leave out the spans that already hold vias. The route has no
violation left, and check_antennas reports none.

Static drop
-----------

With the pads as the only sources and the partition drawing 150 mW (the
placed database gave 98 mW at the slow corner and 154 mW at the fast one
with 15% activity), the first grid dropped 9.8 mV on VDD, twice the top's
share of 4.8 mV. The ring, not the straps, held most of it: the cell rows
beside the ring already sat 4 to 7 mV down, because the north and south
pads reach the horizontal straps only along 12 um of ring to the corners.

======================================== ========== ========== =================
Grid                                     VDD (mV)   VSS (mV)   rows, worst (mV)
======================================== ========== ========== =================
straps 10 um / 150 um (as planned)       9.79       7.41       7.15 / 6.66
straps 30 um / 100 um                    5.90       4.02       4.85 / 3.81
straps 30 um / 100 um, ring doubled      4.79       3.88       3.47 / 3.66
straps 30 um / 90 um, doubled, pieces    3.52       3.83       2.36 / 3.63
======================================== ========== ========== =================

Each ring side is now doubled on the other top layer wherever the other
net leaves room. A wider ring in fewer diode rows (four rows, 14.5 um)
helped VDD but hurt VSS, because the VSS pad straps on the east and west
sides then had to squeeze between the VDD straps, and was dropped. Pad
straps are split into pieces of at most 30 um with 5 um slots, so that no
plate needs slits, and each piece is a source.

The router's own drop analysis put 26.6 mV on VDD for the 30 um / 100 um grid,
against 5.9 mV from OpenROAD's, which is the solver that the sign-off
runs. It warns that it lumps a hardened block's current at one node
(PSM-9101), so the estimate in the flow uses OpenROAD's.

Fill and DRC
------------

The kit's filler ran on the metals only (under a minute) and the flow's
own tiles added Activ and GatPoly outside every cell. The kit's deck without
the extra rules took 8.5 minutes on this GDS and found:

.. code-block:: text

   Violated rules are : {'Pad.fR_M2', 'Pad.fR_TM1', 'Pad.fR_M4', 'Pad.fR_M5', 'GFil.g',
   'AFil.g', 'Pad.fR_TM2', 'Pad.fR_M3', 'AFil.g2'}

Every Pad.fR marker lies 143 um from the die edge, where the kit's bond pad
meets its I/O cell. The density faults come from the empty partition. The
fill was then changed to the kit's own shapes, with GatPoly bars that may
cross the Activ squares as in the kit's filler. The whole deck (12 minutes)
then found one more marker, GFil.d at the north-west corner, where the
seal ring's corner reaches in past the 45 um edge keep-out. The fill now
also keeps 2 um from the seal ring's drawn shapes, and the Activ and
GatPoly filler tables are clean.

========================================= =========== ===========
Share of the die                          Activ       GatPoly
========================================= =========== ===========
top, first fill (3.4 um squares, tiles)   18.9%       3.1%
top, kit's shapes                         20.2%       7.0%
with the placed partition's cells         35.3%       13.3%
minimum                                   35%         15%
========================================= =========== ===========

The partition's cells count from the kit's cell layouts and its placed
database. The die passes GatPoly only if the partition's decap and fill
bring about another 1.7% of the die. Not checked yet: LVS, and density with
the partition's GDS. The stricter antenna deck of the machine's notes found
nothing on the top's wires, with the partition empty.
