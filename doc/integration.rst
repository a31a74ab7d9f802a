Integration
===========

Vimba-EWS is a core-limited die in a ring of 65 IHP SG13G2 I/O cells: 45
signal pads and 20 supply pads, with one corner cell at each corner and
I/O fillers between all pads. Each pad carries a 70 um bond pad on its
outer edge. The die outline and pad positions follow from the core
partition and are derived in the specification, Chip floorplan.

Pads
----

Pads are numbered counter-clockwise, starting at the north end of the west
side. Every side holds one IOVDD pad, one IOVSS pad and three core supply
pads, spread among its signal pads, and the pads of one side are evenly
spaced between its corners. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA.

West side, north to south:

==== ============ ==================
Pad  Name         Cell
==== ============ ==================
1    s_clk        sg13g2_IOPadIn
2    s_strobe     sg13g2_IOPadIn
3    VSS          sg13g2_IOPadVss
4    s_data[9]    sg13g2_IOPadIn
5    s_data[8]    sg13g2_IOPadIn
6    IOVDD        sg13g2_IOPadIOVdd
7    s_data[7]    sg13g2_IOPadIn
8    s_data[6]    sg13g2_IOPadIn
9    s_data[5]    sg13g2_IOPadIn
10   VDD          sg13g2_IOPadVdd
11   s_data[4]    sg13g2_IOPadIn
12   s_data[3]    sg13g2_IOPadIn
13   IOVSS        sg13g2_IOPadIOVss
14   s_data[2]    sg13g2_IOPadIn
15   s_data[1]    sg13g2_IOPadIn
16   VSS          sg13g2_IOPadVss
17   s_data[0]    sg13g2_IOPadIn
==== ============ ==================

South side, west to east:

==== ============ ===================
Pad  Name         Cell
==== ============ ===================
18   scan_in[0]   sg13g2_IOPadIn
19   scan_in[1]   sg13g2_IOPadIn
20   VDD          sg13g2_IOPadVdd
21   scan_in[2]   sg13g2_IOPadIn
22   scan_in[3]   sg13g2_IOPadIn
23   IOVDD        sg13g2_IOPadIOVdd
24   test_mode    sg13g2_IOPadIn
25   rst_n        sg13g2_IOPadIn
26   clk          sg13g2_IOPadIn
27   VSS          sg13g2_IOPadVss
28   scan_en      sg13g2_IOPadIn
29   scan_out[0]  sg13g2_IOPadOut16mA
30   IOVSS        sg13g2_IOPadIOVss
31   scan_out[1]  sg13g2_IOPadOut16mA
32   scan_out[2]  sg13g2_IOPadOut16mA
33   VDD          sg13g2_IOPadVdd
34   scan_out[3]  sg13g2_IOPadOut16mA
==== ============ ===================

clk sits in the middle of the south side, opposite the clock trunk of the
core.

East side, south to north:

==== ============ ===================
Pad  Name         Cell
==== ============ ===================
35   alert[0]     sg13g2_IOPadOut16mA
36   VSS          sg13g2_IOPadVss
37   alert[1]     sg13g2_IOPadOut16mA
38   alert[2]     sg13g2_IOPadOut16mA
39   IOVDD        sg13g2_IOPadIOVdd
40   alert[3]     sg13g2_IOPadOut16mA
41   alert[4]     sg13g2_IOPadOut16mA
42   VDD          sg13g2_IOPadVdd
43   alert[5]     sg13g2_IOPadOut16mA
44   alert[6]     sg13g2_IOPadOut16mA
45   IOVSS        sg13g2_IOPadIOVss
46   alert[7]     sg13g2_IOPadOut16mA
47   irq          sg13g2_IOPadOut16mA
48   VSS          sg13g2_IOPadVss
==== ============ ===================

North side, east to west:

