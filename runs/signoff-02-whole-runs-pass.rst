Whole runs of both levels pass
==============================

After the first whole runs (see the record of those runs), the chip stayed
open on its DRC (GFil.j), its own mutant draw and two rows of the
command's constrained check in shift and capture. All three were answered,
and whole runs of both levels on the same RTL and GDS then passed.

Test clocks at the chip
-----------------------

The partition's Liberty view takes s_clk and ring_clk for clock pins,
because it describes the functional clocking. In shift and capture the
muxes pass clk and the tester holds both pins, so the chip's constraints
gave them input budgets and no clock, and the constrained check found
``u_core/ring_clk`` a register clock pin without a clock. The chip now
holds both pins by case analysis in the test modes (either level serves);
the core keeps their budgets. ``signoff run signoff/vimba_chip.toml --only
constrained,exceptions,sdc,slack,clocks`` then passed 33 of 33 constrained
items, and the two pending rows were removed.

Activ and GatPoly fill
----------------------

GFil.j (6,237 markers on chip-09) came from the project's own fill, whose
5.0 x 1.4 um GatPoly bars lay on a 6.0 x 2.2 um grid of their own and so
ended inside the Activ squares at random offsets. Each bar now lies on its
square's tile, 4.1 x 3.0 um, so it ends 0.35 um past both sides of the
square and stays 0.2 um inside its top and bottom edges.

A first version made the bars as wide as the tile, so that the bars of a
row joined into long strips. The chip's DRC (``--only drc``) then ran for
over an hour and was stopped. With the bars 0.9 um apart a second
``--only drc`` ran out of memory in its front-end deck while the core's
whole run shared the machine, but its density deck finished:

=================== =============== ===============
Die density         chip-09         chip-11
=================== =============== ===============
Activ               39.5%           39.25%
GatPoly             17.8%           16.86%
=================== =============== ===============

The minimums are 35% and 15%. In the chip's whole run below, DRC ran 863
rules and the density deck with no marker (2,008 s).

Whole runs
----------

The core's whole run (``signoff run signoff/vimba_core.toml --record -j
10`` from a clean clone of "Record the chip draw's five new catches and
its four survivors", 43 minutes) and then the chip's (``signoff run
signoff/vimba_chip.toml --record -j 8`` from a clean clone of "Lay the
chip's GatPoly fill bars across the Activ squares", 34 minutes, with the
core's report for its levels check) both passed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        12 of 12 items passed, 91 s
   PASS  crossings    9 of 9 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  electrical   37 of 37 items passed, 438 s
   PASS  corners      18 of 18 items passed, 495 s
   PASS  slack        84 of 84 items passed, 516 s
   PASS  routing      5 of 5 items passed, 993 s
   PASS  exceptions   3 of 3 items passed, 1161 s
   PASS  constrained  33 of 33 items passed, 1162 s
   PASS  clocks       32 of 32 items passed, 1162 s
   PASS  sdc          44 of 44 items passed, 1163 s
   PASS  lvs          13 of 13 items passed, 1342 s
   PASS  power        5 of 5 items passed, 1369 s
   PASS  macros       19 of 19 items passed, 1371 s
   PASS  gatesim      14 of 14 items passed, 1570 s
   PASS  rtl          7 of 7 items passed, 2002 s
   PASS  ir           2 of 2 items passed, 2050 s
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  mutants      2 of 2 items passed, 2579 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vimba_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 0 s
   PASS  structure    6 of 6 items passed, 1 s
   PASS  equiv        3 of 3 items passed, 1 s
   PASS  rtl          3 of 3 items passed, 2 s
   PASS  crossings    10 of 10 items passed, 4 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  grid         11 of 11 items passed, 27 s
   PASS  parasitics   3 of 3 items passed, 29 s
   PASS  corners      18 of 18 items passed, 31 s
   PASS  clocks       4 of 4 items passed, 31 s
   PASS  constrained  33 of 33 items passed, 31 s
   PASS  slack        72 of 72 items passed, 31 s
   PASS  sdc          44 of 44 items passed, 32 s
   PASS  electrical   37 of 37 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 32 s
   PASS  macros       7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  routing      5 of 5 items passed, 95 s
   PASS  bench        12 of 12 items passed, 178 s
   PASS  power        5 of 5 items passed, 507 s
   PASS  gatesim      14 of 14 items passed, 703 s
   PASS  lvs          24 of 24 items passed, 706 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  coverage     3 of 3 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 1749 s
   PASS  drc          3 of 3 items passed, 2008 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vimba_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The layouts were those of the build folder: the core rebuilt by make on
