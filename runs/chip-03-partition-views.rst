Chip on the partition's signed views
====================================

The routed partition's views and GDS replaced the placed abstract. Its
LEF still has the TopMetal1 overshoot (33 rectangles up to 0.63 um past
the outline), so the chip keeps routing on its clamped copy, which the
sign-off names as the partition's LEF. The routed abstract carries the
antenna areas of the partition's pins, so the antenna check now has
something to judge. The route stayed clean, with no antenna fault, and
the GDS merge took the partition's GDS with its SRAMs. The kit's metal
filler then took 14 minutes instead of one.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 4 s
   FAIL  slack        70 of 72 items passed, 7 s
         fail hold/func/slow_1p08V_125C: -0.11844 ns (at least 0), s_data[9] to u_core/s_data[9];
              2 of 16 endpoints miss, by 0.1535 ns in all
   PASS  electrical   37 of 37 items passed, 7 s
   FAIL  constrained  25 of 33 items passed, 9 s
         fail endpoints/func: 4 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  routing, grid, macros, placement, sdc, exceptions, clocks
   figures: setup_slack_ns=0.91932 hold_slack_ns=-0.11844

The hold miss is on the sample bus, from the s_data[9] pad into the
partition at the slow corner, so it lies in the partition's input path and
its hold repair against its port budget. The top adds no logic to mend
it. scan_out is unconstrained in every mode because the partition's timing
views, written in the functional mode, have no arc to scan_out. The
constrained items on ring_clk and s_clk in shift and capture come from the
chip's constraints, where those pins are no clocks in the test modes.

=============================== =================== ===================
Figure                          Placed abstract     Signed views
=============================== =================== ===================
setup WNS, slow (ns)            1.007               0.919
hold WNS, worst corner (ns)     0.181               -0.118 (slow)
hold WNS, fast (ns)             not kept            1.139
electrical                      pass                pass
antenna                         cannot run          pass
router violations               0                   0
=============================== =================== ===================

With the partition's GDS, which brings its own decap and fill, the die
holds 39.5% Activ and 17.8% GatPoly (minimums 35% and 15%), and the worst
800 um window 36.5% Activ (25% to 65%), counted from the merged GDS. The
metals lie at 36.2% (Metal2) to 45.8% (Metal4), TopMetal1 at 47.0% and TopMetal2
at 60.8%, all inside their global limits.

The kit's density deck on the merged GDS (29 minutes on a loaded machine)
confirmed the Activ and GatPoly rules and found the local metal minimum
missed inside the partition's area, after the kit's metal filler had run
over the whole die:

.. code-block:: text

   Violated rules are : {'M3Fil.h', 'M5Fil.h', 'M2Fil.h'}
   M2Fil.h (800.000,1200.000) - (1600.000,2000.000) 19.746
   M5Fil.h (800.000,400.000) - (1600.000,1200.000) 22.475
   M3Fil.h (800.000,1200.000) - (1600.000,2000.000) 24.853

Nine Metal2 windows, six Metal5 windows and one Metal3 window lie between
19.7% and 24.9% against 25%. The filler keeps its spacing to the
partition's dense wiring there, so a denser fill of the partition's own,
or smaller fill shapes at the chip, must close the gap.

The left column is the placed partition after its clock tree and repair,
with placement parasitics. Not run: the whole sign-off, which waited for
the partition's own whole run (bench, power, drop, DRC, LVS and levels).
