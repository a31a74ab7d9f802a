FFT
~~~

The fft unit turns a captured symbol half of 512 samples into 512 FFT bins
and computes the guard-interval correlation of an acquisition buffer. One
datapath serves all channels, one job at a time. The FFT is radix-2
decimation in frequency with one butterfly per cycle, computed in place in
two 2P 256x32 banks (F0 and F1). Stage 0 reads the capture buffer of the
channel and writes the banks. Stages 1 to 8 read both banks through port B
and write both through port A. The result lies in the banks in bit-reversed
order, and tracking reads it by natural bin number through trk_rd_*.

=========================== ===== ===============================================
Port                        Dir   Function
=========================== ===== ===============================================
clk, rst_n                  in    core clock, datapath reset
chan_en[7:0]                in    channel enable
chan_restart[7:0]           in    pulse, the channel restarts acquisition
guard[15:0]                 in    2 bits per channel, G = 16 << guard
sym_ready[7:0], sym_half    in    a symbol half is complete, and its index
acq_ready[7:0]              in    an acquisition buffer is complete
rel_valid                   out   capture buffer read, with rel_channel, rel_acq
capb_men[7:0], capb_addr    out   port B of the capture buffers
capb_dout[255:0]            in    registered read data, 32 bits per buffer
bank_a_men, _wen, _addr,    out   port A (write) of F0 and F1
bank_a_din
bank_b_men, bank_b_addr     out   port B (read) of F0 and F1
bank_b_dout[63:0]           in    registered read data, 32 bits per bank
fft_start                   out   FFT job started, with fft_start_channel
fft_done                    out   FFT result complete, with fft_done_channel
trk_rd_req, trk_rd_bin      in    bin read request
trk_rd_valid, trk_rd_data   out   bin read data, {I, Q}
trk_release                 in    tracking has finished with the banks
acq_done                    out   correlation result, with acq_done_channel,
                                  acq_pos, acq_corr_re, acq_corr_im, acq_power
=========================== ===== ===============================================

Scheduler
^^^^^^^^^

A channel n is a candidate when chan_en[n] is 1, chan_restart[n] is 0 and
either acq_ready[n] is 1 (a correlation job) or sym_ready[n] is 1 and the
banks are free (an FFT job). When both flags are set, the correlation is
taken. The idle scheduler
takes the first candidate after the channel it served last, in the order
n + 1, n + 2 and so on modulo 8, and registers the job at the next edge.
fft_start pulses with the channel in the cycle after that edge, and the
first read address is registered at the second edge after it. The guard length and the
half index are taken at the start and held for the job.

The banks become busy with fft_done and free again with trk_release. While
they are busy no FFT job starts, so tracking can read the previous result
until it releases it. Correlation jobs read only the capture buffer and may
run while the banks are busy. A trk_release while the banks are free is
ignored.

rel_valid pulses with rel_channel and rel_acq one cycle after the last
capture read address of the job is registered (after stage 0, or at the end
of the correlation). The capture unit must drop the released flag before
the scheduler is idle again, which is at least eight cycles later.

Word formats
^^^^^^^^^^^^

All values are two's complement. Shifts right are arithmetic. A bank word
holds one complex value as {I[15:0], Q[15:0]}, which is also the format of
trk_rd_data. Input samples are the 8-bit I and Q of the capture word layout
in the capture unit.

FFT arithmetic
^^^^^^^^^^^^^^

Sample r[n] enters as x[n] = r[n] * 128, so both components lie in
[-16384, 16256]. Stage s (s = 0 to 8) has the span h = 256 >> s and 256
butterflies, j = 0 to 255, in that order. Butterfly j takes the lower index
i = ((j >> (8 - s)) << (9 - s)) + (j mod h) and the upper index i + h, with
the twiddle index k = (j << s) mod 256. With a = x[i] and b = x[i + h]::

    x[i]     = ((a_re + b_re + 1) >> 1,  (a_im + b_im + 1) >> 1)
    d        = a - b                                 (17 bits)
    x[i + h] = ((d_re w_re - d_im w_im + 2048) >> 12,
                (d_re w_im + d_im w_re + 2048) >> 12)

