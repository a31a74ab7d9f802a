Cell budget of the core
=======================

The core was planned at about 31,000 cells (the specification's estimate),
and the unit estimates of the plan added up to 33,400. The synthesized core
of core-23 has 39,622 cells and the routed core 51,772. Nothing was padded or
cut, and the core stays at eight channels with its full function. This record
gives both steps by unit and by class, on the build of core-23. Its figures
replace those of core-20, whose synthesized and routed core had 39,631 and
51,200 cells. The RTL is the same, and the synthesized netlist changed only
because synthesis reads the port budgets, which moved with core-23.

Synthesis by unit
-----------------

From the synthesis report by unit (``make synth``, ``units.txt``). Its total
is 39,634 because it counts the twelve SRAMs, which synth_cells leaves out.
The plan's chapter on the units (Size) gives the cause of each difference
above 20%.

============ ======== =========== ====== =====
Unit         Estimate Synthesized Change Flops
============ ======== =========== ====== =====
sample_if         300         263   -12%    85
front_end       9,500       6,649   -30% 1,974
capture         2,000       2,076    +4%   365
fft             7,500       9,090   +21% 1,079
tracking        6,000      11,527   +92% 1,459
tmcc_demod      1,500       3,139  +109%   554
tmcc_decode     1,500       2,056   +37%   478
status_out        400         804  +101%   177
ring_if         2,700       2,484    -8%   473
mbist_ctrl      2,000         833   -58%    80
top level                     701           454
total          33,400      39,622   +19% 7,178
============ ======== =========== ====== =====

The top level holds the SRAMs' read registers (448 flops), the reset
synchronizers and the clock muxes. The flops of each unit were grouped by
their register names in ``build/vimba_core/synth.v`` to find the causes, and
the 7,178 register names of core-23 are those of core-20, so the causes
stand. For tracking, its multiplier and its CORDIC were each synthesized
alone, for area with no clock, to 1,644 and 1,267 cells, so about 8,600 of
its cells are the sequencer with its acquisition, search, loops and lock
test.

Cells added by the layout
-------------------------

``make cell-classes`` runs ``scripts/cell_classes.py`` on
``build/vimba_core/synth.v`` and ``build/vimba_core/final.v``. It compares
the two netlists by instance name and puts every added cell in exactly one
class by its name and cell, and it exits 1 on a cell in no class or in two.
Hold buffers all carry the name ``holdN``, so their stage and mode come from
the logs: the tool keeps numbering new instances from one session to the
next, and the count of hold buffers that each log reports (RSZ-0032) splits
the numbered cells in the order of the flow. The split was checked on
core-23 against the instance lists of the databases of every stage from
detailed placement to the last ECO, dumped with the layout tool: all 1,157
hold cells sat where the script put them.

===================================================== ====== ========
Class (stage that adds it)                            Cells  Area um2
===================================================== ====== ========
clock tree buffers (cts)                               2,255   37,217
port buffers, inputs (place_detail)                        9      134
port buffers, scan outputs (spares)                        4       58
slew, load and fanout repair (place_detail, repair)      962    8,343
setup repair buffers (mostly global placement)         7,418   53,572
setup repair, rebuilt logic (place_detail, repair)       520    5,543
cloned drivers (repair)                                    2       13
hold buffers, place_detail (layout)                       14      189
hold buffers, repair (layout)                            680    9,386
hold buffers, repair (capture)                            11       91
hold buffers, repair (shift)                             361    5,231
hold buffers, hold ECO (shift)                            34      386
hold buffers, second hold ECO (layout)                     1        7
hold chains, cts (layout: ring and sample inputs)         26      425
hold chains, repair (shift: reset bypasses)               24      392
hold cells of the electrical ECO (layout)                  6       87
buffers of the electrical ECO (eco2)                       4       58
spare cells (spares)                                     944   10,491
tie cells of the spare groups (spares)                   354    2,569
tie cells split at the SRAM pins (place_detail)        1,854   13,456
antenna diodes (global_route, route)                       3       16
scan output gates (place_global)                           4       36
added logic cells                                     15,490  147,699
decap, physical only                                  51,732  598,725
fill, physical only                                   25,794   72,389
===================================================== ====== ========

====================================================== ====== ========
Synthesized against final                              Cells  Area um2
====================================================== ====== ========
synthesized cells                                      39,622  656,319
removed (buffers taken out, logic rebuilt, 5 ties)     -3,340  -28,577
flops swapped for scan flops (not added)                7,178 +104,225
resized                                                   386      +47
added logic cells                                      15,490 +147,699
final cells, no SRAM, fill or decap                    51,772  879,714
====================================================== ====== ========

The final count and area match the final stage's own line (``final: 51772
cells, 879714 um2 of cells outside the SRAMs, fill and decap``). Of the
1,157 hold cells, 602 delay only SRAM inputs, 189 only flop resets, 149 only
scan data pins and 59 only flop data pins. The rest feed logic or pins of
several kinds.

Classes larger than their cause
-------------------------------

Hold cells on the scan chains. The chains are stitched by location, and
1,883 of their 7,178 links join flops on two clock subtrees, while the tree
has only 47 subtrees (the clk port, 44 clock gates in front_end and the
s_clk and ring_clk muxes). The script finds the hold cells on each link::

   scan link                                 links  hold cells  area um2
   flops on one leaf buffer                   2496           0         0
   flops on two clock subtrees                1883          77       591
   flops on two leaf buffers of one subtree   2795          47       446
   from a scan input port                        4          30       479

No link within one leaf buffer needs a hold cell. The 124 cells (1,037 um2)
on links between subtrees or leaf buffers answer the skew of a crossing that
the stitch chose, and a stitch that keeps each subtree's flops together,
ordered by leaf buffer, would leave about 50 crossings and should remove
most of them. The 30 behind the scan inputs answer the ports' hold budget
and stay.

Tie cells at the SRAM pins. Synthesis ties the SRAMs' unused inputs through
a few tie cells and the buffers behind them. Detailed placement found that
the ties held too many pins or too much wire, and replaced them with one tie
cell per pin (1,854 added, 425 buffers removed). At the fanout limit of 8
that binds every net, ties shared by the pins of one SRAM and one value
would number 246 against 1,854, about 11,700 um2 less. Besides, 27 tie cells
of the synthesis in ring_if and status_out drive nothing in the final
netlist.

Not checked
-----------

No layout was run for this record, so none of the savings above is measured.
The wire length that made the tool split the ties was not weighed against
sharing. The 14 hold buffers of detailed placement were inserted before the
clock tree, on ideal clocks, and whether the tree still needs them was not
checked. Of the 7,418 setup repair buffers, 6,229 come from timing-driven
global placement, which inserted 8,172 while its estimates gave worst slacks
of -0.25 to +0.69 ns. Detailed placement then found setup met by +0.324 ns
before its own repair, which took 1,665 buffers out and ended at +0.985 ns.
How many of the buffers that remain are needed is not known. The per-unit
causes come from the RTL and the register names, not from synthesis of each
part, and the separate synthesis of tracking's multiplier and CORDIC was not
repeated for core-23. The figures for CHANNELS = 6 and 8 in the plan are the
trial synthesis of the RTL before its freeze and were not rerun.
