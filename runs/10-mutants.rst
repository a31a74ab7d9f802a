Mutant score
============

The first mutant check that ran (after the Yosys reading was fixed, see
08-mutant-baseline) caught 17 of 30 mutants in the general draw and passed
the control draw with 4 survivors of 20. Most survivors were single-bit
faults in the DSP datapath (sine table, twiddle table, complex multiply,
output scaling, NCO accumulation) whose effect the closed carrier and
timing loops absorb, so that the bench's tolerance checks at the pins do
not see them.

Two runs were added. ``test=estimate`` feeds one channel a repeated symbol
whose guard correlation is the same wherever the capture starts, so the
fractional estimate in CHAN_FREQ after acquisition must equal exactly the
value that the bit-accurate models give (-1577, or -1563 for the other
decimation phase). ``test=test_mode`` drives the ring and the sample bus
on clk through the clock muxes and resets from the pin.

=================== =============== ===============
Draw                Before          After
=================== =============== ===============
general             17 of 30        22 of 30
control             16 of 20        16 of 20
=================== =============== ===============

Survivors left and why no pin-level check reaches them in the bench's time:

* 0, 11, 29: precision of the capture-strength test, of the CORDIC's
  normalization and of one twiddle bit. Each needs exact values from the
  closed loop, which the model does not reproduce cycle by cycle.
* 7: a service-time measurement that stays open could close only on a
  second TMCC update of the same channel before the next FFT, which the
  symbol sequence never produces.
* 9: acts only when the job's channel is disabled in the cycle of the last
  FFT write, a window that the ring cannot hit.
* 10: the FFT stage counter after stage 8; no effect at the pins was found.
* 14: a clock gate not forced open in test mode shows only in scan, and
  the RTL has no chains.
* 28: the stuck bit is 0 in the table entry for phase 0, the only NCO phase
  during acquisition after an enable.

Run: ``signoff run signoff/vimba_core.toml --only mutants -j 6``, 1,847 s on
a loaded machine. Not checked: the chip-level mutant draw, which uses the
same RTL and bench.

Four more caught
----------------

Four survivors of the general draw were answered by the bench, with the
RTL unchanged (run: ``signoff run signoff/vimba_core.toml --only mutants
-j 3``, 1,838 s):

=== ========================================= ===============================
#   Place and fault                           Caught by
=== ========================================= ===============================
9   fft_scheduler, channel enable stuck 1 in  test=workload clears CHAN_EN in
    the busy banks                            the cycle of channel 7's last
                                              bank write; the banks then stay
                                              busy and frame sync stops
11  tracking_cordic, normalized y never       test=workload steps channel 4's
    loaded                                    carrier by 0.2 carrier spacings;
                                              soft bytes fall from 12 to 22
                                              to 1 to 3
14  clock gate's test enable stuck 0          test=estimate raises test_mode
    (front end phase gate)                    for one clk edge and checks the
                                              second acquisition's exact
                                              estimate (-1542 against -1553)
28  front_end_nco, sine magnitude bit 0       the same check (-1585 against
    stuck 0                                   -1553)
=== ========================================= ===============================

The timed disable of mutant 9 is set by two figures found by watching the
scheduler (a 55.5 ns pause of ring_clk and a write 18,011.4 ns after a
channel 7 symbol end). They hold for this run's enables, delays and
offsets only; if those change, the run still passes but stops reaching the
cycle, as the bench's comment says.

=================== =============== ===============
Figure              Before          After
=================== =============== ===============
general draw        22 of 30        26 of 30
control draw        16 of 20        16 of 20
coverage, lines     98.71%          99.07%
coverage, branches  97.34%          97.98%
bench runs together 77 s            78 s
=================== =============== ===============

Left: 0 (the capture-strength precision needs capture 2 stronger than
capture 1 with both disagreeing, which the periodic stream never gives),
7 (unreachable: each TMCC update follows the one FFT that restarted the
measurement), 10 (the stage register after stage 8 is read only while the
job is active, and every job reloads it; the proof did not finish) and 29
(one twiddle bit, which needs an exact FFT check that the closed loop's
unknown phase hides). The chip level's draw was not run here.

