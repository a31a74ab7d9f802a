Register ring
~~~~~~~~~~~~~

ring_if receives ring frames on ring_clk, holds the registers 0x000 to
0x00F in that domain and reaches the clk domain through held words. Its clk
side keeps the configuration copies that the datapath uses, turns W1C and
MBIST writes into pulses, sends status back for the ring registers that show
it, and serves the addresses from 0x010 up.

============= ========= ============================================================
Module        Clock     Contents
============= ========= ============================================================
ring_shift    ring_clk  shift register, bit counter, check, execute or discard,
                        response load, request to the bridge
ring_regs     ring_clk  CONTROL, CHAN_EN, GUARD, GAIN, IRQ_EN, read multiplexer,
                        status copies, held words for configuration and pulses
ring_crc      none      CRC-8 over 48 bits
ring_crossing clk       configuration copies, pulses, status snapshot, datapath
                        reset synchronizer
ring_bridge   clk       requests to 0x010 and up
============= ========= ============================================================

Frame reception
^^^^^^^^^^^^^^^

The 56-bit shift register takes ring_in into bit 0 on every rising ring_clk
edge with ring_frame high, and ring_out is bit 55 straight from its flop. A
bit counter runs modulo 56 beside it, with a flag that is set when it wraps.
On the first edge with ring_frame low after a frame, the frame is accepted
when the counter is 0, the flag is set and the CRC of bits 55:8 equals bits
7:0. The counter and the flag then clear.

An accepted command is executed in the same edge. A write or read of an
address below 0x010, a no operation and any other op code load the response
into bits 55:8 of the shift register, and the next edge fills in the check
field. A read or write of 0x010 and up leaves the command in the shift
register and toggles the bridge request. A rejected frame loads the
DISCARDED word (0xE0_0000_0000_00A1 with its check field) in the same two
steps. One CRC tree serves the check and the fill. A frame of 56 N bits
executes the last 56 bits it shifted, which is the word that reaches this
chip in a chain.

ring_in and ring_frame arrive up to 50 ns after the rising edge. ring_frame
selects between shifting and executing, and drives every register's write
enable, which leaves 50 ns for the decode and read multiplexer. ring_out
leaves a flop and is valid 50 ns after the edge.

Registers in ring_clk
^^^^^^^^^^^^^^^^^^^^^

The registers are reset by rst_n only. Bits of CHAN_EN, GUARD, GAIN and
IRQ_EN for channels from CHANNELS up have no flop, read 0 and reach the clk
domain as 0. CONTROL bit 0 is dp_soft_reset and bit 1 sample_soft_reset,
each from its own flop.

A write of 0x006, 0x007, 0x008 or 0x00A becomes a pulse in clk. A write of
SERVICE_MAX is carried as bit 31 of sticky_clear, which STICKY does not use.
ALERT, STICKY, LOCK, SERVICE_MAX and MBIST read the ring_clk copies of clk
state. Addresses 0x00B to 0x00F read 0 and ignore writes.

Crossings
^^^^^^^^^

Every word crosses as a held word with a toggle. The receiver passes the
toggle through a two-flop synchronizer and takes the word on the edge after
the synchronized toggle changes, so the word has been stable for at least
one period of the receiving clock. The data paths of these words are
constrained to one clk period.

=================== ============ ================================= ===========================
Word                Direction    Contents                          Taken
=================== ============ ================================= ===========================
configuration       to clk       CHAN_EN, GUARD, GAIN, IRQ_EN      3 clk edges after the write,
                                                                   and again 3 clk edges after
                                                                   dp_rst_n rises
pulse               to clk       ALERT and STICKY masks,           3 clk edges after the write,
                                 SERVICE_MAX clear, START,         one-cycle pulse
                                 RELEASE
status              to ring_clk  alert_state, sticky_status,       continuous, every 2 to 5
                                 chan_lock, service_max,           ring_clk cycles
                                 mbist_result, mbist_hold
request             to clk       op, address and data of the       3 clk edges after the
                                 command, from the shift register  frame end
answer              to ring_clk  refused flag and data             3 ring_clk edges after it
                                                                   is ready
=================== ============ ================================= ===========================

The configuration copies in clk are reset by dp_rst_n. dp_rst_n itself
passes through a two-flop synchronizer, and its rise loads the copies again
from the ring registers. The ring registers cannot change then, because the
frame that ends a datapath reset (DP_RESET cleared or RELEASE) is the last
one for at least 72 ring_clk cycles.

The status word is snapshot in clk and toggled. The ring side takes it and
returns the toggle as an acknowledge, and the clk side takes the next
snapshot as soon as the acknowledge arrives. The MBIST result therefore
crosses as one word, and DONE is never seen before the fail bits it belongs
to.

Bridge
^^^^^^

The bridge runs in clk on rst_n only. It captures the command from the
shift register on the edge after the synchronized request toggle changes,
and decides on the next edge. When dp_rst_n (synchronized) is low or
mbist_hold is high, it answers refused with data 0 and makes no access.
Otherwise it serves the address as below and answers with the read data, or
with the write data for a write.

============== ===================================================
Address        Access
============== ===================================================
0x010 to 0x02F chan_state, nco_freq (sign extended), timing_mu and
               dec_status of channel addr[2:0], answered at once;
               writes have no effect
0x030 to 0x037 rb_st_req with rb_st_channel = addr[2:0], answered
               on rb_st_ack
0x200 to 0x3FF rb_fs_req with rb_fs_addr = addr[8:0], answered on
               rb_fs_ack
other          no access, data 0
============== ===================================================

The ring side loads the answer into the shift register on the third ring_clk
edge after the answer toggle changes, with status 0xA or 0xB, and fills in
the check field on the next edge. From the frame end, the request needs
about 40 ns in clk, the access its acknowledge latency and the answer at
most 400 ns back to ring_clk. The 12 ring_clk cycles that the Interface
chapter allows are met when rb_fs_ack and rb_st_ack come within 64 clk
cycles of the request.

A command to 0x010 and up that is still open when the next frame starts is
dropped, and its answer is ignored. This only happens when the host breaks
the 16-cycle gap between frames.
