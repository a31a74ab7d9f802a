Clock gate copies for the clk insertion allowance
=================================================

On core-28 the mean insertion delay of clk at the core's registers, as the
sign-off extracts it, was 2.426, 1.532 and 1.027 ns at slow, typ and fast
(``make clock-tree``), over the allowances of 2.2, 1.4 and 1.0 ns that the
port budgets take from the plan (Floorplan, Port budgets), so ``make
signoff`` failed on that check although both levels ended SIGNOFF PASS.
This record traces the cause, the layouts tried, and the layout that
meets the allowances, core-29 with chip-16, built on commit dca5d9b.

Cause
-----

The tree of clk on core-28 had 3,087 buffers and a path depth of 12 to 16
levels, with a latency of 2.305 to 2.448 ns at slow by the builder's own
estimate. Its clock path to the latest register, u_tmcc_demod/fs_bm[0],
read on the final database with the sign-off's slow parasitics:

======================================== =============== ============== ======== ========
Cell                                     Master          Place (um)     Fanout   Arrival
======================================== =============== ============== ======== ========
clkbuf_0_clk (root, beside the pin)      sg13g2_buf_16   773, 8         3        0.20
clkbuf_1_0_0_clk                         sg13g2_buf_8    925, 790       2        0.47
clkbuf_2_1_0_clk                         sg13g2_buf_16   1065, 1229     7        0.73
clkbuf_4_8__f_clk                        sg13g2_buf_16   795, 1455      1        0.94
clkbuf_leaf_0_clk                        sg13g2_buf_16   302, 1486      3        1.13
clkbuf_6_11_0_clk, clkbuf_7_12_0_clk     sg13g2_buf_8    391, 1557      1, 1     1.44
clkbuf_8_11__f_clk, clkbuf_leaf_8_clk    sg13g2_buf_16   381-477, 1520  4, 2     1.74
u_tmcc_demod/u_port_gate.u_icg           sg13g2_slgcp_1  400, 1334      1        2.09
three buffers of the gate's subtree      sg13g2_buf_16/4 87-408, 1334+  3, 7, 5  2.76
======================================== =============== ============== ======== ========

The trunk reaches the north-west at 1.13 ns. The buffers of fanout 1 that
follow it are the builder's balancing delays, and the gate's own subtree
takes 0.67 ns after the gate's output to registers that lie 300 um from
it. Over all 151 gates, the subtree below a gate took 0.75 ns for the
compact banks (25 registers over 160 x 235 um) and up to 1.15 ns for the
banks that spread wide: u_fft/u_address.u_tags_gate had 55 registers over
900 x 550 um (1.146 ns), u_fft/u_butterfly's operand, difference and
product gates 90 to 124 registers over about 500 x 500 um (1.06 to 1.10
ns), u_tmcc_demod/u_port_data_gate 65 registers over 495 x 200 um (1.06
ns). The builder balances every subtree against the rest of the tree, so
the slowest subtrees set the insertion delay of all of clk; the gates
themselves were clocked at 1.48 to 1.85 ns.

Layouts tried
-------------

Each line is a scratch layout from core-28's detailed placement (commit
10cc7cc plus the change named), taken to the routed database with the
flow's ECOs and measured by ``make clock-tree CLOCK_TREE_SPEF_DIR=``, the
flow's own extraction, unless it says that only the tree stage ran. On
core-28 the sign-off's extraction read 1.052, 1.037 and 1.027 times the
flow's at slow, typ and fast, which the last column applies.

================================================== ============= ============================ ============================
Change from core-28                                Builder (ns)  Mean at registers, flow's    Sign-off's, by the ratios
                                                                 extraction (slow/typ/fast)   above (slow/typ/fast)
================================================== ============= ============================ ============================
none (core-28)                                     2.305-2.448   2.306 / 1.477 / 1.000        2.426 / 1.532 / 1.027
                                                                                              (measured)
the builder's own copies of clock gates allowed    2.305-2.448   tree stage only: the same    
                                                                 tree, 3 copies as before