The chip's draw
---------------

The chip's configuration draws its own 30 mutants over the same RTL and
bench. Its first run (in the whole run on chip-09) caught 21, below the
bar of 26. Five of its nine survivors were answered by new pin-level
checks, each first seen to fail on a hand-planted copy of the mutation:

=== ========================================= ===============================
#   Place and fault                           Caught by
=== ========================================= ===============================
15  mbist_ctrl, DONE decoded from the state   test=test_mode starts MBIST at
    next to DONE                              six phases against the status
                                              snapshot and reads MBIST 5,078
                                              cycles later, where DONE must
                                              still be low
17  status_service, previous measurement      test=mbist enables channel 0
    valid taken from an idle slot             alone, whose SERVICE_MAX must
                                              lie in (2,370, 3,000]; the
                                              mutant reads 65,535
19  fft_scheduler, round-robin pointer bit 2  test=mbist puts channel 1 eight
    stuck 1                                   samples ahead of channels 4 to
                                              7; channel 4's soft byte must
                                              come before channel 7's
20  status_watchdog, expiry on every cycle    test=resets gives all eight
    at the last tick count                    channels two symbols of 288,400
                                              cycles, just under the
                                              watchdog's 289,800; no lock may
                                              fall
24  sample_if, sample reset request never     test=resets moves the strobe by
    reaches the s_clk domain                  three words during the sample
                                              reset; STICKY's slot error must
                                              stay clear after release
=== ========================================= ===============================

The mbist run's stream delays were moved at the same time, so that all
eight channels lock about 15 ms after the release instead of 24.5 ms,
which shortens that run by 6 ms of simulated time.

=================== =============== ===============
Figure              Before          After
=================== =============== ===============
chip general draw   21 of 30        26 of 30
chip control draw   14 of 20        15 of 20
core general draw   26 of 30        26 of 30
core control draw   16 of 20        16 of 20
coverage            99.07%, 97.98%  99.07%, 97.98%
=================== =============== ===============

Runs: ``signoff run signoff/vimba_chip.toml --only mutants -j 4`` (1,580 s)
and ``signoff run signoff/vimba_core.toml --only mutants -j 4`` (1,843 s),
and ``--only bench,coverage`` on the core for the coverage figures.

Left in the chip's draw: 6 (the working-scale exponent must reach 13,
and the OFDM streams reach 8 at GAIN 0 and 10 to 11 at GAIN 3 to 7,
because the front end saturates at +-127), 9 (bit 1 of a 25-bit sum in the
tracking multiplier, which the soft values and pilots, from bit 7 up,
never see), 28 (an extra port-B read in BIST write cycles re-reads the
address just read, so the read register keeps the same word) and 30 (the
interpolator coefficient matters only at a non-zero fractional delay, where
it moves the front end's output by about one LSB, which needs a
cycle-exact closed-loop model to check). Two new checks rest on exact
timing: the MBIST read at 5,078 cycles and channel 1's lead of eight
samples. If the ring crossing or the stream delays change, they fail
rather than pass unseen.

Release runs
------------

The whole runs of core-23 and chip-12, with the bench that prints the
power window (one burst read of the channel states more), drew the same
general survivors at both levels (core 0, 7, 10, 29; chip 6, 9, 28, 30)
and caught 26 of 30 in each. The control draws caught 16 of 20 (core) and
15 of 20 (chip). Their survivors are listed here as the command reported
them; none of them was analysed further, and each stays open for a better
test:

======= ======== ============================================================
Level   Mutant   Place and change
======= ======== ============================================================
core    101      fft_scheduler.sv:41, '!found' stuck at 0
core    102      ring_shift.sv:91, answer_seen stuck at 0 in the answer load
core    106      tracking.sv:828, the TAG_SQUARE case match stuck at 0
core    109      tracking.sv:921, second_strong inverted in the retry
chip    90       tracking_cmult.sv:106, issue stuck at 1 for held_exponent
chip    92       tracking.sv:746, second_start stuck at 0
chip    97       tracking.sv:654, result_count not reset
chip    101      tracking_cordic.sv:67, the fits match inverted for y_norm
chip    103      tracking.sv:822, the pilot loop's match stuck at 1 for tp_re
======= ======== ============================================================

