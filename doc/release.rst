Release 1.2
===========

Release 1.2 of Vimba-EWS mends three faults of release 1.1 in the RTL and
keeps its function otherwise, with the outlines and the pins of 1.1. Its
layouts are run core-29 (vimba_core) and chip-16 (vimba_chip), whose clock
tree stage gives each clock gate whose registers spread wide copies ahead
of the clk tree (commit dca5d9b). Both levels were built from an empty
build folder, and ``make signoff`` with the record on commit 3c9b7f9
ended SIGNOFF PASS at both levels, with every project check passed and
the recorded figures unchanged; a clean clone of commit 9749be2 with an
empty HOME rebuilt both levels to byte-equal DEFs and core netlist and
to GDS files of the same layout (KLayout's layout compare; the files'
bytes differ), and ended SIGNOFF PASS at both under the release bars, matching every recorded figure (run record
"Clock gate copies for the clk insertion allowance"). ``make handoff``
then gathered the views below from the first build.

What changed from 1.1
---------------------

- The tracking CORDIC gives the zero vector the angle 0, so the carrier
  loop, the timing loop and the fractional step of acquisition hold over
  all-zero input. A locked channel that got six all-zero symbols could
  lock half a carrier spacing off with every bit inverted (specification,
  Tracking, Arithmetic).
- A restart drops the correlation of the capture that it replaces in the
  capture unit, the FFT scheduler and tracking, so capture 1 of a new
  acquisition holds only samples taken after the restart (specification,
  Tracking, Acquisition; FFT, Reset and channel disable).
- DP_RESET passes a two-flop clk synchronizer before the datapath reset,
  so the SRAM controls clear just after a clk edge (specification,
  Resets).
- The testbench has two new runs, zero_dropout and restart_capture, a
  check in every run that a status pin falls only at a rising clk edge
  while rst_n is high, and test_mode_access runs inside test_mode, since
  the sign-off takes twelve runs at most. ``make unit`` has a CORDIC check
  against the model.
- The clock tree stage splits each clock gate's registers into groups no
  wider than 250 um and gives each group beyond the first a copy of the
  gate, which keeps clk's insertion delay within the port budgets'
  allowances (plan, Clocking).
- ``make scan-in-proof`` proves the final netlist with the gate copies
  merged into their gates against the RTL, and the merged netlist against
  the final one register by register; ``make scan-in-proof-fails`` also
  plants a copy with another gate's enable.

Views of 1.2
------------

The table is written by ``scripts/handoff_manifest.py table`` from the
manifest of commit 9749be27121a, 24 files and 394,518,272 bytes.

