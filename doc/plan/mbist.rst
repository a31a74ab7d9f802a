Memory BIST
~~~~~~~~~~~

mbist_ctrl runs March C- over all twelve SRAMs at once through their BIST
ports. It runs on clk, is reset by rst_n only and keeps its result through
every datapath reset. A ring write of MBIST bit 0 (START) starts it, and
bit 1 (RELEASE) ends the hold of the datapath afterwards.

Sequence
^^^^^^^^

Edges are counted from the clk edge s0 that takes the start pulse.

====== =================================================================
Edge   Action
====== =================================================================
s0     hold rises and the datapath reset asserts, which clears every
       functional SRAM enable register within the cycle. The result
       is cleared.
s2     bist_en rises. The SRAMs see every enable low at s1 and s2.
s3     the first BIST access is registered. The SRAMs see bist_en high
       with no BIST access at s3, and make the access at s4.
e      the last access is registered (e = s3 + 5,119).
e + 2  bist_en falls. The SRAMs see no access at e + 2 and e + 3.
e + 3  the comparator of the last read updates its fail bit.
e + 4  DONE rises.
====== =================================================================

A test takes 5,126 cycles, 44.6 us at 115 MHz. hold stays high after DONE
until RELEASE, so no functional access meets the test and the datapath
starts from reset with every channel acquiring again.

START while a test runs and RELEASE while a test runs are ignored, because
a release then would let functional enables meet a high bist_en. START
after DONE starts a new test with the hold kept high, and a write with both
bits set starts a test. RELEASE without a hold has no effect.

Algorithm
^^^^^^^^^

The six elements of March C- run on one 9-bit address counter, one access
per cycle, with solid data (all ones or all zeros).

======= =========== ===========
Element Order       Accesses
======= =========== ===========
M0      up          w0
M1      up          r0, w1
M2      up          r1, w0
M3      down        r0, w1
M4      down        r1, w0
M5      up          r0
======= =========== ===========

Each element runs over 512 addresses, and an SRAM takes part only at the
addresses below its depth (512 for the capture buffers, 256 for the FFT
banks and the frame store, 64 for the pilot store), so every SRAM sees the
whole algorithm in its own order while the longest one sets the run time of
10 x 512 = 5,120 access cycles. bist_men[i] selects SRAM i, bist_wen the
write, and bist_addr and bist_din (64 copies of one data bit) are shared.
The core routes the writes of the two-port SRAMs to port A and the reads to
port B. Capture buffers of channels from CHANNELS up are not built, are
never selected, and their fail bits read 0.

======= ====================== ===================
Bit     SRAM                   Read register
======= ====================== ===================
0 to 7  capture buffer n       capb_dout
8, 9    FFT bank 0, 1          bank_b_dout
10      pilot store            ps_dout
11      frame store            fs_dout
======= ====================== ===================

Comparators
^^^^^^^^^^^

The read data is compared behind the read register at the macro, two cycles
after the access is registered, against the expected data bit of that read.
A delay line of two stages carries each SRAM's read flag and the expected
bit, and the comparator sets the SRAM's fail bit on any mismatch in its
word. The fail bits are sticky until the next START. The result
{DONE, FAIL[11:0]} is one register, and DONE is set one cycle after the last
fail bit can change.

March C- leaves 0 in every word. The test detects stuck-at, transition,
address-decoder and inter-word coupling faults. With solid data it does
not detect coupling between bits of one word.