Release 1.1
-----------

The clock gates of release 1.1 changed the RTL, so both draws changed, and
the testbench was locked for this release. The core's general draw caught
24 of 30 against the bar of 26 (``signoff run signoff/vimba_core.toml
--only coverage,mutants -j 4``, 2,191 s, on commit db48c39), and the item
stands on the pending list. The control draw caught 16 of 20. None of the
survivors changes a clock gate's enable; one (13) sits on a hold path that
a gate made redundant outside test_mode.

======= ============================================= ====================================
Mutant  Place and change, and why the bench misses it A test that would catch it
======= ============================================= ====================================
0       tracking.sv:374, bit 1 of the held capture    a run whose second capture's
        correlation stuck at 1; the strength test     strength lies within two LSBs of
        compares 4 mag(C) with 3 P over 24 bits, and  the threshold, checked against the
        no capture of the streams lies within two     model's decision
        LSBs of the threshold (as in 1.0)
3       tmcc_demod.sv:212, lane 5's expected sync     a workload in which channel 5
        word with bit 1 of the W0/W1 choice           reaches frame sync twice, so that
        inverted; no channel reaches a second frame   the alternating word is checked
        sync within the bench's runs
6       status_service.sv:48, the current             a symbol sequence with two TMCC
        measurement's valid never cleared; each TMCC  updates of one channel between
        update follows the one FFT that restarted     FFTs, which the streams never give
        it (as 1.0's survivor 7)
9       fft_address.sv:195, bit 3 of the stage        none at the pins: the stage register
        counter stuck at 0 in its increment; the      after stage 8 is reloaded by every
        stage after stage 8 is never read (as 1.0's   job; a proof of equivalence that
        survivor 10)                                  finishes would set it aside
13      ring_bridge.sv:85, bit 1 of the command       a test_mode run that writes a
        word stuck at 1 on its hold path; the bank    register with bit 1 at 0 through
        is gated by command_load, so the hold path    the ring and reads it back, with
        acts only with the gate open in test_mode,    the ring idle for a cycle between
        and the test_mode run writes no word with     the load and the write
        bit 1 at 0 across an idle cycle
29      fft_twiddle.sv:8, bit 6 of one twiddle entry  an exact FFT check of one symbol
        stuck at 0; the closed loop's unknown phase   against the model, with the loops
        hides it (as in 1.0)                          held
======= ============================================= ====================================

The control draw's survivors are 95 (capture.sv:219, channel 4's sample
condition stuck at 1 in ready_next), 99 (fft_scheduler.sv:43, '!found'
stuck at 0), 100 (ring_shift.sv:91, answer_seen stuck at 0) and 107
(tracking.sv:1295, second_strong inverted); the last three are the 1.0
draw's 101, 102 and 109 at their new lines, and none was analysed further.

The chip's general draw caught 24 of 30 as well (``signoff run
signoff/vimba_chip.toml --only mutants -j 4``, 2,377 s, on commit b6f5517),
and its item stands on the pending list too. Its control draw passed.

======= ============================================= ====================================
Mutant  Place and change, and why the bench misses it A test that would catch it
======= ============================================= ====================================
6       ring_bridge.sv:85, bit 9 of the command       the test_mode ring run of core
        address inverted on its hold path; the bank   mutant 13, with an address whose
        is gated by command_load, so the hold path    bit 9 the idle cycle would flip
        acts only in test_mode
