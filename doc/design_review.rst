Design review
=============

The plan was reviewed before design work by reading and arithmetic against
the requirements. Each finding below gives the failing case, its severity,
the fix that the specification now carries, and the test or run that covers
it. Bench runs are named by their plusargs (``test=NAME``). A cover marked
open is not yet run or does not yet pass, and the README's results table
lists it.

Serious findings
----------------

==== ================================ ========================================= ==========================================
Id   Failing case                     Fix                                       Covered by
==== ================================ ========================================= ==========================================
R1   MBIST starts while a functional  MBIST and its result reset by rst_n       bench ``test=mbist`` (start during the
     memory enable is high, and       only. Start holds the datapath in reset   search FFTs), gate-level MBIST of the placed
     leaves zeroed memories behind    with every functional enable low, one     netlist (routed netlist open)
                                      idle cycle before and after each
                                      BIST_EN edge, release only by a ring
                                      command
R2   A tuner error beyond one carrier Acquisition before the loops close:       bench ``test=workload`` (+16 and -16
     spacing, and arbitrary symbol    guard correlation over two captures,      carriers, 397 Hz, spread starts), ``test=mbist`` (G = 128)
     timing, defeat the DBPSK loop    integer search over +-16 carriers,
                                      scattered-pilot phase
R3   Tracking overwrites the previous Products formed before the write-back,    bench ``test=workload`` (TMCC bits
     carriers before the TMCC         a per-channel valid bit skips the first   against the transmitted bits), four-state reset
     products are formed              comparison                                simulation of the placed netlist
R4   The decoder cannot be reached    Ring access to frame store rows and       bench ``test=decoder``, full-frame
     within the bench's time          frame state, with a decode request        script
R5   s_clk stops and lock stays set   Sample-loss watchdog with sticky bit      bench ``test=mbist`` (s_clk stopped), ``test=resets`` (watchdog)
                                      and irq, symbol watchdog clears lock
                                      and restarts acquisition
R6   A random sync match on an empty  A candidate needs the other word 204      bench ``test=workload`` (sync section), noise-only channel
     channel raises a false alert     symbols later; only confirmed frames      of the full-frame script
                                      are decoded; zero syndrome required
R7   A sample reset lets a cleared    Sample reset handshake through the clk    bench ``test=resets``
     or torn word into a channel      receiver, words dropped until the first
                                      strobe after release
R8   The capture read takes five      Address registered once, read register    RTL assertion in the FFT, placed timing
     edges and crosses 2.2 mm         at the macro, one selector stage,         of the path
                                      butterfly register on the fourth edge
R9   The north band is 88% full       front_end in the spine, SRAM-side logic   floorplan check of region budgets
                                      of tracking and tmcc_demod in the T/P
                                      channel, region budgets
R10  Spare groups 300 um apart leave  Groups at most 140 um apart beside the    spare-cell reach check (241 um,
     the back-to-back pairs 283 um    back-to-back pairs, 195 um beside C0      core-15)
     from a group                     and C4, 300 um elsewhere
==== ================================ ========================================= ==========================================

Minor findings
--------------

==== ================================ ========================================= ==========================================
Id   Failing case                     Fix                                       Covered by
==== ================================ ========================================= ==========================================
M1   The next FFT rewrites the banks  The FFT waits for the bank release of     bench ``test=workload``
     while tracking reads them        tracking
M2   Stage-1 results land at a wrong  Stage 1 keeps the write-back latency of   FFT unit bench against the model
     address                          later stages
M3   Clock-domain copies keep their   Registers on ring_clk, copies reloaded    bench ``test=resets``
     defaults after a datapath reset  when a datapath reset ends
M4   The MBIST comparator shares the  Comparators behind the read registers     placed timing
     cycle with the SRAM read
M5   A short or aborted frame starts  Frames with a bit count that is not a     bench ``test=ring``
     MBIST or a reset                 whole number of words, or a wrong check
                                      field, are discarded
M6   DONE is read before the last     The result crosses as one held word,      bench ``test=mbist``
     fail bit                         DONE set after the fail bits
M7   The first frame after rst_n      Three ring_clk cycles with ring_frame     bench, every run
     loses bits                       low before the first frame
M8   Stitching puts the falling-edge  They lead their chain or sit behind a     gate-level scan shift of the placed netlist
     sample flops behind rising-edge  lockup latch
     flops
M9   The die estimate leaves out the  Die about 2,590 um square                 chip floorplan
     bond pads and seal ring
M10  The IR split reaches exactly     1.1% for the partition, 0.4% for the      IR check at 1.25 times power (open)
     24.0 mV at 1.25 times power      top, 22.5 mV at 1.25 times
M11  SRAM input hold at the fast      Delay cells on each driven SRAM input     sign-off hold (+0.060 ns, core-15)
     corner is 0.33 to 0.64 ns        in the channel budgets
M12  No room for the clock tree and   Outline fixed at RTL freeze from the      routed utilization (56.3%, core-15)
     repair                           synthesized area
M13  Doubt that a FIGURE other than   None needed: every FIGURE line is         sign-off bench check
     cycles is read                   reported
==== ================================ ========================================= ==========================================

Second review
-------------

==== ================================ ========================================= ==========================================
Id   Failing case                     Fix                                       Covered by
==== ================================ ========================================= ==========================================
S1   One 1,024-sample capture holds   Two captures whose starts differ by half  bench ``test=workload``, ``test=mbist``, ``test=estimate``
     a whole guard pair at only part  a symbol, the stronger normalized peak    (starts spread over the symbol)
     of the symbol timings            wins
S2   A channel that loses samples or  Acquisition restarts after a sample gap   bench ``test=mbist`` (s_clk stopped), ``test=resets``
     timing never returns to          or sample reset, on the symbol watchdog,
     acquisition                      and when lock fails for 16 symbols
S3   Scan capture cycles are not      A capture mode (test_mode 1, scan_en 0,   sign-off slack in capture mode (hold met;
     timed, so cross-domain hold      40 ns clk on every flop) in hold repair   setup -0.403 ns on one sample-bus path, open)
     misses pass sign-off             and flat timing
S4   A sample reset clears the held   Reset request to the clk receiver first,  bench ``test=resets``
     word while clk still takes it    which blocks words before the s_clk
                                      reset asserts
S5   The alert's clearing is not      Alert latched until cleared through       bench ``test=decoder``
     specified                        ALERT, by channel disable or datapath
                                      reset; set wins over clear
==== ================================ ========================================= ==========================================
