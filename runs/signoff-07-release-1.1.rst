Release 1.1 on one testbench
============================

The testbench was unlocked after the runs of record "Whole runs with the
second system bench", so the second bench's three runs moved into
``tb/`` (commit eca2d3e) and a fourth run, capture_threshold, answers core
survivor 0 (commit 266fab3); the mutant record, One testbench, gives both
changes. No RTL, constraint or flow file changed, so the layouts of
core-27 and chip-14 stand, and this record gives their whole runs and
release runs with the bench of eleven runs.

Runs
----

======= ============================================ ============================== ======
Step    What ran                                     Result                         Time
======= ============================================ ============================== ======
1       ``signoff run signoff/vimba_core.toml        bench 16 of 16 items; 226 s    4 min
        --only design,bench -j 11`` (266fab3)        for the eleven runs; figures
                                                     as before
2       clean clone of eca2d3e, empty build folder   both levels built; pictures    19 min
        and HOME: ``make gds core-picture views      and the chip's DEF equal to
        chip THREADS=4 PYTHON=/usr/bin/python3``     those of main's build
3       ``signoff run signoff/vimba_core.toml        SIGNOFF PASS, 29 passed        106 min
        --record -j 7`` on main (266fab3)
4       the clone moved to 266fab3, which changes    core SIGNOFF PASS (89 min),    164 min
        only the bench: ``make signoff               chip SIGNOFF PASS (63 min);
        SIGNOFF_FLAGS="--release -j 7"               make rebuilt nothing; the
        PYTHON=/usr/bin/python3``                    project's checks passed
5       ``signoff run signoff/vimba_chip.toml        SIGNOFF PASS, 30 passed;       62 min
        --record -j 7`` on main (266fab3), after     levels passes on step 3's
        step 3                                       report
6       ``make handoff PYTHON=/usr/bin/python3`` in  24 files, 393,978,491 bytes;   1 min
        the clone                                    both verdicts PASS; its check
                                                     found 0 problems
======= ============================================ ============================== ======

Steps 3 and 5 ran beside step 4, so each took longer than it would alone.
Step 3's verdict line::

    SIGNOFF PASS vimba_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Step 5's verdict line::

    SIGNOFF PASS vimba_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is "not applicable" in a run with ``--record``, which
writes the figures; they equal those of core-27 and chip-14, so
runs/signoff.csv did not change. Every other figure of both reports
equals that of core-27's and chip-14's reports, but for the mutant
scores and the bench time (299 s at the core and 300 s at the chip,
against 233 s and 236 s). The lock check passed (2 of 2) in
steps 3 and 5.

Release run
-----------

Step 4's verdict lines::

    SIGNOFF PASS vimba_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vimba_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every figure recorded in runs/signoff.csv matched (record, 19 of 19 at
each level). The lock check did not apply in the clone, which has no lock
folder beside it. The core's window power is 14.807 mW, as in core-27,
since the workload run and its window did not change.

The project's checks that ``make signoff`` runs after the sign-off command
then passed on the same build, each -fails target rejecting its bad
input: gate (scan chains of 1,795, 1,795, 1,795 and 1,794 flops, MBIST,
no unknown output), targets-check (0 of 6 failed), flat-timing (setup
+0.417 ns, hold +0.101 ns), clock-tree (every insertion within its
allowance, every gate's enable met), pad-list, cell-classes, scan-in-proof
and power-units (14.807 mW: clock tree 6.722, registers 6.268, logic
1.566, SRAM 0.213 mW).

Hand-off
--------

``make handoff`` wrote 24 files with a manifest of commit 266fab3d88dc
(not dirty) that records both sign-off verdicts as PASS, with 0 of 50 and
0 of 55 judged inputs changed since the reports were written. The LEF,
Liberty, SDC and netlist views have the checksums of the views of commit
36e7533. The two GDS and six SPEF files have other checksums. The SPEF
files carry the date on which they were written (the chip's are one byte
longer for the weekday's name), and so do the GDS files; a KLayout
comparison (``LayoutDiff``) of the clone's two GDS files with those of
main's build found the same cells and shapes, and it reported the core's
GDS against the chip's as different.

Mutant draws and coverage
-------------------------

============= ========== ================= ==================== ====================
Draw          Bar        Caught            Survivors            Bench of 1.0 alone
============= ========== ================= ==================== ====================
core, general 26 of 30   27 of 30          6, 9, 29             24 of 30
core, control 14 of 20   18 of 20          95, 99               16 of 20
chip, general 26 of 30   26 of 30          7, 8, 27, 29         24 of 30
chip, control 14 of 20   19 of 20          94                   18 of 20
============= ========== ================= ==================== ====================

The draws of steps 3 and 4 are the same. Coverage is 99.39% of lines and
98.25% of branches at the core, as before. The bench's runs took 299 s in
step 3 and 305 s in step 4, against 226 s in step 1, because the runs
shared the machine.