==== ============ ===================
Pad  Name         Cell
==== ============ ===================
49   lock[0]      sg13g2_IOPadOut16mA
50   lock[1]      sg13g2_IOPadOut16mA
51   VDD          sg13g2_IOPadVdd
52   lock[2]      sg13g2_IOPadOut16mA
53   lock[3]      sg13g2_IOPadOut16mA
54   IOVDD        sg13g2_IOPadIOVdd
55   lock[4]      sg13g2_IOPadOut16mA
56   lock[5]      sg13g2_IOPadOut16mA
57   lock[6]      sg13g2_IOPadOut16mA
58   VSS          sg13g2_IOPadVss
59   lock[7]      sg13g2_IOPadOut16mA
60   ring_clk     sg13g2_IOPadIn
61   IOVSS        sg13g2_IOPadIOVss
62   ring_frame   sg13g2_IOPadIn
63   ring_in      sg13g2_IOPadIn
64   VDD          sg13g2_IOPadVdd
65   ring_out     sg13g2_IOPadOut16mA
==== ============ ===================

Supplies
--------

======= ================ ========================= =================================
Supply  Voltage          Pads                      Feeds
======= ================ ========================= =================================
VDD     1.2 V (1.08 to   10, 20, 33, 42, 51, 64    core logic and SRAMs, the pads'
        1.32)                                      core side
VSS     0 V              3, 16, 27, 36, 48, 58     core ground
IOVDD   3.3 V (3.0 to    6, 23, 39, 54             output drivers and input buffers
        3.6)
IOVSS   0 V              13, 30, 45, 61            I/O ground
======= ================ ========================= =================================

Every supply pad must be bonded. Inside the die each core supply pad feeds
the core ring through its own strap, and the four rails of the pad ring
are continuous around all four sides. IOVSS and VSS are separate nets on
the die.

Board loads and drive
---------------------

Every output is timed into 10 pF, and every input is timed as driven by a
gate of the strength of sg13g2_buf_4. A larger load on an output slows it
beyond the figures below.

Sample bus
----------

The tuner forwards s_clk (8.127 MHz, 123 ns) with the data. Each half of a
complex sample is driven 2 to 28 ns after its launching edge, measured at
the pads.

=========== ============= ============================ ========================
Signal      Driven after  Window at the pad            Captured on
=========== ============= ============================ ========================
s_data, I   rising s_clk  2 to 28 ns                   falling s_clk
s_data, Q   falling s_clk 2 to 28 ns                   following rising s_clk
s_strobe    rising s_clk  2 to 28 ns, with the I half  falling s_clk
=========== ============= ============================ ========================

s_strobe marks slot 0. The eight slots carry channels 0 to 7 in turn.

Status outputs
--------------

alert, irq and lock change at most every other clk cycle, and the host
polls them. Their timing therefore spans two clk cycles (17.39 ns), of
which 7 ns are left to the board and the host. The chip drives a new value
into 10 pF within 10.39 ns of the rising edge of clk at its pad.

Register ring
-------------

Several chips share ring_clk and ring_frame and form one daisy chain: the
host drives ring_in of the first chip, ring_out of each chip drives ring_in
of the next, and ring_out of the last returns to the host. Each chip delays
the data by 56 bits, so the host sends the command for the last chip first
and shifts 56 N bits for a chain of N chips.

========== ====== =====================================================
Signal     Dir    Timing at the pad, against the rising edge of ring_clk
========== ====== =====================================================
ring_clk   in     10 MHz (100 ns), may run continuously or stop at
                  either level between or within frames, cycles
                  counted in rising edges
ring_frame in     changes 0 to 50 ns after the edge
ring_in    in     changes 0 to 50 ns after the edge
ring_out   out    changes at most 50 ns after the edge, into 10 pF
========== ====== =====================================================

In a chain, the clock-to-output delay of ring_out, the board delay and the
skew of ring_clk between the two chips must together stay within the
50 ns input window of the next chip. The frame format, the check field and
the registers are given in the Interface chapter.

Reset and the first frame
-------------------------

rst_n is active low and asserts every reset of the chip at once,
asynchronously. Its release is synchronized in each clock domain, so each
domain leaves reset two edges of its own clock after rst_n rises: clk,
ring_clk and s_clk should run while rst_n is released.

