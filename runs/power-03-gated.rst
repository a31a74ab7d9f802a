Power by unit with the clock gates of release 1.1
=================================================

The clock gates of release 1.1 took the core's power over the all-acquiring
window from 37.41 mW (release 1.0, layout core-23) to 14.75 mW (layout
core-26), at the typical corner, with the same locked workload and the same
window of 86,131 to 12,062,139 ns. Both tables come from ``make
power-units`` on the sign-off command's power table of a whole run: the
1.0 release run of commit 1e18675 (run record "Power by unit on the
release 1.0 layout") and the whole run of core-26 recorded as "Release
1.1". The register activity comes from ``make power-activity`` on the RTL
of each release.

======================= ========= ========= ======= ============= =============
Unit                    1.0 (mW)  1.1 (mW)  Flops   Changed, 1.0  Changed, 1.1
======================= ========= ========= ======= ============= =============
tracking                9.558     0.720     1,460   8.6%          1.4%
fft                     7.637     1.692     1,079   10.7%         10.4%
tmcc_demod              3.958     0.463     554     0.05%         0.0%
tmcc_decode             3.325     0.165     478     0             0
front_end               2.657     2.662     1,974   100%          100%
capture                 2.484     0.413     365     10.2%         10.2%
ring_if                 1.904     1.680     473     16.0%         16.0%
status_out              1.286     0.819     177     100%          100%
mbist_ctrl              0.577     0.724     80      0             0
sample_if               0.424     0.447     85      100%          100%
top level               3.559     4.928     454     9.9%         9.9%
no unit                 0.037     0.039
total                   37.407    14.752    7,179
======================= ========= ========= ======= ============= =============

"Changed" is the share of window cycles in which any register of the unit
changes. Tracking's share fell because its free-running pipeline stages
now hold while the unit is idle.

================= ========= =========
Class             1.0 (mW)  1.1 (mW)
================= ========= =========
clock tree        12.040    6.660
registers         23.607    6.268
logic             1.510     1.572
SRAM              0.213     0.213
other             0.037     0.038
================= ========= =========

The gated units' flops now cost 0.3 to 1.6 uW each against about 7 uW in
1.0. What is left is mostly ungated: the top level's SRAM read registers
(448 flops, 1.9 mW of register power and a share of the upper tree's 2.7
mW), the ring interface's ring_clk shift register and crossing registers,
the MBIST controller, and the status unit's and sample interface's
counters, which change on every cycle. The top level and mbist_ctrl rose
because more of the shared upper tree is now attributed to the flops that
are still clocked on every edge.

Cells that the layout added (clock and repair buffers) are shared among
the units that they drive in proportion to their input pins, so 3.4 mW of
shared tree is split that way, not by the power of what it drives. The
activity comes from a two-state RTL simulation, the power from the sign-off
command's simulation of the final netlist. Only the all-acquiring window
was measured; in it no channel is locked, so the TMCC decoder never runs.