Every stage divides by two with rounding half up, so the result is
X[b] / 4 for the exact DFT X of the 8-bit samples, and bin b is read from
x[bitrev9(b)]. No value can wrap. A complex value of magnitude M into a
stage leaves it at most M (1 + 2^-11) + 1, so from at most 16384 sqrt(2) at
the input every value stays below 23,300 in magnitude. No saturation is
therefore needed. With 8-bit input of RMS 25 to 40 per component, a bin has
an RMS of 200 to 320 and the rounding of the nine stages adds about 0.65 LSB
RMS per component. The unit's own error is then about 8 dB below the
quantization noise of the 8-bit input.

The twiddle is W^k = exp(-j 2 pi k / 512) times 2048, 13 bits signed. It is
built from the quarter-wave table q(m) = floor(2048 sin(2 pi m / 512) + 0.5)
for m = 0 to 128 (q(128) = 2048):

============ ====================== ======================
k            w_re                   w_im
============ ====================== ======================
0 to 128     q(128 - k)             -q(k)
129 to 255   -q(k - 128)            -q(256 - k)
============ ====================== ======================

The table is generated by the reference model (model/fft.py) into
rtl/fft_twiddle.sv. The complex product is formed from three real products,
k1 = w_re (d_re + d_im), k2 = d_re (w_im - w_re) and k3 = d_im (w_re + w_im),
with d_re w_re - d_im w_im = k1 - k3 and d_re w_im + d_im w_re = k1 + k2
exactly. The multiplier operands are 18 x 13 and twice 17 x 13 bits.

Bank mapping
^^^^^^^^^^^^

Index i (9 bits) lies in bank F(p) with p = XOR of the nine bits of i, at
address i[8:1]. The map is one to one, because i[0] follows from p and
i[8:1]. The two operands of a butterfly differ in exactly one bit, so they
always lie in different banks. Bin b lies at index bitrev9(b), so in bank
p = XOR of the bits of b, at address {b[0], b[1], ..., b[7]}.

Pipeline
^^^^^^^^

Each cycle of a job is an issue slot, and edge e is the clock edge at which
the slot's read address register is loaded. The capture read path and the
bank read path both reach the butterfly input register on the fourth edge,
so every stage keeps the same pipeline and every result is written back at
the same time after its read.

=========== ================================= ====================================
Edge        Capture read (stage 0)            Bank read (stages 1 to 8)
=========== ================================= ====================================
e           capb_men, capb_addr registered    bank_b_men, bank_b_addr registered
e + 1       SRAM read                         SRAM read
e + 2       wrapper output register           wrapper output register
e + 3       read selector register (spine)    bank read register
e + 4       butterfly input register          butterfly input register
e + 5       sum, difference and pre-sums      sum, difference and pre-sums
e + 6       three products                    three products
e + 7       write register (bank_a_*)         write register (bank_a_*)
e + 8       SRAM write                        SRAM write
=========== ================================= ====================================

The read selector register picks one of the eight buffers' registered
outputs with the job's channel, which is held in a register for the whole
job. Nothing else sits between it and the butterfly input register but the
operand multiplexer. An assertion in rtl/fft.sv checks that every capture
read reaches the butterfly input four cycles after its address register is
loaded. The twiddle is looked up from the count of butterflies while the
operands are loaded at e + 4.

Stage 0 reads word w (samples 2w and 2w + 1) in slot 2w and word w + 128
(samples 2w + 256 and 2w + 257) in slot 2w + 1. The first word waits in the
lane hold register. Slot 2w + 1 issues butterfly 2w from the even lanes, and
the odd lanes move to the lane hold register and give butterfly 2w + 1 in
slot 2w + 2. Stage 0 therefore takes 257 slots. Its butterflies use the
same slot-to-write timing as all other stages, and the odd-lane butterflies
are written back eight cycles after their last capture read instead of
seven. Write addresses are counted at the write register from the results
that arrive there, so they never depend on the read path.

