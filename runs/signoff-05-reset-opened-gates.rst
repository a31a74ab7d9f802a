Release 1.1 with the reset-opened clock gates
=============================================

The whole runs of "Release 1.1" (core-26, chip-13) left the chip's
gate-level runs failing from random initial states, because a register
behind a clock gate that stays closed during reset never took its reset in
a simulation of the core's RTL. Commit 71e6a6c opens every clock gate
while its bank's reset is asserted (plan, Clocking). This record gives the
layouts built from that RTL, core-27 and chip-14, and their whole sign-off
runs with ``--record``, all on commit 7f0787c, whose build rebuilt the
committed pictures byte for byte.

Runs
----

======= ============================================ ============================== ======
Step    What ran                                     Result                         Time
======= ============================================ ============================== ======
1       chip ``signoff run --only gatesim --out``    14 of 15 items passed; every   --
        on the gate change (run gs1, commit 71e6a6c) run of both netlists passed
                                                     at every initial state, and
                                                     the one failure was the
                                                     pending row that nothing
                                                     failed under any more
2       ``make gds views core-picture``, then        core-27 and chip-14 built;     23 min
        ``make chip``, on an empty build folder      flow: func slow setup +0.702
                                                     ns, fast hold +0.083 ns
3       ``signoff run signoff/vimba_core.toml        SIGNOFF OPEN, 28 passed,       96 min
        --record -j 8`` (core-27)                    open: mutants
4       ``signoff run signoff/vimba_chip.toml        SIGNOFF OPEN, 28 passed,       56 min
        --record -j 8`` (chip-14)                    open: mutants, levels;
                                                     gatesim 14 of 14
5       the project's own checks on the same build   all pass                       9 min
======= ============================================ ============================== ======

Step 3 took longer than the 45 minutes of core-26 because a second full
build of the same commit ran beside it, in a clean clone for the release
run. Step 1 is the run that removed the chip's gatesim row from the
pending list. Step 5 ran ``make -k gate gate-fails
GATE_NETLIST=build/vimba_core/final.v clock-tree clock-tree-fails
cell-classes cell-classes-fails scan-in-proof scan-in-proof-fails
power-units`` after step 3, and ``targets-check targets-check-fails
flat-timing pad-list pad-list-fails`` after step 4; each passed, and each
-fails target rejected its bad input.

Figures
-------

======================================= ================= ================= =================
Figure                                  1.0 (core-23,     1.1 before the    1.1 (core-27,
                                        chip-12)          gate change       chip-14)
                                                          (core-26,
                                                          chip-13)
======================================= ================= ================= =================
core setup, func and mbist, slow        +0.441 ns         +0.239 ns         +0.417 ns
core setup, func and mbist, typ, fast   --                --                +2.401, +3.203 ns
core setup, shift and capture, slow     +0.004 ns         +1.898 ns         +1.632 ns
core setup, shift and capture, typ,     --                --                +2.195, +2.505 ns
fast
core hold, slow, typ, fast (every mode) --, --, +0.003    --, --, +0.046    +0.297, +0.197,
                                                                            +0.101 ns
core power in the window, typical       37.41 mW          14.75 mW          14.81 mW
chip power in the window                37.47 mW          14.81 mW          14.86 mW
drop, core, VDD and VSS                 1.42, 1.74 mV     1.43, 0.93 mV     1.08, 0.68 mV
drop, chip, VDD and VSS                 0.80, 1.17 mV     0.31, 0.46 mV     0.32, 0.46 mV
chip setup and hold                     +1.123, +1.956 ns +1.452, +1.056 ns +1.298, +1.022 ns
synthesized cells                       39,622            35,943            36,220
routed cells (no SRAM, fill, decap)     51,772            46,379            47,016
cell area                               879,714 um2       851,456 um2       854,766 um2
coverage, lines and branches            99.07%, 97.98%    99.40%, 98.25%    99.40%, 98.25%
mutants, core, general and control      26 of 30, 16/20   24 of 30, 16/20   24 of 30 (open),
                                                                            16 of 20
mutants, chip, general and control      26 of 30, 15/20   24 of 30, 18/20   24 of 30 (open),
                                                                            18 of 20
bench runs, core                        120 s             177 s             233 s (loaded)
======================================= ================= ================= =================

The typical and fast setup figures of func and mbist read +2.761 and
+3.236 ns in the first version of this record; the report of step 3 gives
+2.401 and +3.203 ns, as does the later whole run on the same layout
(record "Whole runs with the second system bench").

The core's worst func path is now in the FFT butterfly (write_stage to
the bank A write data), and its worst hold end the butterfly's bank A
write data into an SRAM's data input at slow and the guard correlator at
typ. The hold margin rose from +0.046 to +0.101 ns because the hold ECO
of commit ee3961b aims at 0.08 ns.

``make clock-tree`` on the sign-off's parasitics of step 3: clk at 2.159,
1.391 and 0.951 ns at slow, typ and fast against its allowances of 2.2,
1.4 and 1.0 ns (margins +0.041, +0.009 and +0.049 ns); s_clk at 1.208,
0.773 and 0.525 ns; ring_clk at 1.118, 0.704 and 0.474 ns. The 151 clock
gates' enable checks: setup at least +1.256 ns (slow, tracking's request
gate) and hold at least +0.321 ns (fast, the demodulator's decoder-row
gate), in all four modes.

Power by unit (``make power-units`` on the power table of step 3, typical
corner, the window of 86,131 to 12,062,139 ns):

