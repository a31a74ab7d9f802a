Whole sign-off runs
===================

Core
----

The first whole run of the core with ``--record`` (run core-20, ``signoff
run signoff/vimba_core.toml --record -j 8`` from a clean clone of the
commit "Catch four more mutants at the pins", about 50 minutes) passed
every check but record, which failed only because the pending list still
held the row that waited for the first record. With that row gone, the
second whole run (same layout, from a clean clone of the commit "Record
the core's sign-off figures from its first whole run", -j 14, 51 minutes)
signed the core off::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  bench        12 of 12 items passed, 100 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  crossings    9 of 9 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  electrical   37 of 37 items passed, 370 s
   PASS  corners      18 of 18 items passed, 376 s
   PASS  slack        84 of 84 items passed, 431 s
   PASS  exceptions   3 of 3 items passed, 1000 s
   PASS  constrained  33 of 33 items passed, 1001 s
   PASS  clocks       32 of 32 items passed, 1001 s
   PASS  sdc          44 of 44 items passed, 1001 s
   PASS  macros       19 of 19 items passed, 1062 s
   PASS  gatesim      14 of 14 items passed, 1272 s
   PASS  routing      5 of 5 items passed, 1463 s
   PASS  lvs          13 of 13 items passed, 1838 s
   PASS  rtl          7 of 7 items passed, 2159 s
   PASS  power        5 of 5 items passed, 2228 s
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  ir           2 of 2 items passed, 2793 s
   PASS  drc          3 of 3 items passed, 3064 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS         vimba_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults

=================================== ================= ================= =================
Figure (core-20)                    slow              typical           fast
=================================== ================= ================= =================
setup WNS, func and mbist (ns)      +0.175            +1.957            +2.475
setup WNS, shift and capture (ns)   +0.293            +1.321            +1.851
hold WNS, every mode (ns)           +0.251            +0.111            +0.047
=================================== ================= ================= =================

Power in the workload is 37.2 mW (11.9 mW of it in the clock tree), and
the static drop is 1.20 mV on VDD and 1.34 mV on VSS (0.11%, the limit
is 1.1%), fed at the 576 and 624 points where the chip's TopMetal2 straps
cross the partition's TopMetal1 straps. Coverage is 99.07% of lines and
97.98% of branches, the mutant draws 26 of 30 and 16 of 20. The bench's
runs took 111 s in all on the loaded machine, over the 40 s aim. DRC ran
the kit's 862 rules with no marker; density is not checked at this level
and is checked at the chip's.

Chip
----

The chip's first whole run (chip-09 with the core-20 partition, ``signoff
run signoff/vimba_chip.toml --record -j 8`` from a clean clone of the commit
"List the chip-level mutant draw as open", 40 minutes) failed three
checks::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 1 s
   PASS  structure    6 of 6 items passed, 1 s
   PASS  equiv        3 of 3 items passed, 1 s
   FAIL  crossings    6 of 8 items passed, 2 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  rtl          3 of 3 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 18 s
   PASS  parasitics   3 of 3 items passed, 34 s
   PASS  grid         11 of 11 items passed, 36 s
   PASS  corners      18 of 18 items passed, 38 s
   PASS  clocks       4 of 4 items passed, 40 s
   OPEN  constrained  31 of 33 items passed, 40 s
   PASS  slack        72 of 72 items passed, 41 s
   PASS  exceptions   3 of 3 items passed, 41 s
   PASS  sdc          44 of 44 items passed, 41 s
   PASS  electrical   37 of 37 items passed, 42 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  routing      5 of 5 items passed, 109 s
   PASS  bench        12 of 12 items passed, 203 s
   PASS  power        5 of 5 items passed, 410 s
   FAIL  gatesim      0 of 14 items passed, 487 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  lvs          24 of 24 items passed, 890 s
   OPEN  mutants      1 of 2 items passed, 1958 s
   FAIL  drc          3 of 9 items passed, 2110 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL         vimba_chip (not signed off): 24 passed; failed: gatesim, crossings, drc; ope

gatesim failed from two of its four starts in every run: the partition is
simulated as RTL at the chip level, and two assertions of the front end
(sample spacing and Horner range) fired before rst_n had acted. They are
now disabled during reset; ``--only gatesim`` then passed 14 of 14. The
synthesized netlist of the core is the same byte for byte, and so are its
routed DEF and netlist on a rebuild.

crossings found rst_n and scan_in[0] entering the partition with no entry;
both are listed now, and ``--only crossings`` passed 10 of 10.

