Static IR drop
==============

The core supply (VDD at 1.2 V, and VSS) reaches the cells through two grids
in series. At the chip, each of the six VDD and six VSS core supply pads
feeds the core ring through a strap of its own, and TopMetal2 straps 30 um
wide, one for each net every 90 um, cross the partition and meet its
TopMetal1 straps with TopVia2 arrays at every crossing. Inside the
partition, the TopMetal1 straps (2.2 um wide, a VDD and a VSS strap every
75.6 um) reach the Metal1 rails of the rows through via stacks, and the
SRAM strips through Metal5 straps. The specification's limit is 24 mV on
each rail at 1.25 times the full-load power with all eight channels
acquiring.

Method
------

Each level is analysed on its own by the sign-off command's ir check: a
static analysis with ideal supplies at the feed points below and with the
cell currents of the power check. The partition's drop is measured from
its TopMetal1 straps, and the chip's from the pads to the partition, so the
two add. The chip's analysis takes u_core as one load that draws the
partition's power.

=========== ====== ============ ===================================================
Level       Net    Feed points  Place
=========== ====== ============ ===================================================
vimba_core  VDD    576          TopMetal1 strap pins where the chip's TopMetal2
                                VDD straps cross them
vimba_core  VSS    624          TopMetal1 strap pins where the chip's TopMetal2
                                VSS straps cross them
vimba_chip  VDD    12           each strap piece of a VDD pad, where it meets the pad
vimba_chip  VSS    11           each strap piece of a VSS pad, where it meets the pad
=========== ====== ============ ===================================================

The feed points are the [power] sources of the two sign-off configurations,
written from the final layouts of both levels.

Power is taken over the part of the testbench's workload in which all
eight channels acquire: from the enable of the last channel to the first
lock. The workload prints both times (``FIGURE all_acquiring_ns`` and
``FIGURE first_lock_ns``), and both levels name these figures as their
power window. The enable time is the end of the CHAN_EN write at the
register ring, about one frame (7.2 us) after the channels leave state 0,
and a read of CHAN_STATUS confirms that every channel is in acquisition.
The lock time is the first rising edge of a lock pin. On core-23 and
chip-12 the window runs from 86,131 ns to 12,062,139 ns.

The static drop is linear in the load current, so the drop at 1.25 times
power is 1.25 times the drop at the window's power.

Results
-------

All figures come from the whole sign-off runs of core-23 and chip-12
(``signoff run signoff/NAME.toml --record``) over the window above. The
partition draws 37.41 mW and the chip 37.47 mW, of which 37.41 mW is
u_core. The core's report is that of a whole run, so the chip's run counts
u_core with the core run's own power and needs no copy of its
configuration. The chip report's macro power, 37.4067 mW, is exactly the
core report's power_mw.

=========== ====== ================ ================ ================
Level       Rail   Window power     1.25 x power     Level's limit
=========== ====== ================ ================ ================
vimba_core  VDD    1.42 mV          1.78 mV          13.2 mV (1.1%)
vimba_core  VSS    1.74 mV          2.18 mV          13.2 mV (1.1%)
vimba_chip  VDD    0.797 mV         1.00 mV          4.8 mV (0.4%)
vimba_chip  VSS    1.17 mV          1.46 mV          4.8 mV (0.4%)
both        VDD    2.2 mV           2.8 mV           24 mV
both        VSS    2.9 mV           3.6 mV           24 mV
=========== ====== ================ ================ ================

The sum adds the worst point of each level, although they lie in different
places, so it is an upper bound. ``make targets-check`` forms it from the
two reports and rejects reports whose power was not taken over the window.

In the partition, the worst VDD drop is 1.42 mV at clkbuf_1_0_0_clk
(698.8, 987.0) um and the worst VSS drop is 1.74 mV at clkbuf_5_3_0_clk
(1218.2, 1572.8) um. The pins within 5% of these lie on two rows. The VDD
pins lie at y = 986 to 987 um from x = 696 to 718 um, at the west edge of
the logic spine beside the C3 strip. The VSS pins lie at y = 1572 to
1573 um from x = 1181 to 1351 um, on the lowest row of the north band above
the east column. The nearest feed point is 33 um (VDD) and 7 um (VSS) away,
so the drop builds up in the rails and via stacks around the clock buffers
rather than in the straps. Over all cell pins the mean drop is 0.22 mV on
both rails.

At the chip, the worst point of both nets is u_core: 0.797 mV (VDD) at
(1007.6, 1408.0) um and 1.17 mV (VSS) at (993.2, 1404.9) um, in die
coordinates.

.. figure:: images/ir_core.png
   :alt: drop over the partition, VDD left and VSS right

   Static drop over vimba_core at the window's power, VDD left and VSS
   right, on one scale from 0 to 1.74 mV (whole sign-off run of core-23,
   window 86,131 to 12,062,139 ns of the workload). A pixel is 7.56 um
   square and shows the worst pin inside it. Grey marks areas without a
   pin, mostly the SRAM strips, and a red cross marks the worst pin. Drawn
   by scripts/ir_map.py from the check's VDD.voltage.csv and
   VSS.voltage.csv.

The worst drop depends on where the current is drawn, not only on the
total. On core-20 the partition drew 37.23 mW and read 1.20 mV and
1.34 mV over the whole workload, against 36.99 mW, 1.21 mV and 1.35 mV
over the window, so the window drew 0.6% less power but showed about 1%
more drop. No whole-workload run was made of core-23.
