Clock gating and area recovery of the core
==========================================

Release 1.0 drew 37.41 mW over the all-acquiring window, 23.6 mW of it in
the flops and 12.0 mW in the clock tree, although only the front end had
clock gates (run record "Power by unit on the release 1.0 layout"). Run
core-25 is the first layout of the core with every unit's register banks
gated and with the area classes of the cell budget taken at their causes.
Its RTL is that of release 1.1, whose layout core-26 differs only in clk's
insertion allowance at slow and the hold ECO's margin. The figures below
come from the layout flow and from sign-off runs limited to a few checks
on the same build; the whole runs are recorded in "Release 1.1".

Changes
-------

- 107 new clock gates in tracking, the FFT, the TMCC units, capture, the
  status unit and the ring bridge put 5,926 of the core's 7,198 register
  bits behind gates (151 gates with the front end's), at a flop-weighted
  duty of 1.88% in the window (``make clock-gate-table``).
- The SRAMs' clock pins hang on trees of their own from the root, so that
  they are clocked before the flops that launch their inputs.
- The scan chains follow the clock subtrees and leaves, with lock-up
  latches between subtrees; chains 1 to 3 start on the clk tree.
- One tie cell per group of at most eight SRAM pins of one value, and no
  tie cell that drives nothing.
- The insertion allowances of the port budgets are given per corner, and
  rst_n in the test modes has the sample bus's 20% budget.
- rst_n's hold chains stand on the pin inputs of both muxes of every reset
  synchronizer, behind the split from the functional reset.
- The data inputs' port buffers stay beside their pins with nothing in
  front of them, and repair keeps off the port nets.

Failures on the way
-------------------

Each build below is ``make gds views`` on the tree of the time (about four
minutes).

- With tracking gated and the ports' chain order unchanged, scan_in[1]
  started a chain on an s_clk flop (word_slot[1]) and missed its crossing
  bound by 2.652 ns at slow in function, as scan_in[2] had on a ring_clk
  flop (-5.114 ns) on the 1.0 RTL. The new stitch starts chains 1 to 3 on
  the clk tree.
- Hold repair then put thirteen delay cells on rst_n's common trunk, which
  the functional recovery path into u_rst_dp crosses: -1.407 ns at slow in
  function. The reset hold chains on both muxes of every synchronizer took
  it to +0.523 ns.
- In shift rst_n missed recovery into the falling-edge sample flops by
  0.070 ns at slow, across the die from its pin at the 40% budget. At 20%
  shift setup was +2.271 ns.
- The chip's sign-off failed electrical on the first core of this kind:
  u_pad_s_data_6/p2c had a slew of 1.251 ns against 1.2 at slow, because
  the partition's s_data[6] pin had 0.343 pF. Hold repair had put a delay
  cell on the port net at the loads' middle, 1.1 mm from the pin, and on
  the next build global placement's own rebuffering did the same on five
  sample inputs. The port buffers of the data inputs now stand at the pins
  and their nets are kept from repair; the pins' capacitance at slow fell
  to 2.7 to 4.5 fF.
- Three versions of the SRAM clock trees were tried at the tree stage. One
  buffer per SRAM on an unbuffered group net depended on where the root
  stood (worst SRAM hold at fast -0.042 ns on one build, -0.429 ns on the
  next); the builder's own tree for each group gave -0.018 ns and was
  kept.

Results
-------

================================== ============== ==============
Flow figure                        1.0 (core-23)  core-25
================================== ============== ==============
synthesized cells                  39,622         36,004
final cells (no SRAM, fill, decap) 51,772         46,392
final cell area                    879,714 um2    847,963 um2
added logic cells                  15,490         13,116
hold cells and chains              1,157          223
setup, func and mbist, slow        +0.441 ns      +0.564 ns
setup, shift and capture, slow     +0.004 ns      +1.952 ns
hold, fast, every mode             +0.003 ns      +0.087 ns
================================== ============== ==============

The timing figures of core-25 are the flow's last report after the ECOs;
those of 1.0 are the release run's. On the same build the sign-off command
passed slack (84 of 84), electrical (37 of 37), structure (7 of 7, with
the 153 lock-up latches listed) and equivalence (6 of 6). On the build
before the port-buffer change it passed clocks (32 of 32) and power, at
14.895 mW over the window.

``make clock-tree`` on the sign-off's SPEF of that build measured clk at
1.987, 1.263 and 0.850 ns at slow, typ and fast against allowances of 2.0,
1.4 and 1.0 ns, and the clock gates' enable checks at +0.936 ns setup and
+0.255 ns hold at worst, in all four modes. On the final core-25, after the
port-buffer change, the whole sign-off run ended SIGNOFF OPEN (28 checks
passed, the mutant draw open) at 14.45 mW, but ``make clock-tree`` on its
SPEF found clk at 2.069 ns at slow, over the 2.0 ns allowance in all four
modes. The allowance at slow became 2.2 ns (plan, Port budgets), and the
core rebuilt with it is run core-26, on which the release 1.1 figures rest.

Cell classes
------------

``make cell-classes`` on core-25 against the 1.0 record:

================================================ ================ ================
Class                                            1.0 cells (um2)  core-25 (um2)
================================================ ================ ================
clock tree buffers                               2,255 (37,217)   2,967 (52,904)
SRAM clock group buffers                         0                2 (91)
scan lock-up latches and their ties              0                153 + 105 (5,204)
port buffers (inputs and scan outputs)           13 (192)         22 (263)
slew, load and fanout repair                     962 (8,343)      863 (7,562)
setup repair buffers                             7,418 (53,572)   6,771 (50,235)
setup repair, rebuilt logic and clones           522 (5,556)      447 (4,538)
hold cells, chains and ECO cells                 1,157 (16,194)   223 (3,025)
electrical ECO buffers                           4 (58)           7 (102)
spare cells and their ties                       1,298 (13,060)   1,298 (13,060)
tie cells at the SRAM pins                       1,854 (13,456)   254 (1,843)
antenna diodes and scan output gates             7 (52)           4 (40)
added logic cells                                15,490 (147,699) 13,116 (138,867)
================================================ ================ ================

The hold cells fell from 1,157 to 223: 20 now delay only SRAM inputs (602
in 1.0), 22 only scan data pins, and none sits on a link between two clock
subtrees (124 in 1.0); the 21 behind the scan inputs answer the ports'
hold budget. The lock-up latches cost more area than the hold cells on scan
links that they replace (5,204 against 1,037 um2), since every one of the
151 gated subtrees now hands over to the next through a latch. The clock
tree grew by 712 buffers, the subtrees below the new gates. Setup repair
buffers fell by 647 and fanout repair by 99, because a gated bank's load
enable no longer fans out to a multiplexer at every flop. A later repair
took out one of the hold buffers that the logs count, so the check gives
the hold cells without their stage and mode.
