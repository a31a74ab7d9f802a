Power and drop over the acquisition window
==========================================

The specification asks for the static drop at 1.25 times the full-load
power with all eight channels acquiring. The 37.2 mW of the whole runs was
the average over the whole workload: reset, acquisition and tracked
symbols. Power and drop are now taken from the enable of the last channel
to the first lock.

Window
------

The workload now prints both ends of the window:

.. code-block:: text

   FIGURE all_acquiring_ns 86131
   FIGURE first_lock_ns 12062139

Both times are taken at the chip's pins. The sign-off command does not
allow a bench that reaches inside dut, and the same bench runs on the RTL
and on the partition's final netlist. That netlist is flat, and the
tracking unit's state is held in cells such as
``\u_tracking/state[0][0]$_DFFE_PN0P_``, so no one reference would serve
both. The enable time is the end of the
CHAN_EN write at the register ring, about one frame (7.2 us) after the
enable reaches the clk domain. A burst read of the eight CHAN_STATUS
registers then checks that every channel is in acquisition (states 1 to
4). The lock time is the first rising edge of a lock pin, which the bench
already records. Both levels' [power] sections name the two figures as
from_ns and to_ns.

The nine extra frames of the status read start the lock wait 65 us later,
so the lock times that the workload prints relative to it change, while
the absolute lock times agree to the microsecond that the log gives. The
lines from the lock to the checks of the locked channels come 200 ns
earlier, the phase of the wait's 1 us polling, and every line from the
frame sync on is unchanged (Verilator logs of the workload before and
after).

=========================================== ========================== ==================
Run                                         Result                     Window figures
=========================================== ========================== ==================
signoff, vimba_core, --only design,bench    design 14 of 14,           86131, 12062139
                                            bench 12 of 12
signoff, vimba_chip, --only design,bench    design 14 of 14,           86131, 12062139
                                            bench 12 of 12
four-state simulator, workload              BENCH FAIL, 14 checks,     86131, 12062139
                                            as before the change
four-state simulator, workload, from 0      BENCH PASS                 86131, 12062139
=========================================== ========================== ==================

The signoff runs were ``signoff run signoff/NAME.toml --only design,bench
-j 4``. The four-state runs took design.json's files, the kit's SRAM
models and the stand-ins of tests/full_frame/kit_cells.v, with
``+test=workload +period_ns=8.695``, and the last one started every
register and memory at 0. The workload fails in the four-state simulator
before and after the change on the same 14 checks. Each is a frame store read whose response carries
unknown bytes (``response a210xxxx0d0dxx has a bad check field``): the
reads take whole words, whose other channels' bytes were never written.
This is not addressed here.

Power
-----

``signoff run signoff/vimba_core.toml --only power,ir -j 4`` on core-20
(final.def 1d772753) annotated 100% of 182,278 pins over the window, so
the window needs no widening. The chip's run annotated 100% of 210 pins.

=============================== ================= =================
vimba_core                      Whole workload    Window
=============================== ================= =================
workload_ns                     24,532,687        11,976,008
power_mw                        37.23             36.99
internal_power_mw               29.99             29.99
switching_power_mw              7.18              6.95
leakage_power_mw                0.051             0.051
clock_power_mw                  11.90             11.67
sequential_power_mw             23.48             23.74
combinational_power_mw          1.53              1.38
macro_power_mw                  0.313             0.213
=============================== ================= =================

The whole-workload column is the core's last whole run. The window draws
0.6% less than the average. The energy of that run less that of the
window gives 37.45 mW for the rest of the workload, mostly tracked
symbols, so the acquisition is not the heaviest phase of the workload.

Drop
----

=========== ====== ================ ================
Level       Rail   Whole workload   Window
=========== ====== ================ ================
vimba_core  VDD    1.20 mV          1.21 mV
vimba_core  VSS    1.34 mV          1.35 mV
vimba_chip  VDD    0.794 mV         0.789 mV
vimba_chip  VSS    1.16 mV          1.15 mV
=========== ====== ================ ================

The core's worst points stay at clkbuf_7_5__f_clk (818.837, 1002.15) and
clkbuf_leaf_861_clk (710.764, 1005.86), and their drop rises by about 1%
although the total power falls.

The chip counts u_core with the power of the partition's own run. A first
chip run pointed the core's [[macro]] at the report of the ``--only
power,ir`` run and counted u_core at 0 mW (``note: the power of vimba_core
is only what Liberty and power.macro_mw state``), so an ``--only`` report
is not taken as the partition's own run. That change was taken back. The
committed configuration (``signoff run signoff/vimba_chip.toml --only
power,ir -j 4`` on chip-11) counts u_core with the 37.23 mW of the core's
last whole run and reads 0.794 mV and 1.16 mV. The window figures of the
chip come from a copy of that configuration with only
``power.macro_mw.vimba_core = 36.99462124141757`` added, the core's
window power. Its drop matches the linear scaling,
0.794 x 36.99 / 37.23 = 0.789 mV.

