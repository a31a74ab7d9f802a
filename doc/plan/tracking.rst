Tracking
~~~~~~~~

Tracking runs every channel from acquisition to a locked carrier and timing
loop. It keeps the state of all channels in registers and serves one event at
a time: the result of a guard correlation (acq_done) or an FFT result in the
banks (fft_done). Between fft_done and trk_release it reads FFT bins through
trk_rd_*, and it keeps the previous symbol's TMCC and AC1 carriers of each
channel in the pilot store. A tracked symbol takes about 440 clk cycles and
an acquisition step at most about 560.

Carriers and bins
^^^^^^^^^^^^^^^^^

The twelve differential carriers are used in the fixed order 70, 133, 233,
410 (TMCC) and 10, 28, 161, 191, 277, 316, 335, 425 (AC1). Once the integer
offset is removed, carrier k is read at bin (k + 296) mod 512. The scattered
pilots of symbol s are the 36 carriers k = 3 (s mod 4) + 12 i, i = 0 to 35.

Arithmetic
^^^^^^^^^^

FFT values are 16-bit I and Q. Before any product, a symbol's values are
brought to a 12-bit working scale. The exponent e is the position of the
leading one of the OR of the magnitudes of the 24 components of the twelve
differential carriers of the current symbol, where the magnitude of a
negative value v is taken as ~v (0 when all are 0). Every value of the
symbol, the stored previous copies included, is then shifted by e - 9 (right
with sign for e > 9, left for e < 9) and saturated to [-2048, 2047], which
puts the largest differential carrier between 512 and 1023.

Every complex product is formed by one 12 x 12 real multiplier, one real
product per cycle in the order rr, ii, ir, ri, where rr is the product of
the real parts. The operands are brought to the working scale on their way
into the multiplier, and the multiplier and the sum of the real products each
take one register stage. A product a conj(b) needs all four real products, a
square a a needs rr, ii and ri (its imaginary part is 2 ri), and a soft value
needs only the real part, rr and ii. Results are exact, so the order and the
number of real products do not change any value below.

All angles are 16-bit two's complement with 65,536 units per turn. The angle
of a vector is found by a shared iterative CORDIC. Its input is first shifted
right with sign, one bit per cycle, until both components lie in
[-2048, 2047]. The normalized vector (xn, yn) is also used by the carrier
loop. The CORDIC takes (xn, yn) times 64, negates the vector and starts from
z = -32,768 when xn < 0 (else z = 0), and then runs 14 vectoring steps
i = 0 to 13: with y >= 0 it sets x += y >>> i, y -= x >>> i, z += a_i, and
otherwise the opposite. The step angles a_i are 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3 and 1. z is the angle. The registers are 21
bits wide, so no step overflows. The zero vector (xn = yn = 0) has no
angle, and the CORDIC gives z = 0 for it. The carrier loop, the timing loop
and the fractional step of acquisition therefore hold when their vector is
zero, for example over symbols of an all-zero input.

The magnitude estimate used by the search is
mag(v) = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1), with abs(v) = ~v for negative
components.

Acquisition
^^^^^^^^^^^

A restart of channel n clears its previous-copy valid bit and lock counters,
sets nco_freq to 0 and timing_mu to 256, pulses chan_restart[n] and starts
the sequence below. A correlation of the channel's earlier capture that is
still running is abandoned by the FFT (FFT, Reset and channel disable), and
an acq_done of the channel in the cycle of its restart is dropped, so only a
capture requested after the restart can give the result of capture 1.

#. Capture 1 is requested with acq_req_restart = 1. Its result (P1, C1,
   power1) is kept in the channel's scratch words of the pilot store.
#. Capture 2 is requested with acq_req_restart = 0 and phase N/2, so it
   starts half a symbol after a point of capture 1. A 1,024-sample capture
   holds a complete guard and useful part only when the guard starts within
   its first 1024 - N samples (384 at G = 128). Two captures half a symbol
   apart always give one such capture, for any symbol timing.
