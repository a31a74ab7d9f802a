Release 1.0
===========

Release 1.0 is the layout of core-23 inside chip-12. Both levels passed
the sign-off command under its release bars on one build from a clean
checkout, after whole runs with ``--record`` had renewed the committed
figures, and the project's own checks passed on the same build.

Runs
----

======= ======================================== ======== =========================== ======
Step    What ran                                 Commit   Result                      Time
======= ======================================== ======== =========================== ======
1       clean checkout, empty build, make        5597511  built; the command refused  16 min
        signoff with --release --record                   to release and record in
                                                          one run
2       signoff run, core, --record, on the      714ede2  SIGNOFF PASS, 28 checks     47 min
        build of step 1
3       signoff run, chip, --record, the same    714ede2  SIGNOFF PASS, 29 checks     41 min
4       clean checkout, empty build, make gds    c54ccac  built; DEFs and Liberty     19 min
        core-picture views chip                           views equal to step 1's
5       make signoff with --release, on the      1e18675  both levels SIGNOFF PASS,   83 min
        build of step 4                                   own checks pass
6       make handoff, the same build             1e18675  24 files, 0 problems        1 min
======= ======================================== ======== =========================== ======

The figures that steps 2 and 3 wrote to runs/signoff.csv were committed in
1e18675, against which step 5's record check compared.