1. Hold rst_n low while the supplies ramp and clk and ring_clk start.
2. Release rst_n.
3. Hold ring_frame low for at least three ring_clk cycles.
4. Send the first frame. Its response (shifted out in the next frame) is
   an all-zero word, because the shift register is cleared by reset.

Between frames ring_frame stays low for at least 16 ring_clk cycles. No
sample is taken until the first s_strobe after rst_n is released.

Test pins
---------

test_mode and scan_en are static: each holds one level for the whole of a
mode, and neither is timed.

========= ========== ==========================================
Mode      test_mode  scan_en
========= ========== ==========================================
function  0          0
scan      1          1 while shifting
========= ========== ==========================================

In function both pins must be tied low on the board. In scan the four
chains shift on clk at 25 MHz (40 ns). scan_in[3:0] change 0 to 16 ns
after the rising edge of clk. scan_out[3:0] leave 16 ns of the cycle to
the tester, so they are valid into 10 pF within 24 ns of the edge. In shift
and in capture the other inputs change 0 to 16 ns after the edge, except
rst_n, s_data[9:0] and s_strobe, which change 0 to 8 ns after the edge
because they reach flops that capture on the falling edge of clk. s_clk
and ring_clk are not used in scan and may be held at either level.

The partition's Liberty views describe its functional clocking. In scan its
sample and ring domains run on clk through the clock muxes, which a single
view cannot express, so scan timing across the chip is taken from flat
timing of both netlists (``make flat-timing``).

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff``
from the build that the sign-off runs judged, so it follows ``make
signoff``. Files that the flow has written are copied, the rest are written
by the router from the two final databases (``flow/handoff.tcl``), and
``MANIFEST.json`` lists them all. Nothing in the folder is edited
afterwards, and its files are left read-only.

=========================== ========================================= ================================
File                        Content                                   Source
=========================== ========================================= ================================
gds/vimba_chip.gds          chip with seal ring and fill              the chip's final GDS
gds/vimba_core.gds          partition                                 the partition's final GDS
lef/vimba_core.lef          partition's abstract                      ``make views``
lib/vimba_core_slow.lib     partition's timing model at               ``make views``
                            slow_1p08V_125C
lib/vimba_core_typ.lib      the same at typ_1p20V_25C                 ``make views``
lib/vimba_core_fast.lib     the same at fast_1p32V_m40C               ``make views``
verilog/vimba_core.v        partition's routed netlist                the flow's final netlist
verilog/vimba_core_pg.v     the same with supply pins, for LVS        the flow's final netlist
verilog/vimba_chip.v        chip netlist, with u_core as one block    write_verilog
verilog/vimba_chip_pg.v     the same with supply pins, for LVS        write_verilog -include_pwr_gnd
spef/LEVEL_CORNER.spef      parasitics of each level at each of the   the sign-off run of the level
                            three corners
sdc/LEVEL_MODE.sdc          constraints of each level in func,        write_sdc
                            shift, capture and mbist
MANIFEST.json               size, SHA-256 and source of each file,    scripts/handoff_manifest.py
                            the commit and the sign-off verdicts
=========================== ========================================= ================================

The manifest gives the commit (``git rev-parse HEAD``) and marks a working
tree with local changes as dirty, listing them. For each level it copies
the verdict, version and release flag of the sign-off run from
``build/signoff/LEVEL/report.json``, or says that the report is missing,
and lists those inputs of the run that have changed since. Each file names
the levels whose run judged exactly its content, which holds for both GDS
files and the three Liberty models. ``make handoff`` depends on ``make
views``, so a rebuilt model shows up there as a changed input of the chip's
run. ``scripts/handoff_manifest.py check build/handoff`` recomputes sizes
and hashes and fails on a file that is missing, changed or not listed
(``make handoff-fails`` shows it on a damaged copy).

Netlists
~~~~~~~~

