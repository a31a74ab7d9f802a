Setup repair buffers of global placement
========================================

The cell budget of 1.0 (run record "Cell budget of the core") counted 7,418
setup repair buffers, 6,229 of them from timing-driven global placement,
which buffers and sizes the netlist twice while its estimates are still
rough. The question was how many of them the legal placement needs. Run
core-24 repeated the placement stages of the 1.0 RTL (commit befc246, which
adds only unused test_mode ports) with global placement told to leave the
netlist alone (``-keep_resize_below_overflow 0``), so that every repair
happens in detailed placement, on the legal placement and with the same
slack targets. The change is kept as a patch outside the repository and was
not landed.

================================ ============== ================
After the stage                  1.0 flow       no repair in
                                                global placement
================================ ============== ================
global placement, cells          45,394         39,669
global placement, buffers        4,914          2,274
detailed placement, cells        47,085         47,252
detailed placement, buffers      5,320          6,753
setup at slow (placement est.)   +1.005 ns      +0.916 ns
hold at slow (before the tree)   -1.164 ns      -1.101 ns
================================ ============== ================

Without the placer's repair, the first ``repair_design`` of detailed
placement found 576 slew and 281 fanout violations and inserted 6,316
buffers in 2,432 nets, and setup repair then added 2,048 and 268 more. With
the placer's repair the same steps inserted 990, 773 and 59. The placed
design thus needs about as many buffers either way: most of those that
global placement inserts answer the Liberty fanout limit of eight and the
slew limits on the long nets between the SRAM strips and the spine, not
estimated setup misses, and the legal placement asks for them again. The
run without the placer's repair stopped at the spare cells, whose reach
came out at 250.23 um against 250 um, and was not taken further.

The timing-driven placement and its repair stay as they were. The count of
fanout buffers falls with the clock gates of release 1.1, since each gated
bank's load enable no longer fans out to a multiplexer at every flop; that
count is given with the cell classes of the 1.1 runs.