==================================== =========== ================================================================
File                                 Bytes       SHA-256
==================================== =========== ================================================================
gds/vimba_chip.gds                   131,383,952 ed55e4a406740b8fa8d34289371def884cb0ff41d3217d6b7ba02f039a859e89
gds/vimba_core.gds                   65,781,980  286245e22aa48290eaf88e7fa3f3b85ab43471df0f5ac7144d06e2f7b489ce39
lef/vimba_core.lef                   49,007      39502b964e71a70b7b143d7041af82a40a22a54744d49bdcf4ae23b484d7afa2
lib/vimba_core_fast.lib              185,460     1f5dc6f5ed9d2865c9315901062565922bf9ee46c35d60292979f09726acf080
lib/vimba_core_slow.lib              184,724     87ecd12407cd2226b8bf6ae418c71f6c45486e309ed645403adfb1edeb00a346
lib/vimba_core_typ.lib               184,931     a8205f13c9c7aac4522ef9e5ba842132e939110195a5d9b10c67098a3e27130e
sdc/vimba_chip_capture.sdc           13,984      7c2c9109bf677e19b052d10a5426948c21aa7f02a97e91c2205178f7556dc6e9
sdc/vimba_chip_func.sdc              18,936      f9e51351182199ee3a26a2995a8c15f33df0d049ec911589f044002e0b73113b
sdc/vimba_chip_mbist.sdc             18,936      f9e51351182199ee3a26a2995a8c15f33df0d049ec911589f044002e0b73113b
sdc/vimba_chip_shift.sdc             13,984      e0bc02aac423f314826042681fc99c61be9a416b1c443f28ef25dd7280c5c97d
sdc/vimba_core_capture.sdc           21,083      e8ff3bd4c0372b3359b445cdd9b8dcbe17ad809c0ad79eea0f235799486d2e17
sdc/vimba_core_func.sdc              510,828     346d6c7b1444a37b4561ca132b6a8646e1eaa02613467032c3b0d3fc86d9b3d9
sdc/vimba_core_mbist.sdc             510,896     871d9a75151cbd164e83b32b344cda68cde9848248b511c264bec89dcd1b3035
sdc/vimba_core_shift.sdc             21,083      efa37ba7ad57c3127f2bc64a6d69cfef14612ad1c10a6367b665402f5687d004
spef/vimba_chip_fast_1p32V_m40C.spef 224,862     772b35093865af3cc690daef0d724960245c230cea80a7bcaff2f63fdd95e9dd
spef/vimba_chip_slow_1p08V_125C.spef 224,862     082b14d18d7e55549b7b6806ed88100098eb4a00561f722d8e5bbcee76568b54
spef/vimba_chip_typ_1p20V_25C.spef   224,859     50855a33ed47ca27feda56eae38674aeca55243f0c767c89e7de661cc9bb6087
spef/vimba_core_fast_1p32V_m40C.spef 56,557,928  3ba76e40e23f807fe3325187f2981c72cb03e883e21f649474d79a6742db6c8b
spef/vimba_core_slow_1p08V_125C.spef 56,557,928  d0c766cd0eb22475316c9b6d1cfee6b46c27fb0c1168d8c93767d3f918641943
spef/vimba_core_typ_1p20V_25C.spef   56,557,925  36710c3ce356f43699ac4fea9bd600ef63df43af82fe7ad92edd24e648bbaf1c
verilog/vimba_chip.v                 319,573     7cd475b35cb8850aedd512e4a43af9c1c83fdf1ed78b973970de42fe125c6f70
verilog/vimba_chip_pg.v              552,941     d059a47ff5a45813a62be47f5a899e93cee4cb1a8a3207f95d94682ab49d86d4
verilog/vimba_core.v                 10,553,431  39a378169da5b8a4cbe0d26cc2f2b347621375d4e372467601b1aac04d4ecff9
verilog/vimba_core_pg.v              13,844,179  70fb5d05c6371d7dddc0946ebdd6c26552361db623b06b3e65d0f46d8e55eb6b
==================================== =========== ================================================================

The manifest names the two sign-off reports that judged these views, with
verdict PASS for vimba_core and vimba_chip, and 0 of their 50 and 55
inputs changed since. ``make handoff``'s own check found 24 files listed
and 0 problems.

Known limitations of 1.2
------------------------

- clk's mean insertion delay at the core's registers is within the
  allowance that the port budgets assume by only 0.014, 0.007 and
  0.062 ns at slow, typ and fast (2.186, 1.393 and 0.938 ns against 2.2,
  1.4 and 1.0 ns, make clock-tree).
- The clock tree stage adds 149 copies of 77 clock gates, which the RTL
  does not have: the proof of scan_in's multicycle path takes the final
  netlist with the copies merged into their gates, and proves the merge
  by a second, paired job.
- The general mutant draws catch exactly 26 of 30 at both levels.
- The bench's twelve runs took 178 s at the core, over the 40 s aim.
- The power over the window is 15.44 mW at the core (1.1: 14.81 mW).
- The limitations of 1.1 below that concern the lock-up latches, the
  ungated SRAM read registers, the utilization, the four-state workload,
  the strap via stacks and the per-channel state still hold.

Release 1.1
===========

Release 1.1 of Vimba-EWS keeps the function, the outlines and the pins of
1.0 and lowers the core's power by gating the clock of most register
banks. Its layouts are run core-27 (vimba_core) and chip-14 (vimba_chip),
built from commit 7f0787c, and its testbench is that of commit 266fab3,
which adds four runs to the bench of 1.0. A clean clone with an empty
build folder built both levels, and under the release bars both ended
SIGNOFF PASS on commit 266fab3, matching every recorded figure (run record
"Release 1.1 on one testbench"). ``make handoff`` then gathered the views
below from that build.

