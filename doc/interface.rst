Interface
=========

Vimba-EWS is seen from outside through its 45 signal pads: the sample bus
from the tuner, the status outputs to the host, the register ring and the
test pins. This chapter gives what is seen at those pins and in the
registers, fully enough to verify the chip from them. The core partition
``vimba_core`` has the same port names as the chip.

Ports
-----

============== ===== ========== ===================================================
Port           Dir   Clock      Function
============== ===== ========== ===================================================
clk            in    clk        core clock, 115 MHz (8.695 ns)
rst_n          in    async      chip reset, low active
s_clk          in    s_clk      forwarded sample clock, 8.127 MHz
s_strobe       in    s_clk      high with the I half of slot 0
s_data[9:0]    in    s_clk      two's complement, I after the rising edge,
                                Q after the falling edge
ring_clk       in    ring_clk   register ring clock, 10 MHz
ring_frame     in    ring_clk   high for the bits of one frame
ring_in        in    ring_clk   ring data in, sampled on the rising edge
ring_out       out   ring_clk   ring data out, changes after the rising edge
alert[7:0]     out   clk        emergency-start alert of each channel
irq            out   clk        interrupt, high active
lock[7:0]      out   clk        lock flag of each channel
test_mode      in    static     0 in function, 1 in scan
scan_en        in    static     1 during scan shift
scan_in[3:0]   in    clk        scan chain inputs (shift mode)
scan_out[3:0]  out   clk        scan chain outputs (shift mode)
============== ===== ========== ===================================================

Sample bus
----------

The tuner drives one complex sample per s_clk period. The I half is driven
2 to 28 ns after the rising edge of s_clk and is captured on the falling
edge. The Q half is driven 2 to 28 ns after the falling edge and is
captured on the following rising edge. s_strobe is driven with the I half
and marks slot 0. Slots count 0 to 7, one channel each, so every channel
receives 8.127/8 = 1.0159 MS/s.

The slot count restarts at 0 on every strobe. A strobe at a slot count
other than 0 sets the sticky bit SLOT_ERROR and realigns the count. Until
the first strobe after rst_n or a sample reset, no sample is passed on.

Status outputs
--------------

alert, irq and lock are registers in the clk domain that change only on
every other clk edge, so each value stands for at least two clk cycles.
The host polls them, and the timing of the outputs uses a multicycle path
of two cycles on that basis.

===== ===================================================================
Pin   Meaning
===== ===================================================================
lock  channel n has acquired and its carrier loop is locked (see the
      specification, Tracking)
alert channel n decoded a valid TMCC frame with the emergency-start flag
      set. The alert is latched until the host clears it through ALERT, or
      the channel is disabled, or the datapath is reset. It stays set when
      the channel loses lock.
irq   high while any alert bit is set whose IRQ_EN bit is set, or while the
      sticky bit SAMPLE_LOSS is set
===== ===================================================================

When a decoder result sets an alert in the same cycle as the host clears
it, the set wins.

Register ring
-------------

The ring is a serial register chain on ring_clk. Several chips can be
chained, ring_out of one to ring_in of the next, with a common ring_clk and
ring_frame. Every chip holds a 56-bit shift register.

While ring_frame is high, every rising edge of ring_clk shifts ring_in into
bit 0 of the shift register and moves every bit up by one. ring_out is bit
55 of the shift register, so a chain of N chips delays the data by 56 N
bits. The host sends the command for the last chip in the chain first.

A frame ends on the first rising edge of ring_clk with ring_frame low. The
chip then checks the frame: the number of bits shifted must be a non-zero
multiple of 56, and the check field of the word held in the shift register
must be correct. A frame that fails either check is discarded, with no
effect on any register, and the response word is DISCARDED. A frame that
passes is executed, and its response is loaded into the shift register, to
be shifted out during the next frame.

The host must hold ring_frame low for at least three ring_clk cycles after
rst_n is released before its first frame, and for at least 16 ring_clk
cycles between frames. ring_clk may run continuously, and it may also
stop at either level, between frames or within a frame. The ring_clk cycle
counts in this chapter are of its rising edges.

Command word
~~~~~~~~~~~~

Bit 55 is sent first.

======= ======== ==================================================
Bits    Field    Meaning
======= ======== ==================================================
55:52   op       0 no operation, 1 write, 2 read; other codes are
                 executed as no operation
51:40   addr     register address
39:8    data     write data; ignored by read and no operation
7:0     check    CRC-8 over bits 55:8, polynomial x^8+x^2+x+1,
                 initial value 0, bit 55 first, no final inversion
======= ======== ==================================================

Response word
~~~~~~~~~~~~~

======= ======== ==================================================
Bits    Field    Meaning
======= ======== ==================================================
55:52   status   0xA done, 0xB refused, 0xE frame discarded
51:40   addr     address of the command (0 when discarded)
39:8    data     read data for a read, write data for a write,
                 0 otherwise
7:0     check    CRC-8 over bits 55:8, as in the command word
======= ======== ==================================================

No operation, and the unused op codes 3 to 15, answer 0xA. Unused
addresses read 0, and a write to them or to a read-only register has no
effect and answers 0xA with the write data. The first frame after rst_n
shifts out an all-zero word.

