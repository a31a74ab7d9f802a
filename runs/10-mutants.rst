Mutant score
============

The first mutant check that ran (after the Yosys reading was fixed, see
08-mutant-baseline) caught 17 of 30 mutants in the general draw and passed
the control draw with 4 survivors of 20. Most survivors were single-bit
faults in the DSP datapath (sine table, twiddle table, complex multiply,
output scaling, NCO accumulation) whose effect the closed carrier and
timing loops absorb, so that the bench's tolerance checks at the pins do
not see them.

Two runs were added. ``test=estimate`` feeds one channel a repeated symbol
whose guard correlation is the same wherever the capture starts, so the
fractional estimate in CHAN_FREQ after acquisition must equal exactly the
value that the bit-accurate models give (-1577, or -1563 for the other
decimation phase). ``test=test_mode`` drives the ring and the sample bus
on clk through the clock muxes and resets from the pin.

=================== =============== ===============
Draw                Before          After
=================== =============== ===============
general             17 of 30        22 of 30
control             16 of 20        16 of 20
=================== =============== ===============

Survivors left and why no pin-level check reaches them in the bench's time:

* 0, 11, 29: precision of the capture-strength test, of the CORDIC's
  normalization and of one twiddle bit. Each needs exact values from the
  closed loop, which the model does not reproduce cycle by cycle.
* 7: a service-time measurement that stays open could close only on a
  second TMCC update of the same channel before the next FFT, which the
  symbol sequence never produces.
* 9: acts only when the job's channel is disabled in the cycle of the last
  FFT write, a window that the ring cannot hit.
* 10: the FFT stage counter after stage 8; no effect at the pins was found.
* 14: a clock gate not forced open in test mode shows only in scan, and
  the RTL has no chains.
* 28: the stuck bit is 0 in the table entry for phase 0, the only NCO phase
  during acquisition after an enable.

Run: ``signoff run signoff/vimba_core.toml --only mutants -j 6``, 1,847 s on
a loaded machine. Not checked: the chip-level mutant draw, which uses the
same RTL and bench.
