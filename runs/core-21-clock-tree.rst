Clock insertion delay against the port budgets
==============================================

The core's port budgets count from the mean clock arrival at the registers.
They allow 1.5 ns for the insertion delay of clk and ring_clk and 2.0 ns for
that of s_clk (plan, "Port budgets"). Run core-21 measured the routed trees
of the final core in the build folder, the rebuild whose routed DEF equals
that of core-20, with ``make clock-tree``. Each mode (func, shift) and
corner (slow, typical, fast) had a session of its own, with one corner's
views loaded, parasitics extracted with the platform's rules and clocks
propagated. Nothing was rebuilt.

The latency of a pin is that of the rising source edge, midway between the
early and late arrival, so the 5% derates cancel. Registers are every
edge-triggered flop that the clock reaches in the mode. The 44 SRAM clock
pins (A_CLK, B_CLK and their BIST clocks) are counted apart. The mean at the
registers is compared with the allowance, because it is the figure that the
budgets' derivation assumes. The maximum is shown against it for
information.

=========== ====== ======== ========= ======= ======= =======
Clock       Mode   Corner   Allowance Mean    Max     Result
=========== ====== ======== ========= ======= ======= =======
clk         func   slow     1.500     1.716   1.836   over
clk         func   typical  1.500     1.105   1.178   within
clk         func   fast     1.500     0.762   0.843   within
clk         shift  slow     1.500     1.718   1.836   over
clk         shift  typical  1.500     1.106   1.178   within
clk         shift  fast     1.500     0.762   0.843   within
s_clk       func   slow     2.000     2.881   2.928   over
s_clk       func   typical  2.000     1.805   1.834   within
s_clk       func   fast     2.000     1.163   1.183   within
ring_clk    func   slow     1.500     1.744   1.802   over
ring_clk    func   typical  1.500     1.099   1.136   within
ring_clk    func   fast     1.500     0.720   0.743   within
=========== ====== ======== ========= ======= ======= =======

Latencies are in ns. In shift, s_clk and ring_clk are no clocks, and clk
reaches the sample and ring registers through the clock muxes.

=========== ====== ======== ========= ============= ======= ============== ======= =========
Clock       Mode   Corner   Registers Min to max    Spread  Worst skew,    Levels  Buffers
                                                            setup / hold           (others)
=========== ====== ======== ========= ============= ======= ============== ======= =========
clk         func   slow     6,908     1.613-1.836   0.223   1.149 / 0.605  10-13   2,155 (44)
clk         func   typical  6,908     1.052-1.178   0.126   0.796 / 0.358  10-13   2,155 (44)
clk         func   fast     6,908     0.729-0.843   0.114   0.624 / 0.223  10-13   2,155 (44)
clk         shift  slow     7,178     1.613-1.836   0.223   1.149 / 0.605  10-13   2,230 (49)
s_clk       func   slow     42        2.853-2.928   0.075   0.572 / -0.369 7-8     14 (4)
ring_clk    func   slow     228       1.717-1.802   0.085   0.400 / -0.187 7       65 (1)
=========== ====== ======== ========= ============= ======= ============== ======= =========

The spread is the maximum less the minimum over the registers, and the
worst skew is report_clock_skew's, with uncertainty and CRPR. The SRAM
clock pins lie at 1.638 to 1.763 ns (mean 1.710) at slow, within the
registers' range. Levels are the cells from the port to a register, muxes
and clock gates included. The other cells are the 44 clock gates, the two
clock muxes and the three inverters ahead of the falling-edge sample flops.
The spread of clk at slow exceeds the builder's 0.15 ns, as the builder
foretold::

   [WARNING CTS-0912] The tree of clk has a skew of 130.4 ps, and routing may add 86.3 ps.

The worst pair for clk is a register against the CLK pin of a histogram
bank's clock gate, which the tree reaches early (CTS-0927), so it is a
gating check and not a register pair.

Every clock exceeds its allowance at the slow corner, and each is within
it at typical and fast. The derivation takes each pad delay at its worst
corner and one allowance serves every corner, so the allowance must cover
the tree at slow. The causes differ by clock.

- clk enters at the south edge. Its root buffer stands beside the port
  (y 227 um), the trunk runs about 790 um north to the die's centre, and
  the next five levels stand within 30 um of one another there. A path to
  the pilot store in the north-west reaches 0.82 ns at that point and
  1.84 ns at its leaf, 12 levels from the port.
- s_clk enters on the west edge at y 1,484 um, beyond the west strips,
  and its mux and 42 registers stand in the spine between y 571 and
  730 um. The builder took the port's net as a tree of one sink (the mux)
  and put three buffers on 2,127 um of wire (CTS-0901, 637.8 ps). Repair
  step 3, in shift, where s_clk is no clock, sized them from
  sg13g2_buf_16, buf_8 and buf_8 down to sg13g2_buf_1. The mux output
  then arrives at 2.26 to 2.51 ns, of the registers' 2.88 ns.