The targets check on the window's reports gives::

   PASS static drop at 1.25 times power: VDD 2.5 mV (1.25 x (1.21 + 0.79)), VSS 3.1 mV (1.25 x (1.35 + 1.15))
   against 24 mV, at 36.99 mW in the core and 37.06 mW in the chip over the window 86131 to 12062139 ns
   ([power] of signoff/vimba_chip.toml and signoff/vimba_core.toml names its figures), ...

The check now reads the window from the power check's note (``activity is
counted from 86131 to 1.20621e+07 ns of the run's 2.45327e+07``) and
workload_ns, and requires the chip to count u_core at the core report's
power. A report does not say which figures gave its window, so the names
come from the bench figures when the report has them, else from [power] of
the configuration. On the whole runs' reports it fails as it must::

   FAIL static drop at 1.25 times power: cannot be measured: vimba_core: build/signoff/vimba_core/report.json
   took power over the whole workload, not over a window

With the window's core report and a chip report that counts u_core at
37.23 mW it fails on the power. ``make targets-check-fails`` still rejects
all six targets of its fixture, whose reports now record a window.

Not run
-------

* Whole runs of both levels with the window. In a whole run the chip takes
  the core's power from the core's whole-run report, so the core must run
  first. Until then ``make targets-check`` on build/signoff fails its drop
  target, because those reports hold no window.
* Coverage, mutants and gatesim with the changed bench. The bench adds
  one burst read and its checks to the workload.
* No make target shows the window check failing by itself. The fixture's
  target counts six failures and rejects a "cannot be measured", which a
  missing window gives.

Whole runs of core-23 and chip-12
---------------------------------

The whole sign-off runs of core-23 and chip-12 (``signoff run
signoff/NAME.toml --record``, core first, final.def 07e8a63d and
409a3b4a) took power over the window and passed::

   SIGNOFF PASS vimba_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vimba_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both reports print the window as 86131 and 12062139 ns and note
``activity is counted from 86131 to 1.20621e+07 ns of the run's
2.45327e+07``. The core's run annotated 100% of 183,335 pins and the
chip's 100% of 208 pins. The chip counted u_core with the core's whole run
(``each vimba_core counts with the 37.41 mW of its own run``), and its
macro_power_mw equals the core's power_mw, 37.4067 mW. The whole runs also
passed coverage, mutants and gatesim with the changed bench.

=============================== ================= =================
vimba_core, window              core-20           core-23
=============================== ================= =================
power_mw                        36.99             37.41
internal_power_mw               29.99             30.23
switching_power_mw              6.95              7.12
leakage_power_mw                0.051             0.051
clock_power_mw                  11.67             12.04
sequential_power_mw             23.74             23.77
combinational_power_mw          1.38              1.38
macro_power_mw                  0.213             0.213
=============================== ================= =================

The chip draws 37.47 mW, of which 37.41 mW is u_core, 0.052 mW the pads
and 0.008 mW its other cells.

=========== ====== ================ ================ ================
Level       Rail   core-20, chip-11 core-23, chip-12 1.25 x power
=========== ====== ================ ================ ================
vimba_core  VDD    1.21 mV          1.42 mV          1.78 mV
vimba_core  VSS    1.35 mV          1.74 mV          2.18 mV
vimba_chip  VDD    0.789 mV         0.797 mV         1.00 mV
vimba_chip  VSS    1.15 mV          1.17 mV          1.46 mV
=========== ====== ================ ================ ================

The core's power rose by 1.1% and its drop by 17% (VDD) and 29% (VSS).
The worst points moved to clkbuf_1_0_0_clk (698.837, 987.032), on the west
edge of the spine, and to clkbuf_5_3_0_clk (1218.2, 1572.78), on the
lowest row of the north band. The targets check
on the two reports (``python3 scripts/targets_check.py`` with the runs'
signoff folder and final.def files) passes all six targets, among them::

   PASS static drop at 1.25 times power: VDD 2.8 mV (1.25 x (1.42 + 0.80)), VSS 3.6 mV (1.25 x (1.74 + 1.17))
   against 24 mV, at 37.41 mW in the core and 37.47 mW in the chip over the window 86131 to 12062139 ns
   (the bench figures in the reports agree), ...

No whole-workload run was made of core-23, so the window cannot be compared
with the whole workload on that layout.
