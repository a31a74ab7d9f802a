Floorplan
---------

The partition is laid out around its twelve SRAM strips. Each strip has all
signal pins on Metal2 along one long edge and blocks Metal1 to Metal4, so
signals can cross it only on Metal5, which runs horizontally. The strips
therefore stand in two columns on the west and east edges, with a vertical
logic spine between them and a logic band along the north edge. Every pair
of strips that is read or written by the same logic faces that logic across
a channel, and the channels open into the spine, where the front end writes
all capture buffers and the capture read selector collects their read data
for the FFT.

Strips
~~~~~~

The columns are stacked from the south edge. A strip in R0 has its pins on
its south edge, and one in MX on its north edge. Each strip starts on a row
boundary (3.78 um), so the gaps below are those of the plan rounded up to
the row grid.

===== =========================== ======== ============ ======= ===============
Slot  Instance                    Orient   Origin (um)  Pins    Faces
===== =========================== ======== ============ ======= ===============
C0    ``g_cap[0]`` 2P 512x32      MX       0, 0         north   C1
C1    ``g_cap[1]``                R0       0, 321.30    south   C0
C2    ``g_cap[2]``                MX       0, 563.22    north   C3
C3    ``g_cap[3]``                R0       0, 884.52    south   C2
T     pilot store 1P 64x64        MX       0, 1126.44   north   P
P     frame store 1P 256x64       R0       0, 1353.24   south   T
C4    ``g_cap[4]``                MX       1128.48, 0   north   C5
C5    ``g_cap[5]``                R0       1128.48,     south   C4
                                           321.30
C6    ``g_cap[6]``                MX       1128.48,     north   C7
                                           563.22
C7    ``g_cap[7]``                R0       1128.48,     south   C6
                                           884.52
F0    ``g_bank[0]`` 2P 256x32     MX       1111.20,     north   F1
                                           1126.44
F1    ``g_bank[1]``               R0       1111.20,     south   F0
                                           1425.06
===== =========================== ======== ============ ======= ===============

The strips lie flush with the west and east core edges. Sizes are those of
the SRAM views: 2P 512x32 685.49 x 219.77 um, 2P 256x32 702.83 x 136.97,
1P 64x64 784.48 x 64.36 and 1P 256x64 784.48 x 118.78.

=============================== ========== ======================================
Gap                             Width (um) Holds
=============================== ========== ======================================
channel C0/C1, C2/C3, C4/C5,    101.5      write and read registers of the
C6/C7                                      strips, MBIST comparators, hold
                                           delay cells of the SRAM inputs
T/P channel                     162.4      SRAM side of tracking and tmcc_demod
butterfly channel F0/F1         161.7      FFT butterfly and its bank registers
back to back C1/C2, C3/T,       22.2       nothing: two halos of 10 um
C5/C6, C7/F0
spine                           307.1      front_end, capture read selector,
                                           mbist_ctrl, clock trunk
=============================== ========== ======================================

Channels are at least 100 um wide, the T/P channel 160 um, and back-to-back
strips 20 um apart. Each channel carries the functional and BIST pins of
both strips that face it, and every signal into it crosses its mouth on
Metal3 or Metal5. At 80 um the mouths overflowed at global route. The T/P
channel is wider again because both 1P strips face it with 64-bit words, and
the west column has room below the height of the east column. The
butterfly channel is wider than a plain channel because the butterfly's
read-modify-write loop between the two banks, with its two-stage complex
multiply, is the largest block that must sit between strips. Its size sets
the east column at 1,562.0 um, against 1,472.0 um for the west column.

Every strip has a placement halo of 10 um on the sides that face the core.
The rows are cut by the same halo, so no cell stands under or beside a strip
closer than 10 um.

Outline
~~~~~~~

The core is square and fills the partition with no margin, because the
chip's core ring lies outside it. Its side is the largest of three bounds,
rounded up to 30.24 um, the least common multiple of the row height (3.78 um)
and the site width (0.48 um):

* width: the widest west strip, a 300 um spine and the widest east strip,
  784.48 + 300 + 702.83 = 1,787.3 um;
* height: the east column, its top halo and a north band of at least 200 um,
  1,562.0 + 10 + 200 = 1,772.0 um;
* area: the strips, their halos and the cells at the utilization target.

The area bound is computed from the synthesized netlist. Every flip-flop is
counted as its scan twin, and the sum grows by 15.5% for the clock tree and
repair. The utilization target is 56% of the area that the strips and halos
leave free.

