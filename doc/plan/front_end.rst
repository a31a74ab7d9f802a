Front end
~~~~~~~~~

The front end turns each channel's 10-bit input at fs = 1.0159 MS/s into
8-bit I/Q at fs / 2. It removes the carrier offset with an NCO and a
complex mixer, delays the signal by timing_mu / 256 samples with a cubic
interpolator, halves the rate with a half-band filter and scales the
result by the channel's GAIN. One datapath serves all channels, with one
shared multiplier and one half-band datapath that takes I and Q in turn.
The state of every channel is held in registers.

=================== ===== =============================================
Port                Dir   Function
=================== ===== =============================================
clk, rst_n          in    core clock, datapath reset
test_mode           in    holds every clock gate open
chan_en[7:0]        in    channel enable
gain[23:0]          in    3 bits per channel
smp_valid           in    input sample, with smp_channel, smp_i, smp_q
nco_freq[191:0]     in    24 bits per channel
timing_mu[71:0]     in    9 bits per channel
fe_valid            out   output sample, with fe_channel, fe_i, fe_q
=================== ===== =============================================

Arithmetic
^^^^^^^^^^

All values are two's complement integers. Shifts right are arithmetic, so
they round toward minus infinity. x = smp_i and y = smp_q.

**NCO.** The phase accumulator p is 24 bits. The sine table holds
T[k] = round(511 sin(2 pi (k + 0.5) / 256)) for k = 0 to 63, so it is
sampled at the centres of the 256 steps of the top eight phase bits
s = p[23:16]. With quadrant u = s[7:6] and index k = s[5:0]:

============ ===================== =====================
u            sin(s)                cos(s) = sin(s + 64)
============ ===================== =====================
0            T[k]                  T[63 - k]
1            T[63 - k]             -T[k]
2            -T[k]                 -T[63 - k]
3            -T[63 - k]            T[k]
============ ===================== =====================

After the sample is mixed, p becomes p + nco_freq modulo 2^24. The table
adds a constant phase of pi / 256 to the mixer, which the carrier loop
absorbs.

**Mixer.** The input is multiplied by exp(-j theta):

    m_i = (x cos + y sin + 256) >> 9,  m_q = (y cos - x sin + 256) >> 9

Both fit 11 bits, since abs((x, y)) < 725 and the table amplitude is 511.

**Interpolator.** Let m[n] be the mixed sample n of the channel, D =
timing_mu[8] and f = timing_mu[7:0]. The output z[n] is twice the cubic
convolution interpolant (Keys, a = -1/2) at time n - 1 - D - f / 256,
computed in Farrow form on the window qm = m[n-D], q0 = m[n-1-D],
q1 = m[n-2-D], q2 = m[n-3-D]:

    c1 = q1 - qm
    c2 = 2 qm - 5 q0 + 4 q1 - q2
    c3 = -qm + 3 q0 - 3 q1 + q2
    h2 = c2 + ((c3 f) >> 8)
    h1 = c1 + ((h2 f) >> 8)
    z  = 2 q0 + ((h1 f) >> 8)

So the channel is delayed by 1 + timing_mu / 256 input samples, of which
one sample is fixed. The interpolant's weights add up in magnitude to at
most 1.25, so z fits 12 bits. c2, c3, h2 and h1 fit 15 bits.

**Half-band filter.** The decimator is the 7-tap half-band
[-1 0 9 16 9 0 -1] / 32. The samples of a channel are numbered from 0
after reset or enable. Each odd-numbered sample n gives one output

    v[n] = -z[n] + 9 z[n-2] + 16 z[n-3] + 9 z[n-4] - z[n-6]

with z = 0 before sample 0, so the filter adds 3 input samples of delay.
The filter is built in transposed form with two 17-bit accumulators and
the last odd z per channel and part. Its response is -0.2 dB at 0.1 fs,
-3.3 dB at the segment edge (0.21 fs), -10 dB at 0.29 fs and -19 dB at
0.35 fs. The tuner's filter must reject what lies beyond 0.29 fs.

**Output.** With g = GAIN of the channel,

    fe = min(127, max(-128, ((5 v << g) + 512) >> 10))

which is 0.3125 x 2^g times the input level. An OFDM segment of 100 RMS
per part at the input gives 28.5 RMS per part at GAIN 0 with no
clipping, and 56 RMS with 2.7% of the values clipped at GAIN 1.

Schedule
^^^^^^^^

A sample is taken in the cycle of smp_valid (step 0) and processed in a
fixed sequence. fe_valid follows smp_valid by 16 cycles. A sample must
follow the previous one by at least 13 cycles, which the sample bus gives
(14.15 cycles on average). Successive samples then overlap in steps 13 to
15 without sharing a register.

==== ================================================================
Step Work
==== ================================================================
0    sample, channel and timing_mu of the channel are registered
1    phase of the channel read, sine and cosine looked up, phase
     updated with nco_freq of the channel
2-5  multiplier: x cos, y sin, y cos, x sin. m_i is ready after step 4,
     m_q after step 6
6    Farrow coefficients of I
7    Farrow coefficients of Q, history of the channel shifted
7-12 multiplier: c3 f and then h2 f, h1 f for I and Q in turn
12   z of I
13   z of Q, half-band step of I and its state written back
14   half-band step of Q and its state and the odd flag written back
15   output scaling, fe_* registered for odd-numbered samples
==== ================================================================

timing_mu is read in step 0, nco_freq in step 1 and GAIN in step 15,
each for the sample's channel.

Per-channel state
^^^^^^^^^^^^^^^^^

============== ====== ================================================
State          Bits   Contents
============== ====== ================================================
phase          24     NCO phase
history        88     m[n-1] to m[n-4], I and Q, 11 bits each
accumulators   68     two 17-bit half-band accumulators, I and Q
last odd z     24     I and Q
odd            1      next sample is odd-numbered
============== ====== ================================================

chan_en[n] = 0 clears channel n's state in every cycle in which that
part of the state is not written, and a disabled channel's writes are
dropped. The channel gives no output, since its odd flag stays clear. A
sample of the channel that is in flight when chan_en changes may see part
of the old state, so the output is exact from the first sample that
starts 16 cycles after the change.

The kit's flip-flops have no enable, so registers that hold their value
are clock gated rather than fed back through a multiplexer. Each channel
has four clock gates, one for each part of its state (phase, history,
half-band state of I and of Q). A gate opens in the write step of its part
for the sample's channel and, while chan_en[n] = 0, in every cycle in
which the part's write data is zero. The pipeline registers are gated in
groups that load in the same step. test_mode holds every gate open for
scan shift and capture.

The model in model/front_end.py is exact to the bit for this section.