- ring_clk enters on the north edge. Its one buffer drives about 680 um
  to the mux in the spine and was sized from sg13g2_buf_16 to buf_1 in
  the same step. The mux output arrives at 0.99 to 1.10 ns, and five
  levels follow to the ring_if registers.

With the four buffers put back to their tree sizes in a session of its own
(replace_cell, no reroute, so the extraction warned that their nets were
open), the mean at the registers at slow was 1.267 ns for s_clk and 1.086
ns for ring_clk. This is an estimate, but it shows that the two pre-mux
paths, not the trees after the muxes, take the allowances.

Two changes would close this. The four pre-mux buffers can be kept from
the test-mode repair (set_dont_touch after the tree, as the hold cells are
kept), which brings s_clk and ring_clk within their allowances by the
estimate above. For clk, the derivation should take the routed tree's mean
at the registers at slow, with the step to sign-off's extraction, which
points to an allowance of 2.0 ns. That moves the minimum of scan_in, and of
every functional input in the test modes, to -2.7 ns and adds 0.5 ns to the
maximum of the status and scan outputs, and the chip must then be timed
again.

Both were tried in run core-22, a rebuild of the core from synthesis in a
build folder of its own, with the kept buffers in the clock tree stage, a
clk allowance of 2.0 ns (ring_clk kept 1.5 ns and s_clk 2.0 ns) and the
electrical ECO able to buffer a net that drives or feeds a kept hold cell,
which the first attempt stopped at (RSZ-3003). ``make clock-tree`` on its
final database passed:

=========== ========= ======= ======= =======
Clock       Allowance Mean    Max     Result
=========== ========= ======= ======= =======
clk         2.000     1.913   2.035   within
s_clk       2.000     1.325   1.386   within
ring_clk    1.500     0.955   0.964   within
=========== ========= ======= ======= =======

These are the slow corner in func. The three kept buffers of s_clk and the
one of ring_clk took 1.56 and 0.79 ns off their trees. The tree of clk came
out 0.20 ns slower than in core-20, with 10 to 11 levels, so 2.0 ns leaves
0.09 ns by the flow's extraction and none by sign-off's (clock_latency_ns
2.043, the largest mean).

Sign-off on core-22 (``--only slack,clocks,electrical,sdc,constrained,
exceptions``) passed slack in all 84 items (setup +0.113 ns, hold +0.026
ns), clocks, sdc, constrained and exceptions, and failed electrical in 16
items::

   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst eco_hold21656/X 466.7 fF (at most 300), eco_hold21971/X 449.5 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 12 pins over; worst eco_hold21972/A 3.021 ns (at most 2.507), u_sample_if/u_capture.fall_i[8]$_DFF_NN0_/D 2.953 ns (at most 2.507)

After routing, the falling-edge sample flops (fall_i) missed hold in func
at the fast corner by up to 0.406 ns, behind a single buffer from s_data.
Repair had seen the same path at +0.121 ns, because the placement's
estimate of the 2,000 um net from the west edge to the spine gave it
0.74 ns where the route gives 0.28 ns. The routed ECO put a delay cell at
each of those D pins, but the rows round them hold no fill or decap to
remove, and detailed placement moved four of the cells by up to 581 um,
whose wires then broke the capacitance and slew limits.

Run core-23 adds a chain of delay cells behind each sample input at the
clock tree stage, with a hold margin of 0.6 ns at the fast corner to cover
that estimate (s_data[0] to [9] took 0 to 2 cells each). Nothing else
changed. Its ECO placed no cell far from its place, and ``make clock-tree``
passed:

=========== ========= ======= ======= =======
Clock       Allowance Mean    Max     Result
=========== ========= ======= ======= =======
clk         2.000     1.907   2.023   within
s_clk       2.000     1.243   1.300   within
ring_clk    1.500     0.953   0.963   within
=========== ========= ======= ======= =======

Sign-off on core-23 (``--only slack,clocks,electrical,sdc,constrained,
exceptions``) passed all six checks: slack 84 of 84, electrical 37 of 37.

=========================== ============ ============
Figure                      core-20      core-23
=========================== ============ ============
setup, func, slow           +0.175 ns    +0.441 ns
setup, shift, slow          +0.293 ns    +0.004 ns
hold, fast                  +0.047 ns    +0.003 ns
clk mean at slow (sign-off) 1.812 ns     2.032 ns
=========================== ============ ============

The new worst paths are in the test modes, where every functional input
takes the scan inputs' budget: rst_n into the falling-edge sample flop
fall_strobe (recovery at half the shift period) and scan_in[3] into its
first flop (hold at fast). Both follow from the minimum of -2.7 ns, and
neither has room for a larger clk allowance. The sign-off's extraction
puts the mean of clk 0.032 ns above its 2.0 ns allowance, where the flow's
puts it 0.093 ns below; ``make clock-tree`` judges by the flow's. The
layout of core-23 replaces that of core-20, and the partition's budgets
now cover its trees at every corner by the flow's extraction.