======================================== ==================================
Figure                                   Value
======================================== ==================================
strips                                   1.541 mm2
halos (inside the core)                  0.180 mm2
cells after synthesis                    0.656 mm2
flip-flops, and the scan increase        7,178, 0.104 mm2
cells placed, estimate                   0.878 mm2
side by area, width, height              1,813.7, 1,787.3, 1,772.0 um
core side                                1,814.40 um
core area, free area                     3.292 mm2, 1.571 mm2
utilization of the free area, estimate   55.9%
======================================== ==================================

These figures come from the synthesis of the frozen RTL (make floorplan),
and they are estimates. The outline is fixed at RTL freeze from the synthesized
area, so that the routed partition stands at 56%.
``flow/floorplan.py`` computes the outline and every place in this chapter
from the netlist and the SRAM views, and the floorplan stage reads its
result.

Regions
~~~~~~~

The north band holds sample_if, ring_if, tmcc_decode and status_out, and
tracking and tmcc_demod beside the T/P channel. It consists of three boxes:
the full width above the east column (from y = 1,572.0 um), the part above
the west column up to the east column's halo (from y = 1,482.0 um), and the
T/P channel. Its cell budget is 70% of its free area, and the floorplan check
holds it to that. The spine units (front_end, capture, fft and mbist_ctrl)
use the spine, the channels and the butterfly channel.

The last level of the FFT's read selector (the 32 gates that pick the word
and the 32 registers of ``u_fft/u_read_select``) is steered into the spine
beside the C6/C7 mouth by a region that global placement alone uses and
then drops. Left free, the placer put it inside the C6/C7 channel, so the
other channels' read data entered through that mouth and the selected word
left through it again, and the mouth overflowed at global route. Inside
the region's 210 um the word can go north to the butterfly channel without
crossing a channel mouth.

No cell stands within 1 um beside or 4 um below a port's pin, because a
cell pin under it has no via access.

The band can be made a placement fence for its units (``FP_NORTH_FENCE``).
It is off, because the buffers that repair adds join no group: with the
fence, the reset trees of the north units were buffered from outside the
band, and recovery missed by 1.4 ns.

Pins
~~~~

Pins stand on the edge nearest their logic, on Metal3 (west and east) and
Metal2 (north and south), at least 4 um apart.

====== ============================================ ===========================
Edge   Ports                                        Span (um)
====== ============================================ ===========================
west   s_clk, s_strobe, s_data[9:0]                 y 1,482.0 to 1,814.4, above
                                                    the west column
east   alert[7:0], irq                              y 1,572.0 to 1,814.4, above
                                                    the east column
north  lock[7:0], ring_clk, ring_frame, ring_in,    whole edge
       ring_out
south  clk, rst_n, test_mode, scan_en,              x 794.5 to 1,101.6, the
       scan_in[3:0], scan_out[3:0]                  spine
====== ============================================ ===========================

Power grid
~~~~~~~~~~

The standard cells take VDD and VSS from Metal1 rails along the rows. The
partition's supply pins are TopMetal1 straps, 2.2 um wide, a VDD and a VSS
strap every 75.6 um across the whole partition, and the rails join them by
via stacks. The strips have their VDD!, VDDARRAY! and VSS! pins on Metal4,
upright, with VDD! in the lower 47 um of a 2P strip and 39 um of a 1P strip
and VDDARRAY! above it. Metal5 straps 1.6 um wide, a pair every 12 um, run
across each strip, so that every supply pin is crossed at least once, and
join its pins below and the TopMetal1 straps above. VDDARRAY! and VDD! are
one net. The chip reaches the TopMetal1 straps from TopMetal2.

Signals route on Metal2 to Metal5. Metal1 carries the rails and the cell
pins.

Port budgets
~~~~~~~~~~~~

The chip's budgets at its pins are given in the specification. The core's
budgets at its ports are those less the pad delays, measured from the pad
views with the chip's driver (sg13g2_buf_4) and load (10 pF) by
``make pad-delays``:

================================ ============ ============
Pad delay (ns)                   slow         fast
================================ ============ ============
sg13g2_IOPadIn, pad to p2c       0.125-0.772  0.050-0.320
sg13g2_IOPadOut16mA into 10 pF   4.048-4.273  1.488-1.824
================================ ============ ============

With the 5% derate, a data input and its clock, both through input pads,
can part by 0.7 ns at most. An output's path adds the clock's input pad
(0.8 ns at most) and the output pad (4.5 ns at most, 1.4 ns at least). The
core's port delays count from the mean clock arrival at its registers, so the
clock's insertion delay in the core, which the pin budgets include, is
allowed for separately for each clock and each corner. Inputs lose the
allowance of the corner at which they are checked from their minimum, and
outputs add it to their maximum. The sign-off times one corner in each
session, and the constraints take that corner's allowance. The layout flow
times slow and fast in one session, and the timer's port delays have no
corner, so the flow takes the slow corner's allowance for the maxima and the
fast corner's for the minima, at which hold binds. Each allowance must cover
the routed tree as the sign-off extracts it at that corner, which ``make
clock-tree`` measures from the sign-off's own parasitics.

