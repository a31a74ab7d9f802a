No overflow at global route
===========================

On run core-17 global routing ended with 145 gcell edges over capacity, 136
of them on Metal3 and nearly all at the mouth of the east C6/C7 channel::

   Metal3          496606        142489           28.69%             2 /  0 / 136
   [INFO GRT-9011] Tightest area (1123.2, 849.6) (1152.0, 878.4) um: 132% of
   what detailed routing can fill; 2.5% of the die is above 100%.

The nets there were the capture unit's and the FFT read selector's. The
selector's first level (one a22oi per pair of buffers) stands in each
channel, but the placer had put its last level (32 nand4) and the 32
registers of ``u_fft/u_read_select.word`` inside the C6/C7 channel. The
other three pairs' partial words (96 nets) then ran in through that mouth
and the selected word (32 nets) ran back out, 128 crossings where 32 do.
About 461 nets crossed the mouth. Metal5, the other horizontal layer, was
full there (14 to 17 of its 17 tracks a row), and the via stacks of the
TopMetal1 straps at x 1,146.5 and 1,185.4 um took 4 of Metal3's 32 tracks
a row; its average use of 19.5% comes from the strips.

Judged at global route (about two minutes from the floorplan):

=================================================== ========= ==================== ==================
Change                                              Overflow  Tightest area        Setup, slow (ns)
=================================================== ========= ==================== ==================
none (core-17)                                      145       C6/C7 mouth, 132%    +0.749
placer's routability mode                           139       C6/C7 mouth, 132%    +0.749
region for the selector in the middle of the spine  568       T/P mouth, 133%      -0.336
soft blockages at the east mouths                   12 to 19  C6/C7 or T/P mouth   +0.605 to +0.628
region beside the C6/C7 mouth, kept through the     0         T/P mouth, 115%      +0.470, and the
flow, T/P channel 160 um                                                           hold ECO failed
region beside the C6/C7 mouth for global placement  0         T/P mouth, 115%      +0.877
only, T/P channel 160 um (on the flow before the
sample bus change)
=================================================== ========= ==================== ==================

The routability mode is already on in the placer. A region kept through
the flow leaves a hole of about 21,000 um2 in the spine, since the
legalizer keeps every other cell out of it, and decap then fills it; the
hold ECO later found no room for its buffers (DPL-0038). The region is
therefore dropped after global placement. Once the C6/C7 mouth was clear,
the T/P channel's mouth came next (262 to 392 edges), with about 590 nets of
mostly tmcc_demod, and the channel grew from 140 to 160 um, which the west
column has to spare below the east column.

On main, with the sample bus's budgets of core-17, two more things came up.
The router stopped on a cell in the north row whose pin A2 lay under the
ring_clk port's Metal2 pin (DRT-0073, no access point): no cell now stands
within 1 um beside or 4 um below a port's pin. And one Metal2 edge beside
the pilot store's corner stayed over (usage 24 against an adjusted capacity
of 25); Metal2's reserve went from 0.30 to 0.25, which cleared it.

Run core-18 is the result (``make gds views``):

=============================== ============ ============
Figure                          core-17      core-18
=============================== ============ ============
global-route overflow           145          0
router violations               0            0
setup, slow, worst functional   +0.497       +0.720
mode (flow, ns)
setup, shift and capture (flow) +0.185       +0.304
hold, worst mode, slow / fast   +0.126 /     +0.095 /
(flow, ns)                      +0.051       +0.055
cells, final                    51,594       51,719
=============================== ============ ============

Flow figures are the flow's own extraction. Only one placement was tried
for each change, and the mouths are near their limits, so another netlist
could tip one again.

Last electrical repair and port buffers
---------------------------------------

A whole sign-off run on core-18 was stopped after its first checks had
failed. Electrical found an SRAM data pin at 1.141 ns of slew (limit
0.595 ns) and one load of 392 fF (limit 300), both on nets that the hold
ECO had loaded after the electrical ECO; the electrical ECO now runs once
more at the end of the ECO stage (run core-19). Slack found scan_in[3] into
a scan data pin at -2.60 ns in func: the scan_in multicycle had been taken
out of sign-off's modes because that check had reported it matching no
path, a report that came from a constraint file edited during the run.
It is back in func and mbist, with a reason on each line.

On core-19, sign-off's electrical check found s_strobe and scan_in[0]
driving a flop with no buffer between; the input buffers had come only
from hold repair. The detailed placement step now runs buffer_ports on the
inputs (nine buffers), run core-20.

=============================== ============ ============
Sign-off, --only slack,         core-19      core-20
electrical
=============================== ============ ============
setup, worst mode, slow (ns)    +0.135       +0.175
hold, worst mode and corner     +0.030       +0.047
(ns)
electrical items passed         36 of 37     37 of 37
global-route overflow           0            0
router violations               0            0
=============================== ============ ============

On the core-20 netlist (build/vimba_core/final.v, sha256 dc3be9873ec11465)
the project's gate-level runs pass: scan shift through four chains (1,795,
1,795, 1,794 and 1,794 flops), MBIST started through the ring (DONE, no
failing memory), and no control output unknown after reset; each found its
planted fault (``make gate gate-fails GATE_NETLIST=...``).
