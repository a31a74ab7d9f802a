Three RTL mends on one layout
=============================

Release 1.1 had three faults in the RTL. Each is mended at its cause, with
a testbench check that fails on the RTL of release 1.1 and passes on the
mended RTL, and all three go into one new layout of both levels, core-28
and chip-15, built from an empty build folder on commit bd56dae.

Faults and mends
----------------

Zero vector (commit 4cbf0fe). The tracking CORDIC returned the sum of its
step angles, 18,181, for a zero input, so every symbol with all-zero
products moved nco_freq by +1,136 and timing_mu by -255. Six all-zero
symbols keep a locked channel in LOCK, as the lock rule allows, with the
NCO 0.42 carrier spacings off, and the channel then settles near half a
spacing, where every differential bit is inverted and no TMCC frame passes
its check. The CORDIC now gives the zero vector the angle 0, which holds
the carrier loop, the timing loop and the fractional step of acquisition,
since all three take their angle from it (specification, Tracking,
Arithmetic). The reference model's cordic() does the same.

Restart during a correlation (commit ecad9c1). The FFT scheduler abandoned
a job only when its channel's enable fell, so a restart with the channel
enabled left the correlation of the old capture running, and tracking took
its acq_done as capture 1 of the new acquisition. chan_restart now drops
the capture in hand in the capture unit, keeps the scheduler from starting
a job of the channel in that cycle, abandons a running correlation job of
the channel and suppresses the acq_done that the correlator's pipeline can
still give in that cycle and the two after it, and tracking drops an
acq_done of a channel in the cycle of its restart (specification,
Tracking, Acquisition, and FFT, Reset and channel disable).

DP_RESET crossing (commit bd56dae). dp_soft_reset, a ring_clk flop, reached
the asynchronous clear of the datapath reset synchronizer directly, and
through it the SRAM control registers. It now passes a two-flop
synchronizer into clk first, so the datapath reset asserts just after a
clk edge (specification, Resets). rst_n still asserts asynchronously, and
the Resets chapter says that a chip reset in the middle of traffic may
corrupt the SRAM word written as it asserts.

Tests
-----

The bench takes at most twelve runs, so test_mode_access now runs inside
the test_mode run (commit b21fe30), and the two new runs bring the bench
to twelve. Each line below was run on the RTL of release 1.1 and on the
mended RTL, with the bench of commit bd56dae.

=================== ================================== ================================== ==================================
Check               What it does                       Release 1.1 RTL                    Mended RTL
=================== ================================== ================================== ==================================
run zero_dropout    eight channels at G = 16 lock,     BENCH FAIL: all eight channels in  BENCH PASS: all eight in LOCK,
                    get six whole all-zero symbols at  LOCK, 0.407 to 0.435 spacings off  at most 0.052 spacings off
                    their own timing, and are read
                    half a symbol after the first one
                    back; LOCK must lie within a
                    quarter spacing of the offset
run restart_capture channel 0 alone is restarted by    BENCH FAIL: state 4 in the sample  BENCH PASS: each case leaves
                    SAMPLE_RESET in the correlation of reset (cases 1 and 2) and after    capture 1 after 2,071 to 2,077
                    capture 1 and of capture 2, and by the stop (case 3), capture 1 left  new samples
                    a 2 us stop of s_clk; the state    after 37 to 57 new samples; each
                    must stay ACQ1 or WAIT1 until      case fails on its own
                    2,048 new bus samples have come in
status pin check in a status pin falls with rst_n high resets run BENCH FAIL: lock falls  BENCH PASS
every run           only in the time step of a rising  6.380 ns after a clk edge at
                    clk edge                           DP_RESET
=================== ================================== ================================== ==================================

zero_dropout also failed on all eight channels, in LOCK 0.407 to 0.439
spacings off, with two other draws of offsets and delays tried in a copy
of the bench, and passed on the mended RTL with both. Both new runs
passed on the mended RTL with random initial values
(``+verilator+rand+reset+2``); the seeds 1, 3 and 7 given with it may not
have taken effect, because the command line that ran them put a seed of
its own first. Every run passed the sign-off's gate-level runs of both
netlists from three random starts and from all ones (gatesim, 24 of 24 at
each level).

restart_capture places every restart in the middle of a correlation, so it
does not reach the single-cycle relations that the mend also covers. A
copy of the bench with probes on the design's internal signals, which the
testbench rules keep out of the committed bench, moved the sample reset of
case 1 in steps of half a clk period, 86 runs in all: the restart fell from
two cycles before the correlation job's start to 13 cycles after it, and
from 12 cycles before the correlation's end to 7 cycles after it. Every
run passed. The old correlation's result was suppressed in the FFT when it
ended one or two cycles after the restart and dropped by tracking when it
ended in the restart's cycle. When it ended before the restart, tracking
had already taken it for the old acquisition, which the restart then
replaced. That copy is not in the tree, and the relations of capture 2 and
of the s_clk stop were not swept.

Layouts and sign-off
--------------------

======= ============================================ ============================== ======
Step    What ran                                     Result                         Time
======= ============================================ ============================== ======
1       ``make gds views core-picture THREADS=4``,   core-28 and chip-15; flow:     7 and
        then ``make chip THREADS=4``, on an empty    func slow setup +0.433 ns,     18 min
        build folder (commit bd56dae)                fast hold +0.089 ns, 0 router
                                                     violations
2       clean clone of bd56dae, empty build folder   same pictures, core DEF and    23 min
        and HOME: ``make gds core-picture views      netlist, chip DEF as step 1
        chip THREADS=4 PYTHON=/usr/bin/python3``
3       ``signoff run signoff/vimba_core.toml        SIGNOFF FAIL, 28 passed,       116 min
        --release -j 6`` in the clone                failed: record (power_mw and
                                                     excepted_endpoints moved)
