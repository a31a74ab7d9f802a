Scan and MBIST on the released netlist
======================================

``make gate`` and ``make gate-fails`` ran on the routed netlist of the
core of run core-23 (``build/vimba_core/final.v``, SHA-256
5da7a9e694bbe323), which is the netlist of release 1.0, with the simulator
in four states and the kit's cell models without delays. The same targets
run inside ``make signoff`` of the release.

The first run reported the reset of 297 flops of chain 3 as coming "from a
loop". The reset of those flops passes 64 cells from rst_n in test mode
(17 of them the delay cells of the test-mode hold chain that the -2.7 ns
budget of core-23 needs), and the trace stopped after 64 steps. It now
stops only on a net that it meets twice, and the check passed. The shift
simulation itself had passed on every chain in that run.

Scan shift
----------

Each chain is traced from scan_in to scan_out in the netlist, every reset
of a chain flop must come from rst_n in test mode, and the falling-edge
flops must lead chain 0. The simulation shifts a pattern through all four
chains at once in test mode, 3,654 pulses of clk at the 25 MHz shift
period, and compares scan_out with the pattern.

======= ====== ============= ====================== ========== =======
Chain   Flops  Falling edge  First known bit after  Mismatches Result
======= ====== ============= ====================== ========== =======
0       1,795  11            pulse 1,795            0          pass
1       1,795  0             pulse 1,795            0          pass
2       1,794  0             pulse 1,794            0          pass
3       1,794  0             pulse 1,794            0          pass
======= ====== ============= ====================== ========== =======

The lengths equal those that the stitch stage reports (1795, 1795, 1794,
1794), 7,178 scan flops in all.

MBIST
-----

The bench starts the MBIST through the register ring at the chip's pins
(a write of 1 to MBIST, address 0x006) and polls the register over the
ring until DONE rises, then releases the SRAMs with a write of 2.

===================== ========================== ==================================
Read                  MBIST register             Meaning
===================== ========================== ==================================
after 57.6 us         0x00003000                 DONE 1, HOLD 1, FAIL 0x000 (pass)
after RELEASE         0x00001000                 DONE 1, HOLD 0, FAIL 0x000
===================== ========================== ==================================

Unknown outputs
---------------

From a start of unknowns, every output of the chip is known from 300 to 800
clk cycles after rst_n rises, on the core's netlist and on the RTL.

Planted faults
--------------

================================================ ============================================= =========
Fault                                            Reported                                      Result
================================================ ============================================= =========
falling-edge flop hb_i[5] of front_end bank 2    falling-edge flop after a rising-edge flop    found
moved to the head of chain 0                     on chain 0; 917 mismatches
scan data input of a guard-correlation flop      chain 3: first known bit after pulse 897,     found
(chain 3) stuck at 0                             1,838 mismatches
B_DOUT[5] of FFT bank 1 stuck at 1               FAIL 0x200, exactly bit 9, the bank's bit     found
reset of ring shift flop shift[55] removed       ring_out unknown in 1,043 samples             found
================================================ ============================================= =========

Not run: timing of the scan capture cycle in simulation (the sign-off's
capture mode times it), and MBIST with delays.