=========== ===================== ===================================================
Clock       Allowance (ns)        Mean insertion delay at the registers (ns),
            slow / typ / fast     sign-off extraction, slow / typ / fast (core-29)
=========== ===================== ===================================================
clk         2.2 / 1.4 / 1.0       2.186 / 1.393 / 0.938
ring_clk    1.5 / 1.0 / 0.7       1.248 / 0.778 / 0.516
s_clk       2.0 / 1.3 / 0.9       1.594 / 1.040 / 0.717
=========== ===================== ===================================================

Until release 1.0 one allowance served every corner, so the minimums at the
fast corner subtracted the slow corner's 2.0 ns from a tree of 0.87 ns, and
hold repair delayed scan_in and rst_n by 1.1 ns more than the chip needs.
The allowance of clk at slow was also set against the flow's extraction
(1.907 ns on core-23), while the sign-off's, with its capacitance 1.12
times the nominal, gave 2.032 ns. The clock gates of release 1.1 put a gate
between the tree and 82% of the flops, and on core-25 the sign-off's
extraction gave 2.069 ns at slow, so that allowance is 2.2 ns. The tree of
clk runs from the south pad up the spine and out to the far strips in 10 to
11 levels, with the clock gates of the units and their copies below it, and
the copies keep it within that allowance (Clocking). The SRAM clock pins
hang on trees of their own from the root (Clocking).

=========================== ========= ======================= ===========================
Ports                       Clock     Chip (ns)               Core (ns), slow corner;
                                                              minimum at fast
=========================== ========= ======================= ===========================
s_data[9:0] (both edges),   s_clk     input 2.0 to 28.0       input -0.7 to 28.7; +0.4
s_strobe
ring_in, ring_frame         ring_clk  input 0.0 to 50.0       input -2.2 to 50.7; -1.4
ring_out                    ring_clk  output 0.0 to 50.0      output 1.4 to 56.8
alert[7:0], irq, lock[7:0]  clk       output 0.0 to 7.0,      output 1.4 to 14.5,
                                      two cycles              two cycles
scan_in[3:0]                clk       input 0.0 to 16.0       input -2.9 to 16.7; -1.7
                            (shift)
scan_out[3:0]               clk       output 0.0 to 16.0      output 1.4 to 23.5
                            (shift)
=========================== ========= ======================= ===========================