4       ``signoff run signoff/vimba_core.toml        SIGNOFF PASS, 29 passed        131 min
        --record -j 6`` on main, beside step 3
5       ``signoff run signoff/vimba_chip.toml        SIGNOFF PASS, 30 passed;       66 min
        --record -j 6`` on main (389106a), after     levels passes on step 4's
        step 4                                       report
6       the project's checks in the clone after      all pass but clock-tree, which --
        step 3, targets-check and flat-timing on     fails 12 of 24 rows (clk over
        main after step 5                            its allowance at every corner)
7       ``.ci/run`` on a clean clone of 6f314fe,     exit 0; the core's mutants     34 min
        empty HOME                                   item passed (1,727 s)
8       the clone moved to 389106a and rebuilt       SIGNOFF PASS, 29 passed;       78 min
        (make rebuilt the stages that a scratch      record 19 of 19
        tree trial had touched, to the same DEF),
        then ``signoff run signoff/vimba_core.toml
        --release -j 7``
======= ============================================ ============================== ======

Steps 3 and 4 ran side by side with a draw of the chip's mutants (26 of
30 and 19 of 20, the same draw as step 5), so each took longer than it
would alone. The release run of step 3 failed only in the record item,
because the new layout moved two of the recorded figures beyond the 2%
that the item allows::

    fail excepted_endpoints: 1180, recorded as 1184 (within 0.02)
    fail power_mw: 15.482, recorded as 14.807 (within 0.296)

Step 4 wrote the new figures (commit 389106a), and step 8 matched all
of them under the release bars::

    SIGNOFF PASS vimba_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check does not apply in the clone, which has no lock folder
beside it; it passed 2 of 2 in step 4.

Step 6 ran ``make -k gate gate-fails GATE_NETLIST=build/vimba_core/final.v
targets-check-fails clock-tree clock-tree-fails pad-list pad-list-fails
cell-classes cell-classes-fails scan-in-proof scan-in-proof-fails
power-units`` in the clone and ``make targets-check flat-timing`` on main.
gate passed (scan chains of 1,796, 1,796, 1,796 and 1,795 flops, MBIST, no
unknown output), targets-check passed 6 of 6, flat-timing found setup
+0.248 ns and hold +0.074 ns with 0 failures, and pad-list, cell-classes,
scan-in-proof and power-units (15.482 mW) passed; each -fails target
rejected its bad input. make clock-tree failed on the insertion of clk
(mean at the registers 2.426, 1.532 and 1.027 ns against 2.2, 1.4 and 1.0
ns), with s_clk and ring_clk within theirs and every clock gate's enable
met (setup at least +0.033 ns at slow, capture's port gate; hold at least
+0.322 ns at fast).

Figures
-------

======================================= ================= =================
Figure                                  1.1 (core-27,     1.2 (core-28,
                                        chip-14)          chip-15)
======================================= ================= =================
core setup, func and mbist, slow        +0.417 ns         +0.248 ns
core setup, shift and capture, slow     +1.632 ns         +1.799 ns
core hold, fast (every mode)            +0.101 ns         +0.074 ns
chip setup, hold on the partition's     +1.298, +1.022 ns +1.062, +0.867 ns
views
flat setup, hold at the chip's pins     +0.417, +0.101 ns +0.248, +0.074 ns
synthesized cells                       36,220            36,156
routed cells (no SRAM, fill or decap)   47,016            47,427
clock tree buffers                      2,967             3,095
setup repair buffers                    7,164             7,640
power in the window, core and chip      14.807, 14.86 mW  15.482, 15.538 mW
clock tree power                        6.722 mW          7.419 mW
clk mean insertion, slow, typ, fast     2.159, 1.391,     2.426, 1.532,
                                        0.951 ns          1.027 ns
static drop, VDD and VSS                1.7, 1.4 mV       2.2, 1.9 mV
coverage, lines and branches            99.39%, 98.25%    99.47%, 98.67%
bench time in the whole run             299 s             384 s
======================================= ================= =================

Power rose by 0.68 mW, all of it in the clock tree (7.419 against 6.722
mW by make power-units), whose clk branch is longer. On the new netlist
the tree builder made 3,087 clock buffers, with a latency of 2,305 to
2,448 ps at the registers by its own estimate.

A scratch build of the release 1.1 netlist (commit 6d8adbe) to the tree
stage, with the same settings, gave 2,966 buffers and a latency of 2,076
to 2,232 ps. The two netlists differ by a few registers and gates, so the
longer tree comes from the builder's answer to a slightly different
placement, not from the mends themselves. A second scratch tree of the new
netlist with -max_skew 0.25 ns instead of 0.15 ns, about the limit that
the builder reported as leaving room for its balancing, gave 2,080 to
2,299 ps. No
layout with either tree was routed or signed off.

Not checked
-----------

- make clock-tree fails: clk's mean insertion delay is over its
  allowance at every corner (2.426 against 2.2 ns at slow), so the port
  budgets' margin for the tree is gone, although both levels and the flat
  timing at the chip's pins meet every port. A shorter tree needs a new
  layout and new whole runs, which this change does not have.
- The release run was not repeated at the chip after step 5 wrote its
  figures.
- Both general mutant draws catch exactly 26 of 30 (mutant record, Three
  RTL mends).
- The sweep of restart relations ran in a copy of the bench that is not in
  the tree, for case 1 only.
- zero_dropout checks CHAN_FREQ and the state, not CHAN_TIMING, so a fault
  in the timing loop alone on a zero vector would pass it; both loops take
  their angle from the one CORDIC that the mend changes.
- rst_n still clears the SRAM controls asynchronously, as the Resets
  chapter now states.
