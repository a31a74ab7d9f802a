Frozen outline with pins off the straps and the electrical ECO
==============================================================

Run core-14 showed one router violation on the frozen outline, a Metal2
short between the lock[1] pin and VSS at the north edge: the pin lay under
a TopMetal1 strap whose via stack lands on Metal2 at the edge rail. Pins on
the north and south edges now keep 3 um clear of each strap. The back end
ran again from the floorplan, this time through the electrical ECO of
core-13 (``make eco2 views gds``, 4 threads, routing at the flow's 8).

Sign-off of slack and electrical on this layout
(``signoff run signoff/vimba_core.toml --only slack,electrical``)::

   PASS  electrical   37 of 37 items passed, 277 s
   FAIL  slack        82 of 84 items passed, 278 s
         fail setup/shift/slow_1p08V_125C: -0.40304 ns (at least 0), s_data[3] to
         u_sample_if/u_capture.fall_i[3]$_DFF_NN0_/D; 1 of 16146 endpoints miss
   figures: period_ns=8.695 setup_slack_ns=-0.40304 hold_slack_ns=0.059661

============================== ============ ============ ============
Figure                         core-12      core-14      core-15
============================== ============ ============ ============
core side (um)                 1,844.64     1,814.40     1,814.40
utilization of free area       52.3%        56.5%        56.3%
global-route overflow          81 edges     60 edges     59 edges
router violations              0            1            0
setup, func and mbist, slow    +0.620                    +0.483
setup, shift and capture, slow +0.065                    -0.403
hold, fast                     +0.047                    +0.060
electrical items               17 of 37                  37 of 37
============================== ============ ============ ============

Slack figures are sign-off's (core-12 from its slack run, core-15 from the
run above); core-14 was not judged by sign-off.

The one miss is s_data[3] into a falling-edge sample flop in shift and
capture. The test modes time the functional inputs on clk at 16.7 ns, 40%
of the 40 ns period, and a falling-edge flop captures at 20 ns, so the pad,
the hold delay cell and the wire must fit 3.3 ns less the clock's latency.
In shift the scan mux selects the scan input, so this D path carries
nothing; in capture it is real, and the sample bus must then be driven
earlier in the cycle than the other inputs. The test modes' input timing of
the sample bus is still to be settled in the constraints, and stands in
signoff/pending.

Not run on core-15: the rest of the sign-off command (DRC, LVS, IR, gate
simulation, equivalence), the chip on this outline, and the gate-level
simulations of its netlist.