Views of 1.1
------------

The table is written by ``scripts/handoff_manifest.py table`` from the
manifest of commit 266fab3d88dc, 24 files and 393,978,491 bytes.

==================================== =========== ================================================================
File                                 Bytes       SHA-256
==================================== =========== ================================================================
gds/vimba_chip.gds                   131,254,236 3145414815cda85a8e133ca2ba087ad1b1875c62b91a816b8db945605768b491
gds/vimba_core.gds                   65,627,084  161d00fdb9e4cf294ade64e435a69a9ee3b0b64f069f8489bd5b7a5d8a8f6c1b
lef/vimba_core.lef                   50,031      50819808e7f1f84b89ee4bcfe796ea89c3129f1c0447848a5c59c0fd2fda1b00
lib/vimba_core_fast.lib              184,615     396328e861eff5d68480177ce05989e02465c626b76e415ad4684fe4335a4995
lib/vimba_core_slow.lib              183,949     988b49db76b4a27a4d994dd08f947cb37affde76b41939749aa48a4d97d041db
lib/vimba_core_typ.lib               182,528     fc5e129ec9d6ac4886472169e8bcf5da6ca84ebd0c6af291382dcb5575df48bb
sdc/vimba_chip_capture.sdc           13,984      7c2c9109bf677e19b052d10a5426948c21aa7f02a97e91c2205178f7556dc6e9
sdc/vimba_chip_func.sdc              18,936      f9e51351182199ee3a26a2995a8c15f33df0d049ec911589f044002e0b73113b
sdc/vimba_chip_mbist.sdc             18,936      f9e51351182199ee3a26a2995a8c15f33df0d049ec911589f044002e0b73113b
sdc/vimba_chip_shift.sdc             13,984      e0bc02aac423f314826042681fc99c61be9a416b1c443f28ef25dd7280c5c97d
sdc/vimba_core_capture.sdc           20,747      57b62e2fa58a6092b7491cdf1438a43b50c530e9bae7be168bfacfae8ccb73bd
sdc/vimba_core_func.sdc              510,165     5591bcdeb34279b5481339aab08d77232d86ddb96191c62dff0ff1b8b86b2f44
sdc/vimba_core_mbist.sdc             510,233     db7ce198f397a2b2299cc856d45faa16e11196b148da25c642953a5559934292
sdc/vimba_core_shift.sdc             20,747      a2f61f83ba206446af242c278930889a6e8ee9c6c6fe48fc0ae3f30510e417e5
spef/vimba_chip_fast_1p32V_m40C.spef 224,668     1cf47e72a48cdb85e794cb9e57c6f459275b806e46511fec7acb93f738d47613
spef/vimba_chip_slow_1p08V_125C.spef 224,668     e5d3a221c22f147a5b89b22d6ccf566b8794ccc47673fbba70dfdc6e5d236443
spef/vimba_chip_typ_1p20V_25C.spef   224,665     339b94f238b8294cc05399394f93c34c48800f36bb6b4504c0816fb4fd5b7354
spef/vimba_core_fast_1p32V_m40C.spef 56,500,548  dcb4a1320492e64452504f5d2f80eb3d4b38d126a6adef5035c5d27a6e976f75
spef/vimba_core_slow_1p08V_125C.spef 56,500,548  1cd77d502dcf42b3fa418d36c4a22d6448a85ef99c718b47d5e208c988de8cd2
spef/vimba_core_typ_1p20V_25C.spef   56,500,545  b8552193ac44740c7f2d292a4e69e623e5454b3d8de5e32ef10ff55fa231b004
verilog/vimba_chip.v                 319,608     a609088ef6e9cad23970345b33410e5e01ebd2e53dc98dd91cdaf5a3b89ed507
verilog/vimba_chip_pg.v              553,000     1621e150b82d84bc0045e46a567b39b005bb9267c8ce922d99c40993f567a374
verilog/vimba_core.v                 10,506,238  9a6ef023e3035072501cd2bc432e3949b3c1f09eea345822927326337f85e8e7
verilog/vimba_core_pg.v              13,813,828  b2aeec5e988b31e6b34eedd05134255c9cb8d8675b00714f90679fbf10deb670
==================================== =========== ================================================================