-max_skew 0.25 in place of 0.15                    2.080-2.299   tree stage only              
gates split at 250 um, -max_skew 0.25              1.990-2.270   2.083 / 1.345 / 0.911        2.191 / 1.395 / 0.936
gates split at 250 um                              2.052-2.215   2.025 / 1.313 / 0.890        2.130 / 1.362 / 0.914
gates split at 150 um, -max_skew 0.25              1.986-2.267   2.033 / 1.319 / 0.897        2.139 / 1.368 / 0.921
gates split at 150 um                              2.186-2.348   2.206 / 1.420 / 0.955        2.321 / 1.473 / 0.981
gates split at 100 um                              2.174-2.304   2.118 / 1.373 / 0.938        2.228 / 1.424 / 0.963
gates split at 250 um, gates held in place         2.141-2.280   tree stage only, setup
                                                                 -0.966 ns after the tree
================================================== ============= ============================ ============================

With the scan ordering counting a gate's copies as the gate itself (below):

================================================== ============= ============================ ============================
gates split at 300 um                              2.182-2.312   2.129 / 1.367 / 0.923        2.240 / 1.418 / 0.948
gates split at 250 um (core-29)                    2.052-2.215   2.035 / 1.319 / 0.895        2.141 / 1.368 / 0.919
gates split at 200 um                              2.185-2.351   2.199 / 1.418 / 0.956        2.313 / 1.470 / 0.982
================================================== ============= ============================ ============================

- The tree builder's own option to copy integrated clock gates changed
  nothing: it made the same tree with the same 3 copies.
- A wider skew limit lowers the builder's estimate but not the routed
  mean; with the gates split, the limit of 0.15 ns gave the lower mean.
- Holding the gates at the middle of their groups (dont_touch through the
  tree) made the tree longer: the builder moves gates towards its trunk,
  and without that the trunk has to reach every gate.
- The span does not act monotonically: 250 um gave the shortest routed
  tree of the spans tried, 100 um the next. Each result is one
  deterministic layout, not a spread of draws.
- The first layouts with copies had 704 lock-up latches, because the scan
  ordering took each copy for a subtree of its own. A copy gives the same
  gated clock, so the ordering now counts the copies as the gate itself,
  and core-29 has 153 latches, as core-28 had.
- The gates' copies lengthen the enable nets. After the tree, the enable
  check of the capture port gate's copies read -1.16 ns at slow on the
  scratch layout with the 0.15 ns limit; repair closed it, and every
  gate's enable check passes on core-29 (make clock-tree, below).

core-29
-------

The clock tree stage splits each gate's registers into groups no wider
than 250 um and of at least 8 registers and gives each group beyond the
first a copy of the gate (flow/gate_split.tcl, commit dca5d9b): 149
copies of the 151 gates. The build from commit dca5d9b gives the same DEF
and netlist as the scratch layout above.