#. On the second acq_done, the capture w with the stronger normalized peak
   (abs(Re C) + abs(Im C)) / power is taken. Capture 2 is taken only when
   m2 power1 > m1 power2, with m the sum of the magnitudes of C. The sign of
   D = m2 power1 - m1 power2 is found in 48 cycles, most significant power
   bit first: D = 2D + m2 for a one in power1, then D = D - m1 for a one in
   power2. After each bit, D is limited to plus or minus 2^25. One bit changes
   D by at most 2^24, so a limited D never changes sign again and the
   decision is exact.

   The result of w is then checked against the other capture. In counts of
   capture 1, capture 1 places the guard start at g1 = P1 and capture 2 at
   g2 = (P2 + N/2) mod N. The correlation finds the guard only in a capture
   that holds all of it. In any other capture it returns a peak at the end
   of its range or a spurious one, and a short guard can also lose to a
   spurious peak of higher energy. The results agree when g1 and g2 differ by
   at most G/4 modulo N. When they disagree and the other capture would hold
   the guard of w in full, w is refuted. This is the case for w = 1 when
   (g1 + N/2) mod N <= 511 - G and for w = 2 when g2 <= 511 - G. A refuted
   result is taken only when its correlation is strong,
   4 mag(C_w) > 3 power_w, because the refuting capture may itself hold a
   spurious peak. Otherwise the channel restarts acquisition.

   Tracking then sends align_pos = g_w and corrects the fractional offset.
   The guard correlation of an offset of
   epsilon carrier spacings has the angle -2 pi epsilon, so with the CORDIC
   angle theta_c of C_w the frequency word becomes
   nco_freq = nco_freq - (theta_c >>> 2).
#. The next FFT of the channel is searched for the integer offset. For every
   d from -16 to 16, S(d) is the sum of mag over the twelve differential
   carriers at bins (k + 296 + d) mod 512 (396 reads). The first d with the
   largest S(d) is taken. The pilots are 4/3 of a data carrier's amplitude,
   so the right offset gains about a third over any other. With that offset,
   the sum of mag over the 36 pilots of each set m = 0 to 3 (144 reads) gives
   the set of the current symbol as the first largest. nco_freq is increased
   by d times 16,384 and the symbol count s mod 4 of the next symbol is set
   to m + 1.
#. The following FFT of the channel is released unread, because the
   frequency step reached its capture in the middle. Tracking starts with the
   symbol after it.

The pull-in range is plus or minus 16.5 carrier spacings (16.4 kHz) at any
symbol timing. The fractional estimate covers half a spacing on either side
of each integer step. Without the check in step 3, a guard that starts just
after the range of capture 1 (at G = 16, for example, g1 = 495 against a
true start of 501) and a weak spurious peak in capture 2 give a wrong timing
and a wrong fraction, and the search then takes a wrong integer. A restart
costs two more captures, about 2.3 symbols.

Carrier loop
^^^^^^^^^^^^

For a tracked symbol with a valid previous copy Y, every differential carrier
gives p_i = X_i conj(Y_i) on the working scale. DBPSK is removed by taking
r_i = p_i for Re p_i >= 0 and -p_i otherwise, and q is the sum of the twelve
r_i. Its angle theta is the common phase change over one symbol. The loop is

  nco_freq = nco_freq + (theta >>> 4)

A full correction of one symbol would need theta times 128 / N, so the loop
removes between 0.20 (G = 128) and 0.24 (G = 16) of the error per symbol.
Because the sign removal folds theta into a half turn, the loop alone pulls
in only offsets below 512 / (4 N) carrier spacings, 240 Hz at G = 16 and
198 Hz at G = 128. A DBPSK-only loop at G = 128 locks falsely near 397 Hz,
where the phase turns by a half turn per symbol. The acquisition leaves a
residual well inside this range.

The soft values of the four TMCC carriers are taken from the same products
before the new copies are written. With pt_i = p_i >>> 10 saturated to 12
bits and (xn, yn) the normalized q,

  tp_re[i] = sat16((Re pt_i xn + Im pt_i yn) >>> 7)

which is the real part of p_i after removal of the common phase, positive
for bit 0. tp_valid is sent with the four values.

Timing loop
^^^^^^^^^^^

The 36 pilots of the symbol's set are read in carrier order. Squaring
removes their BPSK: Y_i = X_i^2 >>> 11, saturated to 12 bits. The sum
T = sum Y_(i-1) conj(Y_i) over the 35 neighbouring pairs has the angle
phi = 2 pi 24 tau / 512 for a signal that is tau output samples late against
the window, so the detector is unambiguous over about 21 samples. With
step = phi >>> 5, limited to [-256, 255], the loop is

  timing_mu = timing_mu - step

which removes 0.19 of the error per symbol. When the result leaves
[0, 512), tracking wraps it by 512, which is one output sample (two input
samples), and moves the capture window by the same sample: a result of 512
or more is reduced by 512 with slip_late = 0, a negative one is increased by
512 with slip_late = 1.