The manifest names the two sign-off reports that judged these views, with
verdict PASS for vimba_core and vimba_chip under the release bars, and 0
of their 50 and 55 inputs changed since. ``make handoff``'s own check
found 24 files listed and 0 problems.

What changed from 1.0
---------------------

The changes answer the power aim of 28.0 mW, against the 37.41 mW that
1.0 draws over the window, and recover the area that 1.0 spent on hold
and tie cells, on the same outlines.

- Clock gates on the register banks of tracking, the FFT, the TMCC units,
  capture, the status unit and the ring bridge, 151 in all with the front
  end's, with 5,926 of the core's 7,198 register bits behind them (plan,
  Clock gates). Every gate opens in test_mode.
- The SRAMs' clock pins on trees of their own from the root of clk, the
  scan chains ordered by clock subtree with lock-up latches, one tie cell
  per group of SRAM pins, and the data inputs' port buffers kept at their
  pins (run record "Clock gating and area recovery of the core").
- The port budgets' insertion allowances by corner, clk's at slow raised
  to 2.2 ns, rst_n in the test modes at 20% of the shift period, and the
  reset hold chains behind the split from the functional reset (plan,
  Port budgets).
- Every clock gate opens while its bank's reset is asserted, so that each
  gated register takes its reset as in 1.0 (plan, Clocking).
- New checks: ``make clock-tree`` on the sign-off's parasitics with the
  clock gates' enable checks, ``make scan-in-proof``, ``make power-units``,
  ``make power-activity`` and ``make clock-gate-table``.
- Four new runs of the testbench, because the gated banks' test_mode
  paths and parts of acquisition and frame sync were left unchecked by
  the bench of 1.0: test_mode_access (ring access to the frame store and
  frame state in test mode), frame_loss (every TMCC lane loses a frame
  candidate), constant_input (a weak constant input) and
  capture_threshold (a capture just below the strength threshold). The
  seven runs of 1.0 keep their plusargs and checks (mutant record, One
  testbench).

Power
-----

