Power by unit on the release 1.0 layout
=======================================

The core draws 37.41 mW at the typical corner over the all-acquiring window
of the workload, from 86,131 to 12,062,139 ns. This record splits that power
by unit and by class and sets it against how often each unit's registers
change, so that the first clock gates go where they save most. Later layouts
are compared with these tables.

The power figures come from the release 1.0 run of commit 1e18675 on layout
core-23: the sign-off command's power table of that run (129,310 instances,
37.4067 mW, the report's power_mw) and its routed DEF (final.def 07e8a63d).
The activity comes from the RTL of the same commit.

Method
------

``make power-units`` (scripts/power_units.py) reads the power table with the
routed DEF, the kit's LEF and the typical Liberty. A cell under a unit's
instance, such as ``u_tracking/...``, belongs to that unit. Cells that
synthesis named outside the units (names with a dot or a ``$``, such as the
SRAM wrappers ``g_cap[0].g_used.u_buf`` and the reset synchronizers) form the
top level. Every other cell was added by the layout and goes to the units of
the cells that it drives, through any other layout cells, in proportion to
their input pins. A cell that drives no unit goes to the units that drive
it. Decap, fill and spare cells reach no unit and stay as "no unit". The
script fails when more than 0.5% of the power is left there, when the table
and the layout do not hold the same instances, or when the units, the
classes or the table's internal, switching and leakage columns do not add up
to its total within 0.1%.

The clock tree is every cell that the clock nets reach from the clock ports
before a register or an SRAM: 2,255 buffers, the 44 clock gates, the two
clock muxes and the three inverters ahead of the falling-edge sample flops.
The registers class holds the internal and leakage power of the flops. The
switching power of their outputs is counted as logic. Other is decap, fill,
antenna and tie cells.

``make power-activity`` (tests/power/activity.py) elaborates the RTL with
Yosys (read_slang), lists each unit's registers and every instance of
vimba_clock_gate, and binds a generated probe into vimba_core. The locked
testbench then runs its workload in Verilator (``+test=workload``). At each
falling edge of clk the probe compares every register with its value at the
previous falling edge, and counts a change in the cycle of the rising edge
between them. A gate counts a cycle when its enable is high ahead of the
rising edge. Only rising edges within the window are counted, 1,377,186 of
them, since the bench runs clk at 8.696 ns. The window is given to the probe
and must match the two FIGURE lines that the workload prints, so a moved
window makes the script run again with the new one.

In the unit table, "changed" is the fraction of cycles in which any register
of the unit changes, and "per bit" is the mean over the unit's register bits
of the fraction of cycles in which their register changes.

Power by unit
-------------

Power is in mW. The clock column is the unit's share of the clock tree.

=============== ====== ====== ========= ===== ===== ===== ====== ======== ======= =======
Unit            Power  Clock  Registers Logic SRAM  Share Flops  uW per   Changed Per bit
                                                                 flop
=============== ====== ====== ========= ===== ===== ===== ====== ======== ======= =======
tracking        9.558  3.133  6.395     0.030       25.6% 1,459  6.55     8.6%    0.2%
fft             7.637  2.422  4.806     0.410       20.4% 1,079  7.08     10.7%   5.2%
tmcc_demod      3.958  1.331  2.626     0.001       10.6% 554    7.14     0.05%   0.004%
tmcc_decode     3.325  0.960  2.365     0.000       8.9%  478    6.96     0       0
front_end       2.657  0.648  1.235     0.773       7.1%  1,974  1.35     100%    3.2%
capture         2.484  0.921  1.534     0.029       6.6%  365    6.81     10.2%   1.1%
ring_if         1.904  0.597  1.293     0.013       5.1%  473    4.02     16.0%   0.1%
status_out      1.286  0.376  0.858     0.052       3.4%  177    7.27     100%    21.9%
mbist_ctrl      0.577  0.180  0.396     0.001       1.5%  80     7.22     0       0
sample_if       0.424  0.115  0.223     0.087       1.1%  85     4.99     100%    13.7%
top level       3.559  1.356  1.877     0.113 0.213 9.5%  454    7.84     9.9%    1.2%
no unit         0.037                                     0.1%
total           37.407 12.040 23.607    1.510 0.213 100%  7,178
=============== ====== ====== ========= ===== ===== ===== ====== ======== ======= =======

The no-unit row is the decap cells (0.037 mW), fill and spare cells, all of
class other. The top level holds the twelve SRAMs, their read registers and
the reset synchronizers:

=================== ====== ===== ======
Top level           Cells  Flops Power
=================== ====== ===== ======
g_cap[0..7]         1,592  256   1.089
g_bank[0..1]        462    64    0.406
u_frame_store       130    64    0.317
u_pilot_store       130    64    0.265
reset synchronizers 12     6     0.021
clock muxes, glue   36     0     0.002
=================== ====== ===== ======

These are the cells of the top level's own names, 2.100 mW. The remaining
1.459 mW of the row is its share of the clock tree and repair buffers.

Power by class
--------------

=========== ====== =====
Class       Power  Share
=========== ====== =====
clock tree  12.040 32.2%
registers   23.607 63.1%
logic       1.510  4.0%
SRAM        0.213  0.6%
other       0.037  0.1%
total       37.407 100%
=========== ====== =====

The clock tree agrees with the report's clock_power_mw (12.040 mW) and the
SRAM class with its macro_power_mw (0.213 mW). The cells that the layout
added were attributed as follows: 8,791 cells (12.181 mW) by their fanout,
31 cells (0.001 mW) by their fanin and 78,827 cells (0.037 mW) to no unit.
Of the fanout-attributed power, 5.519 mW sits in cells whose sinks lie in
more than one unit, mostly the upper levels of the clock tree.