the new constraints (its synthesized netlist, routed DEF, routed netlist,
LEF and Liberty views equal those of core-20 byte for byte) and the chip
rebuilt with the new fill (chip-11). lock, which a clone outside the
project's folder cannot compare, passes in the project's own folder
(``signoff lock``).

=================================== ================= ================= =================
Core figure                         slow              typical           fast
=================================== ================= ================= =================
setup WNS, func and mbist (ns)      +0.175            +1.957            +2.475
setup WNS, shift and capture (ns)   +0.293            +1.321            +1.851
hold WNS, every mode (ns)           +0.251            +0.111            +0.047
=================================== ================= ================= =================

=============================== =============================== ===============================
Figure                          Core                            Chip
=============================== =============================== ===============================
power, workload                 37.2 mW                         37.3 mW
static drop, VDD / VSS          1.20 mV / 1.34 mV (limit 1.1%)  0.79 mV / 1.16 mV (limit 0.4%)
setup / hold on the views       as above                        +1.121 ns / +1.032 ns
coverage, lines / branches      99.07% / 97.98%                 99.07% / 97.98%
mutants, general / control      26 of 30 / 16 of 20             26 of 30 / 15 of 20
bench runs together             89 s                            120 s
DRC                             862 rules, 0 markers            863 rules and density, 0
LVS                             13 of 13                        24 of 24
=============================== =============================== ===============================

The chip's DRC leaves out 836 markers where the kit's bond pad meets its
I/O cell (Pad.fR on Metal2 to TopMetal2), inside cells that it reads as
black boxes. The bench's runs are over the 40 s that the command names as
the aim for gatesim and mutants; this is open.

Own checks
----------

On the same build folder: ``make flat-timing`` passed every mode and
corner (worst setup +0.175 ns in func and mbist at the slow corner, +3.424
ns in shift and capture; worst hold +0.047 ns at the fast corner);
``make targets-check`` passed 6 of 6 (utilization 55.8%, drop at 1.25
times power 2.5 mV on VDD and 3.1 mV on VSS against 24 mV) and
``targets-check-fails`` rejected all six targets of its bad fixture; ``make
gate`` on the routed netlist passed scan shift through the four chains
(1,795, 1,795, 1,794 and 1,794 flops), MBIST through the ring and the
unknown-output check on netlist and RTL, and ``make gate-fails`` found
each planted fault (a chain out of order, a stuck chain, one memory bit,
a flop without reset).

From a clean checkout
---------------------

``make signoff`` on a clean clone of "Lay the chip's GatPoly fill bars
across the Activ squares", with an empty build folder, rebuilt both
levels (the core's synthesized netlist, routed DEF and netlist, LEF and
Liberty views, and the chip's DEF, equal those above byte for byte), ran
the command on both and then the project's own checks, which all passed
(gate, gate-fails, targets-check, targets-check-fails, flat-timing with
the figures above)::

   SIGNOFF PASS vimba_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL vimba_chip (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
           fail exceptions: 18, recorded as 17 (within 0.02)

The one failure is the record: that commit still held the chip's figures
from chip-09, before the case analysis of the test clocks added an
exception. The figures of the chip's whole run above were committed
after it.

The chip's run was repeated in the same clone, brought up to "Give the
whole runs' check lists in their record" (only records and the README
had changed, so the build folder stood), 32 minutes::

   SIGNOFF PASS vimba_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

With the core's PASS from ``make signoff`` and this run, both levels pass
every check on one build from a clean checkout, and the project's own
checks pass on it.