Before a stage starts, every write of the previous stage must be in the
banks. The address generator issues the first slot of the next stage only
after the last write of the previous one has been registered, which is
seven idle slots after the last slot of the stage.

=================================== ======================================
Quantity                            clk cycles
=================================== ======================================
stage 0                             257 slots, then 7 idle
stages 1 to 7                       256 slots, then 7 idle
stage 8                             256 slots, then 8 to fft_done
fft_start to fft_done               2,370
job registered to acq_done          1,034 - G (1,018 at G = 16)
rel_valid to acq_done               8
=================================== ======================================

fft_done pulses one cycle after the last write register is loaded, which is
the edge at which the last value is written. The cycle counts are those of
the unit testbench.

Bin reads
^^^^^^^^^

A request trk_rd_req with trk_rd_bin in cycle t gives trk_rd_valid with
trk_rd_data = {I, Q} of that bin in cycle t + 3. One request per cycle is
allowed, and only between fft_done and trk_release. The read address
register loads at the end of cycle t, and trk_rd_data is the registered
output of the bank selected by the bin's parity. A request in a cycle in
which the FFT reads the banks is dropped.

Guard correlation
^^^^^^^^^^^^^^^^^

The acquisition buffer holds r[0] to r[1023] in words 0 to 511. With
p[n] = r[n] conj(r[n + 512]) and e[n] = ``|r[n]|^2 + |r[n + 512]|^2``, the
correlation at the start P, for P = 0 to 511 - G, is::

    C(P) = sum over n = P to P + G - 1 of p[n]
    E(P) = sum over n = P to P + G - 1 of e[n]

P* is the P with the largest ``|Re C(P)| + |Im C(P)|``, the smallest such P on
a tie. acq_pos = P*, acq_corr_re and acq_corr_im are C(P*) exactly (24 bits
signed) and acq_power = E(P*) >> 1 (24 bits unsigned, rounded down). All
sums are exact. ``|C| <= 129 * 32768`` and ``E <= 129 * 65536`` hold for any
running sum, so the 24-bit registers never wrap.

The sums slide through the buffer. For each word pair m = 0 to 255 the
address generator reads word m and word m + 256, which give p[2m] and
p[2m + 1], and for m >= G/2 also words m - G/2 and m - G/2 + 256, which give
the terms p[2m - G] and p[2m + 1 - G] that leave the window. The slot order
for m >= G/2 is m, m - G/2, m + 256, m - G/2 + 256, and two lane hold
registers let the running sums take p[2m], -p[2m - G], p[2m + 1],
-p[2m + 1 - G] in that order, so a complete window follows each
subtraction. The first window, C(0), is complete after p[G - 1]. The job
takes 1,024 - G slots. The product reuses the butterfly's complex
multiplier with conj(r[n + 512]) * 256 in place of the difference and
r[n] * 16 in place of the twiddle, so the result is exact after the shift by
12. e[n] has squarers of its own. Each window's
``|Re C| + |Im C|`` is registered and then compared with the best so far.

Reset and channel disable
^^^^^^^^^^^^^^^^^^^^^^^^^

The datapath reset clears the scheduler, the job, the pipeline valid bits,
the correlation result, the busy state of the banks and every SRAM control
register (all enables low). Data pipeline registers are not reset.

While chan_en[n] is 0 the scheduler skips channel n. When the channel of
the running job is disabled, the job is abandoned at once: no further read
is issued, the valid bits in the pipeline are cleared and neither rel_valid,
fft_done nor acq_done is given for it. When the channel whose result holds
the banks is disabled, the banks become free without trk_release.

A restart of an enabled channel (chan_restart[n]) abandons a running
correlation job of channel n as above, because the capture that it reads is
being replaced. An acq_done of that job, which the correlator's pipeline can
still give in the cycle of chan_restart[n] and the two after it, is
suppressed. An FFT job of a restarted channel runs to its end as usual.