7       tracking_scale.sv:12, bit 2 of the shift      a run in which the working scale's
        count stuck at 0; the working-scale exponent  exponent reaches 13, which needs
        must reach 13 (as 1.0's survivor 6)           more front-end gain than the
                                                      streams give
8       tracking_cmult.sv:198, bit 1 of a 25-bit      an exact check of the multiplier's
        partial sum inverted; the soft values and     products in the tracking unit
        pilots see bit 7 and up (as 1.0's 9)          bench
12      fft_guard_corr.sv:241, bit 7 of the best      a run that reads ACQ_POWER against
        correlation's power inverted; the acquired    the model's exact value
        position does not depend on it
27      vimba_core.sv:553, an extra port-B read in    a BIST pattern whose write and read
        BIST write cycles of capture buffer 0; the    addresses differ in the same cycle
        read register keeps the word just read (as
        1.0's 28)
29      front_end_farrow.sv:25, bit 1 of the          a cycle-exact closed-loop model of
        interpolator's a stuck at 0 in c2; about one  the front end at a non-zero
        LSB at a non-zero fractional delay (as 1.0's  fractional delay
        30)
======= ============================================= ====================================

The control draw's survivors are 93 (tracking.sv:1283, second_start's load
stuck at 0) and 94 (tracking_cordic.sv:87, the CORDIC's wide gate enabled
whenever the CORDIC is idle). Mutant 94 is a gate enable forced on where
the flops keep no hold multiplexer: the wide registers then follow x_in and
y_in while the CORDIC is idle and keep halving after the normalization, and
since every start loads them afresh and the normalized copy is taken before
they move on, the bench sees no change. A unit-level check that the wide registers hold
between angles would catch it.

The whole runs of core-27 and chip-14 (run record "Release 1.1 with the
reset-opened clock gates"), on the RTL whose clock gates open during
reset, drew the same mutants at lines moved by one or two: the core's
general draw again caught 24 of 30 (survivors 0, 3, 6, 9, 13 and 29) and
its control draw 16 of 20 (95, 99, 100 and 107); the chip's general draw
caught 24 of 30 (6, 7, 8, 12, 27 and 29) and its control draw 18 of 20
(93 and 94). Each survivor's reason and the test that would catch it are
those in the tables above; none was analysed again.

Unit checks for three survivors
-------------------------------

The unit benches are not locked, so three survivors of release 1.1 got unit
checks, each seen to fail on a copy of the RTL with the mutation planted
(``--rtl FILE`` simulates the copy in place of the source of that name):

============================ ============================================ ===================================
Survivor                     Check                                        On the planted copy
============================ ============================================ ===================================
core 13, ring_bridge.sv,     ring_tb in test_mode holds a frame-store and fails: the held writes read back
command_data[1] stuck at 1   a frame-state command through idle cycles    0x5ac30f7e for 0x5ac30f7c, and
on the hold path             (ack delays 0 and 1) with data bit 1 at 0    three older checks of 0x3fe fail
chip 6, ring_bridge.sv,      the same writes, whose addresses decode bit  fails: read 034 word and read 2c6
command_addr[9] inverted on  9 (frame store at addr[11:9] = 1)            word return another register
the hold path
chip control 94, the CORDIC  tracking_tb counts the cycles in which the   fails: the wide registers moved in
wide gate's enable stuck at  CORDIC is idle, its inputs differ from the   all 5,184 idle cycles with new
1 while idle                 wide registers, and those registers move     inputs
============================ ============================================ ===================================

On the RTL, ``python3 tests/unit/control_check.py`` passes 109 of 109 in
each ring run and ``python3 tests/unit/tracking_check.py`` 1,564 of 1,564,
with 42,014 idle cycles with new inputs and no move. The ring bench's older
test_mode run already failed on both bridge mutants, by the data and the
ack timing it happened to use. These checks do not count in the sign-off
command's draws, which run the locked system bench only.

A second system bench
---------------------

The locked bench cannot grow in release 1.1, so a second bench at the
chip's pins, ``tests/system/vimba_system_tb.sv``, takes the cases that it
leaves out. It shares the ring host of ``tb/`` and the G = 16 stream of
``tests/cases``, and both sign-off configurations list it as an extra
bench. The sign-off command counts an extra bench for coverage and mutants
outside a release; at a release only the locked bench counts, so the
release verdicts of both levels are those of the locked bench alone.

==================== ======= ===================================================== ==========================
Run                  Time    What it checks                                        Survivors it catches
==================== ======= ===================================================== ==========================
test_mode_access     0.2 s   in test mode, where every clock gate is open, eight   core 13, chip 6 (the
                             frame-store words written (bit 1 at 0 in half of      bridge's hold paths)
                             them), read back and followed each by a frame-state
                             read, which must not return the frame store's word;
                             a frame-state write to a disabled lane reads 0
frame_loss           23 s    eight locked channels; every lane set to a candidate  core 3 (lane 5's
                             (sync 1) or a confirmed frame (sync 2) at row 16      expected sync word)
                             with an empty window must fall back to the search
                             at row 17 or 18, with at most two new window bits
constant_input       9 s     every channel fed 4 + 2j turned by multiples of 90    chip 12 (bit 7 of the
                             degrees: a constant's guard correlation equals its    guard correlator's best
                             power, so the plan's strength rule holds and no       power)
                             channel may restart acquisition; each reaches the
                             search within 6 ms (4.7 ms on the RTL) and no lock
                             pin rises
==================== ======= ===================================================== ==========================

Each run was seen to fail on the mutant that it names, on the sign-off
command's mutated netlist with ``+signoff_mutant=N`` and its random start
(``+verilator+rand+reset+1``), and to pass on the RTL from zero and from
random starts (seeds 1, 3 and 7). The first version of constant_input
counted the lock pins' random values before reset as a lock and failed on
the RTL with random starts; the record of lock pins now starts at the
enable (commit fe570c3).

Runs that were tried and left out, because they caught none of the
survivors: frame_loss with front-end gains above 0 (channel k at gain k,
and every channel at gain 6), which lose lock through clipping before the
working scale's exponent passes 11, while chip survivor 7 needs 13.

The chip's draws with both benches (``signoff run
signoff/vimba_chip.toml --only design,coverage,mutants -j 4 --out
build/signoff/xb-chip``, 3,213 s, on commit fe570c3): the general draw
caught 26 of 30, with 6 caught by test_mode_access and 12 by
constant_input, and the control draw 18 of 20. Its survivors are 7, 8,
27 and 29 of the table above and 93 and 94 of the control draw, with the
reasons given there. The locked bench alone catches 24 of 30 (80%), which
is the figure that binds at a release. Coverage passed 3 of 3 items.

The core's draws with both benches, in its whole run on commit fe570c3
(``signoff run signoff/vimba_core.toml --record -j 8``, record "Whole
runs with the second system bench"): the general draw caught 26 of 30,
with 13 caught by test_mode_access and 3 by frame_loss, and the control
draw 18 of 20, where test_mode_access also caught 100 (ring_shift.sv:91,
answer_seen stuck at 0) and frame_loss caught 107 (tracking.sv:1305,
second_strong inverted). The survivors are 0, 6, 9 and 29 of the general
draw, with the reasons in the table of "Release 1.1", and 95 and 99 of the
control draw, not analysed further. The locked bench alone catches 24 of
30 (80%) and 16 of 20 (80%), the figures that bind at a release.

One testbench
-------------

From release 1.1 on the testbench may grow again, so the second bench's
three runs now stand in ``tb/`` as runs of vimba_tb, on its pin
declarations, ring host and check tasks, and the second bench is gone
(commit eca2d3e). A fourth sample source gives the constant input.
Against release 1.0's bench (``git diff 748f1c4 -- tb/``) the merged bench
removes five lines and changes no check: four stream tables grow by the
new sources, and the list of known run names takes the new names. In the
merged bench each moved run failed again on the mutant that it names, on
the sign-off command's mutated netlists from a random start: core 13 and
100 (test_mode_access), core 3 and 107 (frame_loss), chip 6
(test_mode_access) and chip 12 (constant_input).

A new run answers core survivor 0 with the test that the table of
"Release 1.1" names (commit 266fab3):

================== ======= ======================================================= ==========================
Run                Time    What it checks                                          Survivors it catches
================== ======= ======================================================= ==========================
capture_threshold  8.8 s   channel 0 alone, fed a constant of 16 and a tone of     core 0 (bit 1 of the
                           63/2048 cycles per sample whose level drops from 11 to  second capture's real
                           6 between the captures: capture 2 decides alone, with   part), chip control 93
                           C = 337 - 20j and a power of 463, so 4 mag(C) = 1,384   (second_start's load)
                           lies five below 3 power = 1,389, and the channel must
                           restart acquisition without reaching the search
================== ======= ======================================================= ==========================

The values were found with the front-end model (``model/front_end.py``)
and a model of the guard correlation, which reproduced the front end's
outputs and both captures of the RTL exactly, and they hold for an enable
anywhere in the first 200 samples. The run fails on both mutants on the
mutated netlists from a random start, and passes on the RTL from zero and
from random starts (seeds 1, 3 and 7). It caught none of core 6, 9, 29, 95
or 99, nor chip 7, 8, 29 or 94, when each was tried on its own.

The draws with the bench alone, from the whole runs with ``--record`` of
commit 266fab3 (record "Release 1.1 on one testbench"):

============= ======== ================= ==========================================
Draw          Bar      Caught            Survivors
============= ======== ================= ==========================================
core, general 26 of 30 27 of 30 (90%)    6, 9, 29
core, control 14 of 20 18 of 20 (90%)    95, 99
chip, general 26 of 30 26 of 30 (87%)    7, 8, 27, 29
chip, control 14 of 20 19 of 20 (95%)    94
============= ======== ================= ==========================================

The release runs of the same commit gave the same draws. The reasons of
the survivors left, and the tests that would catch them, are those of the
tables in "Release 1.1"; none was analysed again. The core's general draw
has one mutant of margin over its bar. The chip's has none: its survivors
need a BIST pattern whose write and read addresses differ in one cycle
(27), a working-scale exponent of 13 (7), or an exact model of the
closed loop or of the tracking multiplier (8, 29), and no run at the pins
was found for them in this release.

Three RTL mends
---------------

The RTL mends of record "Three RTL mends on one layout" changed the text
of five modules. The core's draws came out new, and the chip's are those
of release 1.1. The bench has
two more runs, zero_dropout and restart_capture, and test_mode_access runs
inside test_mode. The draws with the bench alone, from the whole runs with
``--record`` of core-28 and chip-15 (commits bd56dae and 389106a):

============= ======== ================= ==========================================
Draw          Bar      Caught            Survivors
============= ======== ================= ==========================================
core, general 26 of 30 26 of 30 (87%)    4, 7, 10, 29
core, control 14 of 20 18 of 20 (90%)    95, 99
chip, general 26 of 30 26 of 30 (87%)    7, 8, 27, 29
chip, control 14 of 20 19 of 20 (95%)    94
============= ======== ================= ==========================================

zero_dropout is the run that catches core 15 (a bit of the tracking
multiplier's step stuck at 1). Of the core's survivors:

- 4 leaves bit 1 of y out of the CORDIC's zero test. Only a normalized
  vector of exactly (0, 2) or (0, -2) shows it, and no input at the pins
  was found that gives one. The unit check ``tests/unit/cordic_check.py``
  (``make unit``) drives the CORDIC with every vector of one component
  zero and the other a single set bit, and it fails on this mutant planted
  in a copy (vector (0, 2): angle 0, model 16,393).
- 7 resets the service measurement's current_valid to 1, as if channel 0
  had an FFT in flight from reset. The second fft_start after reset
  replaces that measurement, and channel 0 can give no tmcc_done before its
  own first FFT, which is at best that second start, so no run at the pins
  can see it. This rests on reading status_service; no proof was run.
- 10 leaves bit 3 out of the FFT stage counter's increment, which matters
  only past stage 8, the last of a 512-point job; by reading fft_address
  no job reaches it, and no proof was run.
- 29 clears bit 6 of one word of the twiddle ROM. The bench checks the
  FFT only through lock and the TMCC bits, which the small error leaves
  intact; an exact check of FFT outputs at the pins would catch it.

The control survivors 95 and 99 of the core and all of the chip's
survivors are those of release 1.1, with the reasons and tests given in
the sections above. The new runs caught none of them.