Power over the all-acquiring window at the typical corner, from ``make
power-units`` on the sign-off command's power table of each release's
whole run (1.0: run record "Power by unit on the release 1.0 layout";
1.1: core-27, run record "Release 1.1 with the reset-opened clock
gates"):

======================= ========= =========
Unit                    1.0 (mW)  1.1 (mW)
======================= ========= =========
tracking                9.558     0.671
fft                     7.637     1.635
tmcc_demod              3.958     0.553
tmcc_decode             3.325     0.185
front_end               2.657     2.746
capture                 2.484     0.429
ring_if                 1.904     1.616
status_out              1.286     0.794
mbist_ctrl              0.577     0.717
sample_if               0.424     0.471
top level               3.559     4.951
no unit                 0.037     0.039
total                   37.407    14.807
======================= ========= =========

================= ========= =========
Class             1.0 (mW)  1.1 (mW)
================= ========= =========
clock tree        12.040    6.722
registers         23.607    6.268
logic             1.510     1.566
SRAM              0.213     0.213
other             0.037     0.038
================= ========= =========

Cell classes
------------

``make cell-classes`` against the synthesized netlist, 1.0 (core-23) and
1.1 (core-27):

================================================ ================ ================
Class                                            1.0 cells (um2)  1.1 cells (um2)
================================================ ================ ================
clock tree buffers                               2,255 (37,217)   2,967 (53,405)
SRAM clock group buffers                         0                2 (91)
scan lock-up latches and their ties              0                153 + 109 (5,233)
port buffers (inputs and scan outputs)           13 (192)         22 (299)
slew, load and fanout repair                     962 (8,343)      738 (6,506)
setup repair buffers                             7,418 (53,572)   7,164 (53,496)
setup repair, rebuilt logic and clones           522 (5,556)      658 (6,899)
hold buffers and chains                          1,157 (16,194)   289 (3,596)
electrical ECO buffers                           4 (58)           2 (29)
spare cells and their ties                       1,298 (13,060)   1,298 (13,060)
tie cells at the SRAM pins                       1,854 (13,456)   254 (1,843)
antenna diodes and scan output gates             7 (52)           5 (49)
added logic cells                                15,490 (147,699) 13,661 (144,506)
================================================ ================ ================

Known limitations of 1.1
------------------------

- The general mutant draws catch 27 of 30 at the core and 26 of 30 at
  the chip, exactly the bar of 26 there; the survivors and the tests that
  would catch them are in the run record of the mutant runs.
- clk's mean insertion delay leaves 0.041 ns of its allowance at slow and
  0.009 ns at typ (core-27).
- The bench's eleven runs take 226 s at the core, over the 40 s aim.
- The setup repair buffers came back to 7,164 in core-27, within 254 of
  1.0's count, with the same repair settings.
- The lock-up latches cost more area than the hold cells they replace.
- The top level's 448 SRAM read-register flops stay ungated (1.9 mW).
- Utilization is 54.4% on the outline that 1.0 fixed at 56%, since 1.1
  recovered cells on the same outline.
- The workload fails in a four-state simulation, where unwritten
  frame-store bytes read as unknown; it passes in two states.
- The partition's strap via stacks reach 0.31 um past its north and south
  edges on Metal5; a router must keep the 0.63 um band that the chip's
  router keeps.
- The per-channel state of five units is sized for eight channels.

The tools are those of release 1.0 below, with the same versions.

Release 1.0
===========

Release 1.0 of Vimba-EWS is the partition vimba_core (layout of run
core-23) inside the chip vimba_chip (chip-12), built from commit 1e18675.
Both levels passed the sign-off command under its release bars on one build
from a clean checkout, and the project's own checks passed on the same
build (run record "Release 1.0"). ``make handoff`` then gathered the views
below from that build.

Views
-----

The table is written by ``scripts/handoff_manifest.py table`` from the
manifest of commit 1e1867519ccd, 24 files and 405,166,486 bytes.

==================================== =========== ================================================================
File                                 Bytes       SHA-256
==================================== =========== ================================================================
gds/vimba_chip.gds                   134,193,884 079d8e29b4aea7d8d49c4b741651eb6659c0dfe3f733f1b5c9792fea11278f21
gds/vimba_core.gds                   66,735,252  b65adfef4e3d1029d9dfcdf477bbe8235972734e4613ad3eb7fcebbda9444d42
lef/vimba_core.lef                   49,573      b3cac3d2cdec15b6f3fb94d9757f35defe9d06a7f3ef12fe8ab31a0fd4dbcd82
lib/vimba_core_fast.lib              185,559     9e2ca980769015cb1200e9d2aa8f09a68486eb6270d2a3ec3d152ba7328fbe1f
lib/vimba_core_slow.lib              185,774     1f43f3bec74063650b91cd90914dbc9da22bc3d0d15f652ffb2752dac3cc32f0
lib/vimba_core_typ.lib               185,291     5baf5954afb9ab82e6829cb1908113e9da03da3da6fd589a7a03153e416f444e
sdc/vimba_chip_capture.sdc           13,985      202656778e8605b630a8b8f76820dc0825e98ef46e7f32c5dd822bd147606953
sdc/vimba_chip_func.sdc              18,936      f9e51351182199ee3a26a2995a8c15f33df0d049ec911589f044002e0b73113b
sdc/vimba_chip_mbist.sdc             18,936      f9e51351182199ee3a26a2995a8c15f33df0d049ec911589f044002e0b73113b
sdc/vimba_chip_shift.sdc             13,985      9102b10f8d34a3e6be92f1857a036dc946b5d0bf6feae7ab4eba0cf5e68601cb
sdc/vimba_core_capture.sdc           19,824      d64ed6d687d3ce64d6f820ece805790529f02e9852f93b2ca60dca9f5a62d3ac
sdc/vimba_core_func.sdc              494,582     ad74374899804e89776068f07de39d4b4d40896e2608d60f511fb6ef9eaae2bf
sdc/vimba_core_mbist.sdc             494,650     83fd7ad61194bbc8de0aaed95326e843ca79b65f912897330d3e55359b7754d8
sdc/vimba_core_shift.sdc             19,824      0829c8e9fbbab96cf8308ba441463d8ab4ac8cf280172fd4d997c6b7e6c3f01c
spef/vimba_chip_fast_1p32V_m40C.spef 225,358     e30a6cbf0b8f01763d10aef988ed4c73b42f40db66fb80239e66a3d9bbe91383
spef/vimba_chip_slow_1p08V_125C.spef 225,358     2735ec7a5819ceafe7f4707744c06f211af20e02b8618338835608f3ce1bbd43
spef/vimba_chip_typ_1p20V_25C.spef   225,355     07eaf2d3d57a8479752a13060a89a7d5d45cc1490ea05e6b8c5c5ae316b1c52a
spef/vimba_core_fast_1p32V_m40C.spef 58,620,541  3b05b676882ffeb6f2e8bfcfaa43684fb1087146cc5089b27337824885c1dd27
spef/vimba_core_slow_1p08V_125C.spef 58,620,541  24101286c9092a83a072fb6e2c7e56384a709fee29f7fcbd28fa0a0536015dd1
spef/vimba_core_typ_1p20V_25C.spef   58,620,538  58cce50236e6242d0f62530623ca80e1e631ed95b0424c30985d0d122c59ad9e
verilog/vimba_chip.v                 319,606     d4194608672d56d5414ebb1fd781007a7ad361b157cd5fd8235069ed93504b6c
verilog/vimba_chip_pg.v              552,998     c178bbac0dbc6a65d1e571d91adedbdd93fb0f2318c9e22c398dba348b20ede3
verilog/vimba_core.v                 10,855,801  5da7a9e694bbe323435e7eb086338811e6ff0a9f5e42d41a3f5197b1a5b48bf8
verilog/vimba_core_pg.v              14,270,335  acabf35fc78f4dbd81c0731b9577e3fa7afd933384c94b922b6517a342d1d6ea
==================================== =========== ================================================================

``scripts/handoff_manifest.py check build/handoff`` recomputes every size
and hash and fails on a file that is missing, changed or not listed. The
integration notes (Hand-off views) describe each view, which cells each
netlist holds, what the Liberty models leave to the chip's constraints and
how the partition's port budgets count from its mean clock arrival.

Tools
-----

========================= ============================================
Tool                      Version
========================= ============================================
sign-off command          signoff 1.6d
synthesis                 see ``tools/README.rst``
place and route           see ``tools/README.rst``
simulation                see ``tools/README.rst``
equivalence               see ``tools/README.rst``
OpenROAD                  26Q2
KLayout                   0.30.8
Verilator                 5.046
Yosys                     0.69
PDK                       IHP SG13G2 0.3.0
========================= ============================================

Known limitations
-----------------

- The bench's seven runs take 120 s at the core and 96 s at the chip,
  over the sign-off command's aim of 40 s for gate-level and mutant runs.
- The core's own margins in the test modes are thin: setup +0.004 ns and
  hold +0.003 ns in shift and capture, against the scan ports' budgets.
  At the chip's pins the same modes have +3.379 ns and +0.036 ns.
- The port budgets' clk allowance of 2.0 ns is 0.032 ns below the mean
  insertion delay that the sign-off's extraction gives at slow (2.032 ns)
  and 0.093 ns above the flow's.
- The partition's Liberty models describe its layout mode; the test modes
  are timed by the chip's constraints and by flat timing of both netlists.
- The partition's strap via stacks reach 0.31 um past its north and south
  edges on Metal5, which the clamped abstract does not show; a router must
  keep the 0.63 um band that the chip's router keeps.
- The workload fails in a four-state simulation, where unwritten
  frame-store bytes read as unknown; it passes in two states.
- Four mutants of each general draw and four or five of each control draw
  survive, with their reasons in the run record of the mutant runs.
- The core has 39,622 synthesized cells against the specification's
  estimate of about 31,000, and the layout adds hold cells on scan links
  across clock subtrees and one tie cell per SRAM pin, which a later
  release can recover.
- The per-channel state of five units is sized for eight channels.