The first checkout's own checks found the scan check reporting the reset
of 297 chain flops as "a loop": their reset passes 64 cells from rst_n,
and the trace stopped at 64 steps (fixed in 714ede2, run record "Scan and
MBIST on the released netlist"). The second checkout was moved from
c54ccac to 1e18675 before the release run; the commits between them change
run records, documents and runs/signoff.csv only, and make rebuilt
nothing. The lock check is not applicable in a checkout outside the
project folder; ``signoff lock`` in the project folder passes 2 of 2
locked files.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` ran the core's configuration and
then the chip's, which takes the core's report for its levels check, and
then the project's checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  bench        12 of 12 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   37 of 37 items passed, 206 s
   PASS  corners      18 of 18 items passed, 214 s
   PASS  slack        84 of 84 items passed, 218 s
   PASS  crossings    9 of 9 items passed, 242 s
   PASS  exceptions   3 of 3 items passed, 597 s
   PASS  constrained  33 of 33 items passed, 600 s
   PASS  clocks       32 of 32 items passed, 601 s
   PASS  sdc          44 of 44 items passed, 601 s
   PASS  routing      5 of 5 items passed, 750 s
   PASS  macros       19 of 19 items passed, 1029 s
   PASS  lvs          13 of 13 items passed, 1138 s
   PASS  gatesim      14 of 14 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1385 s
   PASS  rtl          7 of 7 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  power        5 of 5 items passed, 2207 s
   PASS  ir           2 of 2 items passed, 2711 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vimba_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 1 s
   PASS  structure    6 of 6 items passed, 1 s
   PASS  equiv        3 of 3 items passed, 1 s
   PASS  crossings    10 of 10 items passed, 2 s
   PASS  rtl          3 of 3 items passed, 4 s
   PASS  antenna      1 of 1 items passed, 33 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  parasitics   3 of 3 items passed, 36 s
   PASS  grid         11 of 11 items passed, 37 s
   PASS  clocks       4 of 4 items passed, 38 s
   PASS  corners      18 of 18 items passed, 38 s
   PASS  constrained  33 of 33 items passed, 39 s
   PASS  slack        72 of 72 items passed, 39 s
   PASS  exceptions   3 of 3 items passed, 39 s
   PASS  sdc          44 of 44 items passed, 42 s
   PASS  electrical   37 of 37 items passed, 42 s
   PASS  macros       7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  routing      5 of 5 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  bench        12 of 12 items passed, 212 s
   PASS  gatesim      14 of 14 items passed, 224 s
   PASS  power        5 of 5 items passed, 308 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          24 of 24 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vimba_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both reports record ``release: true``. The record check compared 19
figures at each level with runs/signoff.csv, which the whole runs had
written, and every one lay within 2%.

========================== ================================================
Own check                  Result
========================== ================================================
gate, gate-fails           scan chains 1,795, 1,795, 1,794, 1,794 pass;
                           MBIST passes; no unknown output; every planted
                           fault found
targets-check              6 of 6 pass: utilization 56.0%, square outlines,
                           pads, spare reach 241.2 um, drop 2.8 mV (VDD)
                           and 3.6 mV (VSS) at 1.25 times power, output
                           loads; the bad fixture fails all 6
flat-timing                0 failures; setup +0.483 ns (func, mbist) and
                           +3.379 ns (shift, capture) at slow, hold
                           +0.144, +0.088 and +0.036 ns at slow, typical
                           and fast
clock-tree                 passes: clk 1.907, s_clk 1.243, ring_clk 0.953 ns
                           (slow means); the bad allowance fails 9 rows
pad-list                   65 pads, 0 mismatches; the fixture's 6 faults
                           found
cell-classes               every one of 93,016 added cells in one class;
                           the unclassified cell of the fixture found
========================== ================================================

Worst paths
-----------

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner, from the core's release run
(``build/signoff/vimba_core/timing``); the chip's own paths, on the
partition's views, have more than 1.1 ns.

func (and mbist), setup at slow, +0.441 ns::

   Startpoint: rst_n (input port)
   Endpoint: u_rst_dp.meta$_DFF_PN0_
   Path Group: path delay
                     0.0652    0.0006    8.0433 ^ u_rst_dp.meta$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                               8.6950    8.6950   max_delay
                              -0.2105    8.4845   library recovery time
                                         0.4412   slack (MET)

rst_n reaches the datapath's reset synchronizer against the bound of one
clk period that every asynchronous input keeps, through ten delay cells
(5.9 ns) that hold repair put on its common trunk in u_sample_if for the
-2.7 ns minimum of the test modes. The next path, register to register in
tmcc_demod (update to fs_addr[1]), has +0.483 ns. Margin would come from
keeping that delay behind the split between the functional and the
test-mode reset paths, as the chains in front of the synchronizers'
bypasses already are.

shift and capture, setup at slow, +0.004 ns::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_sample_if/u_capture.fall_strobe$_DFF_NN0_
   Path Group: asynchronous
                              16.7000   18.8328 ^ input external delay
                     0.0438    0.0006   21.3458 ^ u_sample_if/u_capture.fall_strobe$_DFF_NN0_/RESET_B (sg13g2_sdfrbpq_1)
                              20.0000   20.0000   clock clk' (rise edge)
                              -0.2065   21.3494   library recovery time
                                         0.0036   slack (MET)

The falling-edge sample flops recover from rst_n within half the 40 ns
shift period, after the 16.7 ns that the tester takes, and the rst_n path
carries the hold chain of the -2.7 ns minimum. A chain of its own for the
sample interface's bypass, behind the split, would gain most of that delay.

hold at fast, +0.003 ns (shift and capture)::

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_tracking/pt_re[3][7]$_DFFE_PN0P_
   Path Group: clk
                              -2.7000   -1.8760 ^ input external delay
                     0.0273    0.0003    0.9053 ^ u_tracking/pt_re[3][7]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                              -0.1011    0.9026   library hold time
                                         0.0027   slack (MET)

The scan input's minimum of -2.7 ns is met by delay cells that repair
sized to the hold margin of the routed estimate. The one allowance serves
every corner, while the tree at fast is 0.84 ns, so this budget is about
1.2 ns pessimistic there; a raised hold margin on the scan inputs would
add margin at once.

func, hold at fast, +0.036 ns: u_mbist_ctrl/bist_addr[0] into the BIST
address of the frame store (u_frame_store.u_mem), which the SRAM's hold of
0.295 ns at the -55 C view binds.

Hand-off
--------

``make handoff`` on the same build wrote 24 views (405,166,486 bytes) and
MANIFEST.json, which names commit 1e18675 with no local change and both
sign-off reports as PASS with the release flag and no changed input. The
check recomputed every hash (0 problems), ``make handoff-fails`` reported
the deleted, altered and added files of a damaged copy, and ``make
handoff-sdc-fails`` rejected the bad constraints. The release note lists
the views with their checksums.

Not run
-------

The GDS files of the two checkouts differ in their write dates, and were
not compared shape by shape; their DEFs, netlists and Liberty views are
equal. The hand-off's SDC files were read back only by the router's timer.