Symbol sequence
^^^^^^^^^^^^^^^

For each tracked symbol, tracking reads the channel's lock counters from the
pilot store and the twelve differential carriers for the scale. It then reads
the carriers again, one every four cycles, with the previous copies to form q
and the TMCC values, and sends tp_valid. The 36 pilots follow, one every
seven cycles, and the cross product of two neighbouring squares is formed
one pilot later than the second square. Tracking then writes the twelve new
copies, updates nco_freq and timing_mu, writes the counters back with s
advanced, sets the valid bit and releases the banks. A channel restarted
during this sequence keeps the values of its restart, and its valid bit stays
clear. The soft values of a restarted channel are still sent when the
restart comes after tp_valid, about 130 cycles into the symbol.

Lock and restarts
^^^^^^^^^^^^^^^^^

A symbol with a valid previous copy is good when abs(theta) < 4096 (pi/8) and
the signal is present:

  4 mag(q >>> 9) > 3 M, with M the sum of mag(p_i >>> 9) over i = 1 to 12

The products p_i are taken before the sign removal, which leaves their
magnitude unchanged. The ratio mag(q) / M is near 1 for a steady signal
and falls below 0.75 while the timing loop steps by more than about 200
(0.4 output samples) per symbol, so a channel whose acquisition left the
window a few output samples off locks only a few symbols after its steps
have fallen below that. Because the sign removal folds every product
into the right half plane, noise alone gives about 0.68 on average. It passes this test in about 28 % of symbols and
both tests in about 16 %, so four good symbols in a row come from noise
about once in 1,500 tries. An all-zero input never passes. A channel locks after 4 good symbols in a row and loses lock after 8 symbols
in a row that are not good. A channel restarts acquisition when it has
tracked 16 symbols without lock since the end of acquisition or since it
lost lock, counted over the symbols tracked in TRACK, so the symbol whose
update loses lock is not one of them.
A restart also follows a rising chan_en, sample_restart (every
enabled channel) and wd_restart[n]. While chan_en[n] is low the channel is
held in state 0.

=========== ===== ===============================================================
chan_state  Name  Meaning
=========== ===== ===============================================================
0           OFF   channel disabled
1           ACQ1  capture 1 to be requested
2           WAIT1 capture 1 requested, waiting for acq_done
3           ACQ2  capture 2 to be requested
4           WAIT2 capture 2 requested, waiting for acq_done
5           SRCH  aligned, the next FFT is searched
6           SETL  the next FFT is released unread
7           TRACK loops closed, not locked
8           LOCK  locked, chan_lock = 1
=========== ===== ===============================================================

FFT results that arrive in states 0 to 4 are released unread. An acq_done
in any state other than 2 or 4 is ignored.

Pilot store
^^^^^^^^^^^

Channel n owns words 8n to 8n + 7. Word 8n + j (j = 0 to 5) holds the copies
of differential carriers 2j (bits 31:0) and 2j + 1 (bits 63:32), each as
{I, Q} in the FFT's format. During acquisition word 8n + 6 holds
{C1 re, C1 im, P1, 6'b0} and word 8n + 7 holds {power1, 40'b0}. From the
search on, word 8n + 7 holds the channel's lock counters and pilot set in
bits 10:0, with the other bits zero:

====== ===============================================
Bits   Content
====== ===============================================
10:9   s mod 4 of the next tracked symbol
8:7    good symbols in a row (TRACK)
6:4    symbols in a row that were not good (LOCK)
3:0    tracked symbols without lock (TRACK)
====== ===============================================

The search writes the word with zero counters and s = m + 2, because the
settling symbol is released unread. Each tracked symbol reads it at its start
and writes it at its end. A restarted channel passes the search again before
the word is read, so a restart needs no write.

Every access is a whole word (the bit mask follows the write enable). The
macro keeps its read data until the next read, and writes leave it unchanged.
Tracking relies on this: it takes the previous copies and the first capture's
result directly from the read register while it forms products and the
comparison, without a copy of its own.

Cycle budget
^^^^^^^^^^^^

=============================== =========================
Step                            clk cycles, fft_done to
                                trk_release or acq_done
                                to its last output
=============================== =========================
tracked symbol                  about 440
integer and pilot-set search    557
second acq_done                 about 90
first acq_done                  3
=============================== =========================

Tracking holds one waiting fft_done and one waiting acq_done, and serves a
waiting acq_done first. The correlation result is read from its holding
register until the second acq_done has been served, so the next acq_done
must not arrive within about 650 cycles of the one before.