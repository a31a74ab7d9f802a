Mutant check baseline
=====================

The first mutant run of ``vimba_core`` stopped before drawing a mutant,
because the workload failed with no mutant on::

   error run: with no mutant on, run test=workload of vimba_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 31418131000 ns:
   workload: lock 01001001, expected 11111111 within 30000 us

Reading one unit at a time through the same Yosys script and putting it into
the bench found two units that failed: fft (the bank read address of
``fft_address``) and tmcc_demod (no soft bytes for channels 1 to 3). Both
write a per-channel field through a part-select with a variable base. Yosys
writes such a write back as a select with a negative base, and the simulator
reads that select as if its base were 0, so the field receives out-of-range
bits. Twelve such selects stood in the flattened netlist, in fft_address,
tracking, tmcc_demod and tmcc_decode.

Each write now selects its field with a constant part-select under a
comparison. Old and new RTL were proved equal unit by unit with Yosys
(174, 631, 504 and 3,287 points, none unproven).

=================================== =========== ==========
Reading                             Before      After
=================================== =========== ==========
RTL in the simulator, five runs     pass        pass
Yosys reading, test=workload        fail        pass
Yosys reading, test=decoder         fail        pass
Negative-base selects in netlist    12          0
=================================== =========== ==========
