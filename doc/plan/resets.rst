Resets
------

Every flop has an asynchronous reset. The pin rst_n asserts all resets at
once and is released through one reset synchronizer per clock domain, so
each domain leaves reset two edges of its own clock after rst_n rises. The
ring adds two software resets in CONTROL, and MBIST adds a second source of
the datapath reset. A channel enable bit clears one channel's state in the
same way. In test_mode every reset comes straight from rst_n.

=============== =============================== ==========================================
Reset           Asserted by                     Clears
=============== =============================== ==========================================
rst_clk_n       rst_n                           mbist_ctrl and its result, the clk side of
                                                ring_if (bridge, crossings)
rst_ring_n      rst_n                           ring shift register, registers 0x000 to
                                                0x00F
dp_rst_n        rst_n, DP_RESET, MBIST hold     front_end, capture, fft, tracking,
                                                tmcc_demod, tmcc_decode, status_out, the
                                                clk copies of CHAN_EN, GUARD, GAIN, IRQ_EN
sample reset    rst_n, SAMPLE_RESET             the s_clk side of sample_if
CHAN_EN bit n   CHAN_EN bit n = 0               channel n's state in every datapath unit
=============== =============================== ==========================================

DP_RESET and SAMPLE_RESET are ring_clk flops, and each is taken into clk
through a two-flop synchronizer before it acts. The datapath reset therefore
asserts just after a rising clk edge: after the second clk edge that sees
DP_RESET set, or the clk edge at which the MBIST hold rises. It is released
by its synchronizer two clk edges after the last source falls. rst_n asserts
every reset asynchronously, so a chip reset in the middle of traffic may
corrupt the SRAM word that is being written as it asserts. SRAM contents are
never cleared by a reset.

What each reset does
~~~~~~~~~~~~~~~~~~~~

=============== ========================================= ============================= ==============================
Reset           Clears                                    Spares                        Port that refuses
=============== ========================================= ============================= ==============================
rst_n           every register (reset values as in the    SRAM contents                 the ring until three ring_clk
                Interface chapter), the MBIST result,                                   cycles after release
                ring_out, alert, irq and lock
DP_RESET        every datapath register, ALERT, STICKY,   registers 0x000 to 0x00F,     ring commands to 0x010 and
                SERVICE_MAX, the watchdogs, the pins      mbist_ctrl and its result,    up (status 0xB), the sample
                alert, irq and lock, the clk copies       the s_clk side of sample_if,  receiver (words dropped)
                                                          SRAM contents
MBIST hold      as DP_RESET, and the test writes 0 to     as DP_RESET                   as DP_RESET
                every word of every SRAM
SAMPLE_RESET    the s_clk capture and slot count          every clk register, the       the sample receiver (words
                                                          ring                          dropped)
CHAN_EN bit n   the state of channel n, alert[n]          other channels, registers,    none; the samples of slot n
                                                          sticky bits, SRAM contents    are ignored
=============== ========================================= ============================= ==============================

rst_n
~~~~~

A frame that is being shifted when rst_n asserts is lost, and the shift
register reads 0 afterwards, so the first frame after reset returns an
all-zero word. The ring's reset synchronizer needs two ring_clk edges after
rst_n rises and the frame detector one more, so the host holds ring_frame
low for at least three ring_clk cycles before its first frame. The clk side
starts its status refresh in its first cycle out of reset, and the first
frame already reads current status.

Datapath reset
~~~~~~~~~~~~~~

DP_RESET is written at the end of a ring frame, and the datapath reset
asserts after its synchronizer's second clk edge, two to three clk cycles
later. Every datapath register clears at once,
the SRAM enable registers included, so an SRAM access is either complete
or never made. Work in flight is abandoned: a partly written symbol half, an
FFT or correlation job, a tracking update, a soft-byte write and a decode.
The frame store keeps its rows, and FRAME_STATE, ALERT, STICKY and
SERVICE_MAX read 0. The pins alert, irq and lock go low at once, outside the
two-cycle update of status_out. The sample receiver drops every word while
the datapath is in reset.

The ring registers keep their values. The clk copies of CHAN_EN, GUARD, GAIN
and IRQ_EN are cleared with the datapath and are loaded again from the ring
registers three clk cycles after dp_rst_n rises, which every enabled channel
sees as a rising enable. Tracking therefore starts acquisition on every
enabled channel. A CHAN_EN, GUARD, GAIN or IRQ_EN write made during the
reset is executed and takes effect with this reload.

While the datapath is in reset, a ring read or write of an address from
0x010 up is refused with status 0xB and has no effect. The bridge takes the
state of dp_rst_n through a two-flop synchronizer in clk, so it serves
commands from the third clk edge after dp_rst_n rises on. A command to these
addresses can only end one frame (at least 72 ring_clk cycles) after the
frame that cleared DP_RESET, by which time the datapath has long left reset.

MBIST hold
~~~~~~~~~~

START raises the MBIST hold, which is a datapath reset with the same effect
as DP_RESET. mbist_ctrl then owns the SRAMs through their BIST ports
(see Memory BIST). March C- ends with 0 in every word of all twelve SRAMs,
so the buffered symbols, FFT results, pilot copies and soft bytes are lost.
The hold stays until a RELEASE command, and the datapath leaves reset as at
the end of DP_RESET. Tracking's previous-copy valid bits and the frame state
are cleared, so no zero word from the test is used as data. The reset spares
mbist_ctrl, so the result can be read after the hold ends.

Sample reset
~~~~~~~~~~~~

sample_if owns this handshake. SAMPLE_RESET is first synchronized into clk,
where the receiver blocks and drops every word and then acknowledges. Only
then does the s_clk side assert its reset, so no word of logic in reset is
taken. After SAMPLE_RESET is cleared, the receiver passes no word until the
first strobe. When the reset asserts, sample_restart pulses and tracking
starts acquisition on every enabled channel. The datapath and status stay
out of reset. The sample-loss watchdog sees the gap in the samples and sets
SAMPLE_LOSS 64 clk cycles after the last word, so the host clears STICKY
after a sample reset.

Channel disable
~~~~~~~~~~~~~~~

A CHAN_EN bit at 0 clears channel n's state in every datapath unit in every
clk cycle: its capture counters and halves, its tracking state (OFF), its
frame state, its alert and its symbol watchdog. lock[n] follows the
tracking state and falls. Other channels, the registers, STICKY and the
SRAM contents are not touched. Enabling a channel starts its acquisition.