In the test modes (shift and capture) every functional port is timed on clk
at the 40 ns shift period with the scan ports' budget, except the sample bus:
it is double data rate, and its falling-edge flops capture at mid-cycle, so
the tester drives s_data and s_strobe by 8.0 ns after the clk edge at the pin
(20% of the period, 8.7 ns at the core's ports), which leaves the
falling-edge half the same 12 ns that the rising-edge half has at 40%.
rst_n reaches those falling-edge flops too, from its pin on the south edge
across the die, so the tester drives it by the same 20%. In
those modes s_clk and ring_clk are no clocks, since the muxes pass clk, and
the tester holds both pins within the scan inputs' budget. The chip's
constraints hold them at a constant level instead, because the partition's
Liberty view takes both for clock pins. Outside the test
modes the partition gates scan_out[3:0] with test_mode, so the chip's scan
outputs are constant there.

Every core input is driven by sg13g2_buf_4 and every output sees 0.15 pF,
the output pad's c2p pin and the wire across the ring gap. The layout flow
times scan shift at the functional clock, with the scan ports at the same
share of the period.

Clocking
~~~~~~~~

clk enters at the south edge, under the spine, and its trunk runs north in
the spine to the channels, the butterfly channel and the north band. s_clk
enters on the west edge beside sample_if, and ring_clk on the north edge
beside ring_if. Each of the two passes a clock mux (``u_s_clk_mux``,
``u_ring_clk_mux``), which in test mode puts its flops on clk. Each domain
has its own reset synchronizer (``u_rst_clk``, ``u_rst_ring``, ``u_rst_dp``
and the sample interface's own), which in test mode passes rst_n straight
on. The reset nets of the datapath reach every register of the partition
and are timed for recovery and removal like data.

All crossings between the three clocks pass a synchronizer or a held word
behind a synchronized toggle. Their data paths are bounded to 8.695 ns,
without clock latency, and have no hold check.

The tree is built from the floorplan. Its root buffer stands at the clk pin
under the spine, the first levels run north in the spine, and the third
level branches into the channels, the T/P channel, the butterfly channel and
the north band, which are the only places with rows. Every leaf drives at
most eight sinks (the Liberty fanout limit), and the tree's own skew is held
to 0.15 ns by the builder, which reports how much of it it keeps back for
routing.

The SRAMs hold their inputs for 0.36 ns after the clock at the fast corner,
more than twice a flop's clock-to-output, so on the leaves of the register
tree every SRAM input needed delay cells. The SRAM clock pins therefore have
trees of their own. After the register tree is built, the pins move to two
group nets, one for the west and one for the east column, each driven by a
buffer beside the root buffer, and the builder gives each group its own
tree. Each SRAM is then clocked before the flops that launch its inputs.
Setup into the SRAMs has several ns to spare, and the SRAM read paths gain
what the inputs lose.

Most register banks are clock gated (the chapter Clock gates lists every
gate). A bank is gated where it loads on an enable that the design already
has, with one gate for the bank, and where all its flops load exactly on
that enable the flops have no hold multiplexer, so the gate carries the
enable. Each gate is an integrated clock gate (sg13g2_slgcp_1 in
``vimba_clock_gate``) whose test enable is test_mode. In shift and capture
every gate is open, so every flop shifts and every flop captures on each
capture edge, whatever its enable. The capture patterns then need no
control of the enables, but scan cannot see a fault that holds a gate's
enable low or high. Where the gate carries the enable, such a fault changes
the function, which only a functional test can show; where the flops keep
their hold multiplexer, an enable stuck high costs power alone. Placement
puts each gate with its bank, and the tree builder builds a subtree below
it.

The builder balances the subtrees below the gates against the rest of the
tree, so the slowest subtree sets the insertion delay of all of clk. A gate
drives its bank from one output of drive strength 1, and where the bank's
registers lie hundreds of microns apart its subtree needs long wires and
more levels. Before the tree is built, the clock tree stage therefore
splits the registers of each gate into groups no wider than 250 um and of
at least 8 registers, by halving the bank along its longer side, and gives
each group beyond the first a copy of the gate (``NAME_split1`` and so on),
with the same clock, enable and test enable, at the middle of its group.
The copies compute the same gated clock, so the function, the enables and
the scan behaviour are those of the one gate; the scan ordering counts the
copies as the gate itself. Of the 151 gates, 149 copies are made, and the
builder may still move a gate or copy towards its trunk.

Each gate is also open while the reset of its bank is asserted (the
wrapper ORs the inverted reset into the enable), so that the bank is
clocked during reset as a free-running bank is. The asynchronous reset
already clears the flops in silicon; the open gate matters in simulation,
where an RTL flop takes its reset only on the reset's falling edge or a
clock edge, and a reset that is low from time zero has no falling edge. A
bank behind a gate that stays closed during reset, such as the decoder's
status register, otherwise keeps its random initial value in the chip's
gate-level runs, which simulate the core by its RTL. The reset reaches the
gates' enable pins as a timed path from the reset synchronizers (from
rst_n in the test modes).

A fourth mode, capture, is timed and repaired in the layout flow and at
sign-off. It is the capture cycle of a scan test: test_mode = 1 and
scan_en = 0, with the 40 ns clk on every flop through the clock muxes and no
asynchronous clock groups. Paths between the three domains then have a hold
check on one clock, which neither func (where they are crossings) nor shift
(where the scan muxes select the chain) provides.

Scan
~~~~

After the floorplan every flip-flop is replaced by its scan twin
(sg13g2_sdfrbp or sg13g2_sdfrbpq of the same drive), with its scan enable on
scan_en. The four chains are of equal length (within one flop) and are
ordered by clock subtree. A subtree holds the flops behind one clock gate
and its copies, behind the s_clk or the ring_clk clock mux, or on the bare clk, and its
flops stand together on the chains, so that the skew between two subtrees
is met only where one subtree hands over to the next.

After the first global placement the flops are stitched subtree by
subtree. The flops of a subtree follow a serpentine over their own
placement in bands of 50 um, and the subtrees follow one another along the
same serpentine by the middle of their flops. The falling-edge sample flops
lead chain 0 and hand their last bit to the rising-edge flops at mid-cycle.
A subtree of a clock mux always follows one of the clk tree, because the
constraints time no path between s_clk and ring_clk. Chains 1 to 3 start on
a flop of the clk tree, because in function scan_in is timed into clk alone
and reaches any other domain only through a crossing's bound of one clk
period, which the delay cells of its shift hold do not fit. Chain 0 starts on the falling-edge flops, whose hold
in shift is half a cycle long, so that scan_in[0] needs no delay cells.
A chain whose last flop would be the first stage of a synchronizer ends on
the last other flop of the chain instead.

The clock tree stage then orders each run of one subtree by leaf buffer.
The leaves follow the serpentine by the middle of their flops, and within a
leaf the nearest flop comes next. Every link from one subtree into another
on the same clock edge gets a lock-up latch (sg13g2_dllrq_1, its reset on a
tie-high cell) whose gate is the launching flop's leaf. The latch is open
while that clock is low, so the next subtree has half a cycle of hold. The
run before a latch ends on a leaf with room for the latch within the fanout
limit of 8, and where no leaf has room the latch is clocked from the net
above the leaf. The latches are added after the tree, so that its builder
does not give each of them a leaf buffer of its own. Buffers and inverters
that the new order leaves without loads are removed.

Each scan_out is driven by a buffer beside its pin, behind a gate that
test_mode holds low in function. The scan enable gets its buffer tree from
repair.

Timing repair
~~~~~~~~~~~~~

After the tree, setup and hold are repaired one mode at a time, each in a
session of its own: layout, mbist, shift, capture and layout again. Setup is
repaired at the slow corner and hold at both corners, with a hold margin of
0.1 ns for the SRAM inputs at the -55 C views. Hold cells that shift and
capture need, and the rst_n buffers up to the synchronizer bypasses, are kept
from the later functional round, which would otherwise size them down.

Three kinds of hold padding are placed by the flow rather than by repair.
The ring inputs (ring_in, ring_frame) and rst_n in the test modes have
minimum budgets of -1.4 and -1.7 ns at the fast corner, where hold binds.
Each ring input gets one chain of delay cells behind its pin. rst_n gets one
in front of the pin input of both muxes of each reset synchronizer (the
bypass and the synchronizer's own flop reset), the sample interface's
included, which is where the test path splits from the functional one, so
that the functional recovery paths, bounded to one clk period, carry none
of that delay. The sample bus (s_data, s_strobe) runs about 2,000 um from
the west edge to the spine, where the placement's estimate of its nets was
0.46 ns slower at the fast corner than their routes (fall_i[8], core-22),
so repair left them short of hold after routing. Each sample input gets a
chain behind its pin with a margin of 0.6 ns at the clock tree stage.

Outside the test modes scan_in has a multicycle of two, because its shift
hold cells cannot fit 40% of the functional period, and the path carries no
data there. ``make scan-in-proof`` proves this in two steps. The final
netlist with each clock gate copy of the clock tree stage merged into its
gate, with scan_en held at 0 and scan_in free, equals the RTL, which reads
no scan_in, at every output and SRAM pin from reset on; and the final
netlist equals that merged netlist register by register, with every input
free, the copies taken as copies of their gates. ``make
scan-in-proof-fails`` shows the first step rejecting a copy of the netlist
in which scan_in[0] is ORed into the data of one functional flop, and the
second refusing a copy of the netlist in which one gate copy takes another
gate's enable. The first step compares outputs and SRAM pins, not
registers one by one, so it shows that scan_in is seen at no output or
SRAM pin.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Spare groups stand in two lines along each channel of the strip columns,
one on the rows nearest each facing strip, 90 um apart from edge to edge,
and on a 300 um grid in the spine and the north band. The middle of a
back-to-back pair (C1/C2, C5/C6) lies about 240 um from the nearest row, so
the lines there must be closer than the 140 um that a wider estimate gave.
Every point of the partition is within 250 um of a group, as placed. A
group holds an inverter, a buffer, NAND2, NOR2, A21OI, O21AI, MUX2 and
XOR2, with their inputs on tie-low cells of at most eight loads, all under
dont_touch. No spare flop is placed, because its tied clock would be an
unclocked register in every mode.

Decap cells fill the free row space after global routing and before
detailed routing, and fill cells the gaps too narrow for a decap cell. A
hold ECO after routing removes decap and fill within 15 um of each pin it
mends and refills with fill cells only. The ECO stage runs the hold ECO in
each mode, an electrical ECO for loads and slews near their limits, the
hold ECO again, and the electrical ECO once more for the nets that the last
hold cells load.

Routing
~~~~~~~

Signals route on Metal2 to Metal5 on tracks of 0.48 um in x and 0.42 um in y,
the pitches of the sites and of the cells' pins. Global routing holds back
25% of Metal2 and 10% of Metal3 and nothing above. Every signal into a strip
channel crosses its mouth on Metal3 or Metal5, and at the first estimates
these mouths were the only congested places.