drc found six rules broken::

   fail rule/GFil.j: 6237 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
   fail rule/M5.b: 2 of 'Min. Metal5 space or notch: 0.21 um' at (1150.24, 380.20), (1225.84, 380.20)
   fail rule/M5.e: 2 of 'Min. space of Metal5 lines ... 0.24 um' at the same places
   fail rule/NBL.c: 140 of 'Min. PWell width between nBuLay regions (different net) is 3.2 um'
   fail rule/NBL.d: 146 of 'Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 453 of 'Min. PWell width between NWell regions (different net) is 1.8 um'

The well rules sit along the partition's edges (x 380.04 and 2195.76 um):
the chip's rows were cut 1 um short of the partition, and their cells'
wells came too close to those of the partition's edge cells and SRAMs. The
rows now keep 3.5 um. GFil.j comes from the project's own Activ and GatPoly
fill, whose bars may end inside the Activ squares. The two Metal5 markers
lie between the chip's own wiring and the partition's, as traced below.

The DRC of the chip rebuilt with the 3.5 um row cut (chip-10, ``signoff run
signoff/vimba_chip.toml --only drc -j 8``, 1,561 s) no longer reports
NW.b1, NBL.c, NBL.d, M5.b or M5.e; only GFil.j remains (6,237 markers).
The Metal5 markers went away with the row change by chance, as traced
below. Density passed: the partition's gaps get their own metal fill now.

Metal5 markers
--------------

The two Metal5 markers lie between the chip's own wiring and the
partition's, not inside the partition's GDS. The electrical ECO clips the
partition's supply shapes to its outline but leaves their vias in place.
The Metal5 of five strap via stacks on the south edge and 24 on the north
edge therefore reaches 0.31 um past the outline (Metal4 0.145 um). The
partition's own DRC passes because none of its other shapes lie there. The
chip reads an abstract of the partition that is clamped to its outline,
(380.64, 380.52) to (2195.04, 2194.92) um, so the router cannot see these
stacks. In chip-09 it ran test_mode (net ``_035_``) on Metal5 along the
first track outside the outline, at y 380.10 um from x 1059.84 to
1233.60 um. That 0.2 um wire passed 0.01 um below the stacks at x 1150.24
and 1225.84 um. M5.b (0.21 um) and M5.e (0.24 um) both flag this gap,
M5.e because the stack's Metal5 is wider than 0.39 um over a run of
1.46 um.

It was chance that the markers did not come back in chip-10. The antenna
diode of each partition input is placed DIODE_ROW_HALO + 1 um from the
partition, which was 2 um in chip-09 and is 4.5 um since chip-10. With the
diode farther away, the router joined test_mode at the diode's pin and ran
its Metal5 at y 371.70 um, 8.4 um below the stacks. Nothing in the chip
flow keeps the router off the Metal5 tracks at y 380.10 and 2195.34 um,
where a wire that passes a stack comes 0.01 um from it, and the router's
own check reports no violation there. A rebuild of chip-09 that blocks
Metal4 and Metal5 for the router in a 0.63 um band along the partition's
north and south edges (the depth of the partition's unclamped abstract)
moved test_mode to y 379.26 um on the same placement. The kit's Metal
rules on the two windows then gave no Metal5 marker:

======================== ============== ============== ===================
Layout                   test_mode y    gap to stack   M5.b and M5.e
======================== ============== ============== ===================
chip-09                  380.10 um      0.01 um        2 and 2
chip-09 with the band    379.26 um      0.85 um        0
chip-11                  371.70 um      8.41 um        0
======================== ============== ============== ===================

The rule counts come from the kit's metaln table on two 10 um windows cut
from each final GDS. Chip-11 has the rows of chip-10, which was not
rebuilt. The whole chip's DRC was not rerun with the band.

The chip's routing stage has kept the router out of this band since
(chip-12); its whole DRC is in the release runs.

The drop with the partition's current (37.2 mW, from its own whole run) is
0.79 mV on VDD and 1.16 mV on VSS at the top (limit 0.4% = 4.8 mV), so at
1.25 times power the two levels together give 1.25 x (1.20 + 0.79) = 2.5 mV
on VDD and 1.25 x (1.34 + 1.16) = 3.1 mV on VSS against 24 mV. The chip's
own draw of mutants, over the same RTL, caught 21 of 30 (bar 26) and 14 of
20, and is open. levels passed on the core's whole run.