``make signoff SIGNOFF_FLAGS="--record -j 12" THREADS=4`` on commit dca5d9b
(with this record's documents uncommitted) rebuilt the chip and ran both
levels and the project's checks, 162 min in all:

- ``SIGNOFF PASS vimba_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
- ``SIGNOFF PASS vimba_chip: 30 passed; not applicable: frozen, rebuilt, faults, record``
- make clock-tree passed 36 of 36 items on the sign-off's parasitics:
  clk 2.186 / 1.393 / 0.938 ns at slow / typ / fast against 2.2 / 1.4 /
  1.0 ns (margins 0.014, 0.007 and 0.062 ns), s_clk 1.594 / 1.040 /
  0.717, ring_clk 1.248 / 0.778 / 0.516 ns; the 300 clock gates' enable
  checks at least +0.857 ns setup (slow) and +0.312 ns hold (fast).
- gate, gate-fails, targets-check (0 of 6 failed), flat-timing, pad-list,
  cell-classes, power-units and every -fails target passed.
- make scan-in-proof FAILED: the equivalence run ended INCONCLUSIVE
  (exit 2) after its 1,426 s budget, with the 149 gate copies among the
  321 registers that it found no partner for in the RTL. The proof compares
  the final netlist with the RTL, where each gate is one instance, so the
  copies need a rule of their own in the proof's job. scan-in-proof-fails
  still rejected its planted fault. make signoff therefore exits with a
  failure, and the miss stands in signoff/pending.

Figures of the whole runs (core-29 / chip-16 against core-28 / chip-15):
core setup +0.871 ns (+0.248), hold +0.086 ns (+0.074); chip setup
+1.431 ns (+1.062), hold +0.754 ns (+0.867); power 15.439 mW at the core
and 15.504 mW at the chip (15.482, 15.538); 47,061 placed cells and
863,696 um2 (47,427, 855,638); mutants 26 of 30 and 18 of 20 at the core,
26 of 30 and 19 of 20 at the chip, the same survivors; bench 345 s at the
core.

The scan_in proof with the copies merged
----------------------------------------

On core-29 the job against the RTL ended undecided, and its diagnosis
named 321 registers with no partner in the RTL, the 149 copies among
them, and 153 compare points left unmatched. The proof now runs in two
jobs (``tools/equiv.mk``, commits 923b25b and a7a5a3b):

- ``scripts/merge_gate_copies.py`` writes the final netlist with each copy
  removed and the nets of its gated clock driven by its gate's: 149 copies
  merged into 77 gates. The job of before proves that netlist equal to the
  RTL, with scan_en held at 0 and scan_in free: EQUIVALENT (exit 0), 18
  outputs and 3,672 SRAM pins, in 17 s of wall time at 8 threads, where
  the same job on the netlist with the copies had run out of its 1,426 s
  budget.
- A second job proves the merged netlist equal to the final one register
  by register (registers paired, copies of a clock gate allowed, no input
  held): EQUIVALENT (exit 0), 7,487 registers paired, 149 copies, 40,522
  points, in about a second.
- ``make scan-in-proof-fails`` keeps its first case (scan_in[0] ORed into
  the data of u_status_out/alert[0]: NOT-EQUIVALENT, exit 1, at alert[0]
  after 6 frames) and adds a second: a copy of the final netlist in which
  the copy u_capture/g_channel[0].u_channel_gate.u_icg_split1 takes the
  enable of channel 1's gate. The paired job refuses it with exit 2 and
  the reason unmatched-registers, naming that copy, which the claim
  requires.

Whole run with the proof
------------------------

Both levels were built again from an empty build folder (commit 365eae9,
whose layout inputs are those of dca5d9b; core in about 3 minutes, chip in
about 7), and ``make signoff SIGNOFF_FLAGS="--record -j 12" THREADS=4`` ran
on commit 3c9b7f9 in 78 min:

- ``SIGNOFF PASS vimba_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
- ``SIGNOFF PASS vimba_chip: 30 passed; not applicable: frozen, rebuilt, faults, record``
- The record wrote the same 17 figures at each level as the run on
  dca5d9b: runs/signoff.csv did not change.
- make exited 0: gate and gate-fails (chains of 1,796/1,796/1,796/1,795
  flops, MBIST passes), targets-check (0 of 6 failed), flat-timing
  (0 failures, setup +0.937 ns, hold +0.086 ns), clock-tree (clk
  2.186 / 1.393 / 0.938 ns against 2.2 / 1.4 / 1.0 ns; enable checks
  +0.857 ns setup at slow, +0.312 ns hold at fast), pad-list,
  cell-classes, scan-in-proof, power-units and every -fails target
  passed.
- The bench's runs took 178 s at the core and 216 s at the chip; static
  drop at 1.25 times power VDD 2.0 mV and VSS 2.2 mV (targets-check);
  6,987 setup repair buffers, and 153 lock-up latches with 105 tie cells
  (5,204 um2) (cell-classes).
- ``make handoff`` on commit 9749be2 wrote 24 views with the manifest of
  that commit (not dirty), both verdicts PASS, 0 of 50 and 55 inputs
  changed.

Release run
-----------

A clean clone of commit 9749be2, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS="--release -j 12" THREADS=4
PYTHON=/usr/bin/python3`` in 97 min, building both levels on the way:

- ``SIGNOFF PASS vimba_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS vimba_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults``
- The record matched 19 of 19 figures at each level, and make exited 0
  with every project check passed, scan-in-proof and clock-tree included.
- The clone's final DEF and netlist of the core and final DEF of the chip
  are byte-equal to those of the build above, and so is the core's
  picture. The final GDS files of both levels differ in their bytes (3,000
  bytes of the core's, most of the chip's), and KLayout's layout compare
  (LayoutDiff, run by hand, not in the tree) found each the same layout as
  the main build's, 499 and 573 cells.
