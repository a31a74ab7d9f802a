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

.. include:: sample_if.rst

.. include:: front_end.rst

.. include:: capture.rst

.. include:: fft.rst

.. include:: tracking.rst

.. include:: tmcc.rst

.. include:: status_out.rst

.. include:: ring_if.rst

.. include:: mbist.rst
