Throughput
----------

Every channel symbol passes the shared FFT, tracking and TMCC units once.
The service time of a symbol runs from the start of its FFT to the end of
its TMCC update:

===================================== ======================================
Step                                  Cycles per channel symbol
===================================== ======================================
FFT, 9 stages of 256 butterflies      2,370, with the wait at each stage
                                      boundary
tracking, 48 bin reads and the loops  at most about 440
TMCC soft byte and frame store write  a few
guard correlation (acquisition only)  1,034 - G, instead of an FFT
integer and pilot search (acquisition 557, instead of tracking
only)
===================================== ======================================

The limit is 12,000 cycles per channel symbol, so that eight channels fit
in the shortest mode 3 symbol (528 samples at 507.94 kS/s, about 119,500
clk cycles) with room for acquisition. status_out measures the largest
service time and shows it in SERVICE_MAX; the testbench prints it as
``FIGURE symbol_cycles``, 2,492 cycles in the workload run.

A channel's capture fills one half of its buffer per symbol while the
other half waits for the FFT. With every channel served within 12,000
cycles, a half is always released before the next symbol of its channel
completes, so the workload must never set OVERRUN.
