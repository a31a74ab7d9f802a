TMCC demodulation and decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tmcc_demod turns the four TMCC values of each tracked symbol into one soft
byte, stores it in the frame store and keeps each channel's frame sync.
tmcc_decode corrects the 184 code bits of a confirmed frame and raises the
channel's alert.

Soft byte
^^^^^^^^^

For the values tp_re[0] to tp_re[3] of a symbol the soft byte is

  soft = sat8((tp_re[0] + tp_re[1] + tp_re[2] + tp_re[3]) >>> 10)

saturated to [-128, 127]. Its sign is the hard bit (negative for bit 1). The
byte is written at row POSITION of the frame store in byte lane n of
channel n. POSITION then advances (from 203, or from any value above 203, to
0) and the hard bit is shifted into bit 0 of WINDOW, so that after B16 the
window holds B1 in bit 15. tmcc_done is pulsed in the cycle of the write.

Frame sync
^^^^^^^^^^

Each channel has the state SYNC (0 search, 1 candidate, 2 locked), the
expected sync word EXPECT (0 for w0 = 0x35EE, 1 for w1 = 0xCA11) and the
position and window above. After each symbol:

* In search, a window equal to w0 or w1 makes the symbol B16 of a candidate
  frame. POSITION is set to 17 and EXPECT to the other word.
* In candidate or locked state, the symbol written at row 16 ends a frame.
  When the window equals the expected word, SYNC becomes 2, EXPECT is
  inverted and rows 20 to 203 of the lane are decoded. Otherwise SYNC
  returns to 0 and nothing is decoded.

A candidate is therefore decoded only when the other word follows 204
symbols later. SYNC = 3 written by the ring acts as 2. chan_restart[n] or a
low chan_en[n] clears the channel's frame state.

Frame store access
^^^^^^^^^^^^^^^^^^

One port serves three requesters in a fixed order of priority: the soft-byte
write, a ring access (rb_fs_*), and a decoder read. Each access takes one
cycle, and a request that loses waits. A ring write of half h writes lanes
4h to 4h + 3 of the row with the byte mask, and a ring read returns those
lanes. The ring request is acknowledged in the cycle after the write is
issued, or with the data two cycles after the read is issued.

A FRAME_STATE write replaces POSITION, SYNC, EXPECT and WINDOW. When it
meets a TMCC update of any channel it is executed one cycle later. Bit 11 of
a write also queues a decode of the lane. Decode requests are kept per lane
and started lowest lane first whenever the decoder is idle. A decode request
of a disabled channel, or of a channel at or above CHANNELS, still runs and
updates its CHAN_DECODE, but does not set its alert, because a low chan_en
wins over alert_set. A FRAME_STATE read returns bit 11 as 0.

Decoder
^^^^^^^

The code bits B20 to B203 are the coefficients of x^183 down to x^0 of a
word of the (273,191) cyclic code with generator

  g(x) = x^82 + x^77 + x^76 + x^71 + x^67 + x^66 + x^56 + x^52 + x^48
  + x^40 + x^36 + x^34 + x^24 + x^22 + x^18 + x^10 + x^4 + 1

whose coefficients of x^184 to x^272 are zero (ARIB STD-B31, TMCC error
correction). The set

  D = {5, 10, 20, 39, 40, 47, 78, 80, 91, 94, 103, 139, 156, 160, 182, 188,
  206}

is a perfect difference set modulo 273 (every non-zero residue is exactly
one difference of two members), and the word with ones at D lies in the dual
code, as do its 273 cyclic shifts. For code position p the 17 check sums
A_d = XOR of w[(p + s - d) mod 273] over s in D, one for each d in D, all
contain w[p] and share no other position, so one-step majority logic
corrects any pattern of up to 8 errors.

The decoder takes the sign bits of the 184 soft bytes, reading rows 20 to
203 one at a time. It then visits the positions p = 272 down to 0, one every
two cycles. Bit p is inverted when 9 or more of its check sums are 1 and
p <= 183. The check sums use the word as corrected so far, which helps with
error patterns beyond 8. Each final bit enters a division by g(x), highest
order first, so the syndrome is ready after the last position. A frame takes
about 1,500 cycles.

=========== ======================================================
dec_status  Meaning
=========== ======================================================
bit 0       a decode of the lane has completed
bit 1       syndrome of the corrected word is zero
bit 2       B26 (x^177) of the corrected word
bits 7:3    bits inverted, saturated at 31
=========== ======================================================

alert_set is pulsed with the lane when B26 is 1 and the syndrome is zero.
Beyond 8 errors the decoder can miscorrect, and the syndrome check then
rejects most such frames.

dec_status is the result of the lane's last decode (CHAN_DECODE in the
Interface chapter). It is kept through a channel restart and while chan_en is
low, and only the datapath reset clears it.