================ ======== ======= ======= ======= =======
Unit             total mW clock   regs    logic   flops
================ ======== ======= ======= ======= =======
front_end        2.746    0.668   1.243   0.834   1,974
fft              1.635    0.592   0.627   0.416   1,079
ring_if          1.616    0.681   0.921   0.014   473
status_out       0.794    0.351   0.382   0.061   177
mbist_ctrl       0.717    0.319   0.397   0.001   80
tracking         0.671    0.431   0.197   0.044   1,460
tmcc_demod       0.553    0.370   0.183   0.000   554
sample_if        0.471    0.175   0.223   0.074   85
capture          0.429    0.248   0.162   0.019   365
tmcc_decode      0.185    0.130   0.055   0.000   478
top level        4.951    2.757   1.878   0.103   454
no unit          0.039    --      --      --      --
total            14.807   6.722   6.268   1.566   7,179
================ ======== ======= ======= ======= =======

The top level's 4.951 mW holds the SRAMs' 0.213 mW. By class: clock tree
6.722 mW, registers 6.268, logic 1.566, SRAM 0.213, other 0.038.

Cell classes
------------

``make cell-classes`` on the build of step 2, against 1.0 (record "Cell
budget of the core") and core-26 (record "Release 1.1"):

================================================ ================ ================ ================
Class                                            1.0 cells (um2)  core-26          core-27
================================================ ================ ================ ================
clock tree buffers                               2,255 (37,217)   2,967 (53,744)   2,967 (53,405)
SRAM clock group buffers                         0                2 (91)           2 (91)
scan lock-up latches and their ties              0                153 + 103        153 + 109
                                                                  (5,190)          (5,233)
port buffers (inputs and scan outputs)           13 (192)         22 (292)         22 (299)
slew, load and fanout repair                     962 (8,343)      842 (7,813)      738 (6,506)
setup repair buffers                             7,418 (53,572)   6,885 (52,030)   7,164 (53,496)
setup repair, rebuilt logic and clones           522 (5,556)      645 (6,596)      658 (6,899)
hold buffers and chains                          1,157 (16,194)   218 (2,884)      289 (3,596)
electrical ECO buffers                           4 (58)           14 (203)         2 (29)
spare cells and their ties                       1,298 (13,060)   1,298 (13,060)   1,298 (13,060)
tie cells at the SRAM pins                       1,854 (13,456)   254 (1,843)      254 (1,843)
antenna diodes and scan output gates             7 (52)           5 (49)           5 (49)
added logic cells                                15,490 (147,699) 13,408 (143,795) 13,661 (144,506)
================================================ ================ ================ ================

Of the 289 hold cells, 7 delay only SRAM inputs (46 in core-26, 602 in
1.0), 28 only scan data pins, and 11 sit on scan links between two leaf
buffers of one subtree; the 19 behind the scan input ports answer their
hold budget. The setup repair buffers came back to within 254 of 1.0's
count: the layout of the changed RTL needed more of them than core-26's,
with the same repair settings, and no further recovery was tried.

Mutant draws
------------

The gate change moved the draws' lines by one or two but drew the same
mutants. The core's general draw caught 24 of 30 with the survivors 0, 3,
6, 9, 13 and 29, and its control draw 16 of 20 with 95, 99, 100 and 107,
as listed in the mutant record's "Release 1.1". The chip's general draw caught 24 of
30 (6, 7, 8, 12, 27 and 29) and its control draw 18 of 20 (93 and 94),
also as listed there. Both general draws stay on the pending list; the
chip's levels item is open because the core's report is.

Other figures of the same runs
------------------------------

- Chip: setup +1.298 ns and hold +1.022 ns on the partition's views, 0
  routing violations, DRC and LVS clean; the gate-level runs passed all
  14 items, which chip-13 had failed.
- ``make targets-check``: 6 of 6 pass (utilization 54.4%, spare reach
  241.2 um, drop at 1.25 times power VDD 1.7 mV and VSS 1.4 mV against 24
  mV, output loads within 10 pF); its bad fixture fails all 6.
- ``make flat-timing``: worst setup +0.417 ns and worst hold +0.101 ns
  over every mode and corner, flat from the chip's pins.
- ``make gate``: four chains of 1,795, 1,795, 1,795 and 1,794 flops shift
  with 0 mismatches, MBIST passes, every output is known in the window,
  and each planted fault is found.
- ``make pad-list``: 65 pads, 0 mismatches against the pad plan.

Release run
-----------

A clean clone of main with an empty build folder and an empty HOME built
both levels at commit 7f0787c (``make gds core-picture views chip
PYTHON=/usr/bin/python3``, 30 min, beside step 3), reproducing the
committed pictures byte for byte and the same final DEF of the chip. It
was then moved to commit 36e7533, which adds only the records of steps 3
and 4, and ran ``make signoff SIGNOFF_FLAGS="--release -j 8"
PYTHON=/usr/bin/python3``. Make rebuilt nothing. The sign-off command
matched every figure recorded in runs/signoff.csv (record, 19 of 19 at
each level), and the release bars failed the open mutant items:

::

    SIGNOFF FAIL vimba_core (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL vimba_chip (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, frozen, rebuilt, faults

The core's run took 72 minutes and the chip's 56. The lock check did not
apply in the clone, which has no lock folder beside it; it passed (3 of 3)
in steps 3 and 4. The project's checks that follow in ``make signoff``
all passed, each -fails target rejecting its bad input, with the same
figures as step 5, and ``make pad-list`` rewrote the clone's pad list to
the content of commit 0dd73d2. The command exited 2 for the two sign-off
verdicts alone.

``make handoff`` on the same build wrote 24 files of 393,978,488 bytes
with a manifest of commit 36e75330fd8b that records both reports' verdicts
as FAIL and 0 of their inputs changed, and its check found 0 problems.
