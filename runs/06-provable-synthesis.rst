Synthesis for a provable netlist
================================

The CI flow proves the netlist after global placement and scan stitching
equal to the RTL. With the stand-in units this took 12 s. With the complete
RTL the proof ended inconclusive after its budget of 1,800 s:

.. code-block:: text

   diagnosis: no trace: no run was found that reaches a case in which the designs part;
     64 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
     its share at 1528 s

The registers left open were ``u_fft.u_butterfly.bank_a_din`` (the complex
product and sum written back to the banks) and one bit of
``u_fft.u_address.tags_0``. A proof of the synthesized netlist alone against
the RTL stopped at the same registers, so synthesis, not the layout, made
them hard to prove. Synthesis now leaves out the rewrites that are hardest to
prove (``-provable``), and the same proof of the placed netlist passes in
under a minute.

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
cells after synthesis           38,407         37,779
cell area after synthesis (um2) 637,727        632,772
estimated miss of the clock     0.24 ns        0.29 ns
setup WNS placed, slow (ns)     1.000          0.984
equivalence                     inconclusive   equivalent
=============================== ============== ==============

The cell area after synthesis excludes the SRAMs. The RTL also changed
between the two runs (the tracking unit was replaced), so the area figures
are not a like-for-like comparison.
