Routed partition at sign-off
============================

The routed partition (channels of 100 and 140 um, global route with 81
Metal3 edges over) routed in detail with no violation, no antenna violation
and no open. Extracted timing in the flow showed hold misses of up to
0.145 ns at the fast corner on 24 ends (SRAM inputs of g_cap[1], the sample
word registers, one scan input in shift). A hold ECO on the routed database
takes out decap and fill within 15 um of each pin, repairs hold to 0.05 ns
in shift and then in the layout mode, routes incrementally and refills the
gaps with fill cells.

The first sign-off of timing (``--only slack,electrical``) passed slack in
every mode and corner and failed on electrical items:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 163 s
   figures: period_ns=8.695 setup_slack_ns=0.078046 hold_slack_ns=0.025524
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer9395/X 327 fF (at most 300)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...

The scan outputs are driven by their test-mode AND gates, so each now gets a
buffer before its port. The load misses are buf_1 drivers of long top-level
nets, which the flow's extraction reads at 290 fF and sign-off's, with
maximum RC, about 12% higher. A second ECO that also ran repair_design on
the routed database failed badly: the rows are full of decap, so the new
buffers were legalized far from their nets, and setup went to -16.6 ns at
the slow corner. That ECO was taken back. A margin of 20% on loads and
slews in repair at placement did not serve either: in a trial build,
sign-off found setup at -0.584 ns (u_tmcc_demod/update_channel[0] to
sync[8]) and slews up to 2.9 ns at SRAM data inputs behind hold cells, so it
was not kept. The load misses stand open.

============================== ============ ============ ============
Figure                         Routed       Hold ECO     Hold and load
                                                         ECO (undone)
============================== ============ ============ ============
setup WNS, slow, worst mode    0.108        0.091        -16.600
hold WNS, fast, worst mode     -0.145       0.055        0.055
router violations              0            0            0
cells (no fill or decap)                    51,439       51,538
============================== ============ ============ ============

Setup figures are the flow's, on its own extraction, over func, shift,
capture and mbist.

The whole sign-off of this layout (``build/signoff/core-full``) gave, for the
checks that had finished when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   FAIL  bench        11 of 12 items passed
           fail run/test=test_mode: %Error: front_end.sv:565: Assertion failed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   ERROR coverage     1 of 2 items passed (the same bench run)
   FAIL  electrical   17 of 37 items passed
           fail slew/func/slow_1p08V_125C: 13 pins over; worst
             g_cap[1].g_used.u_buf.u_mem/A_DIN[11] 2.954 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
             rebuffer1558/X 338.4 fF (at most 300), rebuffer9393/X 322.4 fF
   PASS  corners      18 of 18 items passed
   PASS  slack        84 of 84 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  macros       19 of 19 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       32 of 32 items passed
   PASS  sdc          44 of 44 items passed
   PASS  lvs          13 of 13 items passed
   PASS  routing      5 of 5 items passed

The worst slew is a hold repair artifact: a buffer that drives the data
input of both strips of a channel was sized into a delay cell
(rebuffer1558, sg13g2_dlygate4sd3_1, 338 fF). The flow's own electrical
report, on its extraction, did not show it, so the next run must hold delay
cells off nets into SRAM inputs with more than one load, or check slews
with sign-off's margin. The failing bench run (test_mode) is an assertion
in the RTL that the layout does not touch.