Clock gates
-----------

The 44 gates of front_end, with the fraction of window cycles in which their
enable is high:

=============================================== ===== ==========
Gates                                           Count Enable high
=============================================== ===== ==========
g_bank[0..7]: u_phase_gate, u_hist_gate,        32    0.88%
u_hb_i_gate, u_hb_q_gate
u_horner_gate                                   1     28.3%
u_acc_gate                                      1     14.1%
u_input_gate, u_sine_gate, u_mix_i_gate,        9     7.1%
u_coef_i_gate, u_coef_q_gate, u_z_i_gate,
u_z_q_gate, u_result_i_gate, u_result_q_gate
u_output_gate                                   1     3.5%
=============================================== ===== ==========

Where to gate first
-------------------

Clock tree and registers take 35.6 mW, 95% of the core, and logic only 4%.
A flop on clk without a gate costs 6.5 to 7.8 uW with its share of the
tree, whether or not it changes, while the gated flops of front_end cost
1.35 uW. The power of a unit thus follows its count of ungated flops,
although most units change state in few cycles. A gate on a unit cannot
save more than its clock and register power in the cycles without a
change:

=============== ================= =============================
Unit            Clock + registers Bound of a gate on the unit
=============== ================= =============================
tracking        9.528             8.709
fft             7.228             6.455
tmcc_demod      3.957             3.957
tmcc_decode     3.325             3.325
top level       3.233             2.913
capture         2.455             2.205
ring_if         1.890             1.588
mbist_ctrl      0.576             0.576
front_end       1.883             0
status_out      1.234             0
sample_if       0.338             0
=============== ================= =============================

tracking and fft should be gated first. Together they draw 17.2 mW (46%) and
change state in 8.6% and 10.7% of the cycles. In tracking most of the
changes are in the acquisition search (search_magnitude, 7.8% of cycles), and
the per-channel state changes in under 1%, so gates per register bank, as in
front_end, keep nearly the whole bound. In fft the butterfly and its
multiplier registers change in 9.9% of cycles, while a transform runs.

tmcc_demod and tmcc_decode come next, 7.3 mW whose registers hardly change
in the window (0.05% and none). No channel is locked in the window, and
once channels track symbols both units work once per symbol, so their
saving in tracking will be smaller than this window shows. The read
registers of the SRAMs at the top level (448 flops, 3.2 mW with their
clock) change in none of the cycles (frame store) to 7.5% (FFT banks) and
can be gated with the read enable. capture, ring_if (mostly the handshake
of the status crossing) and mbist_ctrl, which is idle in function, follow.

front_end is gated already. In status_out and sample_if a free-running
counter changes in every cycle (the watchdog prescaler, sample_idle and
phase, and the slot gap counter), so a gate on the whole unit never closes.
Only gates on their other registers would help, for at most 0.96 and 0.29
mW.

These are upper bounds. A gate's enable is high in at least the cycles in
which its registers change, the gates and the nets ahead of them still
toggle, and the registers class also holds the power of the data pins.

Runs
----

==================================================== ========= ================================
Command                                              Time      Result
==================================================== ========= ================================
make power-units, on the release table and DEF       6 s       the tables above, exit 0
make power-activity POWER_REVISION=1e18675           108 s     BENCH PASS, window 86131 to
                                                               12062139, 599 registers (7,197
                                                               bits), 44 gates
make power-units-fails                               10 s      four bad inputs rejected
==================================================== ========= ================================

The activity run took 1 s to list the registers, 79 s to build with four
jobs and 27 s for the workload on one thread. The same run on the RTL of
the working tree at befc246, which only adds unused test_mode ports to
seven units, gave the same counts for every register and gate. The
release's power table, DEF and report were named with POWER_TABLE,
POWER_DEF and POWER_OUT. The fails target rejected its four cases::

   power-units rejected short.tsv with final.def: power units: 69311 layout instances have no row in the table, ...
   power-units rejected word.tsv with final.def: power units: .../word.tsv:2: a power that is not a number: ...
   power-units rejected sum.tsv with final.def: power units: the units add up to 37.4067 mW, not the table total of 38.4067 mW
   power-units rejected short.tsv with missing.def: power units: DEF: [Errno 2] No such file or directory: ...

The probe checks the width of every register that it reads when the run
starts. A probe with one width changed stopped at time 0 with ``power
probe: u_tracking.state[0] is 4 bits, not 5``.

Weaknesses
----------

* The layout's cells are shared among units by their input pins, not by
  the load or power of what they drive. This moves part of the 5.5 mW of
  shared clock buffers between units.
* The SRAMs and their read registers are instantiated at the core's top, so
  they form the top-level row and not the rows of capture, fft, tracking and
  tmcc_demod that the plan's unit table gives them.
* The activity comes from a two-state RTL simulation, while the power comes
  from the sign-off's own simulation of the final netlist. The RTL holds
  7,197 register bits, and the layout 7,178 flops, because synthesis
  removes constant registers.
* Only the all-acquiring window is measured. The units that work on
  tracked symbols are busier later in the workload.
* power-units-fails needs a power table and a routed DEF, so it does not
  run on a clean checkout.
* Yosys marks read_slang's ``--keep-hierarchy`` as experimental. The
  register list relies on the frontend naming each register after its
  variable, and the script stops when a register is named otherwise.
