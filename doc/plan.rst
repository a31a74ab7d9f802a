Vimba-EWS specification
=======================

Vimba-EWS is an eight-channel ISDB-T one-segment emergency-warning monitor
on IHP SG13G2. An external wideband tuner delivers the center segment of up
to eight broadcast channels, time-multiplexed on one DDR sample bus, and
the chip watches every channel for the emergency-alarm start flag of its
TMCC while the host sleeps. It raises one alert pin per channel and an
interrupt. The host configures the chip and reads its status through a
serial register ring on its own clock.

All processing runs on the 115 MHz core clock in one shared datapath. Per
channel state is held in registers, and each channel has its own capture
buffer in SRAM. The pins and registers are given in the Interface chapter.

Levels
------

========== ==================================================================
Level      Contents
========== ==================================================================
vimba_chip 65 pads with corners, fillers and bond pads, the core instance
           ``u_core``, antenna diodes at the core's inputs, the core power
           ring and top straps, seal ring and metal fill. No logic.
vimba_core hardened partition with all logic and all twelve SRAMs
========== ==================================================================

Clocks
------

========= ========== ========================== ==================================
Clock     Port       Period                     Contents
========= ========== ========================== ==================================
clk       clk        8.695 ns (115 MHz)         datapath, SRAMs, MBIST, status
s_clk     s_clk      123.0 ns (8.127 MHz)       sample capture, about 60 flops
ring_clk  ring_clk   100.0 ns (10 MHz)          ring shift register and registers
========= ========== ========================== ==================================

The three clocks are asynchronous to each other. Every crossing uses one of
three schemes: a two-flop synchronizer for a level, a held word with a
toggle that is synchronized (the word is taken one cycle after the toggle
edge is seen), and a reset synchronizer.

======= ================================= ====================================
Mode    Case analysis                     Clocks
======= ================================= ====================================
func    test_mode = 0, scan_en = 0        clk 8.695, s_clk 123.0, ring_clk 100.0
shift   test_mode = 1, scan_en = 1        clk 40.0 ns on every flop
mbist   as func, MBIST enable held at 1   as func
======= ================================= ====================================

In test_mode the clock muxes put the s_clk and ring_clk flops on clk, the
clock gates are opened by their test enable, and every asynchronous reset
comes straight from rst_n.

.. include:: plan/resets.rst

.. include:: plan/clock_gates.rst

Signal conventions
------------------

These conventions are shared by the units and by the reference model.

* Samples on the bus are 10-bit two's complement. A channel's input rate is
  fs = 8.127 MHz / 8 = 1.015875 MS/s.
* The NCO of each channel has a 24-bit phase accumulator. Its frequency
  word ``nco_freq`` is 24-bit signed. The front end multiplies each input
  sample by exp(-j 2 pi phase / 2^24) and then adds ``nco_freq`` to the
  phase. A signal offset of +f Hz is removed by nco_freq = f / fs * 2^24.
  One carrier spacing, fs / 1024 = 992.07 Hz, is exactly 16384.
* The timing delay ``timing_mu`` of each channel is 9 bits unsigned, in
  units of 1/256 of an input sample, so it covers 0 to 511/256 samples.
  The front end delays the channel's signal by timing_mu / 256 input
  samples. A larger value makes the signal arrive later.
* The front end delivers 8-bit two's complement I and Q at fs / 2 =
  507.94 kS/s per channel. A mode 3 one-segment symbol then has 512 useful
  samples and a guard of G = 16, 32, 64 or 128 samples, N = 512 + G.
* Segment carrier k (0 to 431) lies at FFT bin (k - 216) mod 512, so that
  carrier 216 is at DC.
* Scattered pilots lie at carriers k with k mod 12 = 3 (s mod 4), where s
  counts the symbols of the frame. TMCC carriers are 70, 133, 233 and 410.
  AC1 carriers are 10, 28, 161, 191, 277, 316, 335 and 425. These are the
  positions of the partial-reception segment in mode 3 with coherent
  modulation (ARIB STD-B31, Transmission and multiplexing, carrier
  arrangement tables). Scattered pilots, TMCC and AC1 carriers have the
  amplitude 4/3 of a data carrier's mean.
* TMCC and AC1 carriers are DBPSK. Bit b on symbol s gives the carrier
  value of symbol s - 1 times (1 - 2b). The four TMCC carriers carry the
  same bit. A soft byte is a signed 8-bit value whose sign is the bit:
  0 or positive for bit 0, negative for bit 1.
* A TMCC frame has 204 bits B0 to B203, one per symbol. B1 to B16 carry
  the sync word, w0 = 0011010111101110 and w1 = 1100101000010001 in
  alternating frames, B1 first. B20 to B203 form a codeword of the
  difference-set cyclic code (273,191) shortened to (184,102), B20 the
  highest-order coefficient. B26 is the emergency-alarm start flag.

.. include:: plan/units.rst

.. include:: plan/throughput.rst

.. include:: plan/floorplan.rst

.. include:: plan/chip.rst
