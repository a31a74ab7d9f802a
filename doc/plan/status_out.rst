Status outputs
~~~~~~~~~~~~~~

status_out keeps the alert latches and the sticky status, drives the pins
alert, irq and lock, and runs the watchdogs. It is reset by dp_rst_n.

Alerts and pins
^^^^^^^^^^^^^^^

The alert latch of channel n is set by alert_set with alert_set_channel = n
and cleared by alert_clear[n]. A set wins over a clear in the same cycle. A
low chan_en[n] clears the latch in every cycle and wins over a set. Lock
loss does not touch it. alert_state shows the latches directly.

A phase flop toggles in every clk cycle, and the pin registers alert, irq
and lock load only on the edges where it is 1, so each pin value stands for
two cycles. They load

* alert = the alert latches,
* irq = OR of (alert latch AND irq_en) over the channels, OR SAMPLE_LOSS,
* lock = chan_lock.

The multicycle path of two cycles on these outputs rests on this, and a
concurrent assertion in status_out checks that the pins never change on an
edge where the phase is 0. A datapath reset clears the pins at once.

Sticky status
^^^^^^^^^^^^^

======= ============= =====================================================
Bit     Name          Set by
======= ============= =====================================================
0       SAMPLE_LOSS   a gap of 64 clk cycles without smp_valid, once per
                      gap, counted from the first smp_valid after reset
1       SLOT_ERROR    slot_error
15:8    OVERRUN       overrun[n]
23:16   SYMBOL_LOSS   wd_restart[n]
======= ============= =====================================================

sticky_clear[i] clears bit i, and a set in the same cycle wins. Other bits
read 0. sticky_clear[31] clears service_max.

The sample watchdog counts the cycles since the last smp_valid and sets
SAMPLE_LOSS when the count reaches 64, which is four missed samples. It is
not armed before the first sample after reset, because sample_if passes
nothing until the first strobe.

Symbol watchdog
^^^^^^^^^^^^^^^

A channel that is locked and then sees no fft_done for two of the longest
symbols (2 x 144,900 = 289,800 clk cycles) pulses wd_restart[n] and sets
SYMBOL_LOSS[n]. Tracking restarts the channel on the pulse, which clears its
lock. One prescaler of 4,600 cycles is shared by all channels, and each
channel counts its ticks in 6 bits from its last fft_done. The pulse follows
the 64th tick, in the cycle 289,802 to 294,401 cycles after the cycle of the
last fft_done or the last cycle without lock.

The watchdog counts only while chan_en[n] and chan_lock[n] are both 1. An
acquisition takes two captures of 1,024 samples, at least 460,000 cycles
without an fft_done of the channel, so a watchdog that ran during
acquisition would restart every acquisition. A stopped sample
stream during acquisition is handled by sample_restart instead.

Service time
^^^^^^^^^^^^

service_max is the largest number of clk cycles from fft_start of a channel
to its tmcc_done. The FFT may start the next channel as soon as tracking has
released the banks, which is before the previous channel's tmcc_done, so two
measurements are kept. fft_start moves the current one to the previous
slot, dropping what that slot held, and starts a new one at 0. A tmcc_done
ends the measurement of its channel in either slot. An fft_start for the
channel of the current measurement abandons that measurement instead of
moving it. The counters saturate at 65,535.
