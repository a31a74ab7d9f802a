Sample bus budgets in the test modes and at the chip
====================================================

Run core-15 missed setup in shift and capture by 0.403 ns on one path,
s_data[3] into a falling-edge sample flop. The test modes timed every
functional input on clk at 40% of the 40 ns period (16.7 ns at the core),
and a falling-edge flop captures at 20 ns, so the pad, the hold delay cell
and the wire had 3.3 ns less the clock latency. The sample bus is double data
rate, so the tester now drives s_data and s_strobe by 20% of the period
(8.0 ns at the pin, 8.7 ns at the core), which leaves each half 12 ns.

Run core-16 rebuilt the core from synthesis with that budget (``make gds
views``, about five minutes). Sign-off of slack and electrical on it::

   PASS  electrical   37 of 37 items passed
   FAIL  slack        84 of 86 items passed
         fail pending/setup/shift/slow_1p08V_125C: nothing fails under the pending row
   figures: period_ns=8.695 setup_slack_ns=0.15042 hold_slack_ns=0.038974

The chip on the core-16 views then missed hold at its pins, against the
partition's functional view::

   fail hold/func/slow_1p08V_125C: -0.084782 ns, s_data[8] to u_core/s_data[8]

   61.7463 v s_clk (in)
   62.7249 v u_pad_s_clk/p2c (sg13g2_IOPadIn)       0.9786
   64.2540   data required time (view hold time 1.4498)
   64.1692   data arrival time

The core's minimum for the sample bus allowed 1.5 ns for the clock's
insertion delay, and s_clk's falling edge through its input pad (up to
1.0 ns) and its tree took more. The allowance for the sample bus is now
2.0 ns (core minimum -0.7 ns), so the core's own hold repair pads the bus.
The port delay cell that the electrical ECO had added to s_data[9] for the
chip was then in the way: the ECO stopped with RSZ-3017 on a hold cell under
dont_touch, and it was taken out (``ECO_DELAY_PORTS`` empty).

Run core-17 is that rebuild:

=============================== ============ ============ ============
Figure                          core-15      core-16      core-17
=============================== ============ ============ ============
setup, shift and capture, slow  -0.403       +0.150       +0.082
(sign-off, ns)
hold, worst mode and corner     +0.060       +0.039       +0.050
(sign-off, ns)
electrical items passed         37 of 37     37 of 37     37 of 37
chip hold at the pins, slow     -0.118       -0.085       +1.022
(sign-off, ns)
chip setup, worst (sign-off)    +0.919       -4.385       +0.177
=============================== ============ ============ ============

The chip's setup of -4.385 ns on core-16 was scan_out in func: the views
now carry the scan arcs, and outside the test modes the partition gates
scan_out with test_mode, which a block's view cannot show. The chip's
constraints hold the partition's scan_out pins at 0 outside the test modes.

In shift and capture the chip's sign-off still finds the partition's
ring_clk pin without a clock. Views written in a test mode (clk on every
flop) were tried, but a block takes one Liberty view for all modes, and a
mode's variables reach only its SDC, so this stays a pending row of the
tool's, and flat timing times the test modes across both levels.
