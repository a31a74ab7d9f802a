Units
-----

==================== ==================================================== ===========================
Unit                 Function                                             Memories
==================== ==================================================== ===========================
sample_if            DDR capture, slot count, hand-off to clk
front_end            NCO, mixer, timing interpolator, half-band
                     decimation, output scaling
capture              symbol timing, guard removal, double buffering       8 x 2P 512x32
fft                  scheduler, 512-point FFT, guard correlation          2 x 2P 256x32
tracking             acquisition, carrier and timing loops, lock          1P 64x64 (pilot store)
tmcc_demod           DBPSK soft bytes, frame store, frame sync            1P 256x64 (frame store)
tmcc_decode          majority-logic decoder, alert
status_out           alert, irq and lock outputs, watchdogs
ring_if              register ring, registers, clk-domain bridge
mbist_ctrl           March C- over all twelve SRAMs
==================== ==================================================== ===========================

Size
~~~~

The core synthesizes to 39,622 cells and twelve SRAMs at eight channels with
its full function (synthesis of the core for run core-23). The RTL is
unchanged from core-20, which gave 39,631, but synthesis reads the port
budgets, and these moved with core-23. The specification's estimate was about
31,000 cells, and the unit estimates below add up to 33,400, so the core is
28% above the first and 19% above the second. Nothing was padded or cut to
meet either. The table gives each unit's estimate against its cells in the
synthesis report by unit (``make synth``), with the cause of every difference
above 20%. The report also counts the twelve SRAMs, which makes 39,634 in
all.

============ ======== =========== ====== =================================================
Unit         Estimate Synthesized Change Cause
============ ======== =========== ====== =================================================
sample_if         300         263   -12%
front_end       9,500       6,649   -30% The state banks are clock gated, so they need no
                                         hold multiplexers, and one multiplier serves the
                                         mixer and the interpolator in turn.
capture         2,000       2,076    +4%
fft             7,500       9,090   +21% Beside the butterfly and its two-stage complex
                                         multiplier (575 flops), the guard correlation
                                         keeps 24-bit running sums, a candidate and the
                                         best window (342 flops).
tracking        6,000      11,527   +92% The acquisition over two captures, with the choice
                                         between them, its check and the integer and
                                         pilot-set search (design review, R2 and S1),
                                         comes on top of the loops, and the lock presence
                                         test adds its magnitude sums.
tmcc_demod      1,500       3,139  +109% The ring's access to the frame store and the frame
                                         state (design review, R4) holds its requests and
                                         read data in 148 flops, and the frame store's
                                         write data and bit mask are registered in full
                                         (128 flops).
tmcc_decode     1,500       2,056   +37% The whole 273-bit cyclic word and the 82-bit
                                         syndrome are held in flops, and 17 check sums of
                                         17 bits each are formed in every cycle.
status_out        400         804  +101% The symbol watchdog (design review, R5 and S2) and
                                         the service-time measurement take 125 of its 177
                                         flops.
ring_if         2,700       2,484    -8%
mbist_ctrl      2,000         833   -58% All twelve SRAMs run from one sequencer and one
                                         address counter with solid data, so each needs
                                         only a comparator against one expected bit.
top level                     701        The SRAMs' read registers (448 flops), the reset
                                         synchronizers and the clock muxes stand outside
                                         the units.
total          33,400      39,622   +19%
============ ======== =========== ====== =================================================

The layout adds 15,490 cells to these, for the clock trees, repair, hold,
spare groups and tie cells, and removes 3,340 of them, mostly buffers and
rebuilt logic, so the routed core has 51,772 (core-23). The run record "Cell
budget of the core" gives them by class.

Channel count
~~~~~~~~~~~~~

The parameter CHANNELS of vimba_core (8) sets the number of capture buffers
that are built, the width of the per-channel ring registers (CHAN_EN, GUARD,
GAIN, IRQ_EN and the channel status that crosses between the clocks), the
SRAMs that the MBIST tests and compares, and so the alert and lock pins in use. The pins of
channels from CHANNELS up stay low, and their pads remain.

It does not size the per-channel state of the other units, which is written
for eight channels. A channel above CHANNELS keeps its registers, held at
their cleared values by its low chan_en, because the synthesis keeps every
register so that each pairs by name with the RTL for the equivalence proof.
The frozen RTL holds this state for each of the eight channels, counted from
the register names of the synthesized netlist of core-23:

=========== ============= ==================================================
Unit        Flops per     State
            channel
=========== ============= ==================================================
front_end   205           NCO phase, history, half-band accumulators and
                          odd flag, with four clock gates
tracking    39            chan_state, nco_freq, timing_mu, valid and abort
                          bits
capture     34            fill counters, alignment and ready flags, SRAM
                          enables
tmcc_demod  28            POSITION, WINDOW, SYNC, EXPECT, decode request
status_out  12            alert latch, pin registers, sticky bits, symbol
                          watchdog
tmcc_decode 8             decoder status
total       326
=========== ============= ==================================================

Trial synthesis of the RTL before its freeze gave 38,927 cells at CHANNELS =
6 and 39,369 at CHANNELS = 8, so two channels fewer saved only 442 cells
(1.1%) and two capture buffers.

This is a weakness for a six-channel derivative. It would carry the 652 flops
of two channels that never run, the logic that selects among eight channels in
front_end and tracking, and the eight clock gates of those channels in
front_end, which open in almost every cycle to keep their state cleared.
Sizing that state by CHANNELS is an RTL change and is not made in this
design.

.. include:: sample_if.rst

.. include:: front_end.rst

.. include:: capture.rst

.. include:: fft.rst

.. include:: tracking.rst

.. include:: tmcc.rst

.. include:: status_out.rst

.. include:: ring_if.rst

.. include:: mbist.rst
