Capture
~~~~~~~

The capture unit counts each channel's front-end samples against the
channel's symbol timing and writes them into the channel's capture
buffer through port A. It serves two kinds of capture: an acquisition
capture of 1,024 contiguous samples over the whole buffer, and symbol
capture, which drops the guard interval and writes the 512 useful samples
of each symbol into a free half of the buffer.

===================== ===== ===============================================
Port                  Dir   Function
===================== ===== ===============================================
clk, rst_n            in    core clock, datapath reset
chan_en[7:0]          in    channel enable
chan_restart[7:0]     in    pulse, the channel restarts acquisition
guard[15:0]           in    2 bits per channel, G = 16, 32, 64 or 128
fe_valid              in    front-end sample, with fe_channel, fe_i, fe_q
acq_req_valid         in    acquisition request, with channel, restart, phase
align_valid           in    symbol alignment, with channel and position
slip_valid            in    one-sample slip, with channel and direction
rel_valid             in    FFT release, with channel and rel_acq
sym_ready[7:0]        out   a complete half waits for the FFT
sym_half[7:0]         out   the oldest complete half of each channel
acq_ready[7:0]        out   the acquisition capture is complete
overrun[7:0]          out   pulse, a symbol found no free half
capa_men, capa_wen    out   per-channel port A enables, registered
capa_addr[8:0]        out   shared port A address, registered
capa_din, capa_bm     out   shared port A data and bit mask, registered
===================== ===== ===============================================

Symbol counter
^^^^^^^^^^^^^^

Every channel has a counter cnt modulo N = 512 + G. Each sample of the
channel takes the value c = cnt and then advances it by a step s: s = 1
normally, s = 0 for the first sample after a late slip and s = 2 after an
early slip. When c + s >= N the sample ends a symbol and cnt becomes
c + s - N. The counter runs from reset. An alignment sets
cnt = (cnt - align_pos) mod N, so that a symbol's guard starts at c = 0
and its useful part holds c = G to N - 1, at sample index c - G.

Acquisition capture
^^^^^^^^^^^^^^^^^^^

A request with restart = 1 sets cnt to 0, so that the next sample has
c = 0, and stores that sample and the following 1,023 at indices 0 to
1,023. A request with restart = 0 leaves the counter running and starts
the capture with the first sample whose c equals acq_req_phase. Sample
index k goes to word k / 2, in the low lane for even k and the high lane
for odd k. After index 1,023 acq_ready rises. It falls when the FFT
releases with rel_acq = 1. A new request restarts the capture at any
point, and acq_ready then falls. chan_restart[n] drops the capture in hand
before the restart's request arrives, so acq_ready[n] falls in the next
cycle and no correlation of the old capture can start.

While an acquisition is pending, running or complete, no symbol capture
is done. A request frees both halves, aborts a half being written and
drops sym_ready, because the acquisition uses the whole buffer. A request
with restart = 1 also clears the alignment. One with restart = 0 keeps
it, so symbol capture resumes after the release.

Symbol capture
^^^^^^^^^^^^^^

Symbol capture runs when the channel is aligned and no acquisition is in
progress. A sample with c < G arms the channel. The first sample with
c >= G after that is the symbol's first useful sample. It takes the free
half with the lower index, or, when both halves are complete or being
read, the symbol is dropped and overrun pulses. From then on each sample
with c >= G is written to its half at word 256 h + (c - G) / 2, and the
sample that ends the symbol completes the half. An alignment disarms the
channel and aborts a half being written, so a half always starts at its
symbol's first useful sample.

After a late slip the sample at the slipped position is written twice, and
the second write remains. After an early slip one index of the half is
not written in that symbol.

A complete half waits for the FFT. sym_ready is high while a half waits,
and sym_half gives the older of the two when both wait. A release with
rel_acq = 0 frees the half that sym_half shows, and sym_half then moves to
the other half if it is complete.

Write port
^^^^^^^^^^

A sample written to index k of its area drives, in the cycle after its
processing: capa_men and capa_wen high for the channel, capa_addr = the
word, capa_din = {I, Q, I, Q} and capa_bm = 0x0000FFFF for an even k or
0xFFFF0000 for an odd k. In other cycles capa_men and capa_wen are low and
the shared registers hold their values. All port A registers are cleared
by rst_n.

Timing and order
^^^^^^^^^^^^^^^^

A sample with fe_valid in cycle t is registered and processed in cycle
t + 1. Its port A write is registered at the end of t + 1 and reaches the
macro at the next edge. sym_ready, sym_half, acq_ready and overrun change
at the same edge as the port A registers, so a complete half is in the
buffer before the FFT can read it.

The commands are applied in the cycle they arrive. When several meet on
one channel in one cycle, they act in this order: the sample processed in
that cycle, the release, the alignment, the acquisition request, the
slip. A slip replaces a pending slip.

chan_en[n] = 0 holds channel n at reset: cnt = 0, no slip pending, no
acquisition, not aligned and not armed, both halves free. Its samples and
commands have no effect. A change of a channel's guard takes
effect at the next sample and breaks the symbol in progress, but does not
restart the channel, whose tracking goes on from the window it had.

The model in model/capture.py gives the writes, flags and overrun pulses
of a channel for a sequence of commands and samples in this order.
