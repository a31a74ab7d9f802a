Whole runs with the second system bench
=======================================

The locked testbench of release 1.1 catches 24 of 30 mutants of each
general draw, against the bar of 26 (record "Release 1.1 with the
reset-opened clock gates"). A second bench at the chip's pins,
``tests/system/vimba_system_tb.sv``, now takes cases that the locked bench
leaves out, and both sign-off configurations list it as an extra bench
(mutant record, "A second system bench"). This record gives the whole
sign-off runs of both levels with it, on the layouts of core-27 and
chip-14, which were not rebuilt: the RTL, the constraints and the flow
are those of commit 7f0787c, and the build folder is the one of that
record's step 2.

Runs
----

======= ============================================ ============================== ======
Step    What ran                                     Result                         Time
======= ============================================ ============================== ======
1       chip ``signoff run --only                    coverage 3 of 3; general draw  54 min
        design,coverage,mutants -j 4 --out           26 of 30, control 18 of 20;
        build/signoff/xb-chip`` (commit fe570c3)     the only failure was the
                                                     pending row, under which
                                                     nothing failed any more
2       ``signoff run signoff/vimba_core.toml        SIGNOFF PASS, 29 passed        93 min
        --record -j 8`` (core-27, commit fe570c3
        with the core's pending row removed, as
        ef72586 commits it)
3       ``signoff run signoff/vimba_chip.toml        SIGNOFF PASS, 30 passed;       57 min
        --record -j 8`` (chip-14, commit ef72586)    levels passes on step 2's
                                                     report
======= ============================================ ============================== ======

Step 2's verdict line::

    SIGNOFF PASS vimba_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Step 3's verdict line::

    SIGNOFF PASS vimba_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is "not applicable" in a run with ``--record``, which
writes the figures rather than comparing them; the figures that it wrote
equal those of core-27's and chip-14's runs, so runs/signoff.csv did not
change. Every figure of step 2's report equals that of core-27's report
except the mutant scores and the bench time (240 s against 233 s), and
every figure of step 3's report equals that of chip-14's except the
mutant score and the bench time (200 s against 236 s). Step 1 ran beside
step 2, and a CI run on a clean clone of ef72586 ran beside step 3.

At a release the sign-off command counts the locked bench alone for
coverage and mutants. Its notes in step 2 give that figure: the general
draw at 80% (24 of 30) and the control draw at 80% (16 of 20), under the
bar of 26 of 30. A release run would therefore still fail the mutants of
both levels, as the release run of commit 36e7533 did; it was not
repeated.

Mutant draws
------------

============= ================ ========================== ============================
Draw          Locked bench     With the second bench      Caught by the second bench
============= ================ ========================== ============================
core, general 24 of 30         26 of 30 (0, 6, 9, 29      3 (frame_loss), 13
                                left)                      (test_mode_access)
core, control 16 of 20         18 of 20 (95, 99 left)     100 (test_mode_access), 107
                                                           (frame_loss)
chip, general 24 of 30         26 of 30 (7, 8, 27, 29     6 (test_mode_access), 12
                                left)                      (constant_input)
chip, control 18 of 20         18 of 20 (93, 94 left)     --
============= ================ ========================== ============================

Coverage with both benches: 99.39% of lines and 98.25% of branches at the
core, the locked bench alone reaching the same. The bench's seven runs
took 240 s at the core; the second bench's three runs take about 33 s
(0.2, 23 and 9 s on an idle machine).

Correction
----------

The record "Release 1.1 with the reset-opened clock gates" gave the core's
func and mbist setup at typ and fast as +2.761 and +3.236 ns. Its step 3
report, and step 2 here, give +2.401 and +3.203 ns; that record now says
so.
