Sample interface
~~~~~~~~~~~~~~~~

The sample interface captures the DDR sample bus on s_clk, numbers the
samples by slot and hands each one to the clk domain as a held word. About
40 flops run on s_clk, and eleven of them on its falling edge.

============================ ===== ======== =========================================
Port                         Dir   Clock    Function
============================ ===== ======== =========================================
s_clk                        in    s_clk    sample clock after the test clock mux
s_strobe, s_data[9:0]        in    s_clk    sample bus
rst_n                        in    async    pin reset
test_mode                    in    static   reset synchronizer bypass
clk, dp_rst_n                in    clk      core clock and datapath reset
sample_soft_reset            in    async    CONTROL.SAMPLE_RESET, a ring_clk level
smp_valid                    out   clk      one-cycle pulse per sample
smp_channel[2:0]             out   clk      slot of the sample
smp_i[9:0], smp_q[9:0]       out   clk      two's complement I and Q
slot_error                   out   clk      pulse, strobe at a slot count other than 0
sample_restart               out   clk      pulse, sample reset asserted or sample gap
============================ ===== ======== =========================================

s_clk side
^^^^^^^^^^

I and s_strobe are captured on the falling edge of s_clk. On the
following rising edge Q is captured straight into the held word, together
with the I value, the slot number and an error flag, and the toggle flag
inverts. A slot counter gives the slot of each sample. A captured strobe
gives slot 0 and sets the counter so that the next sample gets slot 1. The
counter wraps from 7 to 0. A strobe that arrives while the counter
expects a slot other than 0 sets the error flag of that word.

No word is loaded and the toggle stays put until the first strobe after
the s_clk reset, so the first word after every reset is a slot 0 word.

The s_clk side is reset by its own reset synchronizer. Its request is
rst_n and the inverse of a clk flop, the sample reset request, described
below. In test mode the synchronizer passes rst_n straight through.

The falling-edge flops (I and strobe) come first in their scan chain,
ahead of every rising-edge flop.

clk side
^^^^^^^^

The toggle passes a two-flop synchronizer. A receiver keeps a copy of the
synchronized toggle, which it loads in every cycle. When the two differ and
the receiver is open, the held word is loaded into the output registers,
so smp_valid, smp_channel, smp_i, smp_q and slot_error change together,
two or three clk cycles after the s_clk rising edge that loaded the word.
The held word has then been stable for at least one clk cycle, and it
stays stable for one s_clk period. Consecutive smp_valid pulses are at
least 13 clk cycles apart at the nominal s_clk period.

The receiver has three states.

========= ================================================================
State     Behaviour
========= ================================================================
settle    words are dropped for three cycles after dp_rst_n releases, to
          flush the toggle synchronizer, then open
open      every toggle edge takes the held word
hold      words are dropped, and the sample reset request is driven
========= ================================================================

sample_restart pulses when the receiver enters hold, and in the cycle after
the 64th consecutive clk cycle without a taken word. The gap count then
stops until the next word, so each gap gives one pulse. Entering hold
also stops the gap count.

Sample reset
^^^^^^^^^^^^

sample_soft_reset is synchronized into clk first. The sequence is:

#. The synchronized request moves the receiver from open or settle to
   hold. Words are dropped from this cycle on.
#. One cycle later the request flop asserts, which asserts the s_clk reset
   asynchronously. The held word, the toggle and the slot counter clear.
#. The receiver stays in hold for at least three cycles with the request
   flop asserted, and until the synchronized request is low. The toggle
   is then 0 in the s_clk domain and at the synchronizer output.
#. The receiver opens and the request flop releases one cycle later. The
   s_clk reset releases two s_clk rising edges after that.
#. The s_clk side loads no word before the next strobe, so the first
   toggle edge that the open receiver sees is the strobe's word.

Because the receiver follows the synchronized toggle throughout hold, no
edge that the reset itself causes is taken, and the toggle copy matches
the toggle when the receiver opens. No word from logic in reset is taken.

Resets
^^^^^^

================== ===================================== ===================================================
Reset              Alone                                 In mid-traffic
================== ===================================== ===================================================
rst_n              clears both sides. The clk side       the word in flight is lost. Samples resume with
                   settles, the s_clk side waits for a   the slot 0 word of the first strobe after release.
                   strobe.
dp_rst_n           clears the clk side only: outputs,    the s_clk side keeps counting. After release and
                   receiver (settle), gap count and the  settle the receiver takes the next word, whatever
                   sample reset request                  its slot, with the slot number kept by the s_clk
                                                         side. A sample reset in progress is restarted when
                                                         dp_rst_n releases, since the request is synchronized
                                                         again.
sample_soft_reset  clears the s_clk side through the     at most the word taken in the cycle of the
                   handshake above. clk side outputs     synchronized request is delivered. Traffic resumes
                   and the gap count are kept; one       with the slot 0 word of the first strobe after
                   sample_restart pulse                  release.
================== ===================================== ===================================================

Every clk side flop is reset by dp_rst_n, which also follows rst_n.
