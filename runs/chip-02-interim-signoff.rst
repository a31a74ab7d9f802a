Chip sign-off on the placed partition's views
=============================================

The partition's signed views did not exist yet, so the chip's layout and
timing checks ran on scratch views of its placed database: the clamped
abstract and one timing model a corner, written before the clock tree
(``-D core_views=build/vimba_chip/core``). The chip's own layout was the
routed one of the top grid record.

Configuration
-------------

The first runs could not read the layout:

.. code-block:: text

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
   referenced (bondpad_70x70) for instance (IO_BOND_u_pad_alert_0)

Outside an early run the command reads only the kit's core cells, so
``[platform] lef`` now names the kit's technology, core cells, I/O cells
and bond pad, the same files the layout was made with.

The routing check then failed on the ports:

.. code-block:: text

   error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm alert[0]
   fail top_layer: 45 nets above Metal5: alert[0] on TopMetal2 at 2501.000 390.000 um, ...

The bond pads and the pad edges each gave a port pin on TopMetal2. Each
port is now a single pin on its bond pad's Metal5, and routing passes:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 5 s
   PASS  placement    3 of 3 items passed, 2 s
   PASS  grid         11 of 11 items passed, 7 s
   PASS  macros       7 of 7 items passed, 9 s
   ERROR antenna      0 of 1 items passed, 2 s
           error run: no cell's LEF has an ANTENNAGATEAREA, so there is nothing to check against

The top holds no gate of a core cell, and the abstract of an unrouted
partition carries no antenna areas (its ports are not wired to its cells),
so the antenna check has nothing to judge until the routed partition's
abstract exists.

Slack and electrical
--------------------

.. code-block:: text

   FAIL  slack        58 of 72 items passed, 4 s
         fail output_setup/func/slow_1p08V_125C: -20.803 ns (at least 0), u_core/scan_out[2] to scan_out[2]
         fail hold/shift/slow_1p08V_125C: -17.874 ns (at least 0), scan_in[1] to u_core/scan_in[1]
   FAIL  electrical   13 of 37 items passed, 4 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_pad_clk/p2c 39.05 ns (at most 1.2)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_clk/p2c 1.518e+04 fF (at most 511.9)
         note: 22 listed pad pins face the board: their load is held to their delay tables' range

Every miss comes from the scratch views. Without a clock tree the clk pin of
the model carries the whole clock net (15 pF), so the clock pad's output
slews 39 ns and every clocked arc of the model inherits it. None of these
figures says anything about the routed partition. The board load of the
output pads passes through ``[[timing.macro_pin]]`` as intended.

============================ ================ ================
Check                        First run        Last run
============================ ================ ================
routing                      fail (2 items)   pass
placement, grid, macros      pass             pass
antenna                      cannot run       cannot run
setup WNS, slow (ns)         -20.803          -20.803
hold WNS, slow (ns)          -17.875          -17.874
============================ ================ ================

Not run: drc, lvs, power and ir in the sign-off command, which need the
partition's GDS and its own sign-off run.