Both netlists of a level hold every placed instance, and the ``_pg``
version adds the supply connections (VDD and VSS, and IOVDD and IOVSS at
the chip). The chip's netlist holds the partition as the single instance
u_core, so LVS of the chip takes both levels.

================================== ================== ==========================
Cells                              vimba_core         vimba_chip
================================== ================== ==========================
scan flops in four chains, and     in                 none at this level
the scan_out gates
clock tree buffers and clock gates in                 none at this level
spare groups and their tie cells   in                 none at this level
repair, hold and port buffers      in                 pad buffers (sg13g2_buf_8)
decap and fill cells               in                 fill cells of the diode
                                                      rows
antenna diodes                     in                 in
pads, corner cells, I/O fillers    none               in
and bond pads
tap cells                          none (the kit has  none
                                   no tap cell)
================================== ================== ==========================

Timing views
~~~~~~~~~~~~

The Liberty models describe the partition in the layout mode, which is
func with scan_en left free. The functional clocks pass the clock muxes
with test_mode held at 0, and the scan output gates' test input is held
at 1 so that scan_out keeps its arcs. Each model is written in a session
with its corner alone, from the constraints without their input drivers.

A model of one mode cannot hold the test modes. In shift and capture,
test_mode moves the sample and ring domains onto clk through the clock
muxes, and in mbist the partition holds its SRAMs on their BIST ports by
case analysis on its own registers. The chip's constraints stand in for
them. In shift and capture the chip holds s_clk and ring_clk at 0 by case
analysis, because the model takes both pins for clocks, and times every
port on clk. Its mbist mode times as func, since the model holds no BIST
state. ``make flat-timing`` times all four modes across both levels, on the
two netlists with the sign-off runs' parasitics.

The SDC files are written by the timer after the project's constraints are
read on the final database, with the parasitics extracted and the clocks
propagated. They hold standard SDC commands only, with no ``source`` and no
procedure of the project's or of a tool. ``make handoff`` reads each back in
a fresh session on the same database, which must read it without a warning
and give the same setup and hold slack at both corners. ``make
handoff-sdc-fails`` shows both checks rejecting a bad file.

The partition's port budgets count from the mean clock arrival at its
registers (the plan, Port budgets). The written constraints express this
with ``-reference_pin`` on the clock pin of the register nearest that mean
at both corners (in func, ``u_front_end/channel[0]$_DFF_PN0_/CLK`` for clk).
They hold only when the partition is timed with the same propagated tree,
that is its netlist with its SPEF and the ``set_propagated_clock`` that the
files carry. A timer that counts the budgets from the clock pin instead
must add the mean arrival to every input delay and take it from every
output delay. The func constraints session of ``make handoff`` of release
1.0 (commit 1e18675, layout core-23) measured these arrivals:

========= ========= =========
Clock     slow (ns) fast (ns)
========= ========= =========
clk       1.907     0.837
s_clk     1.223     0.549
ring_clk  0.953     0.414
========= ========= =========

The chip's budgets count from its own pins, so its constraints hold no
reference pin. Every written SDC names the driving cell in the slow library
(``set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C``), so a session
must load that library whatever corner it times.

The SPEF files are the parasitics that the sign-off run of each level
extracted and timed, with the kit's extraction rules scaled for each
corner. The flow's own extraction, with the platform's single rule set,
counts the metal of each pad's pad pin and bond pad as wiring of the net
from the signal pin to the pad (about 1.6 pF on each of the 45 nets) and is
not handed off.

The LEF is the abstract that ``make views`` writes. Its TopMetal1 straps
overshoot the outline by 0.63 um, so the chip is laid out on a copy clamped
to the outline (``build/vimba_chip/core/vimba_core.lef``), which is not
handed off. The strap via stacks along the partition's north and south
edges reach 0.31 um past the outline on Metal5 and 0.145 um on Metal4,
which the clamped copy does not show. The chip's router keeps off Metal4
and Metal5 in a band of 0.63 um along those edges (CORE_EDGE_BAND), and a
router that places the partition from the clamped copy must do the same.
