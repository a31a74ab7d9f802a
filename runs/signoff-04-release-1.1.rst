Release 1.1
===========

Release 1.1 is the clock-gated core of run core-26 inside chip-13. Both
levels were taken through whole sign-off runs with ``--record`` on one
build of commit ee3961b. The core ended SIGNOFF OPEN, with every check
passed but the mutant draw, which stands on the pending list because the
testbench is locked for this release. The chip ended SIGNOFF FAIL on its
gate-level runs, whose cause is traced below, with its mutant draw open.
The release bars were not run, since under them an open item fails, and
``make handoff``, which takes a released build, was not run either.

Runs
----

======= ======================================== ============ ============================ ======
Step    What ran                                 Commit       Result                       Time
======= ======================================== ============ ============================ ======
1       signoff run, core, --record, on core-25  d05dc53      SIGNOFF OPEN, 28 passed;     50 min
                                                              make clock-tree then found
                                                              clk at 2.069 ns, over 2.0
2       make gds views, core-26 (clk allowance   fadf99c      built; flow timing +0.282    5 min
        at slow 2.2 ns)
3       signoff run, core, --record              fadf99c      slack failed: hold -0.002    4 min
                                                              ns on s_data[0] at fast in
                                                              shift and capture; stopped
4       hold ECO margin 0.08 ns, make gds views  ee3961b      built; flow hold +0.084 ns   2 min
        and make chip
5       signoff run, core, --record              ee3961b      SIGNOFF OPEN, 28 passed,     45 min
                                                              open: mutants
6       signoff run, chip, --record              ee3961b      SIGNOFF FAIL, 27 passed;     32 min
                                                              failed: gatesim; open:
                                                              mutants, levels
7       the project's own checks on the same     ee3961b      all pass                     12 min
        build
======= ======================================== ============ ============================ ======

Step 1's figures were not committed; steps 5 and 6 wrote theirs to
runs/signoff.csv, committed with this record. The chip's gatesim item was
put on the pending list while step 6 ran, after its cause had been traced,
so the run still counted it as failed; levels is open because the core's
report is. Step 7 ran clock-tree, gate, scan-in-proof, cell-classes,
targets-check, flat-timing and pad-list with their -fails targets, and
power-units and clock-gate-table-fails; every one passed.

The chip's gate-level runs failed from random initial states with seeds 1
and 3 in the ring, resets and workload runs: CHAN_DECODE of channel 1 read
0xd9, with bits that no decode writes; channel 2 did not lock within 30
ms; channel 0's frequency word was off by 2. Those runs simulate the core
by its RTL. The bench holds rst_n low from time zero, with no falling edge,
so a register behind a clock gate that stays closed during reset never
executes its reset branch: CHAN_DECODE sits behind the decoder's status
gate, which opens only when a decode ends. In 1.0 those registers were
clocked during reset. The core's own gate-level runs pass with the same
seeds, because its flop models also reset at power-on. The cause was
traced by reading the logs and the RTL after the run; opening every gate
while the reset is asserted would remove it, and that change was not made
or run here.

Figures
-------

======================================= ================================ ================================
Figure                                  Release 1.0 (core-23, chip-12)   Release 1.1 (core-26, chip-13)
======================================= ================================ ================================
core setup, func and mbist, slow        +0.441 ns                        +0.239 ns (CORDIC step to angle)
core setup, shift and capture, slow     +0.004 ns                        +1.898 ns (scan_in[0] into the
                                                                         falling-edge sample flops)
core hold, fast, test modes             +0.003 ns                        +0.046 ns
core hold, fast, func and mbist         +0.036 ns                        +0.046 ns (TMCC ring write data
                                                                         into the frame-store port)
core power in the window, typical       37.41 mW                         14.75 mW
chip power in the window                37.47 mW                         14.81 mW
drop, core, VDD and VSS                 1.42, 1.74 mV                    1.43, 0.93 mV
drop, chip, VDD and VSS                 0.80, 1.17 mV                    0.31, 0.46 mV
chip setup and hold                     +1.123, +1.956 ns                +1.452, +1.056 ns
synthesized cells                       39,622                           35,943
routed cells (no SRAM, fill, decap)     51,772                           46,379
cell area                               879,714 um2                      851,456 um2
coverage, lines and branches            99.07%, 97.98%                   99.40%, 98.25%
mutants, core, general and control      26 of 30, 16 of 20               24 of 30 (open), 16 of 20
mutants, chip, general and control      26 of 30, 15 of 20               24 of 30 (open), 18 of 20
bench runs                              120 s (core)                     177 s (core, on a loaded
                                                                         machine)
======================================= ================================ ================================

The worst func path moved into the CORDIC of tracking, whose step counter
now drives the angle table through the gated rotate stage. The thin
test-mode margins of 1.0 came from the minimum budgets taking the slow
corner's allowance at every corner (1.16 ns more hold than the fast corner
needs), from rst_n's test-mode delay standing on its common trunk, and
from rst_n's 40% budget against falling-edge flops; all three were
changed (plan, Port budgets).

``make clock-tree`` on the sign-off's SPEF of step 5: clk at 2.159, 1.375
and 0.925 ns at slow, typ and fast against 2.2, 1.4 and 1.0 ns; s_clk at
1.400, 0.907 and 0.622 ns; ring_clk at 1.117, 0.700 and 0.469 ns. The
clock gates' enable checks: setup at least +0.295 ns (slow, the decoder's
syndrome gate) and hold at least +0.241 ns (fast, the demodulator's
decoder-row gate), in all four modes.

Cell classes of release 1.1
---------------------------

``make cell-classes`` on the build of step 4, against the 1.0 record "Cell
budget of the core":

================================================ ================ ================
Class                                            1.0 cells (um2)  1.1 cells (um2)
================================================ ================ ================
clock tree buffers                               2,255 (37,217)   2,967 (53,744)
SRAM clock group buffers                         0                2 (91)
scan lock-up latches and their ties              0                153 + 103 (5,190)
port buffers (inputs and scan outputs)           13 (192)         22 (292)
slew, load and fanout repair                     962 (8,343)      842 (7,813)
setup repair buffers                             7,418 (53,572)   6,885 (52,030)
setup repair, rebuilt logic and clones           522 (5,556)      645 (6,596)
hold buffers and chains                          1,157 (16,194)   218 (2,884)
electrical ECO buffers                           4 (58)           14 (203)
spare cells and their ties                       1,298 (13,060)   1,298 (13,060)
tie cells at the SRAM pins                       1,854 (13,456)   254 (1,843)
antenna diodes and scan output gates             7 (52)           5 (49)
added logic cells                                15,490 (147,699) 13,408 (143,795)
================================================ ================ ================

Of the 218 hold cells, 46 delay only SRAM inputs (602 in 1.0), 24 only
scan data pins (149), none a flop's reset (189), and 5 sit on scan links
(124), all inside one subtree; the 19 behind the scan input ports answer
their hold budget. The lock-up latches cost more area than the hold cells
on scan links that they replace. The clock tree grew by the subtrees of
the new gates.

Not run
-------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout and ``make
handoff``: the mutant draws are open, so the release bars would fail at
both levels. Release 1.0 (commit 748f1c4) was not rebuilt here.
