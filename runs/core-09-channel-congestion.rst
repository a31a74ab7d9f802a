Channel congestion at global route
==================================

The first global route, with layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, ended with 10,430 gcell edges over capacity, nine
tenths of them horizontal:

.. code-block:: text

   Metal2          165844         77928           46.99%             0 / 10 / 1168
   Metal3          287732        134268           46.66%            10 /  0 / 6756
   Metal5          735899        162032           22.02%             4 /  0 / 2303
   [INFO GRT-9011] Tightest area (720.0, 1224.0) (748.8, 1252.8) um: 143% of what
   detailed routing can fill; 2.0% of the die is above 100%.

Binned by 100 um, the overflow sat in the T/P channel and in the mouths of
the four strip channels where they open into the spine (x 400 to 800 um in
the west column, 1,100 to 1,400 um in the east), and nowhere else. Every
signal into a channel must cross its mouth on Metal3 or Metal5, since the
strips block Metal1 to Metal4, and each channel carries the functional and
BIST pins of both facing strips. The T/P channel had the worst of it,
because the pilot and frame stores both face it with 64-bit words. Lower
layer adjustments alone left 452 edges over and the same hot spot at 139%,
and the placer's routability mode changed nothing in this placement.

The floorplan now gives the strip channels 100 um (from 80) and the T/P
channel 140 um, which the west column had to spare below the height of the
east column, so the core stays at 1,844.64 um. Global routing then takes
adjustments of 0.3 on Metal2, 0.1 on Metal3 and none above.

=============================== ============ ============ ============
Global route                    80 um, 0.65  100/140 um,  100/140 um,
                                0.5, 0.15    0.4, 0.2,    0.3, 0.1, 0
                                             0.05
=============================== ============ ============ ============
overflow, gcell edges           10,430       651          81
of that on Metal3               6,756        489          81
tightest area (share of what    143%         127%         129%
detailed routing can fill)
=============================== ============ ============ ============

Detailed routing was started with the 81 edges (all on Metal3, at most two
tracks over) and ended with no violation after five iterations, no antenna
violation and no open, so the rest of the overflow was within what the
router could resolve locally. A zero-overflow global route was not reached.
