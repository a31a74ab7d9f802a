Frozen outline
==============

Run core-12 routed the partition on a side of 1,844.64 um, one grid step
(30.24 um) above the size that 56% needs: its 0.879 mm2 of cells filled
52.3% of the area that the strips and halos leave free. The floorplan's
growth estimate from the synthesized area (1.175) was too large. The
measured growth from about 0.76 mm2 synthesized with scan to 0.879 mm2
routed is 1.155, and with it the floorplan computes a side of 1,813.7 um,
which the grid rounds to 1,814.40 um. That outline is frozen with the RTL,
and the die follows at 2,576 um square.

The whole back end ran again from the floorplan on the frozen outline,
with the same settings (``make gds views FP_GROWTH=1.155``, 4 threads,
about 30 minutes):

============================== ================== ==================
Figure                         core-12 (1,844.64)  core-14 (1,814.40)
============================== ================== ==================
utilization of free area       52.3%              56.5%
global-route overflow          81 edges           84 tracks, 60 edges
router violations              0                  1
setup WNS slow, worst mode     0.097 ns           0.178 ns
hold WNS fast, worst mode      0.055 ns           0.059 ns
hold WNS slow, worst mode                         0.135 ns
cell area (no fill or decap)   0.879 mm2          0.887 mm2
============================== ================== ==================

Timing figures are the flow's own, on its extraction, over func, shift,
capture and mbist. The one router violation is a Metal2 short between the
lock[1] pin and VSS at the north edge::

   violation type: Short
     srcs: net:lock[1] net:VSS
     bbox = (995.4800, 1814.2550) - (995.6200, 1814.4000) on Layer Metal2

Not run on core-14: the sign-off command (slack, electrical, DRC, LVS, IR),
the chip on the new outline, and the electrical ECO of core-13.