A command is refused, with no effect, when it addresses a register in the
clk domain (addresses 0x010 and above) while the datapath is held in reset,
by the DP_RESET bit or by MBIST. Registers below 0x010 live in the ring_clk
domain and are always served.

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read 0 and ignore writes. Reset
values are set by rst_n. RW registers in the ring_clk domain keep their
values through a datapath reset, and the clk domain copies are loaded
again when a datapath reset ends.

======== ============== ====== ============ ==========================================
Address  Name           Access Reset        Fields
======== ============== ====== ============ ==========================================
0x000    ID             RO     0x5645_0100  identification: 0x5645, version 1,
                               + CHANNELS   channel count (the parameter CHANNELS
                                            of vimba_core) in bits 7:0, so
                                            0x5645_0108 at eight channels
0x001    CONTROL        RW     0x0000_0000  bit 0 DP_RESET: 1 holds the datapath in
                                            reset. bit 1 SAMPLE_RESET: 1 holds the
                                            sample interface in reset
0x002    CHAN_EN        RW     0x0000_0000  bits 7:0: channel enable. A disabled
                                            channel is held at its reset state
0x003    GUARD          RW     0x0000_0000  2 bits per channel (channel n in bits
                                            2n+1:2n): 0 G=16, 1 G=32, 2 G=64,
                                            3 G=128 samples. A change acts at the
                                            next sample and does not restart the
                                            channel. Restart it through CHAN_EN
                                            after a change
0x004    GAIN           RW     0x0000_0000  3 bits per channel (channel n in bits
                                            3n+2:3n): front-end output shift
0x005    IRQ_EN         RW     0x0000_0000  bits 7:0: alert interrupt enable per
                                            channel
0x006    MBIST          RW     0x0000_0000  write: bit 0 START, bit 1 RELEASE
                                            (both set start a test; either is
                                            ignored while a test runs).
                                            read: bits 11:0 FAIL, bit 12 DONE,
                                            bit 13 HOLD
0x007    ALERT          RO/W1C 0x0000_0000  bits 7:0: alert state; write 1 clears
0x008    STICKY         RO/W1C 0x0000_0000  bit 0 SAMPLE_LOSS, bit 1 SLOT_ERROR,
                                            bits 15:8 OVERRUN, bits 23:16
                                            SYMBOL_LOSS; write 1 clears
0x009    LOCK           RO     0x0000_0000  bits 7:0: lock flags
0x00A    SERVICE_MAX    RO/W   0x0000_0000  bits 15:0: largest service time of a
                                            channel symbol, in clk cycles; any
                                            write clears it
0x010+n  CHAN_STATUS    RO     0            bits 3:0 acquisition state of channel n
0x018+n  CHAN_FREQ      RO     0            NCO frequency word of channel n, sign
                                            extended from 24 bits
0x020+n  CHAN_TIMING    RO     0x100        bits 8:0 timing delay of channel n
0x028+n  CHAN_DECODE    RO     0            bits 7:0 result of the last decode
0x030+n  FRAME_STATE    RW     0            bits 7:0 POSITION, bits 9:8 SYNC,
                                            bit 10 EXPECT, bit 11 DECODE (write
                                            only), bits 31:16 WINDOW
0x200    FRAME_STORE    RW     none         row r, half h at 0x200 + 2r + h. Byte
 ..0x3FF                                    j of the word is the soft byte of
                                            channel 4h + j
======== ============== ====== ============ ==========================================

SAMPLE_LOSS is set when no sample has arrived for 64 clk cycles, counted
from the first sample after a reset, once per gap. SYMBOL_LOSS of a channel
is set when a locked channel has had no FFT for two of the longest symbols
(289,800 clk cycles, measured in steps of 4,600 cycles); the channel then
drops its lock and acquires again.

Addresses 0x000 to 0x00F are held in the ring_clk domain. ALERT, STICKY,
LOCK and SERVICE_MAX show copies of clk domain state that are refreshed
at least every 16 ring_clk cycles. Their W1C and clear writes cross to the
clk domain as pulses. The registers from 0x010 up are read and written in
the clk domain through a request that completes within 12 ring_clk cycles.

Requests that meet
------------------

================================== ========================================
Requests                           Outcome
================================== ========================================
ring write to the frame store and  The TMCC write goes first, the ring
TMCC soft-byte write, same cycle   write one cycle later. On the same row
                                   and lane the ring's byte remains.
ring read of the frame store and   The TMCC write goes first, the read one
TMCC write, same cycle             cycle later and returns the new byte.
ring write to a lane that the      The order is free. The decoder reads
decoder is reading                 each row once, so it sees the byte
                                   written before or after, row by row.
ring access during MBIST or        Refused (status 0xB), no effect.
datapath reset
tracking reads of the FFT banks    The FFT does not start the next channel
and the next FFT                   until tracking releases the banks.
capture writes and FFT reads of    Never the same half: capture writes only
one buffer                         a free half; a half waiting for the FFT
                                   or being read is not written.
capture with no free half          The symbol's samples are dropped and
                                   OVERRUN of the channel is set.
alert set and ALERT clear,         The set wins.
same cycle
FRAME_STATE write and a TMCC       The TMCC update goes first, the ring
update of the same channel         write one cycle later and remains.
================================== ========================================
